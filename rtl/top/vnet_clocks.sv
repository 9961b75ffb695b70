// ---------------------------------------------------------------------------
// vnet_clocks.sv : PLLs, power-on sequence and domain resets
// ---------------------------------------------------------------------------
module vnet_clocks #(
  // clk_sdram and the SDRAM pin clock against clk_tx125, in VCO steps of
  // 1.6 ns (coarse) and 0.2 ns (fine)
  parameter int SDRAM_CPHASE   = 0,
  parameter int SDRAM_FPHASE   = 0,
  parameter int FORWARD_CPHASE = 0,
  parameter int FORWARD_FPHASE = 0,
  parameter int POR_CYCLES     = 250,
  parameter int HOLD_CYCLES    = 16
) (
  input  logic       clk_25m,
  input  logic       reset_n,
  input  logic [8:0] reset_request,
  input  logic [3:0] rgmii_rxc,

  output logic       clk_core,
  output logic       clk_sdram,
  output logic       clk_sdram_forward,
  output logic       clk_tx125,
  output logic       link_tx_eclk,

  output logic       rst_core,
  output logic       rst_sdram,
  output logic       rst_tx125,
  output logic [3:0] rst_rxc,
  output logic       link_tx_reset,
  output logic       link_rx_reset,
  output logic       board_reset,
  output logic [2:0] pll_locked
);

  // domain order of reset_request
  localparam int D_CORE    = 0;
  localparam int D_SDRAM   = 1;
  localparam int D_TX125   = 2;
  localparam int D_RXC     = 3;   // 3 to 6, ports 0 to 3
  localparam int D_LINK_TX = 7;
  localparam int D_LINK_RX = 8;
  localparam int DOMAINS   = 9;

  // PLL numbering of pll_locked
  localparam int P_CORE = 0;
  localparam int P_MEM  = 1;
  localparam int P_LINK = 2;

  // =========================================================================
  // Power-on sequence (clk_25m)
  // =========================================================================
  // The counter starts from its configuration value, so no reset is needed
  // before the PLLs run.

  /* verilator lint_off PROCASSINIT */
  logic [7:0] por_count = '0;
  logic       por_done  = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic       board_hold;
  logic       ref_reset;

  always_ff @(posedge clk_25m) begin
    if (!por_done) por_count <= por_count + 1'b1;
    if (por_count == 8'(POR_CYCLES)) por_done <= 1'b1;
  end

  sync_bit u_board_sync (.clk(clk_25m), .rst(1'b0), .d(~reset_n), .q(board_hold));

  always_ff @(posedge clk_25m) ref_reset <= !por_done || board_hold;

  assign board_reset = ref_reset;

  // =========================================================================
  // PLLs
  // =========================================================================
  // Each PLL feeds back from CLKOP. A coarse phase of (DIV - 1) / 2 is the
  // zero-phase setting of an output, the same as CLKOP.

  logic [2:0] lock_raw;
  logic       pll_reset;

  // outputs and status pins that the plan does not use stay open
  /* verilator lint_off PINCONNECTEMPTY */

  assign pll_reset = !por_done;

  // clk_core: 25 / 5 = 5 MHz PFD, VCO 720 MHz, CLKOP / 8
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "90" *)
  EHXPLLL #(
    .CLKI_DIV      (5),
    .CLKFB_DIV     (18),
    .CLKOP_DIV     (8),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_CPHASE  (3),
    .CLKOP_FPHASE  (0),
    .FEEDBK_PATH   ("CLKOP")
  ) u_pll_core (
    .CLKI(clk_25m), .CLKFB(clk_core), .RST(pll_reset), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_core), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_raw[P_CORE]), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // clk_tx125, clk_sdram and the SDRAM pin clock: 25 MHz PFD, VCO 625 MHz
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125",
     FREQUENCY_PIN_CLKOS = "125", FREQUENCY_PIN_CLKOS2 = "125" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (5),
    .CLKOP_DIV     (5),
    .CLKOS_DIV     (5),
    .CLKOS2_DIV    (5),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOP_CPHASE  (2),
    .CLKOP_FPHASE  (0),
    .CLKOS_CPHASE  (2 + SDRAM_CPHASE),
    .CLKOS_FPHASE  (SDRAM_FPHASE),
    .CLKOS2_CPHASE (2 + FORWARD_CPHASE),
    .CLKOS2_FPHASE (FORWARD_FPHASE),
    .FEEDBK_PATH   ("CLKOP")
  ) u_pll_mem (
    .CLKI(clk_25m), .CLKFB(clk_tx125), .RST(pll_reset), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_tx125), .CLKOS(clk_sdram), .CLKOS2(clk_sdram_forward), .CLKOS3(),
    .LOCK(lock_raw[P_MEM]), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // link_tx_eclk: 25 MHz PFD, VCO 600 MHz, CLKOP / 2
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "300" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (12),
    .CLKOP_DIV     (2),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_CPHASE  (0),
    .CLKOP_FPHASE  (0),
    .FEEDBK_PATH   ("CLKOP")
  ) u_pll_link (
    .CLKI(clk_25m), .CLKFB(link_tx_eclk), .RST(pll_reset), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(link_tx_eclk), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_raw[P_LINK]), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  sync_bit #(.WIDTH(3)) u_lock_sync (.clk(clk_25m), .rst(1'b0), .d(lock_raw), .q(pll_locked));

  // =========================================================================
  // Reset requests (clk_core to clk_25m)
  // =========================================================================
  // A request is held for 16 clk_core cycles (178 ns), longer than the two
  // clk_25m cycles that the synchronizer needs, and each domain then stays
  // in reset for HOLD_CYCLES after its request falls.

  logic [DOMAINS-1:0] request_seen;
  logic [4:0]         hold_left [DOMAINS];
  logic [DOMAINS-1:0] held;

  sync_bit #(.WIDTH(DOMAINS)) u_request_sync (
    .clk(clk_25m), .rst(1'b0), .d(reset_request), .q(request_seen));

  always_ff @(posedge clk_25m) begin
    for (int d = 0; d < DOMAINS; d++) begin
      if (request_seen[d])          hold_left[d] <= 5'(HOLD_CYCLES);
      else if (hold_left[d] != '0)  hold_left[d] <= hold_left[d] - 1'b1;
      held[d] <= request_seen[d] || hold_left[d] != '0;
    end
  end

  // =========================================================================
  // Domain resets
  // =========================================================================
  // Sources are registered in clk_25m so that the asynchronous assertion
  // never sees a glitch. Each synchronizer releases in its own clock.

  logic [DOMAINS-1:0] domain_reset;

  always_ff @(posedge clk_25m) begin
    domain_reset[D_CORE]    <= ref_reset || held[D_CORE]    || !pll_locked[P_CORE];
    domain_reset[D_SDRAM]   <= ref_reset || held[D_SDRAM]   || !pll_locked[P_MEM];
    domain_reset[D_TX125]   <= ref_reset || held[D_TX125]   || !pll_locked[P_MEM];
    for (int n = 0; n < 4; n++)
      domain_reset[D_RXC + n] <= ref_reset || held[D_RXC + n];
    domain_reset[D_LINK_TX] <= ref_reset || held[D_LINK_TX] || !pll_locked[P_LINK];
    domain_reset[D_LINK_RX] <= ref_reset || held[D_LINK_RX];
  end

  // The core reset reaches about 10,000 flip-flops, so it is carried on a
  // primary clock network to keep it off the general routing. It also feeds
  // the asynchronous assertion of the host link's own reset synchronizers.
  /* verilator lint_off SYNCASYNCNET */
  logic rst_core_local;
  /* verilator lint_on SYNCASYNCNET */

  reset_sync u_rst_core  (.clk(clk_core),  .rst_in(domain_reset[D_CORE]),  .rst_out(rst_core_local));
  DCCA       u_rst_core_global (.CLKI(rst_core_local), .CE(1'b1), .CLKO(rst_core));

  reset_sync u_rst_sdram (.clk(clk_sdram), .rst_in(domain_reset[D_SDRAM]), .rst_out(rst_sdram));
  reset_sync u_rst_tx125 (.clk(clk_tx125), .rst_in(domain_reset[D_TX125]), .rst_out(rst_tx125));

  for (genvar n = 0; n < 4; n++) begin : g_rxc
    reset_sync u_rst_rxc (.clk(rgmii_rxc[n]), .rst_in(domain_reset[D_RXC + n]),
                          .rst_out(rst_rxc[n]));
  end

  // host_link synchronizes its own geared-domain resets
  assign link_tx_reset = domain_reset[D_LINK_TX];
  assign link_rx_reset = domain_reset[D_LINK_RX];

endmodule
