// ---------------------------------------------------------------------------
// host_link_io.sv : link gearing, input delays and edge clocks
// ---------------------------------------------------------------------------
module host_link_io
  import host_link_pkg::*;
(
  // pins, after and before their LVDS25 buffers
  input  logic              link_tx_eclk,
  input  logic              link_rx_clk,
  input  logic [LANES-1:0]  link_rx_lane,
  output logic [LANES-1:0]  link_tx_lane,
  output logic              link_tx_clk,

  // clock control from the link controller
  input  logic              tx_stop,
  input  logic              tx_div_reset,
  input  logic              rx_stop,
  input  logic              rx_div_reset,

  // geared domains
  output logic              tx_sclk,
  output logic              rx_sclk,
  input  logic [BEAT_W-1:0] tx_beat,
  output logic [BEAT_W-1:0] rx_raw,

  // input delays (rx_sclk)
  input  logic              delay_loadn,
  input  logic              delay_direction,
  input  logic [LANES-1:0]  delay_move
);

  // =========================================================================
  // Edge clocks
  // =========================================================================
  // Each edge clock passes its bridge and then one ECLKSYNCB, which sits on
  // the bridge's own synchronizer and feeds the edge clock trees of banks 7
  // and 2. A second ECLKSYNCB behind the same bridge has no site to go to.

  logic tx_bridged, tx_eclk;
  logic rx_bridged, rx_eclk;

  // CLK1 stays open: nextpnr reaches a bridge input only by dedicated
  // clock routing, which a constant does not have
  /* verilator lint_off PINCONNECTEMPTY */
  ECLKBRIDGECS u_tx_bridge (.CLK0(link_tx_eclk), .CLK1(), .SEL(1'b0), .ECSOUT(tx_bridged));
  ECLKSYNCB    u_tx_sync   (.ECLKI(tx_bridged), .STOP(tx_stop), .ECLKO(tx_eclk));
  CLKDIVF #(.DIV("2.0")) u_tx_div (.CLKI(tx_eclk), .RST(tx_div_reset), .ALIGNWD(1'b0), .CDIVX(tx_sclk));

  ECLKBRIDGECS u_rx_bridge (.CLK0(link_rx_clk), .CLK1(), .SEL(1'b0), .ECSOUT(rx_bridged));
  /* verilator lint_on PINCONNECTEMPTY */
  ECLKSYNCB    u_rx_sync   (.ECLKI(rx_bridged), .STOP(rx_stop), .ECLKO(rx_eclk));
  CLKDIVF #(.DIV("2.0")) u_rx_div (.CLKI(rx_eclk), .RST(rx_div_reset), .ALIGNWD(1'b0), .CDIVX(rx_sclk));

  // =========================================================================
  // Transmit lanes and forwarded clock
  // =========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tx
    logic [3:0] nibble;
    assign nibble = tx_beat[BEAT_W-1-4*lane -: 4];

    ODDRX2F u_oddr (
      .SCLK(tx_sclk),
      .ECLK(tx_eclk),
      .RST(tx_div_reset),
      .D0(nibble[3]), .D1(nibble[2]), .D2(nibble[1]), .D3(nibble[0]),
      .Q(link_tx_lane[lane]));
  end

  ODDRX2F u_tx_clk (
    .SCLK(tx_sclk), .ECLK(tx_eclk), .RST(tx_div_reset),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0),
    .Q(link_tx_clk));

  // =========================================================================
  // Receive lanes
  // =========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx
    logic delayed;
    logic q0, q1, q2, q3;

    // CFLAG is left open because the sweep counts its own taps
    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
      .A(link_rx_lane[lane]),
      .LOADN(delay_loadn), .MOVE(delay_move[lane]), .DIRECTION(delay_direction),
      .Z(delayed), .CFLAG());
    /* verilator lint_on PINCONNECTEMPTY */

    IDDRX2F u_iddr (
      .D(delayed),
      .SCLK(rx_sclk),
      .ECLK(rx_eclk),
      .RST(rx_div_reset),
      .ALIGNWD(1'b0),
      .Q0(q0), .Q1(q1), .Q2(q2), .Q3(q3));

    assign rx_raw[BEAT_W-1-4*lane -: 4] = {q0, q1, q2, q3};
  end

endmodule
