// ---------------------------------------------------------------------------
// bad_logic.sv : peer reset level in a handshake condition
// ---------------------------------------------------------------------------
module reset_use_bad_logic (
  input  logic clk,
  input  logic rst_in,
  input  logic peer_rst_in,
  input  logic valid,
  input  logic last,
  output logic started,
  output logic aborting
);

  logic rst, peer_rst;

  reset_sync u_rst  (.clk(clk), .rst_in(rst_in),      .rst_out(rst));
  reset_sync u_peer (.clk(clk), .rst_in(peer_rst_in), .rst_out(peer_rst));

  wire take    = valid && !peer_rst;
  wire cut_now = peer_rst && started;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      started  <= 1'b0;
      aborting <= 1'b0;
    end else begin
      started  <= take && !last;
      aborting <= aborting || cut_now;
    end

endmodule
