// ---------------------------------------------------------------------------
// rgmii_event_cross.sv : event pulses into clk_core by gray counters
// ---------------------------------------------------------------------------
module rgmii_event_cross #(
  parameter int EVENTS = 1,
  parameter int COUNT_W = 4
) (
  input  logic              src_clk,
  input  logic              src_rst,
  input  logic [EVENTS-1:0] src_event,

  input  logic              dst_clk,
  input  logic              dst_rst,
  output logic [EVENTS-1:0] dst_event
);

  // =========================================================================
  // Joint reset
  // =========================================================================
  // Both counters clear on a reset of either side, so a reset of one side
  // never produces a burst of stale pulses on the other.

  logic dst_rst_at_src, src_rst_at_dst;
  logic src_side_rst, dst_side_rst;

  reset_sync u_dst_at_src (.clk(src_clk), .rst_in(dst_rst), .rst_out(dst_rst_at_src));
  reset_sync u_src_at_dst (.clk(dst_clk), .rst_in(src_rst), .rst_out(src_rst_at_dst));

  assign src_side_rst = src_rst | dst_rst_at_src;
  assign dst_side_rst = dst_rst | src_rst_at_dst;

  // =========================================================================
  // Counters
  // =========================================================================

  logic [EVENTS-1:0] pulse;

  for (genvar e = 0; e < EVENTS; e++) begin : g_event
    logic [COUNT_W-1:0] src_count, src_gray, gray_at_dst, remote, local_count;

    always_ff @(posedge src_clk or posedge src_side_rst) begin
      if (src_side_rst) begin
        src_count <= '0;
        src_gray  <= '0;
      end else if (src_event[e]) begin
        src_count <= src_count + 1'b1;
        src_gray  <= (src_count + 1'b1) ^ ((src_count + 1'b1) >> 1);
      end
    end

    sync_bit #(.WIDTH(COUNT_W)) u_sync (
      .clk(dst_clk), .rst(dst_side_rst), .d(src_gray), .q(gray_at_dst));

    always_comb begin
      remote[COUNT_W-1] = gray_at_dst[COUNT_W-1];
      for (int i = COUNT_W - 2; i >= 0; i--)
        remote[i] = remote[i+1] ^ gray_at_dst[i];
    end

    always_ff @(posedge dst_clk or posedge dst_side_rst) begin
      if (dst_side_rst) begin
        local_count <= '0;
        pulse[e]    <= 1'b0;
      end else begin
        pulse[e] <= (local_count != remote);
        if (local_count != remote) local_count <= local_count + 1'b1;
      end
    end
  end

  // A source reset clears pulse between edges, so the pulses pass one
  // register on the destination reset alone before any counter takes them.
  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) dst_event <= '0;
    else         dst_event <= pulse;

endmodule
