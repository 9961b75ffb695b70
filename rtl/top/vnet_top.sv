// ---------------------------------------------------------------------------
// vnet_top.sv : pins, clocks, resets and pin-side units
// ---------------------------------------------------------------------------
module vnet_top
  import vnet_pkg::*;
  import sdram_pkg::*;
#(
  // words cleared after SDRAM initialization; only simulation lowers it
  parameter int SDRAM_FILL_WORDS = 16_777_216
) (
  // reference clock and board reset
  input  logic        clk_25m,
  input  logic        reset_n,

  // RGMII ports 0 to 3
  input  logic [3:0]  rgmii_rxc,
  input  logic [3:0]  rgmii_rx_ctl,
  input  logic [15:0] rgmii_rxd,
  output logic [3:0]  rgmii_txc,
  output logic [3:0]  rgmii_tx_ctl,
  output logic [15:0] rgmii_txd,
  output logic        mdc,
  inout  wire         mdio,

  // host link, true pins of the LVDS pairs
  output logic [15:0] link_tx_p,
  output logic        link_txclk_p,
  input  logic [15:0] link_rx_p,
  input  logic        link_rxclk_p,

  // SDRAM A
  output logic        sdram_a_clk,
  output logic        sdram_a_cke,
  output logic        sdram_a_cs_n,
  output logic        sdram_a_ras_n,
  output logic        sdram_a_cas_n,
  output logic        sdram_a_we_n,
  output logic [1:0]  sdram_a_ba,
  output logic [12:0] sdram_a_addr,
  output logic [3:0]  sdram_a_dqm,
  inout  wire  [31:0] sdram_a_dq,

  // SDRAM B
  output logic        sdram_b_clk,
  output logic        sdram_b_cke,
  output logic        sdram_b_cs_n,
  output logic        sdram_b_ras_n,
  output logic        sdram_b_cas_n,
  output logic        sdram_b_we_n,
  output logic [1:0]  sdram_b_ba,
  output logic [12:0] sdram_b_addr,
  output logic [3:0]  sdram_b_dqm,
  inout  wire  [31:0] sdram_b_dq,

  // board control
  output logic [3:0]  phy_reset_n,
  output logic        host_alert_n,
  input  logic        host_present_n,
  output logic [2:0]  led,

  // SPI flash, clock on CCLK through USRMCLK
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  localparam int LINK_EVENTS  = host_link_pkg::EVENTS;
  localparam int MAC_EVENTS   = 9;
  localparam int SDRAM_EVENTS = 4;

  // The read latency of sdram_ctrl follows from the phase of the SDRAM pin
  // clock, so the three values change together.
  localparam int FORWARD_CPHASE     = 1;
  localparam int FORWARD_FPHASE     = 6;
  localparam int SDRAM_READ_LATENCY = 9;

  // =========================================================================
  // Clocks and resets
  // =========================================================================

  logic       clk_core, clk_sdram, clk_sdram_forward, clk_tx125, link_tx_eclk;
  logic       rst_core, rst_sdram, rst_tx125;
  logic [3:0] rst_rxc;
  logic       link_tx_reset, link_rx_reset;
  logic       board_reset;
  logic [2:0] pll_locked;
  logic [8:0] reset_request;

  // SDRAM pin clock 2.8 ns (one coarse and six fine steps) after clk_sdram
  vnet_clocks #(
    .SDRAM_CPHASE   (0),
    .SDRAM_FPHASE   (0),
    .FORWARD_CPHASE (FORWARD_CPHASE),
    .FORWARD_FPHASE (FORWARD_FPHASE)
  ) u_clocks (
    .clk_25m           (clk_25m),
    .reset_n           (reset_n),
    .reset_request     (reset_request),
    .rgmii_rxc         (rgmii_rxc),
    .clk_core          (clk_core),
    .clk_sdram         (clk_sdram),
    .clk_sdram_forward (clk_sdram_forward),
    .clk_tx125         (clk_tx125),
    .link_tx_eclk      (link_tx_eclk),
    .rst_core          (rst_core),
    .rst_sdram         (rst_sdram),
    .rst_tx125         (rst_tx125),
    .rst_rxc           (rst_rxc),
    .link_tx_reset     (link_tx_reset),
    .link_rx_reset     (link_rx_reset),
    .board_reset       (board_reset),
    .pll_locked        (pll_locked)
  );

  // =========================================================================
  // Host link
  // =========================================================================

  fword_t                 rx_control_word, rx_frame_word, rx_punt_word;
  logic                   rx_control_valid, rx_frame_valid, rx_punt_valid;
  logic                   rx_control_ready, rx_frame_ready, rx_punt_ready;
  fword_t                 tx_control_word, tx_frame_word, tx_punt_word;
  logic                   tx_control_valid, tx_frame_valid, tx_punt_valid;
  logic                   tx_control_ready, tx_frame_ready, tx_punt_ready;
  logic                   link_up;
  logic [LINK_EVENTS-1:0] link_events;

  host_link u_host_link (
    .clk_core         (clk_core),
    .core_reset       (rst_core),
    .link_tx_eclk     (link_tx_eclk),
    .link_tx_reset    (link_tx_reset),
    .link_rx_reset    (link_rx_reset),
    .link_rx_clk      (link_rxclk_p),
    .link_rx_lane     (link_rx_p),
    .link_tx_clk      (link_txclk_p),
    .link_tx_lane     (link_tx_p),
    .rx_control_valid (rx_control_valid),
    .rx_control_ready (rx_control_ready),
    .rx_control_word  (rx_control_word),
    .rx_frame_valid   (rx_frame_valid),
    .rx_frame_ready   (rx_frame_ready),
    .rx_frame_word    (rx_frame_word),
    .rx_punt_valid    (rx_punt_valid),
    .rx_punt_ready    (rx_punt_ready),
    .rx_punt_word     (rx_punt_word),
    .tx_control_valid (tx_control_valid),
    .tx_control_ready (tx_control_ready),
    .tx_control_word  (tx_control_word),
    .tx_frame_valid   (tx_frame_valid),
    .tx_frame_ready   (tx_frame_ready),
    .tx_frame_word    (tx_frame_word),
    .tx_punt_valid    (tx_punt_valid),
    .tx_punt_ready    (tx_punt_ready),
    .tx_punt_word     (tx_punt_word),
    .link_up          (link_up),
    .events           (link_events)
  );

  // =========================================================================
  // RGMII MACs
  // =========================================================================
  // The pad signals go straight to the MACs so that their DDR registers are
  // placed in the I/O logic.

  fword_t [3:0]               mac_rx_word, mac_tx_word;
  logic [3:0]                 mac_rx_valid, mac_rx_ready;
  logic [3:0]                 mac_tx_valid, mac_tx_ready;
  logic [3:0][MAC_EVENTS-1:0] mac_events;

  for (genvar n = 0; n < 4; n++) begin : g_mac
    rgmii_mac u_mac (
      .clk_core     (clk_core),
      .rst_core     (rst_core),
      .rgmii_rxc    (rgmii_rxc[n]),
      .rst_rxc      (rst_rxc[n]),
      .clk_tx125    (clk_tx125),
      .rst_tx125    (rst_tx125),
      .rgmii_rxd    (rgmii_rxd[4*n +: 4]),
      .rgmii_rx_ctl (rgmii_rx_ctl[n]),
      .rgmii_txd    (rgmii_txd[4*n +: 4]),
      .rgmii_tx_ctl (rgmii_tx_ctl[n]),
      .rgmii_txc    (rgmii_txc[n]),
      .rx_word      (mac_rx_word[n]),
      .rx_valid     (mac_rx_valid[n]),
      .rx_ready     (mac_rx_ready[n]),
      .tx_word      (mac_tx_word[n]),
      .tx_valid     (mac_tx_valid[n]),
      .tx_ready     (mac_tx_ready[n]),
      .events       (mac_events[n])
    );
  end

  // =========================================================================
  // SDRAM channels
  // =========================================================================

  logic [1:0]                    sd_cmd_valid, sd_cmd_ready;
  sd_cmd_t [1:0]                 sd_cmd;
  logic [1:0]                    sd_rd_valid, sd_rd_ready, sd_rd_last;
  logic [1:0][127:0]             sd_rd_data;
  logic [1:0]                    sd_wr_done, sd_ready, sd_lost;
  logic [1:0][SDRAM_EVENTS-1:0]  sd_events;

  sdram_ctrl #(
    .FILL_WORDS   (SDRAM_FILL_WORDS),
    .READ_LATENCY (SDRAM_READ_LATENCY),
    .EVENTS       (SDRAM_EVENTS)
  ) u_sdram_a (
    .core_clk    (clk_core),
    .core_rst    (rst_core),
    .cmd_valid   (sd_cmd_valid[0]),
    .cmd_ready   (sd_cmd_ready[0]),
    .cmd         (sd_cmd[0]),
    .rd_valid    (sd_rd_valid[0]),
    .rd_ready    (sd_rd_ready[0]),
    .rd_data     (sd_rd_data[0]),
    .rd_last     (sd_rd_last[0]),
    .wr_done     (sd_wr_done[0]),
    .ready       (sd_ready[0]),
    .lost        (sd_lost[0]),
    .events      (sd_events[0]),
    .sdram_clk   (clk_sdram),
    .sdram_rst   (rst_sdram),
    .forward_clk (clk_sdram_forward),
    .sd_clk      (sdram_a_clk),
    .sd_cke      (sdram_a_cke),
    .sd_cs_n     (sdram_a_cs_n),
    .sd_ras_n    (sdram_a_ras_n),
    .sd_cas_n    (sdram_a_cas_n),
    .sd_we_n     (sdram_a_we_n),
    .sd_ba       (sdram_a_ba),
    .sd_a        (sdram_a_addr),
    .sd_dqm      (sdram_a_dqm),
    .sd_dq       (sdram_a_dq)
  );

  sdram_ctrl #(
    .FILL_WORDS   (SDRAM_FILL_WORDS),
    .READ_LATENCY (SDRAM_READ_LATENCY),
    .EVENTS       (SDRAM_EVENTS)
  ) u_sdram_b (
    .core_clk    (clk_core),
    .core_rst    (rst_core),
    .cmd_valid   (sd_cmd_valid[1]),
    .cmd_ready   (sd_cmd_ready[1]),
    .cmd         (sd_cmd[1]),
    .rd_valid    (sd_rd_valid[1]),
    .rd_ready    (sd_rd_ready[1]),
    .rd_data     (sd_rd_data[1]),
    .rd_last     (sd_rd_last[1]),
    .wr_done     (sd_wr_done[1]),
    .ready       (sd_ready[1]),
    .lost        (sd_lost[1]),
    .events      (sd_events[1]),
    .sdram_clk   (clk_sdram),
    .sdram_rst   (rst_sdram),
    .forward_clk (clk_sdram_forward),
    .sd_clk      (sdram_b_clk),
    .sd_cke      (sdram_b_cke),
    .sd_cs_n     (sdram_b_cs_n),
    .sd_ras_n    (sdram_b_ras_n),
    .sd_cas_n    (sdram_b_cas_n),
    .sd_we_n     (sdram_b_we_n),
    .sd_ba       (sdram_b_ba),
    .sd_a        (sdram_b_addr),
    .sd_dqm      (sdram_b_dqm),
    .sd_dq       (sdram_b_dq)
  );

  // =========================================================================
  // Board pins
  // =========================================================================

  logic       mdio_out, mdio_oe, mdio_in;
  logic [3:0] phy_reset;
  logic       led_user;
  logic       flash_sck;
  logic [7:0] board_status;
  logic [3:0] status_at_core;

  BB u_mdio (.I(mdio_out), .T(!mdio_oe), .O(mdio_in), .B(mdio));

  USRMCLK u_usrmclk (.USRMCLKI(flash_sck), .USRMCLKTS(1'b0));

  sync_bit #(.WIDTH(4)) u_status_sync (
    .clk(clk_core), .rst(1'b0), .d({~host_present_n, pll_locked}), .q(status_at_core));

  assign board_status = {4'd0, status_at_core};
  assign phy_reset_n  = ~(phy_reset | {4{board_reset}});
  assign host_alert_n = link_up;
  assign led          = {led_user, link_up, &pll_locked};

  // =========================================================================
  // Core
  // =========================================================================

  vnet_core #(
    .LINK_EVENTS  (LINK_EVENTS),
    .MAC_EVENTS   (MAC_EVENTS),
    .SDRAM_EVENTS (SDRAM_EVENTS)
  ) u_core (
    .clk_core         (clk_core),
    .rst_core         (rst_core),
    .rx_control_word  (rx_control_word),
    .rx_control_valid (rx_control_valid),
    .rx_control_ready (rx_control_ready),
    .rx_frame_word    (rx_frame_word),
    .rx_frame_valid   (rx_frame_valid),
    .rx_frame_ready   (rx_frame_ready),
    .rx_punt_word     (rx_punt_word),
    .rx_punt_valid    (rx_punt_valid),
    .rx_punt_ready    (rx_punt_ready),
    .tx_control_word  (tx_control_word),
    .tx_control_valid (tx_control_valid),
    .tx_control_ready (tx_control_ready),
    .tx_frame_word    (tx_frame_word),
    .tx_frame_valid   (tx_frame_valid),
    .tx_frame_ready   (tx_frame_ready),
    .tx_punt_word     (tx_punt_word),
    .tx_punt_valid    (tx_punt_valid),
    .tx_punt_ready    (tx_punt_ready),
    .link_up          (link_up),
    .link_events      (link_events),
    .mac_rx_word      (mac_rx_word),
    .mac_rx_valid     (mac_rx_valid),
    .mac_rx_ready     (mac_rx_ready),
    .mac_tx_word      (mac_tx_word),
    .mac_tx_valid     (mac_tx_valid),
    .mac_tx_ready     (mac_tx_ready),
    .mac_events       (mac_events),
    .sd_cmd_valid     (sd_cmd_valid),
    .sd_cmd_ready     (sd_cmd_ready),
    .sd_cmd           (sd_cmd),
    .sd_rd_valid      (sd_rd_valid),
    .sd_rd_ready      (sd_rd_ready),
    .sd_rd_data       (sd_rd_data),
    .sd_rd_last       (sd_rd_last),
    .sd_wr_done       (sd_wr_done),
    .sd_ready         (sd_ready),
    .sd_lost          (sd_lost),
    .sd_events        (sd_events),
    .board_status     (board_status),
    .reset_request    (reset_request),
    .phy_reset        (phy_reset),
    .led_user         (led_user),
    .mdc              (mdc),
    .mdio_out         (mdio_out),
    .mdio_oe          (mdio_oe),
    .mdio_in          (mdio_in),
    .flash_sck        (flash_sck),
    .flash_cs_n       (flash_cs_n),
    .flash_mosi       (flash_mosi),
    .flash_miso       (flash_miso)
  );

endmodule
