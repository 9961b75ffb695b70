// ---------------------------------------------------------------------------
// bad_syntax.sv : source that does not parse
// ---------------------------------------------------------------------------
module reset_use_bad_syntax (
  input  logic clk,
  input  logic rst_in,
  output logic q
);

  logic rst;

  reset_sync u_rst (.clk(clk), .rst_in(rst_in), .rst_out(rst))

  always_ff @(posedge clk or posedge rst)
    if (rst) q <= 1'b0;
    else     q <= 1'b1;

endmodule
