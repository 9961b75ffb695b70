// ---------------------------------------------------------------------------
// tb_rgmii_rx_read_reset.sv : receive reader across an rgmii_rxc reset
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

module tb_rgmii_rx_read_reset;
  import vnet_pkg::*;

  logic clk = 1'b0;
  always #5556 clk = ~clk;

  logic   rst = 1'b1;
  logic   peer_rst = 1'b0;

  // read sides of the data and status FIFOs
  logic   data_valid = 1'b0;
  logic   data_ready;
  fword_t data_word = '0;
  logic   status_valid = 1'b0;
  logic   status_ready;
  logic   status_good = 1'b0;

  logic   slice_valid, slice_ready;
  fword_t slice_word;
  fword_t out_word;
  logic   out_valid;
  logic   out_ready = 1'b0;
  logic   event_abort;

  rgmii_slice #(.WIDTH($bits(fword_t))) u_slice (
    .clk, .rst, .flush(peer_rst),
    .in_valid(data_valid), .in_ready(data_ready), .in_data(data_word),
    .out_valid(slice_valid), .out_ready(slice_ready), .out_data(slice_word));

  rgmii_rx_read u_read (
    .clk, .rst, .peer_rst,
    .fifo_valid(slice_valid), .fifo_ready(slice_ready), .fifo_word(slice_word),
    .status_valid, .status_ready, .status_good,
    .out_word, .out_valid, .out_ready,
    .event_abort);

  localparam int FRAMES = 10;

  // =========================================================================
  // Frames
  // =========================================================================
  // data[127:112] carries the frame number and data[111:104] the word number.

  int frame_words [FRAMES];
  bit frame_good  [FRAMES];

  function automatic fword_t frame_word(int f, int w);
    fword_t word;
    word      = '0;
    word.data = {16'(f), 8'(w), 104'(f * 7919 + w * 104729)};
    word.last = (w == frame_words[f] - 1);
    if (word.last) word.empty = 4'(w % 16);
    return word;
  endfunction

  // =========================================================================
  // One case
  // =========================================================================
  // Committed frames wait in the two queues. From the falling edge before
  // edge clear_at both FIFOs are cleared and their valids low, as the joint
  // reset does between two clk_core edges. peer_rst, the synchronized level,
  // follows `lag` edges later and lasts `hold` edges, and the FIFOs show
  // frames again `back` edges after it falls.

  int cycle;
  int clear_at, lag, hold, back;
  int stall_percent;
  bit up;

  fword_t data_q [$];
  bit     status_q [$];
  int     next_frame;
  int     next_commit;
  int     committed_at [FRAMES];

  fword_t got [$];
  int     aborts;
  int     window_takes;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (event_abort) aborts <= aborts + 1;
      if (slice_valid && slice_ready && cycle >= clear_at && cycle < clear_at + lag)
        window_takes <= window_takes + 1;

      // FIFO read registers, as in cdc_fifo
      if (up && data_q.size() != 0 && (!data_valid || data_ready)) begin
        data_word  <= data_q.pop_front();
        data_valid <= 1'b1;
      end else if (data_ready) begin
        data_valid <= 1'b0;
      end
      if (up && status_q.size() != 0 && (!status_valid || status_ready)) begin
        status_good  <= status_q.pop_front();
        status_valid <= 1'b1;
      end else if (status_ready) begin
        status_valid <= 1'b0;
      end

      // a frame is committed whole, with its verdict
      if (up && next_frame < FRAMES && cycle >= next_commit) begin
        for (int w = 0; w < frame_words[next_frame]; w++) data_q.push_back(frame_word(next_frame, w));
        status_q.push_back(frame_good[next_frame]);
        committed_at[next_frame] = cycle;
        next_frame  = next_frame + 1;
        next_commit = cycle + $urandom_range(12, 2);
      end

      if (out_valid && out_ready) got.push_back(out_word);
      out_ready <= $urandom_range(99) >= stall_percent;
    end
  end

  always @(negedge clk) begin
    if (!rst) begin
      if (cycle == clear_at) begin
        data_q.delete();
        status_q.delete();
        data_valid   = 1'b0;
        status_valid = 1'b0;
        up           = 1'b0;
      end
      if (cycle == clear_at + lag)               peer_rst = 1'b1;
      if (cycle == clear_at + lag + hold)        peer_rst = 1'b0;
      if (cycle == clear_at + lag + hold + back) up = 1'b1;
    end
  end

  // =========================================================================
  // Checks
  // =========================================================================

  int passed = 0;
  int failed = 0;
  int bad_frame, bad_order, bad_aborts, bad_missing, bad_cuts;
  int cases, cut_cases, window_cases;

  task automatic run_case(int clear_cycle, int lag_cycles, int back_cycles, int seed);
    int cuts, last_frame, frame, words;
    bit whole_after [FRAMES];
    void'($urandom(seed));
    foreach (frame_words[f]) begin
      frame_words[f] = $urandom_range(5, 1);
      frame_good[f]  = $urandom_range(3) != 0;
      committed_at[f] = -1;
      whole_after[f]  = 0;
    end
    clear_at      = clear_cycle;
    lag           = lag_cycles;
    hold          = 6;
    back          = back_cycles;
    stall_percent = (seed % 3 == 0) ? 0 : 25;
    data_q.delete();
    status_q.delete();
    got.delete();
    next_frame   = 0;
    next_commit  = 0;
    aborts       = 0;
    window_takes = 0;
    up           = 1'b1;
    peer_rst     = 1'b0;
    data_valid   = 1'b0;
    status_valid = 1'b0;

    rst = 1'b1;
    repeat (2) @(posedge clk);
    @(negedge clk);
    cycle = 0;
    rst   = 1'b0;
    wait (next_frame == FRAMES && cycle > clear_at + lag + hold + back);
    repeat (100) @(posedge clk);

    // Each frame on the frame bus is a good frame whole, or the start of a
    // good frame closed by a zero word marked error.
    cuts       = 0;
    last_frame = -1;
    words      = 0;
    frame      = -1;
    foreach (got[i]) begin
      fword_t word = got[i];
      if (word.error) begin
        if (!word.last || word.data != '0 || words == 0) bad_frame++;
        cuts++;
        words = 0;
        continue;
      end
      if (words == 0) begin
        frame = int'(word.data[127:112]);
        if (frame <= last_frame) bad_order++;
        last_frame = frame;
      end
      if (frame < 0 || frame >= FRAMES || !frame_good[frame] || word != frame_word(frame, words)) begin
        bad_frame++;
      end else if (word.last) begin
        if (committed_at[frame] > clear_at) whole_after[frame] = 1;
        words = 0;
        continue;
      end
      words++;
    end
    if (words != 0) bad_frame++;

    cases++;
    if (cuts != 0) cut_cases++;
    if (window_takes != 0) window_cases++;
    if (cuts > 1) bad_cuts++;
    if (aborts != cuts) bad_aborts++;
    foreach (committed_at[f])
      if (committed_at[f] > clear_at && frame_good[f] && !whole_after[f]) bad_missing++;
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
    for (int clear_cycle = 4; clear_cycle < 84; clear_cycle++)
      for (int lag_cycles = 0; lag_cycles <= 3; lag_cycles++)
        for (int back_cycles = 0; back_cycles <= 5; back_cycles += 5) begin
          run_case(clear_cycle, lag_cycles, back_cycles, seed);
          seed++;
        end

    $display("  %0d cases, %0d with a frame cut, %0d with a word taken between the clear and the level",
             cases, cut_cases, window_cases);
    check(bad_frame == 0,
          $sformatf("rx reset window: every frame is good and whole or cut with an error word (%0d not)",
                    bad_frame));
    check(bad_order == 0, $sformatf("rx reset window: frames in order, none repeated (%0d not)", bad_order));
    check(bad_cuts == 0, $sformatf("rx reset window: at most one frame cut by a reset (%0d cases more)", bad_cuts));
    check(bad_aborts == 0, $sformatf("rx reset window: one RX_ABORT per error word (%0d cases not)", bad_aborts));
    check(bad_missing == 0,
          $sformatf("rx reset window: every good frame committed after the clear is delivered whole (%0d not)",
                    bad_missing));
    check(window_cases > 0 && cut_cases > 0,
          "rx reset window: words taken between the clear and the level were played");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
