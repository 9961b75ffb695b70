// ---------------------------------------------------------------------------
// tb_cdc_fifo.sv : cdc_fifo under drifting clocks and split resets
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

module tb_cdc_fifo #(
  parameter bit COMMIT_LAST = 1'b0,
  parameter int DEPTH       = 8
);

  localparam int ADDR_W       = $clog2(DEPTH);
  localparam int MAX_TRANSFER = COMMIT_LAST ? DEPTH : 12;
  localparam int PHASES       = 6;

  typedef struct packed {
    logic [7:0]  epoch;
    logic [15:0] transfer;
    logic [7:0]  index;
    logic        last;
    logic [14:0] noise;
  } word_t;

  typedef struct {
    word_t data;
    int    transfer;
  } entry_t;

  // =========================================================================
  // Check bookkeeping
  // =========================================================================

  string check_names[$] = '{
    "order and data",
    "commit at last",
    "whole transfers",
    "no word from before a reset",
    "not ready in reset",
    "first cycle after reset",
    "capacity",
    "full boundary",
    "empty boundary",
    "gray pointer steps",
    "traffic reached full and empty",
    "longest transfer",
    "drain at end"
  };
  int check_errors[string];

  function automatic void fail(string check, string message);
    check_errors[check] = check_errors[check] + 1;
    if (check_errors[check] <= 8)
      $display("ERROR %0t ps %s: %s", $time, check, message);
  endfunction

  // =========================================================================
  // Clocks
  // =========================================================================
  // Every half period and jitter step is a multiple of 4 ps, so clock edges
  // fall on multiples of 4 ps. Resets change at 1 mod 4 ps and are checked
  // at 2 mod 4 ps, so they never share a time step with a clock edge.

  logic wr_clk  = 1'b0;
  logic rd_clk  = 1'b0;
  int   wr_half = 4000;
  int   rd_half = 5556;
  int   jitter  = 3;
  bit   drift   = 1'b0;

  initial forever begin
    #(wr_half + 4 * int'($urandom_range(0, jitter)));
    wr_clk = ~wr_clk;
  end

  initial forever begin
    #(rd_half + 4 * int'($urandom_range(0, jitter)));
    rd_clk = ~rd_clk;
  end

  // read clock sweeps across the write clock
  int drift_step = 4;

  initial forever begin
    repeat (8) @(posedge rd_clk);
    if (drift) begin
      rd_half = rd_half + drift_step;
      if (rd_half >= 8000 || rd_half <= 3332) drift_step = -drift_step;
    end
  end

  // =========================================================================
  // Device under test
  // =========================================================================

  logic  wr_rst   = 1'b1;
  logic  rd_rst   = 1'b1;
  logic  wr_valid = 1'b0;
  logic  wr_ready;
  word_t wr_word  = '0;
  logic  rd_valid;
  logic  rd_ready = 1'b0;
  word_t rd_word;
  logic  any_rst;

  assign any_rst = wr_rst | rd_rst;

  cdc_fifo #(
    .WIDTH       ($bits(word_t)),
    .DEPTH       (DEPTH),
    .COMMIT_LAST (COMMIT_LAST)
  ) dut (
    .wr_clk   (wr_clk),
    .wr_rst   (wr_rst),
    .wr_valid (wr_valid),
    .wr_ready (wr_ready),
    .wr_data  (wr_word),
    .wr_last  (wr_word.last),
    .rd_clk   (rd_clk),
    .rd_rst   (rd_rst),
    .rd_valid (rd_valid),
    .rd_ready (rd_ready),
    .rd_data  (rd_word)
  );

  // =========================================================================
  // Scoreboard state
  // =========================================================================

  entry_t expected[$];
  int     epoch         = 0;
  int     next_transfer = 0;
  int     last_done     = -1;
  int     corrupt_at    = -1;
  int     words_written = 0;
  int     words_read    = 0;
  int     words_flushed = 0;
  int     resets        = 0;
  int     phase         = 0;
  int     longest_read  = 0;
  int     full_hits[PHASES];
  int     empty_hits[PHASES];

  // first access after a reset
  bit     probe_pending    = 1'b0;
  int     probe_transfer   = -1;
  bit     probe_watch      = 1'b0;
  int     probes_accepted  = 0;
  int     probes_taken     = 0;
  int     probes_held      = 0;

  // =========================================================================
  // Writer
  // =========================================================================

  int  wr_transfer   = 0;
  int  wr_index      = 0;
  int  wr_length     = 1;
  bit  wr_presented  = 1'b0;
  int  wr_stall      = 0;
  bit  wr_pause      = 1'b0;
  int  wr_singles    = 0;
  int  single_id     = -1;
  time single_time   = 0;
  time single_took   = 0;
  time single_bound  = 0;

  function automatic int pick_length();
    int roll;
    roll = int'($urandom_range(0, 9));
    if (roll < 4 || MAX_TRANSFER == 1) return 1;
    if (roll < 8 || MAX_TRANSFER <= 4) return int'($urandom_range(2, (MAX_TRANSFER < 4) ? MAX_TRANSFER : 4));
    return int'($urandom_range(5, MAX_TRANSFER));
  endfunction

  function automatic word_t make_word();
    word_t w;
    w.epoch    = epoch[7:0];
    w.transfer = wr_transfer[15:0];
    w.index    = wr_index[7:0];
    w.last     = (wr_index == wr_length - 1);
    w.noise    = 15'($urandom());
    return w;
  endfunction

  function automatic void start_transfer(int length);
    wr_transfer = next_transfer;
    next_transfer++;
    wr_index  = 0;
    wr_length = length;
  endfunction

  // Resets change off the 4 ps grid of the clock edges, so the time step
  // tells a reset trigger from a clock edge.
  bit wr_restart = 1'b1;
  bit rd_restart = 1'b1;

  function automatic bit on_edge(logic clock);
    return clock && ($time % 4 == 0);
  endfunction

  always @(posedge wr_clk or posedge any_rst) begin
    bit     in_reset;
    entry_t entry;

    in_reset = any_rst;

    if (on_edge(wr_clk)) begin
      // not ready in reset
      if (in_reset && wr_ready)
        fail("not ready in reset", "wr_ready high while a reset is asserted");

      // first cycle after the release
      if (probe_watch && !in_reset) begin
        probe_watch = 1'b0;
        if (!wr_valid || wr_word.transfer != probe_transfer[15:0] || wr_word.index != 0)
          fail("first cycle after reset", "writer did not offer its first word at the first edge");
        else if (wr_ready) probes_taken++;
        else probes_held++;
      end

      // accepted word
      if (wr_valid && wr_ready) begin
        entry.data     = wr_word;
        entry.transfer = wr_transfer;
        if (words_written == corrupt_at) entry.data.noise = entry.data.noise ^ 15'h0001;
        expected.push_back(entry);
        words_written++;
        if (expected.size() > DEPTH + 1)
          fail("capacity", $sformatf("%0d words held in a FIFO of depth %0d", expected.size(), DEPTH));
        if (wr_word.last) last_done = wr_transfer;
        if (wr_transfer == single_id) single_time = $time;
        if (probe_pending && wr_transfer == probe_transfer && wr_index == 0) begin
          probe_pending = 1'b0;
          probes_accepted++;
        end
        wr_presented = 1'b0;
        wr_index++;
      end

      // full as seen in traffic
      if (!in_reset && wr_valid && !wr_ready && dut.wr_up && expected.size() >= DEPTH)
        full_hits[phase]++;

      // next word
      if (!wr_presented) begin
        if (wr_index < wr_length) begin
          if (int'($urandom_range(0, 99)) >= wr_stall) begin
            wr_word      <= make_word();
            wr_valid     <= 1'b1;
            wr_presented = 1'b1;
          end else begin
            wr_valid <= 1'b0;
          end
        end else if ((!wr_pause || wr_singles > 0) && int'($urandom_range(0, 99)) >= wr_stall) begin
          if (wr_pause) begin
            wr_singles--;
            start_transfer(1);
            single_id = wr_transfer;
          end else begin
            start_transfer(pick_length());
          end
          wr_word      <= make_word();
          wr_valid     <= 1'b1;
          wr_presented = 1'b1;
        end else begin
          wr_valid <= 1'b0;
        end
      end
    end

    // The writer drops the rest of its transfer when its FIFO is reset and
    // offers the first word of a new one at once, holding it through the
    // reset so that it is offered at the first edge after the release.
    if (wr_restart) begin
      wr_restart = 1'b0;
      start_transfer(pick_length());
      wr_word        <= make_word();
      wr_valid       <= 1'b1;
      wr_presented   = 1'b1;
      probe_pending  = 1'b1;
      probe_transfer = wr_transfer;
    end
  end

  // =========================================================================
  // Reset assertion
  // =========================================================================

  bit rd_have_previous = 1'b0;

  function automatic void reset_asserted();
    if (probe_pending)
      fail("first cycle after reset", $sformatf("first word after the previous reset (transfer %0d) was never accepted", probe_transfer));
    epoch++;
    words_flushed += expected.size();
    expected.delete();
    rd_have_previous = 1'b0;
    wr_restart       = 1'b1;
    rd_restart       = 1'b1;
  endfunction

  // =========================================================================
  // Reader
  // =========================================================================

  int    rd_stall = 0;
  bit    rd_pause = 1'b0;
  word_t rd_previous;

  always @(posedge rd_clk or posedge any_rst) begin
    bit     in_reset;
    entry_t entry;

    in_reset = any_rst;

    if (on_edge(rd_clk)) begin
      if (in_reset && rd_valid)
        fail("not ready in reset", "rd_valid high while a reset is asserted");

      // visible word
      if (rd_valid) begin
        if (rd_word.epoch != epoch[7:0])
          fail("no word from before a reset", $sformatf("word %h of epoch %0d in epoch %0d", rd_word, rd_word.epoch, epoch[7:0]));
        else if (COMMIT_LAST && expected.size() > 0 && rd_word == expected[0].data &&
                 expected[0].transfer > last_done)
          fail("commit at last", $sformatf("transfer %0d visible before its last word was written", expected[0].transfer));
      end

      // taken word
      if (rd_valid && rd_ready) begin
        words_read++;

        if (!rd_have_previous || rd_previous.last) begin
          if (rd_word.index != 0)
            fail("whole transfers", $sformatf("transfer %0d starts at word %0d", rd_word.transfer, rd_word.index));
        end else if (rd_word.transfer != rd_previous.transfer || rd_word.index != rd_previous.index + 8'd1) begin
          fail("whole transfers", $sformatf("transfer %0d word %0d follows transfer %0d word %0d",
               rd_word.transfer, rd_word.index, rd_previous.transfer, rd_previous.index));
        end
        if (rd_word.last && rd_word.index == 8'(MAX_TRANSFER - 1)) longest_read++;
        rd_previous      = rd_word;
        rd_have_previous = 1'b1;

        if (expected.size() == 0) begin
          fail("order and data", $sformatf("word %h read with nothing written", rd_word));
        end else begin
          entry = expected.pop_front();
          if (rd_word !== entry.data)
            fail("order and data", $sformatf("expected %h, read %h", entry.data, rd_word));
        end

        // One write period to the gray register, two read periods through the
        // synchronizer, one to fetch and one to the reader's edge. Half a read
        // period is added for the drifting clock.
        if (single_id >= 0 && rd_word.transfer == single_id[15:0]) begin
          single_bound = time'(2 * (wr_half + 4 * jitter) + 9 * (rd_half + 4 * jitter));
          single_took  = $time - single_time;
          if (single_took > single_bound)
            fail("empty boundary", $sformatf("single word took %0d ps from write to read", single_took));
          single_id = -1;
        end
      end

      // empty as seen in traffic
      if (!in_reset && rd_ready && !rd_valid && dut.rd_up && expected.size() == 0)
        empty_hits[phase]++;

      if (in_reset) rd_ready <= 1'b1;
      else rd_ready <= !rd_pause && int'($urandom_range(0, 99)) >= rd_stall;
    end

    if (rd_restart) begin
      rd_restart = 1'b0;
      rd_ready <= 1'b1;
    end
  end

  // =========================================================================
  // Gray pointer assertions
  // =========================================================================
  // Each pointer that crosses is sampled at every edge of its own clock and
  // may step by one count (one bit of its gray code) per edge. The
  // asynchronous clear is excluded, because both sides are held in reset
  // across it.

  logic [ADDR_W:0] wgray_last;
  logic [ADDR_W:0] rgray_last;
  bit              wgray_fresh = 1'b1;
  bit              rgray_fresh = 1'b1;
  int              gray_steps  = 0;

  function automatic logic [ADDR_W:0] gray_to_binary(logic [ADDR_W:0] gray);
    logic [ADDR_W:0] binary;
    binary[ADDR_W] = gray[ADDR_W];
    for (int i = ADDR_W - 1; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  function automatic void check_gray(string name, logic [ADDR_W:0] previous, logic [ADDR_W:0] current);
    gray_steps++;
    if ($countones(previous ^ current) != 1 || gray_to_binary(current) != gray_to_binary(previous) + 1'b1)
      fail("gray pointer steps", $sformatf("%s went from %b to %b in one source cycle", name, previous, current));
  endfunction

  always @(posedge dut.wr_side_rst) wgray_fresh = 1'b1;
  always @(posedge dut.rd_side_rst) rgray_fresh = 1'b1;

  always @(posedge wr_clk) begin
    if (!wgray_fresh && dut.wptr_gray != wgray_last) check_gray("wptr_gray", wgray_last, dut.wptr_gray);
    wgray_last  = dut.wptr_gray;
    wgray_fresh = dut.wr_side_rst;
  end

  always @(posedge rd_clk) begin
    if (!rgray_fresh && dut.rptr_gray != rgray_last) check_gray("rptr_gray", rgray_last, dut.rptr_gray);
    rgray_last  = dut.rptr_gray;
    rgray_fresh = dut.rd_side_rst;
  end

  // =========================================================================
  // Sequence steps
  // =========================================================================

  int stall_choices[4] = '{0, 20, 60, 90};

  function automatic int slow_period();
    return 2 * ((wr_half > rd_half) ? wr_half : rd_half);
  endfunction

  task automatic traffic(int slow_cycles);
    int spent;
    spent = 0;
    while (spent < slow_cycles) begin
      wr_stall = stall_choices[$urandom_range(0, 3)];
      rd_stall = stall_choices[$urandom_range(0, 3)];
      #(64 * slow_period());
      spent += 64;
    end
  endtask

  // reset one side at a random point of a cycle of the other clock
  task automatic reset_side(bit write_side, real factor);
    int other_period;
    int width;

    other_period = write_side ? 2 * rd_half : 2 * wr_half;
    width        = 4 * int'(real'(other_period) * factor / 4.0);
    if (width < 4) width = 4;

    if (write_side) @(posedge rd_clk);
    else @(posedge wr_clk);
    #(4 * $urandom_range(0, other_period / 4 - 1) + 1);

    reset_asserted();
    if (write_side) wr_rst = 1'b1;
    else rd_rst = 1'b1;
    resets++;

    #1;
    if (wr_ready || rd_valid)
      fail("not ready in reset", $sformatf("wr_ready %b rd_valid %b just after the %s reset asserted",
           wr_ready, rd_valid, write_side ? "write" : "read"));

    #(width - 1);
    probe_watch  = 1'b1;
    if (write_side) wr_rst = 1'b0;
    else rd_rst = 1'b0;
  endtask

  // both sides, overlapping, released in either order
  task automatic reset_both(bit write_first);
    @(posedge wr_clk);
    #(4 * $urandom_range(0, 40) + 1);
    reset_asserted();
    if (write_first) wr_rst = 1'b1;
    else rd_rst = 1'b1;
    resets++;
    #(4 * $urandom_range(1, 3000));
    if (write_first) rd_rst = 1'b1;
    else wr_rst = 1'b1;
    #(4 * $urandom_range(1, 3000));
    if (write_first) wr_rst = 1'b0;
    else rd_rst = 1'b0;
    #(4 * $urandom_range(1, 3000));
    probe_watch  = 1'b1;
    if (write_first) rd_rst = 1'b0;
    else wr_rst = 1'b0;
  endtask

  function automatic bit writer_idle();
    return !wr_presented && wr_index >= wr_length;
  endfunction

  task automatic wait_drained(string check, int slow_cycles);
    int waited;
    waited = 0;
    while ((expected.size() != 0 || !writer_idle()) && waited < slow_cycles) begin
      #(slow_period());
      waited++;
    end
    if (expected.size() != 0 || !writer_idle())
      fail(check, $sformatf("%0d words still held after %0d cycles", expected.size(), slow_cycles));
  endtask

  // reader stalled until the writer is held off
  task automatic full_boundary();
    int held;
    int read_before;

    wr_stall = 0;
    rd_pause = 1'b1;
    #((4 * DEPTH + 20) * slow_period());
    held = expected.size();
    $display("- full with %0d words held", held);
    if (held < DEPTH || held > DEPTH + 1)
      fail("full boundary", $sformatf("%0d words accepted with the reader stalled, depth %0d", held, DEPTH));

    repeat (16) begin
      @(negedge wr_clk);
      if (wr_ready) fail("full boundary", "wr_ready high while full");
      if (!wr_valid) fail("full boundary", "writer not offering while full");
    end
    if (!rd_valid) fail("full boundary", "rd_valid low while full");
    if (expected.size() != held) fail("full boundary", "a word was accepted while full");

    read_before = words_read;
    rd_stall    = 0;
    rd_pause    = 1'b0;
    #(16 * slow_period());
    if (words_read == read_before) fail("full boundary", "no word read after the reader resumed");
  endtask

  // writer idle until the reader finds nothing, then one word
  task automatic empty_boundary();
    wr_pause = 1'b1;
    rd_stall = 0;
    wait_drained("empty boundary", 40 * DEPTH);

    repeat (24) begin
      @(negedge rd_clk);
      if (rd_valid) fail("empty boundary", "rd_valid high with the FIFO empty");
    end

    wr_stall   = 0;
    wr_singles = 1;
    repeat (40) if (wr_singles != 0) @(posedge wr_clk);
    if (wr_singles != 0) fail("empty boundary", "writer did not start the single word");
    wait_drained("empty boundary", 40);
    if (single_id >= 0) fail("empty boundary", "single word not read");
    else $display("- single word through the empty FIFO in %0d ps, bound %0d ps", single_took, single_bound);
    single_id = -1;
    wr_pause  = 1'b0;
  endtask

  // =========================================================================
  // Main sequence
  // =========================================================================

  string phase_names[PHASES] = '{"write faster", "read faster", "near equal",
                                 "write 3x faster", "read 3x faster", "read drifting across write"};
  int    phase_wr_half[PHASES] = '{4000, 5556, 4000, 3332, 10000, 5556};
  int    phase_rd_half[PHASES] = '{5556, 3332, 4004, 10000, 3332, 3332};
  real   widths[7] = '{0.25, 0.6, 0.95, 1.6, 4.0, 15.0, 80.0};

  initial begin : main
    int seed;
    int passed;
    int failed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("corrupt_expected=%d", corrupt_at));
    foreach (check_names[i]) check_errors[check_names[i]] = 0;

    $display("cdc_fifo COMMIT_LAST %0d DEPTH %0d seed %0d", COMMIT_LAST, DEPTH, seed);

    // initial reset, released one side at a time
    #4001;
    wr_rst = 1'b0;
    #3108;
    probe_watch  = 1'b1;
    rd_rst       = 1'b0;

    for (int p = 0; p < PHASES; p++) begin
      phase   = p;
      wr_half = phase_wr_half[p];
      rd_half = phase_rd_half[p];
      drift   = (p == PHASES - 1);
      $display("phase %0d %s: write half period %0d ps, read half period %0d ps", p, phase_names[p], wr_half, rd_half);

      for (int step = 0; step < 7; step++) begin
        traffic(int'($urandom_range(500, 1500)));
        reset_side(1'b1, widths[step]);
        traffic(int'($urandom_range(500, 1500)));
        reset_side(1'b0, widths[step]);
      end
      traffic(200);
      reset_both(p[0]);
      traffic(200);

      if (full_hits[p] == 0 || empty_hits[p] == 0)
        fail("traffic reached full and empty", $sformatf("phase %0d: %0d full cycles, %0d empty cycles",
             p, full_hits[p], empty_hits[p]));

      full_boundary();
      traffic(100);
      empty_boundary();
    end

    // drain
    drift = 1'b0;
    wr_pause = 1'b1;
    rd_stall = 0;
    wait_drained("drain at end", 40 * DEPTH);
    if (probe_pending)
      fail("first cycle after reset", "first word after the last reset was never accepted");

    if (longest_read == 0)
      fail("longest transfer", $sformatf("no transfer of %0d words was read", MAX_TRANSFER));
    if (gray_steps < 1000) fail("gray pointer steps", $sformatf("only %0d pointer steps checked", gray_steps));
    if (probes_accepted != resets + 1)
      fail("first cycle after reset", $sformatf("%0d first words accepted for %0d resets", probes_accepted, resets + 1));

    $display("- %0d words written, %0d read, %0d cleared by %0d resets", words_written, words_read, words_flushed, resets);
    $display("- first word after a release: %0d taken at the first edge, %0d held off", probes_taken, probes_held);
    $display("- %0d gray pointer steps checked", gray_steps);
    $display("- %0d transfers of %0d words read", longest_read, MAX_TRANSFER);
    for (int p = 0; p < PHASES; p++)
      $display("- phase %0d: %0d full cycles, %0d empty cycles", p, full_hits[p], empty_hits[p]);

    passed = 0;
    failed = 0;
    foreach (check_names[i]) begin
      if (check_errors[check_names[i]] == 0) begin
        $display("PASS %s", check_names[i]);
        passed++;
      end else begin
        $display("FAIL %s (%0d errors)", check_names[i], check_errors[check_names[i]]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // time-out
  initial begin
    #(64'd20_000_000_000);
    $display("FAIL time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
