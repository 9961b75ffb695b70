// ---------------------------------------------------------------------------
// bad_other_clock.sv : reset level used on another clock
// ---------------------------------------------------------------------------
module reset_use_bad_other_clock (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_in,
  input  logic [7:0] d,
  output logic [7:0] q_a,
  output logic [7:0] q_b,
  output logic [7:0] q_b_async
);

  logic rst;

  reset_sync u_rst (.clk(clk_a), .rst_in(rst_in), .rst_out(rst));

  always_ff @(posedge clk_a)
    if (rst) q_a <= '0;
    else     q_a <= d;

  // the release is not timed to clk_b
  always_ff @(posedge clk_b)
    if (rst) q_b <= '0;
    else     q_b <= d;

  always_ff @(posedge clk_b or posedge rst)
    if (rst) q_b_async <= '0;
    else     q_b_async <= d;

endmodule
