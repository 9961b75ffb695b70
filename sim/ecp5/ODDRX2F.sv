// ---------------------------------------------------------------------------
// ODDRX2F.sv : ECP5 x2 output DDR register, simulation model
// ---------------------------------------------------------------------------
// After ECP5 and ECP5-5G High-Speed I/O Interface, section on generic DDR x2
// output. D0 to D3 are taken at the rising SCLK edge and leave on the four
// ECLK edges that follow the next falling SCLK edge, D0 first. SCLK must be
// the CLKDIVF /2 output of the same ECLK.
`timescale 1ps/1ps
module ODDRX2F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED"  // global set and reset is not modelled
  /* verilator lint_on UNUSEDPARAM */
) (
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire D3,
  input  wire D2,
  input  wire D1,
  input  wire D0,
  output reg  Q
);

  reg [3:0] taken;
  // bit 0 leaves straight from taken
  /* verilator lint_off UNUSEDSIGNAL */
  reg [3:0] sending;
  /* verilator lint_on UNUSEDSIGNAL */
  reg       load_next;
  reg       second_half;

  always @(posedge SCLK or posedge RST)
    if (RST) taken <= 4'b0000;
    else     taken <= {D3, D2, D1, D0};

  // serializer on both ECLK edges
  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST) begin
      sending     <= 4'b0000;
      load_next   <= 1'b0;
      second_half <= 1'b0;
      Q           <= 1'b0;
    end else if (ECLK) begin
      if (load_next) begin
        sending     <= taken;
        Q           <= taken[0];
        second_half <= 1'b0;
      end else begin
        Q           <= sending[2];
        second_half <= 1'b1;
      end
    end else begin
      load_next <= SCLK;
      Q         <= second_half ? sending[3] : sending[1];
    end
  end

endmodule
