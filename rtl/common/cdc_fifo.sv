// ---------------------------------------------------------------------------
// cdc_fifo.sv : gray-coded asynchronous FIFO with joint reset
// ---------------------------------------------------------------------------
module cdc_fifo #(
  parameter int WIDTH       = 32,
  parameter int DEPTH       = 16,
  parameter bit COMMIT_LAST = 1'b0,
  parameter int ADDR_W      = $clog2(DEPTH)
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             wr_last,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  // pointer wrap needs a power-of-two depth; capacity is DEPTH plus the
  // output register
  if (DEPTH < 2 || (1 << ADDR_W) != DEPTH) begin : g_bad_depth
    $error("cdc_fifo: DEPTH must be a power of two of at least 2");
  end

  // -------------------------------------------------------------------------
  // Joint reset
  // -------------------------------------------------------------------------
  // A reset on either side clears both sides at once (asynchronous assert),
  // and each side stays not-ready until it has seen the other side released.

  logic wr_side_rst, rd_side_rst;
  logic rd_rst_at_wr, wr_rst_at_rd;
  logic peer_up_at_wr, peer_up_at_rd;
  logic wr_up, rd_up;

  reset_sync u_rd_rst_at_wr (.clk(wr_clk), .rst_in(rd_rst), .rst_out(rd_rst_at_wr));
  reset_sync u_wr_rst_at_rd (.clk(rd_clk), .rst_in(wr_rst), .rst_out(wr_rst_at_rd));

  assign wr_side_rst = wr_rst | rd_rst_at_wr;
  assign rd_side_rst = rd_rst | wr_rst_at_rd;

  sync_bit u_peer_at_wr (.clk(wr_clk), .rst(wr_side_rst), .d(~rd_side_rst), .q(peer_up_at_wr));
  sync_bit u_peer_at_rd (.clk(rd_clk), .rst(rd_side_rst), .d(~wr_side_rst), .q(peer_up_at_rd));

  assign wr_up = peer_up_at_wr;
  assign rd_up = peer_up_at_rd;

  // -------------------------------------------------------------------------
  // Pointers
  // -------------------------------------------------------------------------

  function automatic logic [ADDR_W:0] to_gray(logic [ADDR_W:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [ADDR_W:0] from_gray(logic [ADDR_W:0] gray);
    logic [ADDR_W:0] bin;
    bin[ADDR_W] = gray[ADDR_W];
    for (int i = ADDR_W - 1; i >= 0; i--)
      bin[i] = bin[i+1] ^ gray[i];
    return bin;
  endfunction

  logic [ADDR_W:0] wptr, wptr_commit, wptr_shown, rptr;
  logic [ADDR_W:0] wptr_gray, rptr_gray;
  logic [ADDR_W:0] wptr_gray_at_rd, rptr_gray_at_wr;
  logic [ADDR_W:0] rptr_at_wr;

  sync_bit #(.WIDTH(ADDR_W + 1)) u_wptr_sync (
    .clk(rd_clk), .rst(rd_side_rst), .d(wptr_gray), .q(wptr_gray_at_rd));
  sync_bit #(.WIDTH(ADDR_W + 1)) u_rptr_sync (
    .clk(wr_clk), .rst(wr_side_rst), .d(rptr_gray), .q(rptr_gray_at_wr));

  // The converted read pointer is registered: an older value only makes the
  // FIFO look fuller, so the extra cycle is safe.
  always_ff @(posedge wr_clk or posedge wr_side_rst)
    if (wr_side_rst) rptr_at_wr <= '0;
    else             rptr_at_wr <= from_gray(rptr_gray_at_wr);

  // -------------------------------------------------------------------------
  // Write side
  // -------------------------------------------------------------------------

  logic [WIDTH-1:0] mem [DEPTH];
  logic             full;
  logic             push;

  assign full     = (wptr[ADDR_W] != rptr_at_wr[ADDR_W]) &&
                    (wptr[ADDR_W-1:0] == rptr_at_wr[ADDR_W-1:0]);
  assign wr_ready = wr_up && !full;
  assign push     = wr_valid && wr_ready;

  always_ff @(posedge wr_clk)
    if (push) mem[wptr[ADDR_W-1:0]] <= wr_data;

  always_ff @(posedge wr_clk or posedge wr_side_rst) begin
    if (wr_side_rst) begin
      wptr        <= '0;
      wptr_commit <= '0;
      wptr_shown  <= '0;
      wptr_gray   <= '0;
    end else begin
      if (push) wptr <= wptr + 1'b1;
      if (push && (wr_last || !COMMIT_LAST)) wptr_commit <= wptr + 1'b1;

      // The pointer shown to the reader steps by one word a cycle toward the
      // committed one, so its gray code never changes more than one bit.
      if (wptr_shown != wptr_commit) begin
        wptr_shown <= wptr_shown + 1'b1;
        wptr_gray  <= to_gray(wptr_shown + 1'b1);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Read side
  // -------------------------------------------------------------------------

  logic empty;
  logic fetch;

  // rptr_gray always holds the gray code of rptr, so empty needs no
  // conversion of the synchronized pointer
  assign empty = (rptr_gray == wptr_gray_at_rd);
  assign fetch = rd_up && !empty && (!rd_valid || rd_ready);

  always_ff @(posedge rd_clk)
    if (fetch) rd_data <= mem[rptr[ADDR_W-1:0]];

  always_ff @(posedge rd_clk or posedge rd_side_rst) begin
    if (rd_side_rst) begin
      rptr      <= '0;
      rptr_gray <= '0;
      rd_valid  <= 1'b0;
    end else begin
      if (fetch) begin
        rptr      <= rptr + 1'b1;
        rptr_gray <= to_gray(rptr + 1'b1);
        rd_valid  <= 1'b1;
      end else if (rd_ready) begin
        rd_valid  <= 1'b0;
      end
    end
  end

endmodule
