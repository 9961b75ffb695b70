// ---------------------------------------------------------------------------
// host_link_io_ooc.sv : fabric stand-in for out-of-context timing
// ---------------------------------------------------------------------------
// IDDRX2F, ODDRX2F and DELAYF can only be placed beside a pin, so the
// out-of-context run replaces them with fabric registers. The geared clocks
// enter as the two clock pins.
module host_link_io
  import host_link_pkg::*;
(
  input  logic              link_tx_eclk,
  input  logic              link_rx_clk,
  input  logic [LANES-1:0]  link_rx_lane,
  output logic [LANES-1:0]  link_tx_lane,
  output logic              link_tx_clk,

  input  logic              tx_stop,
  input  logic              tx_div_reset,
  input  logic              rx_stop,
  input  logic              rx_div_reset,

  output logic              tx_sclk,
  output logic              rx_sclk,
  input  logic [BEAT_W-1:0] tx_beat,
  output logic [BEAT_W-1:0] rx_raw,

  input  logic              delay_loadn,
  input  logic              delay_direction,
  input  logic [LANES-1:0]  delay_move
);

  assign tx_sclk = link_tx_eclk;
  assign rx_sclk = link_rx_clk;

  logic [1:0]        phase;
  logic [BEAT_W-1:0] tx_hold;
  logic [3:0]        controls;

  always_ff @(posedge tx_sclk) begin
    phase    <= phase + 1'b1;
    tx_hold  <= tx_beat;
    controls <= {tx_stop, tx_div_reset, rx_stop, rx_div_reset};
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge tx_sclk)
      link_tx_lane[lane] <= tx_hold[BEAT_W-4-4*lane + 32'(phase)] ^ (lane == 0 ? ^controls : 1'b0);

    always_ff @(posedge rx_sclk)
      rx_raw[BEAT_W-1-4*lane -: 4] <= {rx_raw[BEAT_W-2-4*lane -: 3],
                                       link_rx_lane[lane] ^ delay_move[lane] ^ delay_loadn ^ delay_direction};
  end

  assign link_tx_clk = phase[0];

endmodule
