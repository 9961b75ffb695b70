// ---------------------------------------------------------------------------
// IDDRX1F.sv : ECP5 x1 input DDR register, simulation model
// ---------------------------------------------------------------------------
// After ECP5 and ECP5-5G High-Speed I/O Interface, section on generic DDR
// x1 input: Q0 holds the bit taken at the rising edge and Q1 the bit taken
// at the following falling edge, both presented at the next rising edge.
module IDDRX1F (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);

  reg rise_bit;
  reg fall_bit;

  always @(posedge SCLK or posedge RST)
    if (RST) rise_bit <= 1'b0;
    else     rise_bit <= D;

  always @(negedge SCLK or posedge RST)
    if (RST) fall_bit <= 1'b0;
    else     fall_bit <= D;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise_bit;
      Q1 <= fall_bit;
    end

endmodule
