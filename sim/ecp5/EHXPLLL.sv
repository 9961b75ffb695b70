// ---------------------------------------------------------------------------
// EHXPLLL.sv : ECP5 PLL, simulation model
// ---------------------------------------------------------------------------
// After ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide, sections on
// the PLL divider and phase settings, and the sysCLOCK PLL timing table of
// the ECP5 and ECP5-5G Family Data Sheet. Only FEEDBK_PATH "CLKOP" is
// modelled. The input period is measured once after RST falls, LOCK rises
// LOCK_CYCLES input cycles later, and the outputs then run from that period
// without jitter. An output's phase against CLKOP is
// (CPHASE + FPHASE / 8 - CLKOP_CPHASE - CLKOP_FPHASE / 8) VCO periods.
// Settings outside the data sheet ranges stop the simulation.
`timescale 1ps/1ps
// Behavioural model: unused parameters and inputs mirror the primitive, and
// timed processes use blocking updates.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
module EHXPLLL #(
  parameter integer CLKI_DIV         = 1,
  parameter integer CLKFB_DIV        = 1,
  parameter integer CLKOP_DIV        = 8,
  parameter integer CLKOS_DIV        = 8,
  parameter integer CLKOS2_DIV       = 8,
  parameter integer CLKOS3_DIV       = 8,
  parameter         CLKOP_ENABLE     = "ENABLED",
  parameter         CLKOS_ENABLE     = "DISABLED",
  parameter         CLKOS2_ENABLE    = "DISABLED",
  parameter         CLKOS3_ENABLE    = "DISABLED",
  parameter integer CLKOP_CPHASE     = 0,
  parameter integer CLKOS_CPHASE     = 0,
  parameter integer CLKOS2_CPHASE    = 0,
  parameter integer CLKOS3_CPHASE    = 0,
  parameter integer CLKOP_FPHASE     = 0,
  parameter integer CLKOS_FPHASE     = 0,
  parameter integer CLKOS2_FPHASE    = 0,
  parameter integer CLKOS3_FPHASE    = 0,
  parameter         FEEDBK_PATH      = "CLKOP",
  parameter         CLKOP_TRIM_POL   = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL   = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA  = "DIVA",
  parameter         OUTDIVIDER_MUXB  = "DIVB",
  parameter         OUTDIVIDER_MUXC  = "DIVC",
  parameter         OUTDIVIDER_MUXD  = "DIVD",
  parameter         PLLRST_ENA       = "DISABLED",
  parameter         PLL_LOCK_MODE    = 0,
  parameter         STDBY_ENABLE     = "DISABLED",
  parameter         REFIN_RESET      = "DISABLED",
  parameter         SYNC_ENABLE      = "DISABLED",
  parameter         INT_LOCK_STICKY  = "ENABLED",
  parameter         DPHASE_SOURCE    = "DISABLED",
  parameter         PLL_LOCK_DELAY   = 200,
  parameter         INTFB_WAKE       = "DISABLED",
  parameter integer LOCK_CYCLES      = 32
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output reg  CLKOP,
  output reg  CLKOS,
  output reg  CLKOS2,
  output reg  CLKOS3,
  output reg  LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  // -------------------------------------------------------------------------
  // Input period and ranges
  // -------------------------------------------------------------------------

  realtime last_edge;
  realtime input_period;
  integer  edges;
  real     f_in, f_pfd, f_vco;

  initial begin
    CLKOP  = 1'b0;
    CLKOS  = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    LOCK   = 1'b0;
    edges  = 0;
    if (FEEDBK_PATH != "CLKOP") $fatal(1, "EHXPLLL model: only FEEDBK_PATH CLKOP");
  end

  task automatic check_range(string what, real value, real low, real high);
    if (value < low || value > high)
      $fatal(1, "EHXPLLL %m: %s %0.3f MHz outside %0.3f to %0.3f MHz", what, value, low, high);
  endtask

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      edges = 0;
      LOCK  = 1'b0;
    end else begin
      if (edges == 1) begin
        input_period = $realtime - last_edge;
        f_in  = 1.0e6 / input_period;
        f_pfd = f_in / CLKI_DIV;
        f_vco = f_in * CLKFB_DIV * CLKOP_DIV / CLKI_DIV;
        check_range("input", f_in, 8.0, 400.0);
        check_range("PFD", f_pfd, 3.125, 400.0);
        check_range("VCO", f_vco, 400.0, 800.0);
        check_range("CLKOP", f_vco / CLKOP_DIV, 3.125, 400.0);
        if (CLKOS_ENABLE == "ENABLED")  check_range("CLKOS",  f_vco / CLKOS_DIV,  3.125, 400.0);
        if (CLKOS2_ENABLE == "ENABLED") check_range("CLKOS2", f_vco / CLKOS2_DIV, 3.125, 400.0);
        if (CLKOS3_ENABLE == "ENABLED") check_range("CLKOS3", f_vco / CLKOS3_DIV, 3.125, 400.0);
      end
      last_edge = $realtime;
      if (edges == LOCK_CYCLES) LOCK = 1'b1;
      if (edges <= LOCK_CYCLES) edges = edges + 1;
    end
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------
  // Each output starts on the CLKI edge that raises LOCK, delayed by its
  // phase against CLKOP, and stops low while RST is high.

  function automatic realtime vco_period();
    return input_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
  endfunction

  function automatic realtime offset(integer cphase, integer fphase);
    realtime steps;
    steps = (cphase - CLKOP_CPHASE) + (fphase - CLKOP_FPHASE) / 8.0;
    while (steps < 0) steps = steps + CLKOP_DIV;
    return steps * vco_period();
  endfunction

  task automatic run_output(integer which, integer divide, integer cphase, integer fphase);
    realtime half;
    @(posedge LOCK);
    half = vco_period() * divide / 2.0;
    #(offset(cphase, fphase));
    while (LOCK) begin
      case (which)
        0: CLKOP  = 1'b1;
        1: CLKOS  = 1'b1;
        2: CLKOS2 = 1'b1;
        default: CLKOS3 = 1'b1;
      endcase
      #(half);
      case (which)
        0: CLKOP  = 1'b0;
        1: CLKOS  = 1'b0;
        2: CLKOS2 = 1'b0;
        default: CLKOS3 = 1'b0;
      endcase
      #(half);
    end
  endtask

  initial forever run_output(0, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
  initial if (CLKOS_ENABLE == "ENABLED")  forever run_output(1, CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_FPHASE);
  initial if (CLKOS2_ENABLE == "ENABLED") forever run_output(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
  initial if (CLKOS3_ENABLE == "ENABLED") forever run_output(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
