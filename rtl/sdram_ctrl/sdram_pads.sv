// ---------------------------------------------------------------------------
// sdram_pads.sv : SDRAM pin registers in IOLOGIC
// ---------------------------------------------------------------------------
module sdram_pads (
  input  logic        clk,           // clk_sdram
  input  logic        forward_clk,   // clk_sdram phase for the SDRAM clock pin

  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] addr,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  input  logic        dq_oe,
  output logic [31:0] dq_in,

  output logic        sd_clk,
  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [12:0] sd_a,
  output logic [3:0]  sd_dqm,
  inout  wire  [31:0] sd_dq
);

  // -------------------------------------------------------------------------
  // Clock forward
  // -------------------------------------------------------------------------
  // The SDRAM clock follows forward_clk, a later phase of clk_sdram, so that
  // read data returns inside the clk_sdram capture window. The clock pin has
  // an IOLOGIC of its own, which is the only one on that phase.

  ODDRX1F u_clk (.D0(1'b1), .D1(1'b0), .SCLK(forward_clk), .RST(1'b0), .Q(sd_clk));

  // -------------------------------------------------------------------------
  // Command and address
  // -------------------------------------------------------------------------

  logic [23:0] ctl;
  logic [23:0] ctl_pin;

  assign ctl = {cke, cs_n, ras_n, cas_n, we_n, ba, addr, dqm};
  assign {sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_a, sd_dqm} = ctl_pin;

  for (genvar i = 0; i < 24; i++) begin : g_ctl
    ODDRX1F u_oddr (.D0(ctl[i]), .D1(ctl[i]), .SCLK(clk), .RST(1'b0), .Q(ctl_pin[i]));
  end

  // -------------------------------------------------------------------------
  // Data
  // -------------------------------------------------------------------------
  // Output, output enable and capture of a DQ pin share one IOLOGIC, which
  // takes a single clock, so all three run on clk_sdram.

  for (genvar i = 0; i < 32; i++) begin : g_dq
    logic out_bit, tristate, pad_in, rise, fall;

    ODDRX1F u_oddr (.D0(dq_out[i]), .D1(dq_out[i]), .SCLK(clk), .RST(1'b0), .Q(out_bit));
    OFS1P3DX u_oe (.D(~dq_oe), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(tristate));
    BB u_pad (.I(out_bit), .T(tristate), .O(pad_in), .B(sd_dq[i]));
    IDDRX1F u_iddr (.D(pad_in), .SCLK(clk), .RST(1'b0), .Q0(rise), .Q1(fall));

    assign dq_in[i] = rise;

    // the falling-edge sample is not used
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_fall;
    assign unused_fall = fall;
    /* verilator lint_on UNUSEDSIGNAL */
  end

endmodule
