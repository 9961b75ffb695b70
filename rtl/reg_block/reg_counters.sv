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

  // A sweep visits one counter a cycle, so a pre-counter sees at most
  // COUNT - 1 events between two visits and the event of the visit itself.
  localparam int PRE_W = $clog2(COUNT + 1);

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

  logic [COUNT-1:0]   visit;
  logic [INDEX_W-1:0] sweep;
  logic [PRE_W-1:0]   pre [COUNT];

  always_ff @(posedge clk) begin
    if (rst) begin
      visit <= COUNT'(1);
      sweep <= '0;
    end else begin
      visit <= {visit[COUNT-2:0], visit[COUNT-1]};
      sweep <= (sweep == INDEX_W'(COUNT - 1)) ? '0 : sweep + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNT; i++) begin
      if (rst || visit[i]) pre[i] <= '0;
      else if (events[i])  pre[i] <= lfsr_step(pre[i]);
    end
  end

  // visited counter and its event of this cycle, by AND-OR on the one-hot ring
  logic [PRE_W-1:0] gathered;
  logic             gathered_event;

  always_comb begin
    gathered       = '0;
    gathered_event = 1'b0;
    for (int i = 0; i < COUNT; i++) begin
      gathered       = gathered | (pre[i] & {PRE_W{visit[i]}});
      gathered_event = gathered_event | (events[i] & visit[i]);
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
    end else begin
      gather_valid <= 1'b1;
      read_en      <= gather_valid;
      write_en     <= read_en;
    end
    gather_index    <= sweep;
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
  // addresses differ whenever COUNT is at least three.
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
