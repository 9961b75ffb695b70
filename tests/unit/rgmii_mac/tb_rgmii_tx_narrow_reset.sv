// ---------------------------------------------------------------------------
// tb_rgmii_tx_narrow_reset.sv : transmit side across a clk_tx125 reset
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

module tb_rgmii_tx_narrow_reset;
  import vnet_pkg::*;

  logic clk = 1'b0;
  always #5556 clk = ~clk;

  logic        rst = 1'b1;
  logic        peer_rst = 1'b0;
  fword_t      in_word = '0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic        fifo_valid;
  logic        fifo_ready = 1'b0;
  logic [35:0] fifo_word;
  logic        fifo_last;
  logic        event_abort;

  rgmii_tx_narrow dut (
    .clk, .rst, .peer_rst,
    .in_word, .in_valid, .in_ready,
    .fifo_valid, .fifo_ready, .fifo_word, .fifo_last,
    .event_abort
  );

  localparam int FRAMES = 12;

  // =========================================================================
  // Frames
  // =========================================================================
  // Byte 0 and 1 of a frame carry its number, so a written frame names
  // itself.

  typedef byte unsigned bytes_t[$];

  int frame_bytes [FRAMES];

  function automatic byte unsigned frame_byte(int f, int i);
    if (i == 0) return 8'(f);
    if (i == 1) return 8'(f >> 8);
    return 8'(f * 37 + i * 11 + (i >> 3));
  endfunction

  function automatic fword_t source_word(int f, int w);
    fword_t word;
    int     words;
    word  = '0;
    words = (frame_bytes[f] + 15) / 16;
    for (int b = 0; b < 16; b++)
      if (16 * w + b < frame_bytes[f]) word.data[127 - 8*b -: 8] = frame_byte(f, 16 * w + b);
    word.last = (w == words - 1);
    if (word.last) word.empty = 4'(16 * words - frame_bytes[f]);
    return word;
  endfunction

  // =========================================================================
  // One case
  // =========================================================================
  // The FIFO is cleared and refuses words from the falling edge before edge
  // clear_at, as the joint reset does between two clk_core edges. peer_rst,
  // the synchronized level, follows `lag` edges later and lasts `hold`
  // edges, and the FIFO takes words again `back` edges after it falls.

  int cycle;
  int clear_at, lag, hold, back;
  int gap_percent, stall_percent;

  int next_frame, next_word;
  int first_take [FRAMES];
  int taken_before_level [FRAMES];

  bytes_t sink_bytes;
  int     sink_error;
  int     committed_before [$];
  int     committed_after [$];
  bytes_t committed_bytes_before [$];
  bytes_t committed_bytes_after [$];
  int     aborts;
  int     ready_in_reset;
  bit     cleared;

  // A frame whose first word alone was taken and is still held when the
  // level rises is written whole after the reset. The hold is still full
  // when fewer than 16 of its bytes reached the FIFO before the clear.
  int     pushed_at_clear;
  bit     level_seen;
  int     kept;

  // source and counters at the clock edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (peer_rst && !level_seen) begin
        level_seen = 1'b1;
        if (next_frame < FRAMES && next_word == 1 && pushed_at_clear < 16)
          kept = next_frame;
        else if (next_word == 0 && next_frame > 0 && frame_bytes[next_frame - 1] <= 16 &&
                 !contains(committed_before, next_frame - 1))
          kept = next_frame - 1;
      end

      if (event_abort) aborts <= aborts + 1;
      if (peer_rst && in_ready) ready_in_reset <= ready_in_reset + 1;

      if (in_valid && in_ready) begin
        if (first_take[next_frame] < 0) first_take[next_frame] = cycle;
        if (next_word == (frame_bytes[next_frame] + 15) / 16 - 1) begin
          next_frame = next_frame + 1;
          next_word  = 0;
        end else begin
          next_word = next_word + 1;
        end
      end
      if (next_frame < FRAMES && ($urandom_range(99) >= gap_percent || (in_valid && !in_ready))) begin
        in_valid <= 1'b1;
        in_word  <= source_word(next_frame, next_word);
      end else begin
        in_valid <= 1'b0;
      end

      // FIFO side
      if (fifo_valid && fifo_ready) begin
        int bytes;
        bytes = fifo_word[3] ? 4 - int'(fifo_word[2:1]) : 4;
        for (int b = 0; b < bytes; b++) sink_bytes.push_back(fifo_word[35 - 8*b -: 8]);
        if (fifo_word[0]) sink_error++;
        if (fifo_last) begin
          int f;
          f = (sink_bytes.size() >= 2) ? int'(sink_bytes[0]) + 256 * int'(sink_bytes[1]) : -1;
          if (cleared) begin
            committed_after.push_back(f);
            committed_bytes_after.push_back(sink_bytes);
          end else begin
            committed_before.push_back(f);
            committed_bytes_before.push_back(sink_bytes);
          end
          sink_bytes.delete();
        end
      end
    end
  end

  // reset schedule between the edges
  always @(negedge clk) begin
    if (!rst) begin
      if (cycle == clear_at) begin
        fifo_ready = 1'b0;
        pushed_at_clear = sink_bytes.size();
        sink_bytes.delete();
        cleared = 1'b1;
      end
      if (cycle == clear_at + lag)        peer_rst = 1'b1;
      if (cycle == clear_at + lag + hold) peer_rst = 1'b0;
      if (cycle >= clear_at + lag + hold + back || cycle < clear_at)
        fifo_ready = $urandom_range(99) >= stall_percent;
    end
  end

  // =========================================================================
  // Checks
  // =========================================================================

  int passed = 0;
  int failed = 0;
  int bad_whole, bad_cut_continued, bad_missing, bad_aborts, bad_ready;
  int cases, window_starts, cut_cases, kept_cases;

  function automatic bit contains(int list [$], int value);
    foreach (list[i]) if (list[i] == value) return 1;
    return 0;
  endfunction

  function automatic bit same(int a [$], int b [$]);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  function automatic bit whole(int f, bytes_t got);
    if (f < 0 || f >= FRAMES || got.size() != frame_bytes[f]) return 0;
    foreach (got[i]) if (got[i] != frame_byte(f, i)) return 0;
    return 1;
  endfunction

  task automatic run_case(int clear_cycle, int lag_cycles, int back_cycles, int seed);
    int cut [$];
    int expected_after [$];
    void'($urandom(seed));
    foreach (frame_bytes[f]) frame_bytes[f] = $urandom_range(96, 4);
    foreach (first_take[f]) first_take[f] = -1;
    clear_at      = clear_cycle;
    lag           = lag_cycles;
    hold          = 6;
    back          = back_cycles;
    gap_percent   = (seed % 3 == 0) ? 0 : 30;
    stall_percent = (seed % 2 == 0) ? 0 : 15;
    next_frame = 0;
    next_word  = 0;
    sink_bytes.delete();
    sink_error = 0;
    committed_before.delete();
    committed_after.delete();
    committed_bytes_before.delete();
    committed_bytes_after.delete();
    aborts         = 0;
    ready_in_reset = 0;
    cleared        = 1'b0;
    level_seen     = 1'b0;
    kept           = -1;
    pushed_at_clear = 0;
    fifo_ready     = 1'b0;
    peer_rst       = 1'b0;
    in_valid       = 1'b0;

    rst = 1'b1;
    repeat (2) @(posedge clk);
    @(negedge clk);
    cycle = 0;
    rst   = 1'b0;
    wait (next_frame == FRAMES && cycle > clear_at + lag + hold + back);
    repeat (80) @(posedge clk);

    // frames with a word taken before the level, not written whole before
    // the clear and not kept in the hold, are cut
    foreach (first_take[f])
      if (first_take[f] >= 0 && first_take[f] < clear_at + lag && !contains(committed_before, f) &&
          f != kept)
        cut.push_back(f);
    if (kept >= 0) kept_cases++;
    foreach (first_take[f])
      if (!contains(committed_before, f) && !contains(cut, f)) expected_after.push_back(f);

    cases++;
    if (cut.size() != 0) cut_cases++;
    foreach (first_take[f])
      if (first_take[f] >= clear_at && first_take[f] < clear_at + lag) window_starts++;

    // a cut frame continued after the reset is written without its head
    foreach (committed_before[i])
      if (!whole(committed_before[i], committed_bytes_before[i])) bad_whole++;
    if (sink_error != 0) bad_whole++;
    foreach (committed_after[i])
      if (!whole(committed_after[i], committed_bytes_after[i]) || contains(cut, committed_after[i]))
        bad_cut_continued++;
    if (!same(committed_after, expected_after)) bad_missing++;
    if (aborts != cut.size()) bad_aborts++;
    if (ready_in_reset != 0) bad_ready++;
  endtask

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  initial begin
    int seed = 1;
    for (int clear_cycle = 4; clear_cycle < 64; clear_cycle++)
      for (int lag_cycles = 0; lag_cycles <= 3; lag_cycles++)
        for (int back_cycles = 0; back_cycles <= 7; back_cycles += 7) begin
          run_case(clear_cycle, lag_cycles, back_cycles, seed);
          seed++;
        end

    $display("  %0d cases, %0d with a frame cut, %0d with a held first word kept, %0d frames started between the clear and the level",
             cases, cut_cases, kept_cases, window_starts);
    check(bad_whole == 0,
          $sformatf("tx reset window: every frame written before the clear is whole (%0d cases not)", bad_whole));
    check(bad_cut_continued == 0,
          $sformatf("tx reset window: every frame written after the reset is whole, no cut frame continued (%0d cases not)",
                    bad_cut_continued));
    check(bad_missing == 0,
          $sformatf("tx reset window: every frame not cut is written after the reset, in order (%0d cases not)",
                    bad_missing));
    check(bad_aborts == 0, $sformatf("tx reset window: one TX_ABORT per cut frame (%0d cases not)", bad_aborts));
    check(bad_ready == 0, $sformatf("tx reset window: in_ready low while the level is high (%0d cases not)",
                                    bad_ready));
    check(window_starts > 0 && cut_cases > 0 && kept_cases > 0,
          "tx reset window: frames started between the clear and the level were played");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
