// ---------------------------------------------------------------------------
// DELAYF.sv : ECP5 dynamic input delay, simulation model
// ---------------------------------------------------------------------------
// After ECP5 and ECP5-5G High-Speed I/O Interface, section on input delay.
// 128 taps. LOADN low loads DEL_VALUE. Each falling edge of MOVE steps one
// tap, up for DIRECTION 0 and down for DIRECTION 1. CFLAG is high at the end
// of the range in the selected direction, where a further MOVE does nothing.
// The tap size is an assumed 25 ps. Z follows A with transport delay, so a
// change of setting never swallows an edge.
`timescale 1ps/1ps
module DELAYF #(
  /* verilator lint_off UNUSEDPARAM */
  parameter DEL_MODE  = "USER_DEFINED",  // only the user-defined mode is modelled
  /* verilator lint_on UNUSEDPARAM */
  parameter DEL_VALUE = 0,
  parameter int TAP_PS = 25
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output reg  Z,
  output wire CFLAG
);

  int unsigned tap;

  initial tap = DEL_VALUE;

  assign CFLAG = DIRECTION ? (tap == 0) : (tap == 127);

  always @(negedge MOVE or negedge LOADN)
    if (!LOADN)          tap <= DEL_VALUE;
    else if (!DIRECTION) tap <= (tap == 127) ? tap : tap + 1;
    else                 tap <= (tap == 0) ? tap : tap - 1;

  initial Z = 1'b0;

  always @(A) begin
    automatic logic value = A;
    automatic int unsigned delay = tap * TAP_PS;
    fork
      begin
        // a zero delay at tap 0 is intended
        /* verilator lint_off ZERODLY */
        #(delay) Z = value;
        /* verilator lint_on ZERODLY */
      end
    join_none
  end

endmodule
