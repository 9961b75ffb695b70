// ---------------------------------------------------------------------------
// bad_no_reset.sv : reset level gates a register without reset
// ---------------------------------------------------------------------------
module reset_use_bad_no_reset (
  input  logic       clk,
  input  logic       rst_in,
  input  logic       in_valid,
  input  logic       out_ready,
  input  logic [7:0] d,
  output logic       held,
  output logic [7:0] data
);

  logic rst, in_ready;

  reset_sync u_rst (.clk(clk), .rst_in(rst_in), .rst_out(rst));

  assign in_ready = !rst && !held;

  always_ff @(posedge clk or posedge rst)
    if (rst)                       held <= 1'b0;
    else if (in_valid && in_ready) held <= 1'b1;
    else if (out_ready)            held <= 1'b0;

  // loaded bits can differ at the edge the reset arrives
  always_ff @(posedge clk)
    if (in_valid && in_ready) data <= d;

endmodule
