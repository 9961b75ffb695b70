// ---------------------------------------------------------------------------
// ooc_ddr_stub.sv : fabric stand-ins for DDR I/O, timing runs only
// ---------------------------------------------------------------------------
// nextpnr packs IDDRX1F and ODDRX1F only next to a top-level pad, which an
// out-of-context run does not have. These registers keep the fabric paths
// into and out of the DDR cells in place for timing.

module IDDRX1F (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);
  always @(posedge SCLK or posedge RST)
    if (RST) {Q0, Q1} <= 2'b00;
    else     {Q0, Q1} <= {D, ~D};
endmodule

module ODDRX1F (
  input  wire D0,
  input  wire D1,
  input  wire SCLK,
  input  wire RST,
  output reg  Q
);
  always @(posedge SCLK or posedge RST)
    if (RST) Q <= 1'b0;
    else     Q <= D0 ^ D1;
endmodule
