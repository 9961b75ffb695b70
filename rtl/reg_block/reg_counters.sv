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

  // A sweep visits one counter a cycle and gives way to a host read at most
  // once in four cycles, so two visits of a counter are at most GAP cycles
  // apart. A pre-counter then sees at most GAP - 1 events between them and
  // the event of the visit itself.
  localparam int GAP   = COUNT + (COUNT + 2) / 3;
  localparam int PRE_W = $clog2(GAP + 1);

  // halves of the one-hot choice of a host read's counter
  localparam int LOW_W  = (INDEX_W < 4) ? INDEX_W : 4;
  localparam int LOW_N  = 2 ** LOW_W;
  localparam int HIGH_N = 2 ** (INDEX_W - LOW_W);

  if (COUNT < 3) begin : g_count_check
    $error("reg_counters needs at least three counters");
  end
  if (PRE_W > 10) begin : g_width_check
    $error("no LFSR taps listed for pre-counters wider than 10 bits");
  end

  // =========================================================================
  // Pre-counters
  // =========================================================================
  // Each pre-counter is an XNOR LFSR of maximal length rather than a binary
  // counter. A step costs one LUT for the feedback and none for the other
  // bits, and the visit clears it through the flip-flops' own reset. Its
  // period of 2^PRE_W - 1 states covers the COUNT - 1 events it can see.
  // The all-ones state is never entered.

  // feedback taps of a maximal-length XNOR LFSR of 2 to 10 stages
  localparam logic [9:0] TAPS [9] = '{
    10'b00_0000_0011, 10'b00_0000_0110, 10'b00_0000_1100, 10'b00_0001_0100,
    10'b00_0011_0000, 10'b00_0110_0000, 10'b00_1011_1000, 10'b01_0001_0000,
    10'b10_0100_0000
  };

  function automatic logic [PRE_W-1:0] lfsr_step(logic [PRE_W-1:0] state);
    return {state[PRE_W-2:0], ~^(state & TAPS[PRE_W - 2][PRE_W-1:0])};
  endfunction

  // The ring holds during a host read's pause, and the read's counter is
  // visited in its place.
  logic [COUNT-1:0]   visit;
  logic [COUNT-1:0]   chosen;
  logic [INDEX_W-1:0] sweep;
  logic [PRE_W-1:0]   pre [COUNT];
  logic               pause;
  logic [INDEX_W-1:0] read_target;
  logic [HIGH_N-1:0]  target_high;
  logic [LOW_N-1:0]   target_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      visit <= COUNT'(1);
      sweep <= '0;
    end else if (!pause) begin
      visit <= {visit[COUNT-2:0], visit[COUNT-1]};
      sweep <= (sweep == INDEX_W'(COUNT - 1)) ? '0 : sweep + 1'b1;
    end
  end

  always_comb
    for (int i = 0; i < COUNT; i++)
      chosen[i] = pause ? (target_high[i / LOW_N] && target_low[i % LOW_N]) : visit[i];

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNT; i++) begin
      if (rst || chosen[i]) pre[i] <= '0;
      else if (events[i])   pre[i] <= lfsr_step(pre[i]);
    end
  end

  // visited counter and its event of this cycle, by AND-OR on the one-hot choice
  logic [PRE_W-1:0] gathered;
  logic             gathered_event;

  always_comb begin
    gathered       = '0;
    gathered_event = 1'b0;
    for (int i = 0; i < COUNT; i++) begin
      gathered       = gathered | (pre[i] & {PRE_W{chosen[i]}});
      gathered_event = gathered_event | (events[i] & chosen[i]);
    end
  end

  // =========================================================================
  // State to count
  // =========================================================================
  // The ROM is addressed by the visit's event and the LFSR state, and gives
  // the events since the previous visit.

  typedef logic [PRE_W-1:0] decode_t [2 ** (PRE_W + 1)];

  function automatic decode_t decode_table();
    decode_t          table_out;
    logic [PRE_W-1:0] state;
    table_out = '{default: '0};
    state     = '0;
    for (int n = 0; n < 2 ** PRE_W - 1; n++) begin
      table_out[{1'b0, state}] = PRE_W'(n);
      table_out[{1'b1, state}] = PRE_W'(n + 1);
      state = lfsr_step(state);
    end
    return table_out;
  endfunction

  localparam decode_t DECODE = decode_table();

  (* ram_style = "block" *)
  logic [PRE_W-1:0] decode [2 ** (PRE_W + 1)];

  initial decode = DECODE;

  logic [PRE_W:0]   snapshot;
  logic [PRE_W-1:0] decoded;
  logic [PRE_W-1:0] decoded_late;

  always_ff @(posedge clk) begin
    snapshot     <= {gathered_event, gathered};
    decoded      <= decode[snapshot];
    decoded_late <= decoded;
  end

  // =========================================================================
  // Sweep
  // =========================================================================
  // Both RAM outputs are registered once more before the adder, so a counter
  // is read one cycle after its visit and written two cycles after the read.

  logic               gather_valid, read_en, write_en;
  logic [INDEX_W-1:0] gather_index, read_index_late, write_index;
  logic               gather_clear, read_clear, write_clear;
  logic               gather_host, read_host, write_host;
  logic [31:0]        write_data;
  logic [31:0]        stored;
  logic [31:0]        stored_late;
  logic               clearing;
  logic [INDEX_W:0]   clear_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_valid <= 1'b0;
      read_en      <= 1'b0;
      write_en     <= 1'b0;
      gather_host  <= 1'b0;
      read_host    <= 1'b0;
      write_host   <= 1'b0;
    end else begin
      gather_valid <= 1'b1;
      read_en      <= gather_valid;
      write_en     <= read_en;
      gather_host  <= pause;
      read_host    <= gather_host;
      write_host   <= read_host;
    end
    gather_index    <= pause ? read_target : sweep;
    read_index_late <= gather_index;
    write_index     <= read_index_late;
    gather_clear    <= clearing;
    read_clear      <= gather_clear;
    write_clear     <= read_clear;
  end

  // The counter RAM has no reset, so a reset starts a clearing sweep, in
  // which each visit writes its counter with the pre-count alone.
  always_ff @(posedge clk) begin
    if (rst || clear)           clear_left <= (INDEX_W + 1)'(COUNT);
    else if (clear_left != '0)  clear_left <= clear_left - 1'b1;
  end

  assign clearing   = (clear_left != '0);
  assign write_data = write_clear ? 32'(decoded_late) : stored_late + 32'(decoded_late);

  // The sweep reads two counters ahead of the one it writes, so the two
  // addresses differ whenever COUNT is at least three. A host visit is kept
  // two counters away from the sweep on either side for the same reason.
  (* no_rw_check *)
  logic [31:0] mem [COUNT];

  always_ff @(posedge clk) begin
    if (write_en) mem[write_index] <= write_data;
    stored      <= mem[gather_index];
    stored_late <= stored;
  end

  // =========================================================================
  // Host read
  // =========================================================================
  // A read pauses the ring for one cycle and visits its own counter in that
  // cycle, so the value returned is the count at the pause, three cycles
  // later than the request at the earliest. The pause waits while a clearing
  // sweep runs and while the counter is within two visits of the sweep,
  // where its read or write would meet one of the sweep's in the RAM. A
  // read is answered before the next is taken, so pauses are at least six
  // cycles apart.

  logic               read_busy;
  logic               read_wait;
  logic [INDEX_W-1:0] target_ahead, target_behind, target_behind_two;
  logic               near;

  // The pause comes in the cycle after the decision, when the sweep has
  // moved on by one, so the sweep must be outside target - 2 to target + 1.
  assign near = sweep == read_target || sweep == target_ahead ||
                sweep == target_behind || sweep == target_behind_two;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_busy  <= 1'b0;
      read_wait  <= 1'b0;
      pause      <= 1'b0;
      read_valid <= 1'b0;
      read_data  <= '0;
    end else begin
      read_valid <= 1'b0;
      pause      <= 1'b0;
      if (read_req && !read_busy) begin
        read_busy <= 1'b1;
        read_wait <= 1'b1;
      end else if (read_wait && !clearing && !clear && !near) begin
        read_wait <= 1'b0;
        pause     <= 1'b1;
      end else if (read_busy && write_en && write_host) begin
        read_busy  <= 1'b0;
        read_valid <= 1'b1;
        read_data  <= write_data;
      end
    end
  end

  // target and its neighbours, with the one-hot halves of the choice
  always_ff @(posedge clk) begin
    if (read_req && !read_busy) begin
      read_target       <= read_index;
      target_ahead      <= (read_index == INDEX_W'(COUNT - 1)) ? '0 : read_index + 1'b1;
      target_behind     <= (read_index == '0) ? INDEX_W'(COUNT - 1) : read_index - 1'b1;
      target_behind_two <= (read_index < INDEX_W'(2)) ? read_index + INDEX_W'(COUNT - 2)
                                                      : read_index - INDEX_W'(2);
      for (int h = 0; h < HIGH_N; h++) target_high[h] <= (32'(read_index) >> LOW_W) == 32'(h);
      for (int l = 0; l < LOW_N; l++)  target_low[l]  <= (32'(read_index) & (LOW_N - 1)) == 32'(l);
    end
  end

endmodule
