// ---------------------------------------------------------------------------
// good_sync_reset.sv : reset level used only by registers it resets
// ---------------------------------------------------------------------------
module reset_use_good_sync_reset (
  input  logic       clk,
  input  logic       rst_in,
  input  logic       soft_clear,
  input  logic       en,
  input  logic       in_valid,
  input  logic [7:0] d,
  output logic [7:0] q_plain,
  output logic [7:0] q_enable,
  output logic [7:0] q_joint,
  output logic [7:0] q_masked,
  output logic [7:0] q_global,
  output logic [7:0] count,
  output logic [7:0] total,
  output logic [3:0] q_slot,
  output logic       running
);

  logic rst, clear, clk_global, in_ready;

  reset_sync u_rst (.clk(clk), .rst_in(rst_in), .rst_out(rst));

  // plain synchronous reset
  always_ff @(posedge clk)
    if (rst) q_plain <= '0;
    else     q_plain <= d;

  // reset ahead of the enable
  always_ff @(posedge clk)
    if (rst)     q_enable <= '1;
    else if (en) q_enable <= d;

  // joint reset with a soft clear
  assign clear = rst | soft_clear;

  always_ff @(posedge clk)
    if (clear)   q_joint <= 8'h5a;
    else if (en) q_joint <= q_joint + d;

  // reset as a mask, which stays logic
  always_ff @(posedge clk)
    q_masked <= d & {8{~rst}};

  // register on the clock network
  DCCA u_clock_global (.CLKI(clk), .CE(1'b1), .CLKO(clk_global));

  always_ff @(posedge clk_global)
    if (rst) q_global <= '1;
    else     q_global <= d;

  // ready gate into registers the same reset clears
  assign in_ready = !rst && count != 8'hff;

  always_ff @(posedge clk or posedge rst)
    if (rst)                       count <= '0;
    else if (in_valid && in_ready) count <= count + 1'b1;

  always_ff @(posedge clk)
    if (rst)                       total <= '0;
    else if (in_valid && in_ready) total <= total + d;

  // register array cleared in a loop, which Yosys keeps as a memory
  logic [3:0] slot [4];

  always_ff @(posedge clk)
    if (rst)     for (int i = 0; i < 4; i++) slot[i] <= '0;
    else if (en) slot[d[1:0]] <= d[7:4];

  assign q_slot = slot[d[3:2]];

  // running flag, reduced to the inverted level
  always_ff @(posedge clk)
    if (rst) running <= 1'b0;
    else     running <= 1'b1;

endmodule
