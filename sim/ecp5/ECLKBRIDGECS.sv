// ---------------------------------------------------------------------------
// ECLKBRIDGECS.sv : ECP5 edge clock bridge, simulation model
// ---------------------------------------------------------------------------
// After ECP5 and ECP5-5G High-Speed I/O Interface, section on the edge clock
// bridge. SEL picks CLK1 when high. SEL is assumed static, since the
// glitch-free switch of the device is not modelled.
`timescale 1ps/1ps
module ECLKBRIDGECS (
  input  wire CLK0,
  input  wire CLK1,
  input  wire SEL,
  output wire ECSOUT
);

  assign ECSOUT = SEL ? CLK1 : CLK0;

endmodule
