// ---------------------------------------------------------------------------
// OFS1P3DX.sv : ECP5 output register with clear, simulation model
// ---------------------------------------------------------------------------
// After the ECP5 and ECP5-5G Family Data Sheet, section on PIO registers:
// SP is the clock enable and CD an asynchronous clear.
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
