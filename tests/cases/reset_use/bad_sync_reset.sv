// ---------------------------------------------------------------------------
// bad_sync_reset.sv : reset level used as a synchronous reset
// ---------------------------------------------------------------------------
module reset_use_bad_sync_reset (
  input  logic       clk,
  input  logic       rst_in,
  input  logic [7:0] d,
  output logic [7:0] q
);

  logic rst;

  reset_sync u_rst (.clk(clk), .rst_in(rst_in), .rst_out(rst));

  always_ff @(posedge clk)
    if (rst) q <= '0;
    else     q <= d;

endmodule
