// ---------------------------------------------------------------------------
// CLKDIVF.sv : ECP5 edge clock divider, simulation model
// ---------------------------------------------------------------------------
// After ECP5 and ECP5-5G High-Speed I/O Interface, section on the clock
// divider. Only DIV "2.0" is modelled. RST holds CDIVX low, and the first
// rising CLKI edge after its release starts a high phase. A rising ALIGNWD
// slips the output by one CLKI cycle.
`timescale 1ps/1ps
module CLKDIVF #(
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "DISABLED",  // global set and reset is not modelled
  /* verilator lint_on UNUSEDPARAM */
  parameter DIV = "2.0"
) (
  input  wire CLKI,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  CDIVX
);

  reg align_seen;
  reg slip;

  initial if (DIV != "2.0") $fatal(1, "CLKDIVF: only DIV 2.0 is modelled");

  always @(posedge CLKI or posedge RST)
    if (RST) begin
      CDIVX      <= 1'b0;
      align_seen <= 1'b0;
      slip       <= 1'b0;
    end else begin
      align_seen <= ALIGNWD;
      slip       <= ALIGNWD && !align_seen;
      if (!slip) CDIVX <= ~CDIVX;
    end

endmodule
