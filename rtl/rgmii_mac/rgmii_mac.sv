// ---------------------------------------------------------------------------
// rgmii_mac.sv : one RGMII Gigabit port with clock crossings
// ---------------------------------------------------------------------------
module rgmii_mac
  import vnet_pkg::*;
(
  // Each domain reset is also the data input of a level synchronizer in
  // the other domains.
  /* verilator lint_off SYNCASYNCNET */
  input  logic       clk_core,
  input  logic       rst_core,
  input  logic       rgmii_rxc,
  input  logic       rst_rxc,
  input  logic       clk_tx125,
  input  logic       rst_tx125,
  /* verilator lint_on SYNCASYNCNET */

  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl,
  output logic       rgmii_txc,

  output fword_t     rx_word,
  output logic       rx_valid,
  input  logic       rx_ready,

  input  fword_t     tx_word,
  input  logic       tx_valid,
  output logic       tx_ready,

  output logic [8:0] events
);

  localparam int RX_FIFO_WORDS = 512;
  localparam int RX_STATUS     = 32;
  localparam int TX_FIFO_WORDS = 512;

  // =========================================================================
  // Line domain resets seen from clk_core
  // =========================================================================
  // The clk_core logic that outlives a line domain reset takes it as a level
  // that changes on clk_core edges only, so that every register deciding on
  // it sees the same value in the same cycle. Both levels read high during
  // a clk_core reset.

  logic rxc_in_reset, tx_in_reset;

  sync_bit #(.RESET_VALUE(1'b1)) u_rxc_level (
    .clk(clk_core), .rst(rst_core), .d(rst_rxc), .q(rxc_in_reset));
  sync_bit #(.RESET_VALUE(1'b1)) u_tx_level (
    .clk(clk_core), .rst(rst_core), .d(rst_tx125), .q(tx_in_reset));

  // =========================================================================
  // Receive
  // =========================================================================
  // A clk_core reset clears the receive FIFO, so the framing restarts with it
  // to avoid committing the tail of a frame whose head was cleared.

  logic core_rst_at_rxc, rx_frame_rst;

  reset_sync u_core_at_rxc (.clk(rgmii_rxc), .rst_in(rst_core), .rst_out(core_rst_at_rxc));
  assign rx_frame_rst = rst_rxc | core_rst_at_rxc;

  logic       rx_data_valid, rx_data_ready, rx_data_last;
  fword_t     rx_data_word;
  logic       rx_status_valid, rx_status_ready, rx_status_good;
  logic [4:0] rx_events;

  rgmii_rx u_rx (
    .rx_clk         (rgmii_rxc),
    .rx_rst         (rx_frame_rst),
    .rgmii_rxd      (rgmii_rxd),
    .rgmii_rx_ctl   (rgmii_rx_ctl),
    .data_valid     (rx_data_valid),
    .data_ready     (rx_data_ready),
    .data_word      (rx_data_word),
    .data_last      (rx_data_last),
    .status_valid   (rx_status_valid),
    .status_ready   (rx_status_ready),
    .status_good    (rx_status_good),
    .event_frame    (rx_events[0]),
    .event_fcs      (rx_events[1]),
    .event_length   (rx_events[2]),
    .event_code     (rx_events[3]),
    .event_overflow (rx_events[4])
  );

  logic   fifo_data_valid, fifo_data_ready;
  fword_t fifo_data_word;
  logic   core_data_valid, core_data_ready;
  fword_t core_data_word;
  logic   core_status_valid, core_status_ready, core_status_good;

  // whole frame-bus words cross, so a port gives one word a clk_core cycle
  cdc_fifo #(.WIDTH($bits(fword_t)), .DEPTH(RX_FIFO_WORDS), .COMMIT_LAST(1'b1)) u_rx_fifo (
    .wr_clk   (rgmii_rxc),
    .wr_rst   (rst_rxc),
    .wr_valid (rx_data_valid),
    .wr_ready (rx_data_ready),
    .wr_data  (rx_data_word),
    .wr_last  (rx_data_last),
    .rd_clk   (clk_core),
    .rd_rst   (rst_core),
    .rd_valid (fifo_data_valid),
    .rd_ready (fifo_data_ready),
    .rd_data  (fifo_data_word)
  );

  // the block RAM output is slow, so it is registered before any decision
  rgmii_slice #(.WIDTH($bits(fword_t))) u_rx_slice (
    .clk       (clk_core),
    .rst       (rst_core),
    .flush     (rxc_in_reset),
    .in_valid  (fifo_data_valid),
    .in_ready  (fifo_data_ready),
    .in_data   (fifo_data_word),
    .out_valid (core_data_valid),
    .out_ready (core_data_ready),
    .out_data  (core_data_word)
  );

  // every verdict is its own transfer, so commit-at-last only keeps the
  // write pointer update off the push decision
  cdc_fifo #(.WIDTH(1), .DEPTH(RX_STATUS), .COMMIT_LAST(1'b1)) u_rx_status (
    .wr_clk   (rgmii_rxc),
    .wr_rst   (rst_rxc),
    .wr_valid (rx_status_valid),
    .wr_ready (rx_status_ready),
    .wr_data  (rx_status_good),
    .wr_last  (1'b1),
    .rd_clk   (clk_core),
    .rd_rst   (rst_core),
    .rd_valid (core_status_valid),
    .rd_ready (core_status_ready),
    .rd_data  (core_status_good)
  );

  logic   rx_abort;
  logic   read_valid, read_ready;
  fword_t read_word;

  rgmii_rx_read u_rx_read (
    .clk          (clk_core),
    .rst          (rst_core),
    .peer_rst     (rxc_in_reset),
    .fifo_valid   (core_data_valid),
    .fifo_ready   (core_data_ready),
    .fifo_word    (core_data_word),
    .status_valid (core_status_valid),
    .status_ready (core_status_ready),
    .status_good  (core_status_good),
    .out_word     (read_word),
    .out_valid    (read_valid),
    .out_ready    (read_ready),
    .event_abort  (rx_abort)
  );

  // tunnel_in decodes rx_ready from the word on offer, so it ends at this
  // slice and never reaches the FIFO read
  rgmii_slice #(.WIDTH($bits(fword_t))) u_rx_out (
    .clk       (clk_core),
    .rst       (rst_core),
    .flush     (1'b0),
    .in_valid  (read_valid),
    .in_ready  (read_ready),
    .in_data   (read_word),
    .out_valid (rx_valid),
    .out_ready (rx_ready),
    .out_data  (rx_word)
  );

  // =========================================================================
  // Transmit
  // =========================================================================

  logic        narrow_valid, narrow_ready, narrow_last;
  logic [35:0] narrow_word;
  logic        tx_abort;

  rgmii_tx_narrow u_tx_narrow (
    .clk         (clk_core),
    .rst         (rst_core),
    .peer_rst    (tx_in_reset),
    .in_word     (tx_word),
    .in_valid    (tx_valid),
    .in_ready    (tx_ready),
    .fifo_valid  (narrow_valid),
    .fifo_ready  (narrow_ready),
    .fifo_word   (narrow_word),
    .fifo_last   (narrow_last),
    .event_abort (tx_abort)
  );

  logic        fifo_line_valid, fifo_line_ready;
  logic [35:0] fifo_line_word;
  logic        line_valid, line_ready;
  logic [35:0] line_word;

  // whole frames only reach the transmitter, so it never underruns
  cdc_fifo #(.WIDTH(36), .DEPTH(TX_FIFO_WORDS), .COMMIT_LAST(1'b1)) u_tx_fifo (
    .wr_clk   (clk_core),
    .wr_rst   (rst_core),
    .wr_valid (narrow_valid),
    .wr_ready (narrow_ready),
    .wr_data  (narrow_word),
    .wr_last  (narrow_last),
    .rd_clk   (clk_tx125),
    .rd_rst   (rst_tx125),
    .rd_valid (fifo_line_valid),
    .rd_ready (fifo_line_ready),
    .rd_data  (fifo_line_word)
  );

  // The transmitter outlives a clk_core reset, so the slice in front of it
  // is emptied by a level that changes on clk_tx125 edges only.
  logic core_in_reset_at_tx;

  sync_bit #(.RESET_VALUE(1'b1)) u_core_level_at_tx (
    .clk(clk_tx125), .rst(rst_tx125), .d(rst_core), .q(core_in_reset_at_tx));

  rgmii_slice #(.WIDTH(36)) u_tx_slice (
    .clk       (clk_tx125),
    .rst       (rst_tx125),
    .flush     (core_in_reset_at_tx),
    .in_valid  (fifo_line_valid),
    .in_ready  (fifo_line_ready),
    .in_data   (fifo_line_word),
    .out_valid (line_valid),
    .out_ready (line_ready),
    .out_data  (line_word)
  );

  logic [1:0] tx_events;

  rgmii_tx u_tx (
    .tx_clk       (clk_tx125),
    .tx_rst       (rst_tx125),
    .fifo_valid   (line_valid),
    .fifo_ready   (line_ready),
    .fifo_word    (line_word),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txc    (rgmii_txc),
    .event_frame  (tx_events[0]),
    .event_stomp  (tx_events[1])
  );

  // =========================================================================
  // Events into clk_core
  // =========================================================================

  logic [4:0] rx_events_core;
  logic [1:0] tx_events_core;

  rgmii_event_cross #(.EVENTS(5)) u_rx_events (
    .src_clk (rgmii_rxc), .src_rst (rst_rxc),  .src_event (rx_events),
    .dst_clk (clk_core),  .dst_rst (rst_core), .dst_event (rx_events_core));

  rgmii_event_cross #(.EVENTS(2)) u_tx_events (
    .src_clk (clk_tx125), .src_rst (rst_tx125), .src_event (tx_events),
    .dst_clk (clk_core),  .dst_rst (rst_core),  .dst_event (tx_events_core));

  assign events = {tx_abort, tx_events_core, rx_abort, rx_events_core};

endmodule
