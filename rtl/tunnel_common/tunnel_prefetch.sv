// ---------------------------------------------------------------------------
// tunnel_prefetch.sv : buffer read stream with a small skid FIFO
// ---------------------------------------------------------------------------
module tunnel_prefetch #(
  parameter int ADDR_W = 9
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              start,
  input  logic [ADDR_W-1:0] start_addr,
  input  logic [6:0]        count,

  output logic              rd_en,
  output logic [ADDR_W-1:0] rd_addr,
  input  logic [127:0]      rd_data,

  output logic              src_valid,
  input  logic              src_ready,
  output logic [127:0]      src_data
);

  localparam int DEPTH = 4;

  logic [ADDR_W-1:0] next_addr;
  logic [6:0]        left;
  logic [127:0]      slots [DEPTH];
  logic [1:0]        wr_index, rd_index;
  logic [2:0]        stored;
  logic              in_flight;
  logic              pop;

  // -------------------------------------------------------------------------
  // Reads
  // -------------------------------------------------------------------------
  // A read is issued only while the FIFO can take it together with the one
  // still in the RAM pipeline.

  assign pop     = src_valid && src_ready;
  assign rd_en   = left != 7'd0 && (3'(stored) + 3'(in_flight)) < 3'(DEPTH);
  assign rd_addr = next_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      left      <= '0;
      next_addr <= '0;
      in_flight <= 1'b0;
    end else begin
      in_flight <= rd_en;
      if (start) begin
        left      <= count;
        next_addr <= start_addr;
      end else if (rd_en) begin
        left      <= left - 7'd1;
        next_addr <= next_addr + 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Skid FIFO
  // -------------------------------------------------------------------------

  assign src_valid = stored != 3'd0;
  assign src_data  = slots[rd_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_index <= '0;
      rd_index <= '0;
      stored   <= '0;
    end else begin
      if (in_flight) begin
        slots[wr_index] <= rd_data;
        wr_index        <= wr_index + 2'd1;
      end
      if (pop) rd_index <= rd_index + 2'd1;
      stored <= stored + 3'(in_flight) - 3'(pop);
    end
  end

endmodule
