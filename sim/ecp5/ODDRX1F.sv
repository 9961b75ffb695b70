// ---------------------------------------------------------------------------
// ODDRX1F.sv : ECP5 x1 output DDR register, simulation model
// ---------------------------------------------------------------------------
// D0 leaves in the high phase and D1 in the low phase of the SCLK cycle
// after the rising edge that takes them.
module ODDRX1F (
  input  wire D0,
  input  wire D1,
  input  wire SCLK,
  input  wire RST,
  output wire Q
);

  reg high_bit;
  reg low_bit;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      high_bit <= 1'b0;
      low_bit  <= 1'b0;
    end else begin
      high_bit <= D0;
      low_bit  <= D1;
    end

  assign Q = SCLK ? high_bit : low_bit;

endmodule
