// ---------------------------------------------------------------------------
// reg_counters.sv : 32-bit event counters in block RAM
// ---------------------------------------------------------------------------
module reg_counters #(
  parameter int COUNT   = 64,
  parameter int INDEX_W = (COUNT > 1) ? $clog2(COUNT) : 1
) (
  input  logic               clk,
  input  logic               rst,

  input  logic [COUNT-1:0]   events,
  input  logic               clear,

  input  logic               read_req,
  input  logic [INDEX_W-1:0] read_index,
  output logic               read_valid,
  output logic [31:0]        read_data
);

  // A sweep visits one counter a cycle, so a pre-counter sees at most COUNT
  // events between two visits.
  localparam int PRE_W = $clog2(COUNT + 1);

  if (COUNT < 3) begin : g_count_check
    $error("reg_counters needs at least three counters");
  end

  // -------------------------------------------------------------------------
  // Pre-counters
  // -------------------------------------------------------------------------

  logic [PRE_W-1:0]   pre [COUNT];
  logic [INDEX_W-1:0] sweep;
  logic [PRE_W-1:0]   snapshot;
  logic [PRE_W-1:0]   snapshot_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < COUNT; i++) pre[i] <= '0;
      snapshot      <= '0;
      snapshot_late <= '0;
    end else begin
      for (int i = 0; i < COUNT; i++) begin
        if (INDEX_W'(i) == sweep) pre[i] <= PRE_W'(events[i]);
        else                      pre[i] <= pre[i] + PRE_W'(events[i]);
      end
      snapshot      <= pre[sweep];
      snapshot_late <= snapshot;
    end
  end

  // -------------------------------------------------------------------------
  // Sweep
  // -------------------------------------------------------------------------
  // The RAM output is registered once more before the adder, so a counter is
  // written two cycles after it is read.

  logic               read_en;
  logic               write_en;
  logic [INDEX_W-1:0] read_index_late;
  logic [INDEX_W-1:0] write_index;
  logic [31:0]        write_data;
  logic [31:0]        stored;
  logic [31:0]        stored_late;
  logic               clearing;
  logic [INDEX_W+1:0] clear_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep           <= '0;
      read_en         <= 1'b0;
      write_en        <= 1'b0;
      read_index_late <= '0;
      write_index     <= '0;
    end else begin
      sweep           <= (sweep == INDEX_W'(COUNT - 1)) ? '0 : sweep + 1'b1;
      read_en         <= 1'b1;
      write_en        <= read_en;
      read_index_late <= sweep;
      write_index     <= read_index_late;
    end
  end

  // The counter RAM has no reset, so a reset starts a clearing sweep. It
  // runs two cycles longer because the first write follows the release by
  // two cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_left <= (INDEX_W + 2)'(COUNT + 2);
    end else if (clear) begin
      clear_left <= (INDEX_W + 2)'(COUNT);
    end else if (clear_left != '0) begin
      clear_left <= clear_left - 1'b1;
    end
  end

  assign clearing   = (clear_left != '0);
  assign write_data = clearing ? 32'(snapshot_late) : stored_late + 32'(snapshot_late);

  // The sweep reads two counters ahead of the one it writes, so the two
  // addresses differ whenever COUNT is at least three.
  (* no_rw_check *)
  logic [31:0] mem [COUNT];

  always_ff @(posedge clk) begin
    if (write_en) mem[write_index] <= write_data;
    stored      <= mem[sweep];
    stored_late <= stored;
  end

  // -------------------------------------------------------------------------
  // Host read
  // -------------------------------------------------------------------------
  // A read waits for the sweep to reach its counter and returns the value
  // written there, which is at most one sweep old.

  logic               read_busy;
  logic [INDEX_W-1:0] read_target;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_busy  <= 1'b0;
      read_valid <= 1'b0;
      read_data  <= '0;
    end else begin
      read_valid <= 1'b0;
      if (read_req && !read_busy) begin
        read_busy   <= 1'b1;
        read_target <= read_index;
      end else if (read_busy && write_en && write_index == read_target) begin
        read_busy  <= 1'b0;
        read_valid <= 1'b1;
        read_data  <= write_data;
      end
    end
  end

endmodule
