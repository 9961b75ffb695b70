// ---------------------------------------------------------------------------
// vnet_core.sv : clk_core units and the streams between them
// ---------------------------------------------------------------------------
// Streams of units not yet instantiated are read by nobody.
/* verilator lint_off UNUSEDSIGNAL */
module vnet_core
  import vnet_pkg::*;
  import sdram_pkg::*;
#(
  parameter int          LINK_EVENTS    = 12,
  parameter int          MAC_EVENTS     = 9,
  parameter int          SDRAM_EVENTS   = 4,
  parameter int          CHAN_EVENTS    = 14,
  parameter int          PREFIX_ADDR_W  = 12,
  parameter int          PREFIX_DATA_W  = 64,
  parameter logic [23:0] SHIPPED_OFFSET = 24'h40_0000
) (
  input  logic                       clk_core,
  input  logic                       rst_core,

  // host link message streams
  input  fword_t                     rx_control_word,
  input  logic                       rx_control_valid,
  output logic                       rx_control_ready,
  input  fword_t                     rx_frame_word,
  input  logic                       rx_frame_valid,
  output logic                       rx_frame_ready,
  input  fword_t                     rx_punt_word,
  input  logic                       rx_punt_valid,
  output logic                       rx_punt_ready,
  output fword_t                     tx_control_word,
  output logic                       tx_control_valid,
  input  logic                       tx_control_ready,
  output fword_t                     tx_frame_word,
  output logic                       tx_frame_valid,
  input  logic                       tx_frame_ready,
  output fword_t                     tx_punt_word,
  output logic                       tx_punt_valid,
  input  logic                       tx_punt_ready,
  input  logic                       link_up,
  input  logic [LINK_EVENTS-1:0]     link_events,

  // MAC frame streams
  input  fword_t [3:0]               mac_rx_word,
  input  logic [3:0]                 mac_rx_valid,
  output logic [3:0]                 mac_rx_ready,
  output fword_t [3:0]               mac_tx_word,
  output logic [3:0]                 mac_tx_valid,
  input  logic [3:0]                 mac_tx_ready,
  input  logic [3:0][MAC_EVENTS-1:0] mac_events,

  // SDRAM channels, clk_core side
  output logic [1:0]                 sd_cmd_valid,
  input  logic [1:0]                 sd_cmd_ready,
  output sd_cmd_t [1:0]              sd_cmd,
  input  logic [1:0]                 sd_rd_valid,
  output logic [1:0]                 sd_rd_ready,
  input  logic [1:0][127:0]          sd_rd_data,
  input  logic [1:0]                 sd_rd_last,
  input  logic [1:0]                 sd_wr_done,
  input  logic [1:0]                 sd_ready,
  input  logic [1:0]                 sd_lost,
  input  logic [1:0][SDRAM_EVENTS-1:0] sd_events,

  // board
  input  logic [7:0]                 board_status,
  output logic [8:0]                 reset_request,
  output logic [3:0]                 phy_reset,
  output logic                       led_user,
  output logic                       mdc,
  output logic                       mdio_out,
  output logic                       mdio_oe,
  input  logic                       mdio_in,
  output logic                       flash_sck,
  output logic                       flash_cs_n,
  output logic                       flash_mosi,
  input  logic                       flash_miso
);

  // =========================================================================
  // Streams between units
  // =========================================================================
  // Streams whose producer or consumer is not instantiated yet are held
  // idle here: no valid, and ready only where a stream must not stall.

  // reg_block to and from the lookup channels
  logic [1:0]        update_valid;
  logic [1:0]        update_ready;
  chan_req_t         update_req;
  bucket_t           update_bucket;
  logic [1:0]        ack_valid;
  logic [1:0]        ack_ready;
  logic [1:0][15:0]  ack_seq;
  result_t [1:0]     ack_result;
  logic [1:0]        table_loaded;
  logic [1:0]        table_reloaded;
  logic [1:0]        table_lost;

  // tunnels to the lookup channels, channels to the miss_tracker
  logic [1:0]        out_lookup_valid;
  logic [1:0]        out_lookup_ready;
  chan_req_t         out_lookup_req;
  logic [1:0]        in_lookup_valid;
  logic [1:0]        in_lookup_ready;
  chan_req_t         in_lookup_req;
  logic [1:0]        completion_valid;
  logic [1:0]        completion_ready;
  chan_cpl_t [1:0]   completion;

  // decisions: miss_tracker to prefix_engine to tunnels
  logic              decision_valid;
  decision_t         decision;
  logic              routed_valid;
  decision_t         routed;

  // tunnel_out next-hop lookup and prefix table writes
  logic                     nexthop_read;
  logic [NEXTHOP_W-1:0]     nexthop_index;
  logic [1:0]               nexthop_port;
  logic [47:0]              nexthop_mac;
  logic                     prefix_write_valid;
  logic                     prefix_write_ready;
  logic [PREFIX_ADDR_W-1:0] prefix_write_addr;
  logic [PREFIX_DATA_W-1:0] prefix_write_data;

  // configuration
  logic [3:0][47:0]  port_mac;
  logic [31:0]       underlay_ipv4;
  logic [127:0]      underlay_ipv6;
  logic [15:0]       vxlan_port;
  logic [15:0]       hold_bound_us;

  // idle until tunnel_out, tunnel_in, miss_tracker and prefix_engine are
  // instantiated; completions are taken and dropped so the channels run
  assign out_lookup_valid   = 2'b00;
  assign out_lookup_req     = '0;
  assign in_lookup_valid    = 2'b00;
  assign in_lookup_req      = '0;
  assign completion_ready   = 2'b11;
  assign decision_valid     = 1'b0;
  assign decision           = '0;
  assign routed_valid       = 1'b0;
  assign routed             = '0;
  assign nexthop_read       = 1'b0;
  assign nexthop_index      = '0;
  assign prefix_write_ready = 1'b1;

  // idle until egress_queues and the tunnels are instantiated; tenant
  // frames and punt messages are taken and dropped so the link never stalls
  assign rx_frame_ready = 1'b1;
  assign rx_punt_ready  = 1'b1;
  assign tx_frame_word  = '0;
  assign tx_frame_valid = 1'b0;
  assign tx_punt_word   = '0;
  assign tx_punt_valid  = 1'b0;
  assign mac_rx_ready   = 4'b1111;
  assign mac_tx_word    = '0;
  assign mac_tx_valid   = 4'b0000;

  // =========================================================================
  // Event counters
  // =========================================================================
  // Counter order: reg_block, host_link, MAC ports 0 to 3, SDRAM channels
  // A and B, lookup channels A and B. New units append their bits at the
  // top.

  localparam int REG_EVENTS  = 4;
  localparam int EVENT_COUNT = REG_EVENTS + LINK_EVENTS + 4 * MAC_EVENTS +
                               2 * SDRAM_EVENTS + 2 * CHAN_EVENTS;

  logic [REG_EVENTS-1:0]             reg_events;
  logic [1:0][CHAN_EVENTS-1:0]       chan_events;
  logic [EVENT_COUNT-1:0]            count_events;

  assign count_events = {chan_events, sd_events, mac_events, link_events, reg_events};

  // =========================================================================
  // Lookup channels A and B
  // =========================================================================

  for (genvar c = 0; c < 2; c++) begin : g_chan
    lookup_chan #(.EVENTS(CHAN_EVENTS)) u_chan (
      .clk            (clk_core),
      .rst            (rst_core),
      .upd_valid      (update_valid[c]),
      .upd_ready      (update_ready[c]),
      .upd_req        (update_req),
      .upd_image      (update_bucket),
      .lko_valid      (out_lookup_valid[c]),
      .lko_ready      (out_lookup_ready[c]),
      .lko_req        (out_lookup_req),
      .lki_valid      (in_lookup_valid[c]),
      .lki_ready      (in_lookup_ready[c]),
      .lki_req        (in_lookup_req),
      .cpl_valid      (completion_valid[c]),
      .cpl_ready      (completion_ready[c]),
      .cpl            (completion[c]),
      .ack_valid      (ack_valid[c]),
      .ack_ready      (ack_ready[c]),
      .ack_seq        (ack_seq[c]),
      .ack_result     (ack_result[c]),
      .table_reloaded (table_reloaded[c]),
      .table_lost     (table_lost[c]),
      .sd_cmd_valid   (sd_cmd_valid[c]),
      .sd_cmd_ready   (sd_cmd_ready[c]),
      .sd_cmd         (sd_cmd[c]),
      .sd_rd_valid    (sd_rd_valid[c]),
      .sd_rd_ready    (sd_rd_ready[c]),
      .sd_rd_data     (sd_rd_data[c]),
      .sd_rd_last     (sd_rd_last[c]),
      .sd_wr_done     (sd_wr_done[c]),
      .sd_ready       (sd_ready[c]),
      .sd_lost        (sd_lost[c]),
      .events         (chan_events[c])
    );
  end

  // =========================================================================
  // reg_block
  // =========================================================================

  reg_block #(
    .EVENT_COUNT    (EVENT_COUNT),
    .PREFIX_ADDR_W  (PREFIX_ADDR_W),
    .PREFIX_DATA_W  (PREFIX_DATA_W),
    .SHIPPED_OFFSET (SHIPPED_OFFSET)
  ) u_reg_block (
    .clk           (clk_core),
    .rst           (rst_core),
    .ctl_rx_data   (rx_control_word),
    .ctl_rx_valid  (rx_control_valid),
    .ctl_rx_ready  (rx_control_ready),
    // direct to the link until egress_queues merges the control class
    .ctl_tx_data   (tx_control_word),
    .ctl_tx_valid  (tx_control_valid),
    .ctl_tx_ready  (tx_control_ready),
    .upd_valid     (update_valid),
    .upd_ready     (update_ready),
    .upd_req       (update_req),
    .upd_bucket    (update_bucket),
    .ack_valid     (ack_valid),
    .ack_ready     (ack_ready),
    .ack_seq       (ack_seq),
    .ack_result    (ack_result),
    .nh_rd_en      (nexthop_read),
    .nh_rd_addr    (nexthop_index),
    .nh_rd_port    (nexthop_port),
    .nh_rd_mac     (nexthop_mac),
    .pfx_wr_valid  (prefix_write_valid),
    .pfx_wr_ready  (prefix_write_ready),
    .pfx_wr_addr   (prefix_write_addr),
    .pfx_wr_data   (prefix_write_data),
    .port_mac      (port_mac),
    .underlay_ipv4 (underlay_ipv4),
    .underlay_ipv6 (underlay_ipv6),
    .vxlan_port    (vxlan_port),
    .hold_bound_us (hold_bound_us),
    .table_loaded  (table_loaded),
    .table_reloaded(table_reloaded),
    .link_up       (link_up),
    .sdram_ready   (sd_ready),
    .sdram_lost    (sd_lost),
    .board_status  (board_status),
    .reset_request (reset_request),
    .phy_reset     (phy_reset),
    .led_user      (led_user),
    .mdc           (mdc),
    .mdio_out      (mdio_out),
    .mdio_oe       (mdio_oe),
    .mdio_in       (mdio_in),
    .flash_sck     (flash_sck),
    .flash_cs_n    (flash_cs_n),
    .flash_mosi    (flash_mosi),
    .flash_miso    (flash_miso),
    .count_events  (count_events),
    .events        (reg_events)
  );

endmodule
/* verilator lint_on UNUSEDSIGNAL */
