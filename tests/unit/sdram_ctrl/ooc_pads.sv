// ---------------------------------------------------------------------------
// ooc_pads.sv : sdram_pads stand-in for out-of-context timing
// ---------------------------------------------------------------------------
// Plain flip-flops take the place of the IOLOGIC registers, because an
// out-of-context run has no pins to place I/O cells on.
module sdram_pads (
  input  logic        clk,
  input  logic        forward_clk,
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

  (* keep *) logic [23:0] ctl_q;
  (* keep *) logic [32:0] data_q;
  (* keep *) logic [31:0] capture_q;
  (* keep *) logic        clock_q;

  always_ff @(posedge clk) begin
    ctl_q     <= {cke, cs_n, ras_n, cas_n, we_n, ba, addr, dqm};
    data_q    <= {dq_oe, dq_out};
    capture_q <= sd_dq ^ data_q[31:0];
  end

  always_ff @(posedge forward_clk) clock_q <= ~clock_q;

  assign dq_in  = capture_q;
  assign sd_clk = ctl_q[23] ^ clock_q;
  assign {sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_a, sd_dqm} = ctl_q;

endmodule
