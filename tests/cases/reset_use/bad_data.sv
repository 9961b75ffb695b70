// ---------------------------------------------------------------------------
// bad_data.sv : peer reset level summed as data
// ---------------------------------------------------------------------------
module reset_use_bad_data (
  input  logic       clk,
  input  logic       rst_in,
  input  logic       peer_rst_in,
  output logic [7:0] peer_cycles
);

  logic rst, peer_rst;

  reset_sync u_rst  (.clk(clk), .rst_in(rst_in),      .rst_out(rst));
  reset_sync u_peer (.clk(clk), .rst_in(peer_rst_in), .rst_out(peer_rst));

  always_ff @(posedge clk or posedge rst)
    if (rst) peer_cycles <= '0;
    else     peer_cycles <= peer_cycles + 8'(peer_rst);

endmodule
