// ---------------------------------------------------------------------------
// USRMCLK.sv : ECP5 user access to the CCLK pin, simulation model
// ---------------------------------------------------------------------------
// After ECP5 and ECP5-5G sysCONFIG Usage Guide, section on the master SPI
// port after configuration. The CCLK pin has no port on the primitive, so
// testbenches reach it as the signal cclk of this instance.
`timescale 1ps/1ps
module USRMCLK (
  input wire USRMCLKI,
  input wire USRMCLKTS
);

  // read by testbenches through the hierarchy
  /* verilator lint_off UNUSEDSIGNAL */
  wire cclk;
  /* verilator lint_on UNUSEDSIGNAL */

  assign cclk = USRMCLKTS ? 1'bz : USRMCLKI;

endmodule
