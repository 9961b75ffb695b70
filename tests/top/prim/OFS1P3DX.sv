// ---------------------------------------------------------------------------
// OFS1P3DX.sv : ECP5 output register with clear, testbench stand-in
// ---------------------------------------------------------------------------
// After the ECP5 and ECP5-5G Family Data Sheet, section on PIO registers.
// SP enables the clock and CD clears asynchronously. Used only while the
// primitive library under sim/ecp5 has no model of its own.
`timescale 1ps/1ps
module OFS1P3DX (
  input  wire D,
  input  wire SP,
  input  wire SCLK,
  input  wire CD,
  output reg  Q
);

  always @(posedge SCLK or posedge CD)
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;

endmodule
