// ---------------------------------------------------------------------------
// tb_host_link.sv : two host links joined lane to lane
// ---------------------------------------------------------------------------
`timescale 1ps/1ps
module tb_host_link;
  import vnet_pkg::*;
  import host_link_pkg::*;

  localparam int SIDES       = 2;
  localparam int STARVE_BITS = 12;
  localparam int UI_PS       = 1667;

  // =========================================================================
  // Clocks with drift
  // =========================================================================

  logic [SIDES-1:0] eclk, clk_core;
  logic [SIDES-1:0] eclk_run = '1;
  int               eclk_half [SIDES] = '{1667, 1666};
  int               core_half [SIDES] = '{5556, 5549};

  for (genvar side = 0; side < SIDES; side++) begin : g_clock
    int drift_step;
    int cycles;

    initial begin
      eclk[side] = 1'b0;
      drift_step = side == 0 ? 1 : -1;
      cycles     = 0;
      #(side * 411);
      forever begin
        if (eclk_run[side]) begin
          eclk[side] = 1'b1;
          #(eclk_half[side]);
          eclk[side] = 1'b0;
          #(eclk_half[side]);
          cycles++;
          // walk the period over 1,664 to 1,670 ps, a few hundred ppm
          if (cycles % 997 == 0) begin
            eclk_half[side] += drift_step;
            if (eclk_half[side] >= 1670 || eclk_half[side] <= 1664) drift_step = -drift_step;
          end
        end else begin
          eclk[side] = 1'b0;
          #1000;
        end
      end
    end

    initial begin
      clk_core[side] = 1'b0;
      #(side * 2917);
      forever begin
        clk_core[side] = 1'b1;
        #(core_half[side]);
        clk_core[side] = 1'b0;
        #(core_half[side]);
      end
    end
  end

  // =========================================================================
  // Devices and the lanes between them
  // =========================================================================

  logic [SIDES-1:0]            core_reset, link_tx_reset, link_rx_reset;
  logic [SIDES-1:0][LANES-1:0] tx_lane, rx_lane, lane_flip;
  logic [SIDES-1:0]            tx_clk, rx_clk;
  logic [SIDES-1:0]            link_up;
  logic [SIDES-1:0][EVENTS-1:0] events;

  logic   [SIDES-1:0][CLASSES-1:0] tx_valid, tx_ready, rx_valid, rx_ready;
  fword_t [SIDES-1:0][CLASSES-1:0] tx_word, rx_word;

  for (genvar side = 0; side < SIDES; side++) begin : g_dut
    host_link #(.STARVE_BITS(STARVE_BITS)) dut (
      .clk_core(clk_core[side]), .core_reset(core_reset[side]),
      .link_tx_eclk(eclk[side]),
      .link_tx_reset(link_tx_reset[side]), .link_rx_reset(link_rx_reset[side]),
      .link_rx_clk(rx_clk[side]), .link_rx_lane(rx_lane[side]),
      .link_tx_clk(tx_clk[side]), .link_tx_lane(tx_lane[side]),
      .rx_control_valid(rx_valid[side][0]), .rx_control_ready(rx_ready[side][0]),
      .rx_control_word(rx_word[side][0]),
      .rx_frame_valid(rx_valid[side][1]), .rx_frame_ready(rx_ready[side][1]),
      .rx_frame_word(rx_word[side][1]),
      .rx_punt_valid(rx_valid[side][2]), .rx_punt_ready(rx_ready[side][2]),
      .rx_punt_word(rx_word[side][2]),
      .tx_control_valid(tx_valid[side][0]), .tx_control_ready(tx_ready[side][0]),
      .tx_control_word(tx_word[side][0]),
      .tx_frame_valid(tx_valid[side][1]), .tx_frame_ready(tx_ready[side][1]),
      .tx_frame_word(tx_word[side][1]),
      .tx_punt_valid(tx_valid[side][2]), .tx_punt_ready(tx_ready[side][2]),
      .tx_punt_word(tx_word[side][2]),
      .link_up(link_up[side]), .events(events[side]));
  end

  // Lane skews spread over 0 to 1.0 UI, with a 300 ps clock path. No skew is
  // a multiple of the 25 ps tap, so that no sample lands exactly on an edge.
  function automatic int lane_skew(int side, int lane);
    return ((lane * 7 + side * 5) % LANES) * (UI_PS / (LANES - 1)) + 13 + side * 4;
  endfunction

  for (genvar side = 0; side < SIDES; side++) begin : g_wire
    localparam int FAR = 1 - side;

    initial begin
      rx_clk[FAR] = 1'b0;
      rx_lane[FAR] = '0;
      lane_flip[side] = '0;
    end

    always @(tx_clk[side]) begin
      automatic logic value = tx_clk[side];
      fork
        begin
          #300 rx_clk[FAR] = value;
        end
      join_none
    end

    logic [LANES-1:0] launched = '0;

    // one process per side, since a process per lane bit does not settle
    always @(tx_lane[side] or lane_flip[side]) begin
      automatic logic [LANES-1:0] now = tx_lane[side] ^ lane_flip[side];
      for (int lane = 0; lane < LANES; lane++)
        if (now[lane] != launched[lane]) begin
          automatic int  index = lane;
          automatic logic value = now[lane];
          fork
            begin
              #(lane_skew(side, index)) rx_lane[FAR][index] = value;
            end
          join_none
        end
      launched = now;
    end
  end

  // =========================================================================
  // Cell monitors at the transmit pins
  // =========================================================================

  logic [SIDES-1:0][2:0][7:0] wire_tally;
  longint                     wire_training_at [SIDES];
  longint                     wire_cells_at [SIDES];
  logic [SIDES-1:0]           wire_in_cells;

  for (genvar side = 0; side < SIDES; side++) begin : g_monitor
    localparam int FAR = 1 - side;

    cell_monitor #(.NAME(side == 0 ? "A" : "B")) u_monitor (
      .line_clk(tx_clk[side]), .lanes(tx_lane[side]), .sender_up(link_up[side]),
      .peer_tally(wire_tally[FAR]), .peer_training_at(wire_training_at[FAR]),
      .peer_cells_at(wire_cells_at[FAR]), .peer_in_cells(wire_in_cells[FAR]),
      .tally(wire_tally[side]), .training_at(wire_training_at[side]),
      .cells_at(wire_cells_at[side]), .in_cells(wire_in_cells[side]));
  end

  // =========================================================================
  // Checks
  // =========================================================================

  int passed, failed;

  task automatic check(bit ok, string name);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  int errors_seen;

  function automatic void error(string text);
    errors_seen++;
    if (errors_seen <= 20) $display("ERROR %0t: %s", $time, text);
  endfunction

  // =========================================================================
  // Messages
  // =========================================================================

  function automatic logic [7:0] message_type(int cls);
    case (cls)
      0:       return MSG_UPDATE;
      1:       return MSG_TENANT;
      default: return MSG_DIRECT;
    endcase
  endfunction

  function automatic logic [7:0] payload_byte(int cls, int seq, int index);
    return 8'(seq * 37 + index * 11 + cls * 71 + (index >> 5));
  endfunction

  // Some messages end their stream one word early, so the link pads them,
  // and some carry the error mark on their last word.
  function automatic bit is_short(int seq, int words);
    return seq % 101 == 7 && words >= 2;
  endfunction

  function automatic bit is_marked(int seq);
    return seq % 97 == 5;
  endfunction

  function automatic int message_length(int cls, int seq);
    int pick;
    pick = (seq * 2654435761) >>> 8;
    pick = pick < 0 ? -pick : pick;
    if (cls == 1 && seq % 9 == 4) return 900 + pick % 1100;
    return pick % (cls == 0 ? 80 : 400);
  endfunction

  function automatic logic [127:0] message_word(int cls, int seq, int length, int index);
    logic [127:0] data;
    data = '0;
    if (index == 0) begin
      data[127:120] = message_type(cls);
      data[119:104] = 16'(length);
      data[103:72]  = 32'(seq);
      return data;
    end
    for (int k = 0; k < 16; k++) begin
      int position;
      position = index * 16 + k - 16;
      if (position < length) data[127 - 8*k -: 8] = payload_byte(cls, seq, position);
    end
    return data;
  endfunction

  // =========================================================================
  // Message sources
  // =========================================================================

  bit [SIDES-1:0][CLASSES-1:0] source_on;
  int next_seq [SIDES][CLASSES];
  int clean_from [SIDES][CLASSES];
  int received [SIDES][CLASSES];
  int gap_messages [SIDES][CLASSES];
  int idle_percent = 30;

  for (genvar side = 0; side < SIDES; side++) begin : g_source
    for (genvar cls = 0; cls < CLASSES; cls++) begin : g_class
      int seq, length, words, sent_words, index;
      bit busy;

      initial begin
        busy = 1'b0;
        next_seq[side][cls] = 0;
        tx_valid[side][cls] = 1'b0;
        tx_word[side][cls]  = '0;
      end

      // a clk_core reset also resets the units that feed the link
      always @(posedge clk_core[side]) begin
        if (core_reset[side]) begin
          busy = 1'b0;
          tx_valid[side][cls] <= 1'b0;
        end else if (!tx_valid[side][cls] || tx_ready[side][cls]) begin
          tx_valid[side][cls] <= 1'b0;
          if (!busy && source_on[side][cls] && $urandom_range(99) >= idle_percent) begin
            seq    = next_seq[side][cls];
            length = message_length(cls, seq);
            words  = (length + 16 + 15) / 16;
            sent_words = is_short(seq, words) ? words - 1 : words;
            next_seq[side][cls] = seq + 1;
            index  = 0;
            busy   = 1'b1;
          end
          if (busy) begin
            fword_t word;
            word       = '0;
            word.data  = message_word(cls, seq, length, index);
            word.last  = index == sent_words - 1;
            word.empty = word.last ? 4'((16 - (length + 16) % 16) % 16) : 4'd0;
            word.error = word.last && is_marked(seq);
            tx_word[side][cls]  <= word;
            tx_valid[side][cls] <= 1'b1;
            index++;
            if (index == sent_words) busy = 1'b0;
          end
        end
      end
    end
  end

  // =========================================================================
  // Message sinks and scoreboard
  // =========================================================================

  bit [SIDES-1:0][CLASSES-1:0] sink_stall;
  bit plant_fault;

  for (genvar side = 0; side < SIDES; side++) begin : g_sink
    localparam int FAR = 1 - side;
    for (genvar cls = 0; cls < CLASSES; cls++) begin : g_class
      int expect_seq, seq, length, words, index;
      bit in_message;

      initial begin
        expect_seq = 0;
        in_message = 1'b0;
        received[side][cls] = 0;
        gap_messages[side][cls] = 0;
        rx_ready[side][cls] = 1'b0;
      end

      always @(posedge clk_core[side]) begin
        rx_ready[side][cls] <= !sink_stall[side][cls] && $urandom_range(99) < 80;

        if (core_reset[side]) begin
          in_message = 1'b0;
        end else if (rx_valid[side][cls] && rx_ready[side][cls]) begin
          fword_t word;
          logic [127:0] wanted;
          word = rx_word[side][cls];

          if (!in_message) begin
            seq    = int'(word.data[103:72]);
            length = int'(word.data[119:104]);
            words  = (length + 16 + 15) / 16;
            index  = 0;
            in_message = 1'b1;
            if (word.data[127:120] != message_type(cls))
              error($sformatf("side %0d class %0d: type %0h", side, cls, word.data[127:120]));
            if (length != message_length(cls, seq))
              error($sformatf("side %0d class %0d: seq %0d length %0d", side, cls, seq, length));
            if (seq < expect_seq) begin
              error($sformatf("side %0d class %0d: seq %0d after %0d", side, cls, seq, expect_seq));
            end else if (seq > expect_seq) begin
              gap_messages[side][cls] += seq - expect_seq;
              if (seq - 1 >= clean_from[FAR][cls])
                error($sformatf("side %0d class %0d: lost seq %0d to %0d", side, cls, expect_seq, seq - 1));
            end
            expect_seq = seq + 1;
          end

          wanted = message_word(cls, seq, length, index);
          if (is_short(seq, words) && index == words - 1) wanted = '0;
          if (plant_fault && cls == 1 && index == 1) wanted[7:0] = ~wanted[7:0];
          if (word.data != wanted)
            error($sformatf("side %0d class %0d: seq %0d word %0d data", side, cls, seq, index));
          if (word.last != (index == words - 1))
            error($sformatf("side %0d class %0d: seq %0d word %0d last", side, cls, seq, index));
          if (word.last && word.empty != 4'((16 - (length + 16) % 16) % 16))
            error($sformatf("side %0d class %0d: seq %0d empty", side, cls, seq));
          if (word.last && word.error != (is_marked(seq) || is_short(seq, words)))
            error($sformatf("side %0d class %0d: seq %0d error mark", side, cls, seq));

          index++;
          if (word.last) begin
            in_message = 1'b0;
            received[side][cls]++;
          end
        end
      end
    end
  end

  // =========================================================================
  // Event counts
  // =========================================================================

  int event_count [SIDES][EVENTS];

  for (genvar side = 0; side < SIDES; side++) begin : g_events
    initial for (int bit_index = 0; bit_index < EVENTS; bit_index++) event_count[side][bit_index] = 0;
    always @(posedge clk_core[side])
      for (int bit_index = 0; bit_index < EVENTS; bit_index++)
        if (events[side][bit_index]) event_count[side][bit_index]++;
  end

  // =========================================================================
  // Sequence helpers
  // =========================================================================

  task automatic mark_clean();
    for (int side = 0; side < SIDES; side++)
      for (int cls = 0; cls < CLASSES; cls++) clean_from[side][cls] = next_seq[side][cls];
  endtask

  task automatic allow_loss();
    for (int side = 0; side < SIDES; side++)
      for (int cls = 0; cls < CLASSES; cls++) clean_from[side][cls] = 32'h7fff_ffff;
  endtask

  // returns the time both ends took to come up, or -1
  task automatic wait_link_up(input longint limit_ps, output longint took);
    longint start;
    start = $time;
    took  = -1;
    while ($time - start < limit_ps) begin
      #10000;
      if (&link_up) begin
        took = $time - start;
        return;
      end
    end
  endtask

  task automatic wait_link_down(input longint limit_ps, output bit went);
    longint start;
    start = $time;
    went  = 1'b0;
    while ($time - start < limit_ps) begin
      #10000;
      if (!(&link_up)) begin
        went = 1'b1;
        return;
      end
    end
  endtask

  task automatic snapshot(output int counts [SIDES][CLASSES]);
    counts = received;
  endtask

  function automatic bit all_grew(int baseline [SIDES][CLASSES], int least);
    for (int side = 0; side < SIDES; side++)
      for (int cls = 0; cls < CLASSES; cls++)
        if (received[side][cls] - baseline[side][cls] < least) begin
          $display("side %0d class %0d received only %0d", side, cls,
                   received[side][cls] - baseline[side][cls]);
          return 1'b0;
        end
    return 1'b1;
  endfunction

  function automatic bit credits_home();
    for (int side = 0; side < SIDES; side++)
      for (int cls = 0; cls < CLASSES; cls++) begin
        logic [7:0] sent, back;
        if (side == 0) begin
          sent = g_dut[0].dut.u_txsched.sent[cls];
          back = g_dut[0].dut.u_txsched.partner_returned[cls];
        end else begin
          sent = g_dut[1].dut.u_txsched.sent[cls];
          back = g_dut[1].dut.u_txsched.partner_returned[cls];
        end
        if (sent != back) begin
          $display("side %0d class %0d: sent %0d returned %0d", side, cls, sent, back);
          return 1'b0;
        end
      end
    return 1'b1;
  endfunction

  // returned totals decoded at one end's pins against the cells decoded at
  // the other end's pins, class by class
  function automatic bit wire_totals_home();
    for (int side = 0; side < SIDES; side++)
      for (int cls = 0; cls < CLASSES; cls++) begin
        logic [7:0] back;
        back = side == 0 ? g_monitor[0].u_monitor.returned[cls] : g_monitor[1].u_monitor.returned[cls];
        $display("pins: side %0d returns %0d for class %0d, side %0d sent %0d", side, back, cls,
                 1 - side, wire_tally[1 - side][cls]);
        if (!wire_in_cells[side] || back != wire_tally[1 - side][cls]) return 1'b0;
      end
    return 1'b1;
  endfunction

  function automatic int monitor_count(string what);
    int total;
    total = 0;
    case (what)
      "count":    total = g_monitor[0].u_monitor.count_errors + g_monitor[1].u_monitor.count_errors;
      "returned": total = g_monitor[0].u_monitor.returned_errors + g_monitor[1].u_monitor.returned_errors;
      "format":   total = g_monitor[0].u_monitor.format_errors + g_monitor[1].u_monitor.format_errors;
      "break":    total = g_monitor[0].u_monitor.breaks_while_up + g_monitor[1].u_monitor.breaks_while_up;
      "data":     total = g_monitor[0].u_monitor.data_cells + g_monitor[1].u_monitor.data_cells;
      "checks":   total = g_monitor[0].u_monitor.returned_checks + g_monitor[1].u_monitor.returned_checks;
      default:    total = -1;
    endcase
    return total;
  endfunction

  task automatic check_pins(string when);
    check(monitor_count("data") > 1000 && monitor_count("break") == 0,
          $sformatf("%s: %0d cells decoded at the pins, none broken while the link was up",
                    when, monitor_count("data")));
    check(monitor_count("count") == 0 && monitor_count("format") == 0,
          $sformatf("%s: class, count, first, last and bytes fields at the pins consistent", when));
    check(monitor_count("checks") > 1000 && monitor_count("returned") == 0,
          $sformatf("%s: returned totals at the pins within each class's credit of the far end's cells (%0d headers, %0d errors)",
                    when, monitor_count("checks"), monitor_count("returned")));
  endtask

  task automatic quiesce();
    source_on = '0;
    #20_000_000;
  endtask

  initial
    if ($test$plusargs("progress"))
      forever begin
        #(($test$plusargs("fine")) ? 10_000 : 10_000_000);
        $display("%0t ns: link_up %b, states %0d %0d", $time / 1000, link_up,
                 g_dut[0].dut.u_train.state, g_dut[1].dut.u_train.state);
      end

  for (genvar side = 0; side < SIDES; side++) begin : g_trace
    always @(posedge clk_core[side])
      if ($test$plusargs("trace") && (events[side][EV_LINK_DOWN] || events[side][EV_LINK_UP] ||
                                      events[side][EV_STARVED]))
        $display("%0t side %0d events %b", $time, side, events[side]);
    if (side == 0) begin : g_a
      always @(posedge g_dut[0].dut.rx_sclk)
        if ($test$plusargs("trace") && g_dut[0].dut.u_train.fail)
          $display("%0t side 0 training fails in state %0d: eyes %b aligned %h captured %h delays %b beat %h index %0d",
                   $time, g_dut[0].dut.u_train.state, g_dut[0].dut.u_train.eyes_ok,
                   g_dut[0].dut.u_train.lane_aligned, g_dut[0].dut.u_train.lane_captured,
                   g_dut[0].dut.u_train.delays_ok, g_dut[0].dut.u_train.beat_q,
                   g_dut[0].dut.u_train.beat_index);
    end else begin : g_b
      always @(posedge g_dut[1].dut.rx_sclk)
        if ($test$plusargs("trace") && g_dut[1].dut.u_train.fail)
          $display("%0t side 1 training fails in state %0d: eyes %b aligned %h captured %h delays %b beat %h index %0d",
                   $time, g_dut[1].dut.u_train.state, g_dut[1].dut.u_train.eyes_ok,
                   g_dut[1].dut.u_train.lane_aligned, g_dut[1].dut.u_train.lane_captured,
                   g_dut[1].dut.u_train.delays_ok, g_dut[1].dut.u_train.beat_q,
                   g_dut[1].dut.u_train.beat_index);
    end
  end

  // =========================================================================
  // Training phase lengths
  // =========================================================================
  // Side 0's sequencer is timed in rx_sclk cycles against the bring-up
  // arithmetic of the unit document: 96 cycles a tap, the sweep from the
  // first settle to the center load, and 2t + 2 cycles a lane to center.

  localparam int ST_LOAD = 0, ST_SETTLE = 1, ST_OBSERVE = 2, ST_STEP = 3,
                 ST_CENTER_LOAD = 4, ST_CENTER_MOVE = 5, ST_ALIGN = 6;

  longint train_cycle;
  longint sweep_from, observe_at, center_from;
  int     sweeps, sweep_short, sweep_long, odd_taps;
  int     centerings, center_longest, center_off;
  longint center_expected;
  int     train_state_q;

  initial begin
    train_cycle = 0;
    observe_at  = -1;
    sweeps      = 0;
    sweep_short = 1 << 30;
    sweep_long  = 0;
    odd_taps    = 0;
    centerings  = 0;
    center_longest = 0;
    center_off  = 0;
    train_state_q  = ST_LOAD;
  end

  always @(posedge g_dut[0].dut.rx_sclk) begin
    automatic int now = int'(g_dut[0].dut.u_train.state);
    train_cycle++;
    if (now != train_state_q) begin
      if (now == ST_SETTLE && train_state_q == ST_LOAD) begin
        sweep_from = train_cycle;
        observe_at = -1;
      end
      if (now == ST_OBSERVE) begin
        if (observe_at >= 0 && train_cycle - observe_at != 96) odd_taps++;
        observe_at = train_cycle;
      end
      if (now == ST_CENTER_LOAD && train_state_q == ST_STEP) begin
        sweeps++;
        if (train_cycle - sweep_from < sweep_short) sweep_short = int'(train_cycle - sweep_from);
        if (train_cycle - sweep_from > sweep_long)  sweep_long  = int'(train_cycle - sweep_from);
      end
      if (now == ST_CENTER_MOVE) begin
        center_from     = train_cycle;
        center_expected = 0;
        for (int lane = 0; lane < LANES; lane++)
          center_expected += 2 * longint'(g_dut[0].dut.u_train.target_mem[lane]) + 2;
      end
      if (now == ST_ALIGN && train_state_q == ST_CENTER_MOVE) begin
        centerings++;
        if (train_cycle - center_from != center_expected) center_off++;
        if (train_cycle - center_from > center_longest) center_longest = int'(train_cycle - center_from);
      end
    end
    train_state_q = now;
  end

  // =========================================================================
  // Sequence
  // =========================================================================

  longint took;
  bit     went;
  int     baseline [SIDES][CLASSES];
  int     down_before [SIDES];
  int     flips;

  initial begin
    passed = 0;
    failed = 0;
    errors_seen = 0;
    plant_fault = $test$plusargs("plant");
    source_on  = '0;
    sink_stall = '0;
    mark_clean();
    core_reset    = '1;
    link_tx_reset = '1;
    link_rx_reset = '1;
    #200_000;
    link_tx_reset = '0;
    link_rx_reset = '0;
    #100_000;
    core_reset = '0;

    // bring-up
    wait_link_up(1_000_000_000, took);
    $display("link up after %0d ns", took / 1000);
    check(took >= 0 && took < 1_000_000_000, "link up from reset within 1 ms");

    // clean traffic, all classes both ways
    mark_clean();
    snapshot(baseline);
    source_on = '1;
    #60_000_000;
    check(all_grew(baseline, 20), "messages of all classes delivered both ways");
    check(errors_seen == 0, "clean traffic delivered intact and in order");
    check(event_count[0][EV_CRC_ERROR] == 0 && event_count[1][EV_CRC_ERROR] == 0,
          "no CRC errors on a clean link");
    check_pins("clean traffic");

    if (plant_fault) begin
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    // One class at a time, since the round-robin keeps the cell counts of
    // busy classes close and would hide a total carried in the wrong field.
    for (int cls = 0; cls < CLASSES; cls++) begin
      source_on = '0;
      for (int side = 0; side < SIDES; side++) source_on[side][cls] = 1'b1;
      #10_000_000;
    end
    quiesce();
    check(wire_totals_home(), "returned totals at the pins equal the far end's cells per class after one class at a time");
    check_pins("one class at a time");

    // CRC errors, more than the frame class has credits
    allow_loss();
    down_before[0] = event_count[0][EV_LINK_DOWN];
    down_before[1] = event_count[1][EV_LINK_DOWN];
    source_on = '0;
    source_on[0][1] = 1'b1;
    idle_percent = 0;
    flips = 0;
    repeat (120) begin
      #($urandom_range(400_000, 200_000));
      lane_flip[0][$urandom_range(LANES - 1)] = 1'b1;
      #(UI_PS);
      lane_flip[0] = '0;
      flips++;
    end
    idle_percent = 30;
    #5_000_000;
    check(event_count[1][EV_CRC_ERROR] + event_count[1][EV_FRAMING_ERROR] >= 100,
          $sformatf("bit errors detected (%0d CRC, %0d framing)",
                    event_count[1][EV_CRC_ERROR], event_count[1][EV_FRAMING_ERROR]));
    check(gap_messages[1][1] > credits_of(1),
          $sformatf("frame messages dropped (%0d) exceed the class credit", gap_messages[1][1]));
    check(event_count[0][EV_LINK_DOWN] == down_before[0] && event_count[1][EV_LINK_DOWN] == down_before[1],
          "link stays up through the bit errors");
    // a lost cell's credit comes back with the next good cell of its class
    mark_clean();
    snapshot(baseline);
    source_on = '1;
    #30_000_000;
    check(all_grew(baseline, 10), "traffic continues after the bit errors");
    quiesce();
    check(credits_home(), "every credit returned after the errors");
    check(wire_totals_home(), "returned totals at the pins equal the far end's cells per class once idle");
    source_on = '1;

    // receive clock loss and return
    allow_loss();
    eclk_run[0] = 1'b0;
    #30_000_000;
    check(!link_up[0] && !link_up[1], "link down while the clock is stopped");
    check(event_count[1][EV_CLOCK_LOST] > 0, "receive clock loss seen");
    eclk_run[0] = 1'b1;
    wait_link_up(1_000_000_000, took);
    $display("link back %0d ns after the clock returned", took / 1000);
    check(took >= 0 && took < 1_000_000_000, "link back within 1 ms of the clock returning");
    #2_000_000;
    mark_clean();
    snapshot(baseline);
    #30_000_000;
    check(all_grew(baseline, 10), "traffic after clock loss");

    // clk_core reset on one side
    allow_loss();
    core_reset[0] = 1'b1;
    #1_000_000;
    core_reset[0] = 1'b0;
    check(!link_up[1], "far end drops the link on a clk_core reset");
    wait_link_up(1_000_000_000, took);
    $display("link back %0d ns after the clk_core reset", took / 1000);
    check(took >= 0 && took < 1_000_000_000, "retrain within 1 ms of a clk_core reset");
    #2_000_000;
    mark_clean();
    snapshot(baseline);
    #30_000_000;
    check(all_grew(baseline, 10), "traffic after clk_core reset");

    // link_rx domain reset on the other side
    allow_loss();
    link_rx_reset[1] = 1'b1;
    #200_000;
    link_rx_reset[1] = 1'b0;
    wait_link_down(5_000_000, went);
    check(went, "link_rx reset takes the link down");
    wait_link_up(1_000_000_000, took);
    check(took >= 0 && took < 1_000_000_000, "retrain after a link_rx reset");
    #2_000_000;
    mark_clean();
    snapshot(baseline);
    #30_000_000;
    check(all_grew(baseline, 10), "traffic after link_rx reset");

    // a class left without credit forces a retrain
    allow_loss();
    down_before[0] = event_count[0][EV_STARVED];
    sink_stall[1][1] = 1'b1;
    #150_000_000;
    check(event_count[0][EV_STARVED] > down_before[0], "starved frame class forces a retrain");
    sink_stall[1][1] = 1'b0;
    wait_link_up(1_000_000_000, took);
    check(took >= 0, "link back after the starvation retrain");
    #2_000_000;
    mark_clean();
    snapshot(baseline);
    #10_000_000;
    if ($test$plusargs("trace"))
      for (int cls = 0; cls < CLASSES; cls++)
        $display("A class %0d: wr %0d commit %0d rd %0d flush %b to %0d mid %b inmsg %b disc %b skid %0d/%0d returned %0d expected %0d | B sent %0d partner %0d",
          cls, g_dut[0].dut.u_rxbuf.write_ptr[cls], g_dut[0].dut.u_rxbuf.commit_ptr[cls],
          g_dut[0].dut.u_rxbuf.read_ptr[cls], g_dut[0].dut.u_rxbuf.flush_pending[cls],
          g_dut[0].dut.u_rxbuf.flush_to[cls], g_dut[0].dut.u_rxbuf.mid_message[cls],
          g_dut[0].dut.u_rxbuf.in_message[cls], g_dut[0].dut.u_rxbuf.discarding[cls],
          g_dut[0].dut.u_rxbuf.skid_wp[cls], g_dut[0].dut.u_rxbuf.skid_rp[cls],
          g_dut[0].dut.u_rxbuf.returned[cls], g_dut[0].dut.u_rxbuf.expected[cls],
          g_dut[1].dut.u_txsched.sent[cls], g_dut[1].dut.u_txsched.partner_returned[cls]);
    #20_000_000;
    check(all_grew(baseline, 10), "traffic after the starvation retrain");

    quiesce();
    check(credits_home(), "every credit returned at the end");
    check(wire_totals_home(), "returned totals at the pins equal the far end's cells per class at the end");
    check_pins("whole run");
    check(errors_seen == 0, $sformatf("scoreboard errors (%0d)", errors_seen));
    check(sweeps >= 5 && odd_taps == 0 && sweep_short >= 12_284 && sweep_long <= 12_299,
          $sformatf("every sweep takes 96 cycles a tap, 12,284 to 12,299 in all (%0d sweeps, %0d to %0d cycles, %0d odd taps)",
                    sweeps, sweep_short, sweep_long, odd_taps));
    check(centerings >= 5 && center_off == 0 && center_longest <= 4_096,
          $sformatf("centering takes 2t + 2 cycles a lane, at most 4,096 (%0d centerings, longest %0d, %0d off)",
                    centerings, center_longest, center_off));
    for (int side = 0; side < SIDES; side++)
      $display("side %0d received %0d %0d %0d messages, events %p", side,
               received[side][0], received[side][1], received[side][2], event_count[side]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
