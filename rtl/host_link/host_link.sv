// ---------------------------------------------------------------------------
// host_link.sv : host-interface chip link, 16 lanes each way
// ---------------------------------------------------------------------------
module host_link
  import vnet_pkg::*;
  import host_link_pkg::*;
#(
  parameter int STARVE_BITS        = 19,
  parameter int TRAIN_TIMEOUT_BITS = 15
) (
  // clocks and resets
  input  logic               clk_core,
  // Each synchronized reset is also the asynchronous clear of the crossing
  // FIFOs and reset synchronizers it feeds.
  /* verilator lint_off SYNCASYNCNET */
  input  logic               core_reset,
  /* verilator lint_on SYNCASYNCNET */
  input  logic               link_tx_eclk,
  input  logic               link_tx_reset,
  input  logic               link_rx_reset,

  // pins
  input  logic               link_rx_clk,
  input  logic [LANES-1:0]   link_rx_lane,
  output logic               link_tx_clk,
  output logic [LANES-1:0]   link_tx_lane,

  // receive message streams
  output logic               rx_control_valid,
  input  logic               rx_control_ready,
  output fword_t             rx_control_word,
  output logic               rx_frame_valid,
  input  logic               rx_frame_ready,
  output fword_t             rx_frame_word,
  output logic               rx_punt_valid,
  input  logic               rx_punt_ready,
  output fword_t             rx_punt_word,

  // transmit message streams
  input  logic               tx_control_valid,
  output logic               tx_control_ready,
  input  fword_t             tx_control_word,
  input  logic               tx_frame_valid,
  output logic               tx_frame_ready,
  input  fword_t             tx_frame_word,
  input  logic               tx_punt_valid,
  output logic               tx_punt_ready,
  input  fword_t             tx_punt_word,

  output logic               link_up,
  output logic [EVENTS-1:0]  events
);

  // =========================================================================
  // Gearing and clocks
  // =========================================================================

  logic              tx_sclk, rx_sclk;
  logic              tx_stop, tx_div_reset, rx_stop, rx_div_reset;
  logic [BEAT_W-1:0] tx_beat, rx_raw;
  logic              delay_loadn, delay_direction;
  logic [LANES-1:0]  delay_move;

  host_link_io u_io (
    .link_tx_eclk, .link_rx_clk, .link_rx_lane, .link_tx_lane, .link_tx_clk,
    .tx_stop, .tx_div_reset, .rx_stop, .rx_div_reset,
    .tx_sclk, .rx_sclk, .tx_beat, .rx_raw,
    .delay_loadn, .delay_direction, .delay_move);

  // =========================================================================
  // Domain resets
  // =========================================================================

  logic tx_link_reset, rx_link_reset;
  logic rx_watch_rst;
  /* verilator lint_off SYNCASYNCNET */
  logic tx_rst, rx_rst;
  logic tx_fifo_reset;
  /* verilator lint_on SYNCASYNCNET */

  reset_sync u_tx_rst (.clk(tx_sclk), .rst_in(tx_link_reset | link_tx_reset), .rst_out(tx_rst));
  reset_sync u_rx_rst (.clk(rx_sclk), .rst_in(rx_link_reset | link_rx_reset), .rst_out(rx_rst));
  reset_sync u_rx_watch_rst (.clk(rx_sclk), .rst_in(core_reset), .rst_out(rx_watch_rst));

  assign tx_fifo_reset = core_reset | tx_link_reset;

  // =========================================================================
  // Receive path (link_rx_sclk)
  // =========================================================================

  logic [2:0]        rx_clock_divider;
  logic [BEAT_W-1:0] rx_beat;
  logic              rx_beat_valid, rx_beat_hi, rx_beat_lo;
  logic              rx_aligned, rx_partner_ready, rx_cells, rx_fail_toggle;
  rx_entry_t         rx_entry;
  logic              rx_entry_valid, rx_entry_ready;
  logic              rx_align_lost;

  always_ff @(posedge rx_sclk or posedge rx_watch_rst)
    if (rx_watch_rst) rx_clock_divider <= '0;
    else              rx_clock_divider <= rx_clock_divider + 1'b1;

  host_link_train u_train (
    .clk(rx_sclk), .rst(rx_rst), .raw(rx_raw),
    .delay_loadn, .delay_direction, .delay_move,
    .beat(rx_beat), .beat_valid(rx_beat_valid), .beat_hi(rx_beat_hi), .beat_lo(rx_beat_lo),
    .aligned(rx_aligned), .partner_ready(rx_partner_ready),
    .cells(rx_cells), .fail_toggle(rx_fail_toggle));

  host_link_deframe u_deframe (
    .clk(rx_sclk), .rst(rx_rst),
    .beat(rx_beat), .beat_valid(rx_beat_valid), .beat_hi(rx_beat_hi), .beat_lo(rx_beat_lo),
    .entry(rx_entry), .entry_valid(rx_entry_valid), .entry_ready(rx_entry_ready),
    .align_lost(rx_align_lost));

  // =========================================================================
  // Receive crossing and buffer (clk_core)
  // =========================================================================

  rx_entry_t core_entry;
  logic      core_entry_valid;
  logic      rx_enable, flush;

  logic   [CLASSES-1:0]      rx_valid, rx_ready;
  fword_t [CLASSES-1:0]      rx_word;
  logic   [CLASSES-1:0][7:0] partner_returned, returned;
  logic                      ev_crc, ev_framing, ev_lost, ev_rx_dropped;

  cdc_fifo #(.WIDTH($bits(rx_entry_t)), .DEPTH(16)) u_rx_cross (
    .wr_clk(rx_sclk), .wr_rst(rx_rst), .wr_valid(rx_entry_valid), .wr_ready(rx_entry_ready),
    .wr_data(rx_entry), .wr_last(1'b0),
    .rd_clk(clk_core), .rd_rst(core_reset), .rd_valid(core_entry_valid), .rd_ready(1'b1),
    .rd_data(core_entry));

  host_link_rxbuf u_rxbuf (
    .clk(clk_core), .rst(core_reset), .flush, .enable(rx_enable),
    .entry(core_entry), .entry_in_valid(core_entry_valid),
    .out_valid(rx_valid), .out_ready(rx_ready), .out_word(rx_word),
    .partner_returned, .returned,
    .ev_crc, .ev_framing, .ev_lost, .ev_dropped(ev_rx_dropped));

  assign rx_control_valid = rx_valid[CLASS_CONTROL];
  assign rx_frame_valid   = rx_valid[CLASS_FRAME];
  assign rx_punt_valid    = rx_valid[CLASS_PUNT];
  assign rx_control_word  = rx_word[CLASS_CONTROL];
  assign rx_frame_word    = rx_word[CLASS_FRAME];
  assign rx_punt_word     = rx_word[CLASS_PUNT];
  assign rx_ready         = {rx_punt_ready, rx_frame_ready, rx_control_ready};

  // =========================================================================
  // Transmit scheduling (clk_core)
  // =========================================================================

  logic   [CLASSES-1:0] tx_valid, tx_ready;
  fword_t [CLASSES-1:0] tx_word;
  tx_word_t             core_tx_word;
  logic                 core_tx_valid, core_tx_ready;
  logic                 starved, ev_tx_dropped, ev_tx_length;

  assign tx_valid = {tx_punt_valid, tx_frame_valid, tx_control_valid};
  assign tx_word  = {tx_punt_word, tx_frame_word, tx_control_word};
  assign tx_control_ready = tx_ready[CLASS_CONTROL];
  assign tx_frame_ready   = tx_ready[CLASS_FRAME];
  assign tx_punt_ready    = tx_ready[CLASS_PUNT];

  host_link_txsched #(.STARVE_BITS(STARVE_BITS)) u_txsched (
    .clk(clk_core), .rst(core_reset), .link_up,
    .in_valid(tx_valid), .in_ready(tx_ready), .in_word(tx_word),
    .partner_returned,
    .out_word(core_tx_word), .out_valid(core_tx_valid), .out_ready(core_tx_ready),
    .starved, .ev_dropped(ev_tx_dropped), .ev_length(ev_tx_length));

  // =========================================================================
  // Transmit crossings
  // =========================================================================

  tx_word_t    link_word;
  logic        link_word_valid, link_word_ready;
  logic [23:0] returned_pushed, link_returned;
  logic        returned_push, returned_ready, link_returned_valid;

  cdc_fifo #(.WIDTH($bits(tx_word_t)), .DEPTH(16)) u_tx_cross (
    .wr_clk(clk_core), .wr_rst(tx_fifo_reset), .wr_valid(core_tx_valid), .wr_ready(core_tx_ready),
    .wr_data(core_tx_word), .wr_last(1'b0),
    .rd_clk(tx_sclk), .rd_rst(tx_rst), .rd_valid(link_word_valid), .rd_ready(link_word_ready),
    .rd_data(link_word));

  // Only the newest totals matter, so an update is simply pushed again when
  // the previous one has left.
  assign returned_push = returned != returned_pushed && returned_ready;

  always_ff @(posedge clk_core)
    if (tx_fifo_reset)      returned_pushed <= '0;
    else if (returned_push) returned_pushed <= returned;

  cdc_fifo #(.WIDTH(24), .DEPTH(4)) u_returned_cross (
    .wr_clk(clk_core), .wr_rst(tx_fifo_reset), .wr_valid(returned_push), .wr_ready(returned_ready),
    .wr_data(returned), .wr_last(1'b0),
    .rd_clk(tx_sclk), .rd_rst(tx_rst), .rd_valid(link_returned_valid), .rd_ready(1'b1),
    .rd_data(link_returned));

  // =========================================================================
  // Transmit path (link_tx_sclk)
  // =========================================================================

  logic tx_aligned, tx_partner_ready, tx_cells;

  sync_bit #(.WIDTH(2)) u_rx_to_tx (
    .clk(tx_sclk), .rst(tx_rst), .d({rx_aligned, rx_partner_ready}),
    .q({tx_aligned, tx_partner_ready}));

  host_link_tx u_tx (
    .clk(tx_sclk), .rst(tx_rst),
    .word(link_word), .word_valid(link_word_valid), .word_ready(link_word_ready),
    .returned(link_returned), .returned_valid(link_returned_valid),
    .rx_aligned(tx_aligned), .partner_ready(tx_partner_ready),
    .beat(tx_beat), .cells(tx_cells));

  // =========================================================================
  // Link controller (clk_core)
  // =========================================================================

  logic core_rx_cells, core_tx_cells, core_align_lost, core_fail_toggle, core_clock_toggle;
  logic core_tx_reset, core_rx_reset;
  logic ev_up, ev_down, ev_clock_lost, ev_align_lost, ev_starved, ev_train_restart;

  sync_bit #(.WIDTH(7)) u_to_core (
    .clk(clk_core), .rst(core_reset),
    .d({rx_cells, tx_cells, rx_align_lost, rx_fail_toggle, rx_clock_divider[2],
        link_tx_reset, link_rx_reset}),
    .q({core_rx_cells, core_tx_cells, core_align_lost, core_fail_toggle, core_clock_toggle,
        core_tx_reset, core_rx_reset}));

  host_link_ctrl #(.TRAIN_TIMEOUT_BITS(TRAIN_TIMEOUT_BITS)) u_ctrl (
    .clk(clk_core), .rst(core_reset),
    .tx_reset_request(core_tx_reset), .rx_reset_request(core_rx_reset),
    .rx_clock_toggle(core_clock_toggle), .rx_fail_toggle(core_fail_toggle),
    .rx_cells(core_rx_cells), .tx_cells(core_tx_cells),
    .align_lost(core_align_lost), .starved,
    .tx_stop, .tx_div_reset, .rx_stop, .rx_div_reset,
    .tx_link_reset, .rx_link_reset, .rx_enable, .flush, .link_up,
    .ev_up, .ev_down, .ev_clock_lost, .ev_align_lost, .ev_starved, .ev_train_restart);

  // =========================================================================
  // Events
  // =========================================================================

  always_comb begin
    events                   = '0;
    events[EV_LINK_UP]       = ev_up;
    events[EV_LINK_DOWN]     = ev_down;
    events[EV_CLOCK_LOST]    = ev_clock_lost;
    events[EV_ALIGN_LOST]    = ev_align_lost;
    events[EV_STARVED]       = ev_starved;
    events[EV_TRAIN_RESTART] = ev_train_restart;
    events[EV_CRC_ERROR]     = ev_crc;
    events[EV_FRAMING_ERROR] = ev_framing;
    events[EV_CELL_LOST]     = ev_lost;
    events[EV_RX_DROPPED]    = ev_rx_dropped;
    events[EV_TX_DROPPED]    = ev_tx_dropped;
    events[EV_TX_LENGTH]     = ev_tx_length;
  end

endmodule
