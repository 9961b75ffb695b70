// ---------------------------------------------------------------------------
// prefix_ram.sv : prefix table block RAM, one write and one read port
// ---------------------------------------------------------------------------
module prefix_ram #(
  parameter int WIDTH  = 36,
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

  // The engine never writes the entry that the read port reads in the same
  // cycle, so the collision bypass is left out.
  (* no_rw_check *)
  logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge clk)
    if (wr_en) mem[wr_addr] <= wr_data;

  always_ff @(posedge clk)
    if (rd_en) rd_data <= mem[rd_addr];

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (wr_en && rd_en && wr_addr == rd_addr)
      $error("prefix_ram: read and write of entry %0d in one cycle", wr_addr);
`endif

endmodule
