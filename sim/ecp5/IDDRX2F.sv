// ---------------------------------------------------------------------------
// IDDRX2F.sv : ECP5 x2 input DDR register, simulation model
// ---------------------------------------------------------------------------
// After ECP5 and ECP5-5G High-Speed I/O Interface, section on generic DDR x2
// input. D is sampled on both ECLK edges. The four bits taken over one SCLK
// cycle are presented together at the next rising SCLK edge, Q0 being the
// first bit received. SCLK must be the CLKDIVF /2 output of the same ECLK.
// Word alignment through ALIGNWD is not modelled and stops the simulation.
`timescale 1ps/1ps
module IDDRX2F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED"  // global set and reset is not modelled
  /* verilator lint_on UNUSEDPARAM */
) (
  input  wire D,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  Q3,
  output reg  Q2,
  output reg  Q1,
  output reg  Q0
);

  reg       rise_bit;
  reg [1:0] last_pair;
  reg [3:0] word;

  // sampling on both edges
  always @(posedge ECLK or posedge RST)
    if (RST) rise_bit <= 1'b0;
    else     rise_bit <= D;

  // A falling ECLK edge with SCLK low ends a group of four bits.
  always @(negedge ECLK or posedge RST)
    if (RST) begin
      last_pair <= 2'b00;
      word      <= 4'b0000;
    end else begin
      last_pair <= {rise_bit, D};
      if (!SCLK) word <= {last_pair, rise_bit, D};
    end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      {Q0, Q1, Q2, Q3} <= 4'b0000;
    end else begin
      {Q0, Q1, Q2, Q3} <= word;
    end

  always @*
    if (ALIGNWD && !RST) $fatal(1, "IDDRX2F: ALIGNWD is not modelled");

endmodule
