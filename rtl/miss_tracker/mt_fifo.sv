// ---------------------------------------------------------------------------
// mt_fifo.sv : synchronous FIFO with free count
// ---------------------------------------------------------------------------
module mt_fifo #(
  parameter int WIDTH  = 32,
  parameter int DEPTH  = 16,
  parameter int ADDR_W = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              push,
  input  logic [WIDTH-1:0]  push_data,

  input  logic              pop,
  output logic              not_empty,
  output logic [WIDTH-1:0]  head,

  output logic [ADDR_W:0]   free
);

  (* ram_style = "distributed" *) logic [WIDTH-1:0] mem [DEPTH];
  logic [ADDR_W-1:0] wr_ptr, rd_ptr;
  logic [ADDR_W:0]   count;
  logic              any;

  always_ff @(posedge clk)
    if (push) mem[wr_ptr] <= push_data;

  assign head      = mem[rd_ptr];
  assign not_empty = any;
  assign free      = (ADDR_W + 1)'(DEPTH) - count;

  // not_empty comes from a register, set from the old count and the strobes
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count  <= '0;
      any    <= 1'b0;
    end else begin
      if (push) wr_ptr <= wr_ptr + 1'b1;
      if (pop)  rd_ptr <= rd_ptr + 1'b1;
      count <= count + (ADDR_W + 1)'(push) - (ADDR_W + 1)'(pop);
      any   <= push || count > (ADDR_W + 1)'(1) || (count == (ADDR_W + 1)'(1) && !pop);
    end
  end

endmodule
