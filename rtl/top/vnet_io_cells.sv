// ---------------------------------------------------------------------------
// vnet_io_cells.sv : ECP5 pad cells declared for synthesis
// ---------------------------------------------------------------------------
// BB and OFS1P3DX are mapping cells of the Yosys ECP5 library and are not
// among its black-box declarations, so the front end would not find them.
// They are declared here as black boxes, and synth_ecp5 maps them to
// TRELLIS_IO and an I/O flip-flop. Simulation uses the models instead.
`ifdef SYNTHESIS

(* blackbox *)
module BB (input I, input T, output O, inout B);
endmodule

(* blackbox *)
module OFS1P3DX #(parameter GSR = "ENABLED") (input D, input SP, input SCLK, input CD, output Q);
endmodule

`endif
