// ---------------------------------------------------------------------------
// tunnel_ram.sv : ingress buffer block RAM, one clock
// ---------------------------------------------------------------------------
module tunnel_ram #(
  parameter int WIDTH  = 144,
  parameter int DEPTH  = 512,
  parameter int ADDR_W = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              wr_en,
  input  logic [ADDR_W-1:0] wr_addr,
  input  logic [WIDTH-1:0]  wr_data,
  input  logic              rd_en,
  input  logic [ADDR_W-1:0] rd_addr,
  output logic [WIDTH-1:0]  rd_data
);

  // The write port is registered, so a word is written one cycle after
  // wr_en. A word is read only after its frame is complete and known, which
  // is at least two cycles after wr_en, never in the cycle it is written, so
  // the collision bypass is left out.
  (* no_rw_check *)
  logic [WIDTH-1:0] mem [DEPTH];

  logic              write;
  logic [ADDR_W-1:0] write_addr;
  logic [WIDTH-1:0]  write_data;

  always_ff @(posedge clk) begin
    write      <= wr_en;
    write_addr <= wr_addr;
    write_data <= wr_data;
  end

  always_ff @(posedge clk)
    if (write) mem[write_addr] <= write_data;

  always_ff @(posedge clk)
    if (rd_en) rd_data <= mem[rd_addr];

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (write && rd_en && write_addr == rd_addr)
      $error("tunnel_ram: read and write of word %0d in one cycle", write_addr);
`endif

endmodule
