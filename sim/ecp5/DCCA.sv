// ---------------------------------------------------------------------------
// DCCA.sv : ECP5 primary clock buffer with enable, simulation model
// ---------------------------------------------------------------------------
// After ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide, section on
// the dynamic clock control. The enable is taken as a plain gate, which is
// exact while CE is tied high, the only use here.
`timescale 1ps/1ps
module DCCA (
  input  wire CLKI,
  input  wire CE,
  output wire CLKO
);

  assign CLKO = CLKI & CE;

endmodule
