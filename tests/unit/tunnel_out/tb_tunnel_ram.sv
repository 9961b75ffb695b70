// ---------------------------------------------------------------------------
// tb_tunnel_ram.sv : tunnel_ram collision check on a bad access
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_tunnel_ram;

  logic         clk = 1'b0;
  logic         wr_en = 1'b0, rd_en = 1'b0;
  logic [8:0]   wr_addr = '0, rd_addr = '0;
  logic [143:0] wr_data = '0, rd_data;

  always #5 clk = ~clk;

  tunnel_ram #(.WIDTH(144), .DEPTH(512)) dut (.*);

  // The write lands one cycle after wr_en, so a read one cycle after wr_en
  // meets it and must be reported.
  initial begin
    @(negedge clk);
    wr_en   = 1'b1;
    wr_addr = 9'd17;
    wr_data = 144'h1234;
    @(negedge clk);
    wr_en   = 1'b0;
    @(negedge clk);
    rd_en   = 1'b1;
    rd_addr = 9'd17;
    @(negedge clk);
    rd_en   = 1'b0;
    if (rd_data != 144'h1234) $display("RESULT FAIL read back %h", rd_data);
    wr_en   = 1'b1;
    @(negedge clk);
    wr_en   = 1'b0;
    rd_en   = 1'b1;
    @(negedge clk);
    $display("RESULT NO COLLISION REPORTED");
    $finish;
  end

endmodule
