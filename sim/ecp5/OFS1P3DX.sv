// ---------------------------------------------------------------------------
// OFS1P3DX.sv : ECP5 output register with clear, simulation model
// ---------------------------------------------------------------------------
// After the FPGA Libraries Reference Guide, entry OFS1P3DX, and the ECP5 and
// ECP5-5G Family Data Sheet, section on PIO registers. The register takes D
// at the rising SCLK edge while SP is high, and CD clears it asynchronously.
module OFS1P3DX #(
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED"  // global set and reset is not modelled
  /* verilator lint_on UNUSEDPARAM */
) (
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
