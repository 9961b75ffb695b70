// ---------------------------------------------------------------------------
// ooc_rx_join.sv : four MAC receive sides into tunnel_in, timing only
// ---------------------------------------------------------------------------
// tunnel_in's rx_ready reaches each MAC's FIFO read in the same cycle, so
// the two units are placed together to time that path. Transmit is tied off.

module ooc_rx_join
  import vnet_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_core,
  input  logic              clk_tx125,
  input  logic              rst_tx125,
  input  logic              rxc0, rxc1, rxc2, rxc3,
  input  logic [3:0]        rst_rxc,
  input  logic [3:0][3:0]   rgmii_rxd,
  input  logic [3:0]        rgmii_rx_ctl,

  input  logic [3:0][47:0]  port_mac,
  input  logic [31:0]       underlay_ipv4,
  input  logic [127:0]      underlay_ipv6,
  input  logic [15:0]       vxlan_port,

  output logic              req_valid,
  input  logic              req_ready,
  output chan_req_t         req,
  output logic              req_channel,
  input  logic              decision_valid,
  output logic              decision_ready,
  input  decision_t         decision,
  input  logic              release_valid,
  output logic              release_ready,
  input  fword_t            release_word,
  input  decision_t         release_decision,
  output logic              hold_valid,
  input  logic              hold_ready,
  output fword_t            hold_word,
  output logic [DESC_W-1:0] hold_desc,
  output logic              punt_valid,
  input  logic              punt_ready,
  output fword_t            punt_word,
  output logic              host_valid,
  input  logic              host_ready,
  output fword_t            host_word,
  output logic [14:0]       tunnel_events,
  output logic [3:0][8:0]   mac_events
);

  logic [3:0]   rxc;
  fword_t [3:0] rx_word;
  logic [3:0]   rx_valid, rx_ready;

  assign rxc = {rxc3, rxc2, rxc1, rxc0};

  for (genvar p = 0; p < 4; p++) begin : g_mac
    logic [3:0] txd;
    logic       tx_ctl, txc, tx_ready;

    rgmii_mac u_mac (
      .clk_core, .rst_core, .rgmii_rxc(rxc[p]), .rst_rxc(rst_rxc[p]), .clk_tx125, .rst_tx125,
      .rgmii_rxd(rgmii_rxd[p]), .rgmii_rx_ctl(rgmii_rx_ctl[p]),
      .rgmii_txd(txd), .rgmii_tx_ctl(tx_ctl), .rgmii_txc(txc),
      .rx_word(rx_word[p]), .rx_valid(rx_valid[p]), .rx_ready(rx_ready[p]),
      .tx_word('0), .tx_valid(1'b0), .tx_ready(tx_ready), .events(mac_events[p]));
  end

  tunnel_in u_tunnel (
    .clk(clk_core), .rst(rst_core), .port_mac, .underlay_ipv4, .underlay_ipv6, .vxlan_port,
    .rx_valid, .rx_ready, .rx_word,
    .req_valid, .req_ready, .req, .req_channel,
    .decision_valid, .decision_ready, .decision,
    .release_valid, .release_ready, .release_word, .release_decision,
    .hold_valid, .hold_ready, .hold_word, .hold_desc,
    .punt_valid, .punt_ready, .punt_word,
    .host_valid, .host_ready, .host_word,
    .events(tunnel_events));

endmodule
