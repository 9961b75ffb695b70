// ---------------------------------------------------------------------------
// good_async_only.sv : reset levels used only as asynchronous resets
// ---------------------------------------------------------------------------
module reset_use_good (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_a_in,
  input  logic       rst_b_in,
  input  logic [7:0] d,
  output logic [7:0] q_joint,
  output logic [7:0] q_low,
  output logic [7:0] q_global,
  output logic [7:0] count,
  output logic       pin
);

  logic rst_a, rst_b, b_at_a, joint_rst, rst_b_n, rst_a_global, b_down;

  reset_sync u_rst_a  (.clk(clk_a), .rst_in(rst_a_in), .rst_out(rst_a));
  reset_sync u_rst_b  (.clk(clk_b), .rst_in(rst_b_in), .rst_out(rst_b));
  reset_sync u_b_at_a (.clk(clk_a), .rst_in(rst_b),    .rst_out(b_at_a));

  // joint reset
  assign joint_rst = rst_a | b_at_a;

  always_ff @(posedge clk_a or posedge joint_rst)
    if (joint_rst) q_joint <= '0;
    else           q_joint <= d;

  // active-low reset
  assign rst_b_n = ~rst_b;

  always_ff @(posedge clk_b or negedge rst_b_n)
    if (!rst_b_n) q_low <= '1;
    else          q_low <= d;

  // reset on a clock network
  DCCA u_global (.CLKI(rst_a), .CE(1'b1), .CLKO(rst_a_global));

  always_ff @(posedge clk_a or posedge rst_a_global)
    if (rst_a_global) q_global <= '0;
    else              q_global <= d;

  // peer reset as data, through a synchronizer
  sync_bit u_b_down (.clk(clk_a), .rst(rst_a), .d(b_at_a), .q(b_down));

  always_ff @(posedge clk_a or posedge rst_a)
    if (rst_a)        count <= '0;
    else if (!b_down) count <= count + 1'b1;

  // DDR output register
  ODDRX1F u_pin (.D0(d[0]), .D1(d[1]), .SCLK(clk_b), .RST(rst_b), .Q(pin));

endmodule
