// ---------------------------------------------------------------------------
// bad_enable.sv : peer reset level used as a register enable
// ---------------------------------------------------------------------------
module reset_use_bad_enable (
  input  logic       clk,
  input  logic       rst_in,
  input  logic       peer_rst_in,
  input  logic [7:0] d,
  output logic [7:0] q
);

  logic rst, peer_rst;

  reset_sync u_rst  (.clk(clk), .rst_in(rst_in),      .rst_out(rst));
  reset_sync u_peer (.clk(clk), .rst_in(peer_rst_in), .rst_out(peer_rst));

  always_ff @(posedge clk or posedge rst)
    if (rst)            q <= '0;
    else if (!peer_rst) q <= d;

endmodule
