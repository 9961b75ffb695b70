// ---------------------------------------------------------------------------
// bad_sync_reset.sv : synchronous reset that the enable can block
// ---------------------------------------------------------------------------
module reset_use_bad_sync_reset (
  input  logic       clk,
  input  logic       rst_in,
  input  logic       en,
  input  logic [7:0] d,
  output logic [7:0] q
);

  logic rst;

  reset_sync u_rst (.clk(clk), .rst_in(rst_in), .rst_out(rst));

  always_ff @(posedge clk)
    if (en) begin
      if (rst) q <= '0;
      else     q <= d;
    end

endmodule
