// ---------------------------------------------------------------------------
// bad_memory.sv : reset level gates a memory write enable
// ---------------------------------------------------------------------------
module reset_use_bad_memory (
  input  logic       clk,
  input  logic       rst_in,
  input  logic       in_valid,
  input  logic [7:0] d,
  input  logic [3:0] read_addr,
  output logic [7:0] q,
  output logic [3:0] write_addr
);

  logic       rst, in_ready;
  logic [7:0] mem [16];

  reset_sync u_rst (.clk(clk), .rst_in(rst_in), .rst_out(rst));

  assign in_ready = !rst;

  // write pointer is cleared, the written word is not
  always_ff @(posedge clk or posedge rst)
    if (rst)                       write_addr <= '0;
    else if (in_valid && in_ready) write_addr <= write_addr + 1'b1;

  always_ff @(posedge clk)
    if (in_valid && in_ready) mem[write_addr] <= d;

  assign q = mem[read_addr];

endmodule
