// ---------------------------------------------------------------------------
// bad_inverted_reset.sv : inverted reset level on an active-high reset
// ---------------------------------------------------------------------------
module reset_use_bad_inverted_reset (
  input  logic       clk,
  input  logic       rst_in,
  input  logic [7:0] d,
  output logic [7:0] q
);

  logic rst, running;

  reset_sync u_rst (.clk(clk), .rst_in(rst_in), .rst_out(rst));

  // released by the asynchronous rise of rst
  assign running = !rst;

  always_ff @(posedge clk or posedge running)
    if (running) q <= '0;
    else         q <= d;

endmodule
