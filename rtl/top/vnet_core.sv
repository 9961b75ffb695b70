// ---------------------------------------------------------------------------
// vnet_core.sv : clk_core units and the streams between them
// ---------------------------------------------------------------------------
module vnet_core
  import vnet_pkg::*;
  import sdram_pkg::*;
#(
  parameter int          LINK_EVENTS    = 12,
  parameter int          MAC_EVENTS     = 9,
  parameter int          SDRAM_EVENTS   = 4,
  parameter int          CHAN_EVENTS    = 14,
  parameter int          PREFIX_ADDR_W  = 12,
  parameter int          PREFIX_DATA_W  = 288,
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

  localparam int REG_EVENTS    = 6;
  localparam int OUT_EVENTS    = 14;
  localparam int IN_EVENTS     = 15;
  localparam int EGRESS_EVENTS = 7;
  localparam int PREFIX_EVENTS = 5;
  localparam int MISS_EVENTS   = 18;
  localparam int PREFIX_TAG_W  = 16;

  // =========================================================================
  // Streams between units
  // =========================================================================

  // reg_block to and from the lookup channels
  logic [1:0]        update_valid;
  logic [1:0]        update_ready;
  chan_req_t [1:0]   update_req;
  logic [1:0][2:0]   update_row;
  logic [1:0][SLOT_W/2-1:0] update_row_data;
  logic [1:0]        ack_valid;
  logic [1:0]        ack_ready;
  logic [1:0][15:0]  ack_seq;
  result_t [1:0]     ack_result;
  logic [1:0]        table_reloaded;

  // reg_block reports table state from its own bits and the controllers'
  // levels, so these two outputs have no reader
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]        table_loaded;
  logic [1:0]        table_lost;
  /* verilator lint_on UNUSEDSIGNAL */

  // tunnels to the lookup channels
  logic              out_req_valid;
  logic              out_req_ready;
  chan_req_t         out_req;
  logic              out_req_channel;
  logic              in_req_valid;
  logic              in_req_ready;
  chan_req_t         in_req;
  logic              in_req_channel;
  logic [1:0]        out_lookup_valid;
  logic [1:0]        out_lookup_ready;
  logic [1:0]        in_lookup_valid;
  logic [1:0]        in_lookup_ready;

  // lookup channels to the miss_tracker
  logic [1:0]        completion_valid;
  logic [1:0]        completion_ready;
  chan_cpl_t [1:0]   completion;

  // decisions: miss_tracker to prefix_engine, prefix_engine to the tunnels
  logic              decision_valid;
  logic              decision_ready;
  decision_t         decision;
  logic              routed_valid;
  logic              routed_ready;
  decision_t         routed;
  logic              routed_outbound;
  logic              out_decision_ready;
  logic              in_decision_ready;

  // miss_tracker prefix requests
  logic                    absent_req_valid;
  logic                    absent_req_ready;
  key_t                    absent_req_key;
  logic [PREFIX_TAG_W-1:0] absent_req_tag;
  logic                    absent_rsp_valid;
  logic                    absent_rsp_ready;
  logic [PREFIX_TAG_W-1:0] absent_rsp_tag;
  action_t                 absent_rsp_action;
  value_t                  absent_rsp_value;
  logic [NEXTHOP_W-1:0]    absent_rsp_nexthop;

  // hold and release streams of the tunnels
  logic              out_hold_valid, out_hold_ready;
  fword_t            out_hold_word;
  logic [DESC_W-1:0] out_hold_desc;
  logic              in_hold_valid, in_hold_ready;
  fword_t            in_hold_word;
  logic [DESC_W-1:0] in_hold_desc;
  logic              out_release_valid, out_release_ready;
  fword_t            out_release_word;
  decision_t         out_release_decision;
  logic              in_release_valid, in_release_ready;
  fword_t            in_release_word;
  decision_t         in_release_decision;

  // returned-punt tokens, punt answers and punt-sent reports
  logic               token_valid, token_ready;
  logic [ENTRY_W-1:0] token_entry;
  logic [GEN_W-1:0]   token_gen;
  logic               answer_valid, answer_ready;
  fword_t             answer_word;
  logic               punt_sent_valid;
  logic [ENTRY_W-1:0] punt_sent_entry;
  logic [GEN_W-1:0]   punt_sent_gen;
  logic               punt_idle;

  // host-bound messages
  logic              request_valid, request_ready;
  fword_t            request_word;
  logic              query_valid, query_ready;
  fword_t            query_word;
  logic              reg_tx_valid, reg_tx_ready;
  fword_t            reg_tx_word;
  logic              out_punt_valid, out_punt_ready;
  fword_t            out_punt_word;
  logic              out_exception_valid, out_exception_ready;
  fword_t            out_exception_word;
  logic              in_host_valid, in_host_ready;
  fword_t            in_host_word;
  logic              in_punt_valid, in_punt_ready;
  fword_t            in_punt_word;
  logic              in_frame_valid, in_frame_ready;
  fword_t            in_frame_word;

  // encapsulated frames
  logic              egress_valid, egress_ready;
  fword_t            egress_word;
  logic [1:0]        egress_port;

  // tunnel_out next-hop reads and prefix table writes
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

  // =========================================================================
  // Event counters
  // =========================================================================
  // Counter order: reg_block, host_link, MAC ports 0 to 3, SDRAM channels
  // A and B, lookup channels A and B, tunnel_out, tunnel_in, egress_queues,
  // prefix_engine, miss_tracker. New units append their bits at the top.

  localparam int EVENT_COUNT = REG_EVENTS + LINK_EVENTS + 4 * MAC_EVENTS +
                               2 * SDRAM_EVENTS + 2 * CHAN_EVENTS + OUT_EVENTS +
                               IN_EVENTS + EGRESS_EVENTS + PREFIX_EVENTS +
                               MISS_EVENTS;

  logic [REG_EVENTS-1:0]       reg_events;
  logic [1:0][CHAN_EVENTS-1:0] chan_events;
  logic [OUT_EVENTS-1:0]       out_events;
  logic [IN_EVENTS-1:0]        in_events;
  logic [EGRESS_EVENTS-1:0]    egress_events;
  logic [PREFIX_EVENTS-1:0]    prefix_events;
  logic [MISS_EVENTS-1:0]      miss_events;
  logic [EVENT_COUNT-1:0]      count_events;

  assign count_events = {miss_events, prefix_events, egress_events, in_events,
                         out_events, chan_events, sd_events, mac_events,
                         link_events, reg_events};

  // =========================================================================
  // tunnel_out
  // =========================================================================

  tunnel_out u_tunnel_out (
    .clk              (clk_core),
    .rst              (rst_core),
    .port_mac         (port_mac),
    .underlay_ipv4    (underlay_ipv4),
    .underlay_ipv6    (underlay_ipv6),
    .vxlan_port       (vxlan_port),
    .tenant_valid     (rx_frame_valid),
    .tenant_ready     (rx_frame_ready),
    .tenant_word      (rx_frame_word),
    .req_valid        (out_req_valid),
    .req_ready        (out_req_ready),
    .req              (out_req),
    .req_channel      (out_req_channel),
    .decision_valid   (routed_valid && routed_outbound),
    .decision_ready   (out_decision_ready),
    .decision         (routed),
    .release_valid    (out_release_valid),
    .release_ready    (out_release_ready),
    .release_word     (out_release_word),
    .release_decision (out_release_decision),
    .nexthop_read     (nexthop_read),
    .nexthop_index    (nexthop_index),
    .nexthop_port     (nexthop_port),
    .nexthop_mac      (nexthop_mac),
    .egress_valid     (egress_valid),
    .egress_ready     (egress_ready),
    .egress_word      (egress_word),
    .egress_port      (egress_port),
    .hold_valid       (out_hold_valid),
    .hold_ready       (out_hold_ready),
    .hold_word        (out_hold_word),
    .hold_desc        (out_hold_desc),
    .punt_valid       (out_punt_valid),
    .punt_ready       (out_punt_ready),
    .punt_word        (out_punt_word),
    .exception_valid  (out_exception_valid),
    .exception_ready  (out_exception_ready),
    .exception_word   (out_exception_word),
    .events           (out_events)
  );

  // =========================================================================
  // tunnel_in
  // =========================================================================

  tunnel_in u_tunnel_in (
    .clk              (clk_core),
    .rst              (rst_core),
    .port_mac         (port_mac),
    .underlay_ipv4    (underlay_ipv4),
    .underlay_ipv6    (underlay_ipv6),
    .vxlan_port       (vxlan_port),
    .rx_valid         (mac_rx_valid),
    .rx_ready         (mac_rx_ready),
    .rx_word          (mac_rx_word),
    .req_valid        (in_req_valid),
    .req_ready        (in_req_ready),
    .req              (in_req),
    .req_channel      (in_req_channel),
    .decision_valid   (routed_valid && !routed_outbound),
    .decision_ready   (in_decision_ready),
    .decision         (routed),
    .release_valid    (in_release_valid),
    .release_ready    (in_release_ready),
    .release_word     (in_release_word),
    .release_decision (in_release_decision),
    .hold_valid       (in_hold_valid),
    .hold_ready       (in_hold_ready),
    .hold_word        (in_hold_word),
    .hold_desc        (in_hold_desc),
    .punt_valid       (in_punt_valid),
    .punt_ready       (in_punt_ready),
    .punt_word        (in_punt_word),
    .host_valid       (in_host_valid),
    .host_ready       (in_host_ready),
    .host_word        (in_host_word),
    .events           (in_events)
  );

  // Inbound punts join INBOUND and EXCEPTION messages in the frame class,
  // so that a punt never overtakes an earlier frame of its flow on the way
  // to the host. tunnel_in offers one message at a time on one of its
  // streams, so its own order is kept by joining them here.
  assign in_frame_valid = in_host_valid || in_punt_valid;
  assign in_frame_word  = in_punt_valid ? in_punt_word : in_host_word;
  assign in_host_ready  = in_frame_ready;
  assign in_punt_ready  = in_frame_ready;

  // =========================================================================
  // Lookup request steering
  // =========================================================================

  assign out_lookup_valid = {out_req_valid &&  out_req_channel,
                             out_req_valid && !out_req_channel};
  assign in_lookup_valid  = {in_req_valid  &&  in_req_channel,
                             in_req_valid  && !in_req_channel};
  assign out_req_ready    = out_lookup_ready[out_req_channel];
  assign in_req_ready     = in_lookup_ready[in_req_channel];

  // =========================================================================
  // Lookup channels A and B
  // =========================================================================

  for (genvar c = 0; c < 2; c++) begin : g_chan
    lookup_chan #(.EVENTS(CHAN_EVENTS)) u_chan (
      .clk            (clk_core),
      .rst            (rst_core),
      .upd_valid      (update_valid[c]),
      .upd_ready      (update_ready[c]),
      .upd_req        (update_req[c]),
      .upd_row        (update_row[c]),
      .upd_row_data   (update_row_data[c]),
      .lko_valid      (out_lookup_valid[c]),
      .lko_ready      (out_lookup_ready[c]),
      .lko_req        (out_req),
      .lki_valid      (in_lookup_valid[c]),
      .lki_ready      (in_lookup_ready[c]),
      .lki_req        (in_req),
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
  // miss_tracker
  // =========================================================================

  miss_tracker #(
    .EVENTS (MISS_EVENTS),
    .TAG_W  (PREFIX_TAG_W)
  ) u_miss_tracker (
    .clk              (clk_core),
    .rst              (rst_core),
    .link_up          (link_up),
    .punt_idle        (punt_idle),
    .hold_bound_us    (hold_bound_us),
    .cpl_a_valid      (completion_valid[0]),
    .cpl_a_ready      (completion_ready[0]),
    .cpl_a            (completion[0]),
    .cpl_b_valid      (completion_valid[1]),
    .cpl_b_ready      (completion_ready[1]),
    .cpl_b            (completion[1]),
    .dec_valid        (decision_valid),
    .dec_ready        (decision_ready),
    .dec              (decision),
    .hold_out_valid   (out_hold_valid),
    .hold_out_ready   (out_hold_ready),
    .hold_out_word    (out_hold_word),
    .hold_out_desc    (out_hold_desc),
    .hold_in_valid    (in_hold_valid),
    .hold_in_ready    (in_hold_ready),
    .hold_in_word     (in_hold_word),
    .hold_in_desc     (in_hold_desc),
    .rel_out_valid    (out_release_valid),
    .rel_out_ready    (out_release_ready),
    .rel_out_word     (out_release_word),
    .rel_out_decision (out_release_decision),
    .rel_in_valid     (in_release_valid),
    .rel_in_ready     (in_release_ready),
    .rel_in_word      (in_release_word),
    .rel_in_decision  (in_release_decision),
    .request_valid    (request_valid),
    .request_ready    (request_ready),
    .request_word     (request_word),
    .query_valid      (query_valid),
    .query_ready      (query_ready),
    .query_word       (query_word),
    .answer_valid     (answer_valid),
    .answer_ready     (answer_ready),
    .answer_word      (answer_word),
    .token_valid      (token_valid),
    .token_ready      (token_ready),
    .token_entry      (token_entry),
    .token_gen        (token_gen),
    .punt_sent_valid  (punt_sent_valid),
    .punt_sent_entry  (punt_sent_entry),
    .punt_sent_gen    (punt_sent_gen),
    .mt_req_valid     (absent_req_valid),
    .mt_req_ready     (absent_req_ready),
    .mt_req_key       (absent_req_key),
    .mt_req_tag       (absent_req_tag),
    .mt_rsp_valid     (absent_rsp_valid),
    .mt_rsp_ready     (absent_rsp_ready),
    .mt_rsp_tag       (absent_rsp_tag),
    .mt_rsp_action    (absent_rsp_action),
    .mt_rsp_value     (absent_rsp_value),
    .mt_rsp_nexthop   (absent_rsp_nexthop),
    .events           (miss_events)
  );

  // =========================================================================
  // prefix_engine
  // =========================================================================

  prefix_engine #(.TAG_W(PREFIX_TAG_W)) u_prefix_engine (
    .clk            (clk_core),
    .rst            (rst_core),
    .dec_in_valid   (decision_valid),
    .dec_in_ready   (decision_ready),
    .dec_in         (decision),
    .dec_out_valid  (routed_valid),
    .dec_out_ready  (routed_ready),
    .dec_out        (routed),
    .mt_req_valid   (absent_req_valid),
    .mt_req_ready   (absent_req_ready),
    .mt_req_key     (absent_req_key),
    .mt_req_tag     (absent_req_tag),
    .mt_rsp_valid   (absent_rsp_valid),
    .mt_rsp_ready   (absent_rsp_ready),
    .mt_rsp_tag     (absent_rsp_tag),
    .mt_rsp_action  (absent_rsp_action),
    .mt_rsp_value   (absent_rsp_value),
    .mt_rsp_nexthop (absent_rsp_nexthop),
    .wr_valid       (prefix_write_valid),
    .wr_ready       (prefix_write_ready),
    .wr_addr        (prefix_write_addr),
    .wr_data        (prefix_write_data),
    .events         (prefix_events)
  );

  // decisions of ingress 0 go to tunnel_out, of ingresses 1 to 4 to tunnel_in
  assign routed_outbound = routed.ingress == INGRESS_HOST;
  assign routed_ready    = routed_outbound ? out_decision_ready : in_decision_ready;

  // =========================================================================
  // egress_queues
  // =========================================================================

  egress_queues u_egress_queues (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .link_up             (link_up),
    .tunnel_valid        (egress_valid),
    .tunnel_ready        (egress_ready),
    .tunnel_word         (egress_word),
    .tunnel_port         (egress_port),
    .punt_rx_valid       (rx_punt_valid),
    .punt_rx_ready       (rx_punt_ready),
    .punt_rx_word        (rx_punt_word),
    .token_valid         (token_valid),
    .token_ready         (token_ready),
    .token_entry         (token_entry),
    .token_gen           (token_gen),
    .answer_valid        (answer_valid),
    .answer_ready        (answer_ready),
    .answer_word         (answer_word),
    .punt_sent_valid     (punt_sent_valid),
    .punt_sent_entry     (punt_sent_entry),
    .punt_sent_gen       (punt_sent_gen),
    .punt_idle           (punt_idle),
    .port_valid          (mac_tx_valid),
    .port_ready          (mac_tx_ready),
    .port_word           (mac_tx_word),
    .request_valid       (request_valid),
    .request_ready       (request_ready),
    .request_word        (request_word),
    .reg_valid           (reg_tx_valid),
    .reg_ready           (reg_tx_ready),
    .reg_word            (reg_tx_word),
    .inbound_valid       (in_frame_valid),
    .inbound_ready       (in_frame_ready),
    .inbound_word        (in_frame_word),
    .out_exception_valid (out_exception_valid),
    .out_exception_ready (out_exception_ready),
    .out_exception_word  (out_exception_word),
    .out_punt_valid      (out_punt_valid),
    .out_punt_ready      (out_punt_ready),
    .out_punt_word       (out_punt_word),
    .query_valid         (query_valid),
    .query_ready         (query_ready),
    .query_word          (query_word),
    .host_control_valid  (tx_control_valid),
    .host_control_ready  (tx_control_ready),
    .host_control_word   (tx_control_word),
    .host_frame_valid    (tx_frame_valid),
    .host_frame_ready    (tx_frame_ready),
    .host_frame_word     (tx_frame_word),
    .host_punt_valid     (tx_punt_valid),
    .host_punt_ready     (tx_punt_ready),
    .host_punt_word      (tx_punt_word),
    .events              (egress_events)
  );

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
    .ctl_tx_data   (reg_tx_word),
    .ctl_tx_valid  (reg_tx_valid),
    .ctl_tx_ready  (reg_tx_ready),
    .upd_valid     (update_valid),
    .upd_ready     (update_ready),
    .upd_req       (update_req),
    .upd_row       (update_row),
    .upd_row_data  (update_row_data),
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
