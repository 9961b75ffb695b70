// ---------------------------------------------------------------------------
// ECLKSYNCB.sv : ECP5 edge clock synchronizer, simulation model
// ---------------------------------------------------------------------------
// After ECP5 and ECP5-5G High-Speed I/O Interface, section on edge clock
// synchronization. STOP is taken while ECLKI is low, so the output stops low
// and restarts with a whole high phase.
`timescale 1ps/1ps
module ECLKSYNCB (
  input  wire ECLKI,
  input  wire STOP,
  output wire ECLKO
);

  reg stopped;

  initial stopped = 1'b1;

  always @(negedge ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;

endmodule
