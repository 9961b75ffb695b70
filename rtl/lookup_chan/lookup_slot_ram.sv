// ---------------------------------------------------------------------------
// lookup_slot_ram.sv : cache slot RAM with cleared read port
// ---------------------------------------------------------------------------
module lookup_slot_ram #(
  parameter int WIDTH  = 173,
  parameter int DEPTH  = 512,
  parameter int ADDR_W = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              wr_en,
  input  logic [ADDR_W-1:0] wr_addr,
  input  logic [WIDTH-1:0]  wr_data,
  input  logic              rd_en,
  input  logic              rd_clear,
  input  logic [ADDR_W-1:0] rd_addr,
  output logic [WIDTH-1:0]  rd_data
);

  // The line lock keeps a read and a write off the same row in one cycle, so
  // synthesis is told not to build bypass logic for that case.
  (* no_rw_check *) logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge clk)
    if (wr_en) mem[wr_addr] <= wr_data;

  // rd_clear maps onto the synchronous output reset of the block RAM
  always_ff @(posedge clk)
    if (rd_clear)   rd_data <= '0;
    else if (rd_en) rd_data <= mem[rd_addr];

endmodule
