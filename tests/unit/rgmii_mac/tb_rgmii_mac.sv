// ---------------------------------------------------------------------------
// tb_rgmii_mac.sv : MAC loopback testbench with behavioural RGMII PHY
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

module tb_rgmii_mac;
  import vnet_pkg::*;

  typedef byte unsigned bytes_t[$];

  // =========================================================================
  // Clocks
  // =========================================================================
  // clk_tx125 starts on an odd picosecond so that its edges never meet a
  // clk_core edge in the same time step.

  logic clk_core  = 1'b0;
  logic clk_tx125 = 1'b0;
  logic phy_clk   = 1'b0;
  logic rgmii_rxc = 1'b0;

  always #5556 clk_core = ~clk_core;
  initial begin
    #1001;
    forever #4000 clk_tx125 = ~clk_tx125;
  end

  // PHY receive clock sweeps between -100 and +100 ppm
  real ppm       = 100.0;
  real ppm_step  = -1.0;
  real carry_ps  = 0.0;
  int  phy_edges = 0;

  initial begin : phy_clock
    real half_ps;
    int  whole_ps;
    void'($value$plusargs("ppm=%f", ppm));
    forever begin
      half_ps  = 4000.0 * (1.0 + ppm * 1.0e-6) + carry_ps;
      whole_ps = int'(half_ps);
      carry_ps = half_ps - real'(whole_ps);
      #(whole_ps) phy_clk = ~phy_clk;
      phy_edges++;
      if (phy_edges % 200 == 0) begin
        ppm = ppm + ppm_step;
        if (ppm >= 100.0 || ppm <= -100.0) ppm_step = -ppm_step;
      end
    end
  end

  // RGMII-ID: the PHY delays its receive clock by 2 ns against the data
  always @(phy_clk) rgmii_rxc <= #2000 phy_clk;

  // =========================================================================
  // Device under test
  // =========================================================================

  logic       rst_core = 1'b1, rst_rxc = 1'b1, rst_tx125 = 1'b1;
  logic [3:0] rgmii_rxd = '0;
  logic       rgmii_rx_ctl = 1'b0;
  logic [3:0] rgmii_txd;
  logic       rgmii_tx_ctl, rgmii_txc;
  fword_t     rx_word, tx_word;
  logic       rx_valid, tx_valid, tx_ready;
  logic       rx_ready;
  logic [8:0] events;

  rgmii_mac dut (
    .clk_core, .rst_core, .rgmii_rxc, .rst_rxc, .clk_tx125, .rst_tx125,
    .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txd, .rgmii_tx_ctl, .rgmii_txc,
    .rx_word, .rx_valid, .rx_ready, .tx_word, .tx_valid, .tx_ready, .events);

  // =========================================================================
  // Results
  // =========================================================================

  int passed = 0, failed = 0;
  bit break_check = 1'b0;

  task automatic check(bit ok, string name);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // =========================================================================
  // Frame helpers (own CRC, independent of the design's)
  // =========================================================================

  function automatic logic [31:0] tb_crc(bytes_t data);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc ^= 32'(data[i]);
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic bytes_t with_fcs(bytes_t frame);
    bytes_t line = frame;
    logic [31:0] fcs = tb_crc(frame);
    for (int i = 0; i < 4; i++) line.push_back(fcs[8*i +: 8]);
    return line;
  endfunction

  function automatic bytes_t random_frame(int length, int seed_tag);
    bytes_t f;
    for (int i = 0; i < length; i++) f.push_back(8'($urandom) ^ 8'(seed_tag));
    return f;
  endfunction

  function automatic bytes_t padded(bytes_t f);
    bytes_t p = f;
    while (p.size() < MIN_FRAME_BYTES) p.push_back(8'h00);
    return p;
  endfunction

  function automatic bit same(bytes_t a, bytes_t b);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) if (a[i] != b[i]) return 1'b0;
    return 1'b1;
  endfunction

  // =========================================================================
  // PHY transmit capture (MAC to PHY)
  // =========================================================================
  // The PHY samples 2 ns after each TXC edge, as its internal delay does.

  bytes_t wire_frames[$];
  bit     wire_good[$];
  int     wire_gaps[$];
  bit     loopback = 1'b0;
  bytes_t phy_queue[$];
  int     phy_queue_er[$];

  logic [3:0] cap_low;
  logic       cap_en;
  bytes_t     cap_frame;
  bit         cap_er = 1'b0;
  int         idle_count = 0;
  int         gap_before = 0;

  always @(posedge rgmii_txc) begin
    #2000;
    cap_low = rgmii_txd;
    cap_en  = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    logic [7:0] data;
    logic       second;
    #2000;
    data   = {rgmii_txd, cap_low};
    second = rgmii_tx_ctl;
    if (cap_en) begin
      if (cap_frame.size() == 0) gap_before = idle_count;
      cap_frame.push_back(data);
      if (cap_en ^ second) cap_er = 1'b1;
      idle_count = 0;
    end else begin
      if (cap_frame.size() != 0) wire_frame_done();
      idle_count++;
    end
  end

  task automatic wire_frame_done();
    bytes_t body;
    bit     ok = !cap_er && cap_frame.size() >= 8 + 64;
    for (int i = 0; i < 7 && ok; i++) ok = (cap_frame[i] == 8'h55);
    ok = ok && cap_frame[7] == 8'hD5;
    for (int i = 8; i < cap_frame.size(); i++) body.push_back(cap_frame[i]);
    if (ok) begin
      bytes_t payload = body[0 : body.size() - 5];
      ok = (with_fcs(payload) == body);
      if (ok) body = payload;
    end
    wire_frames.push_back(body);
    wire_good.push_back(ok);
    wire_gaps.push_back(gap_before);
    if (loopback && ok) begin
      phy_queue.push_back(with_fcs(body));
      phy_queue_er.push_back(-1);
    end
    cap_frame = {};
    cap_er    = 1'b0;
  endtask

  // =========================================================================
  // PHY receive drive (PHY to MAC)
  // =========================================================================

  event phy_last_idle;
  int   phy_ipg = 12;
  bit   phy_busy = 1'b0;

  task automatic phy_send(bytes_t line, int er_at);
    bytes_t full;
    for (int i = 0; i < 7; i++) full.push_back(8'h55);
    full.push_back(8'hD5);
    foreach (line[i]) full.push_back(line[i]);
    foreach (full[i]) begin
      @(posedge phy_clk);
      rgmii_rxd    = full[i][3:0];
      rgmii_rx_ctl = 1'b1;
      @(negedge phy_clk);
      rgmii_rxd    = full[i][7:4];
      rgmii_rx_ctl = (i == er_at + 8) ? 1'b0 : 1'b1;
    end
    @(posedge phy_clk);
    rgmii_rxd    = '0;
    rgmii_rx_ctl = 1'b0;
    repeat (phy_ipg - 1) @(posedge phy_clk);
    -> phy_last_idle;
  endtask

  initial begin : phy_receive
    forever begin
      if (phy_queue.size() != 0) begin
        phy_busy = 1'b1;
        phy_send(phy_queue.pop_front(), phy_queue_er.pop_front());
        phy_busy = 1'b0;
      end else begin
        @(posedge phy_clk);
      end
    end
  end

  task automatic inject(bytes_t frame, bit bad_fcs, int er_at);
    bytes_t line = with_fcs(frame);
    int   final_index = line.size() - 1;
    if (bad_fcs) line[final_index] = line[final_index] ^ 8'h01;
    phy_queue.push_back(line);
    phy_queue_er.push_back(er_at);
  endtask

  // =========================================================================
  // clk_core side: transmit driver and receive monitor
  // =========================================================================

  bytes_t got_frames[$];
  bit     got_error[$];
  bytes_t got_partial;
  bit     stall_rx = 1'b0;
  int     ready_percent = 100;

  always @(posedge clk_core) begin
    if (rst_core) begin
      got_partial = {};
    end else if (rx_valid && rx_ready) begin
      automatic int bytes = rx_word.last ? 16 - int'(rx_word.empty) : 16;
      for (int b = 0; b < bytes; b++) got_partial.push_back(rx_word.data[127 - 8*b -: 8]);
      if (rx_word.last) begin
        got_frames.push_back(got_partial);
        got_error.push_back(rx_word.error);
        got_partial = {};
      end
    end
    rx_ready <= !stall_rx && ($urandom_range(99) < ready_percent);
  end

  // cycles of the first and last word taken while measuring
  bit measure = 1'b0;
  int core_cycle = 0;
  int measure_first = -1, measure_last = -1, measure_words = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    if (measure && rx_valid && rx_ready) begin
      if (measure_first < 0) measure_first = core_cycle;
      measure_last = core_cycle;
      measure_words++;
    end
  end

  bit tx_abort_push = 1'b0;

  // Inputs change 1 ps after a clk_core edge and tx_ready is sampled at the
  // falling edge before the taking edge. Resets in this testbench change only
  // just after a rising edge, so the sample always agrees with the design.
  task automatic core_send(bytes_t frame, bit error_mark, int gap_percent);
    int length = frame.size();
    int words  = (length + 15) / 16;
    bit taken;
    @(posedge clk_core);
    #1;
    for (int w = 0; w < words; w++) begin
      fword_t x = '0;
      for (int b = 0; b < 16; b++)
        if (w * 16 + b < length) x.data[127 - 8*b -: 8] = frame[w*16 + b];
      x.last  = (w == words - 1);
      x.empty = x.last ? 4'(words * 16 - length) : 4'd0;
      x.error = x.last && error_mark;
      while ($urandom_range(99) < gap_percent) begin
        tx_valid = 1'b0;
        @(posedge clk_core);
        #1;
      end
      tx_word  = x;
      tx_valid = 1'b1;
      do begin
        @(negedge clk_core);
        taken = tx_ready;
        @(posedge clk_core);
        #1;
      end while (!taken && !tx_abort_push);
      if (tx_abort_push) break;
    end
    tx_valid = 1'b0;
  endtask

  // =========================================================================
  // Event counters
  // =========================================================================

  int event_count [9];
  always @(posedge clk_core)
    for (int i = 0; i < 9; i++) if (events[i]) event_count[i]++;

  localparam int EV_RX_FRAME = 0, EV_FCS = 1, EV_LENGTH = 2, EV_CODE = 3, EV_OVERFLOW = 4,
                 EV_RX_ABORT = 5, EV_TX_FRAME = 6, EV_TX_STOMP = 7, EV_TX_ABORT = 8;

  int base [9];
  task automatic mark_events();
    base = event_count;
  endtask
  function automatic int delta(int index);
    return event_count[index] - base[index];
  endfunction

  // =========================================================================
  // Waiting
  // =========================================================================

  task automatic settle(int us);
    repeat (us * 125) @(posedge clk_tx125);
  endtask

  task automatic wait_quiet();
    int idle = 0;
    while (idle < 400) begin
      @(posedge clk_tx125);
      if (phy_queue.size() != 0 || phy_busy || rgmii_tx_ctl || rx_valid || tx_valid) idle = 0;
      else idle++;
    end
  endtask

  function automatic bit subsequence(bytes_t expected[$], bytes_t received[$]);
    int e = 0;
    foreach (received[r]) begin
      while (e < expected.size() && !same(expected[e], received[r])) e++;
      if (e == expected.size()) return 1'b0;
      e++;
    end
    return 1'b1;
  endfunction

  // the first part.size() bytes of one of the frames
  function automatic bit begins_one(bytes_t part, bytes_t frames[$]);
    foreach (frames[f]) begin
      automatic bit ok = part.size() <= frames[f].size();
      for (int i = 0; ok && i < part.size(); i++) ok = (part[i] == frames[f][i]);
      if (ok) return 1'b1;
    end
    return 1'b0;
  endfunction

  // =========================================================================
  // Test sequence
  // =========================================================================

  initial begin : sequence_main
    bytes_t sent[$];
    bytes_t expect_rx[$];
    int first_wire, first_got, first_core_wire;
    automatic int lengths[$] = '{1, 59, 60, 61, 64, 255, 256, 257, 1500, 1591, 1592};

    break_check = $test$plusargs("break_check");
    tx_valid = 1'b0;
    tx_word  = '0;

    // CRC anchor: CRC-32 of "123456789"
    begin
      bytes_t digits;
      for (int i = 0; i < 9; i++) digits.push_back(8'h31 + 8'(i));
      check(tb_crc(digits) == 32'hCBF4_3926, "crc32 reference value");
    end

    // reset release, each domain on its own clock
    #100000;
    @(posedge clk_core);  #1 rst_core  = 1'b0;
    @(posedge clk_tx125); #1 rst_tx125 = 1'b0;
    @(posedge rgmii_rxc); #1 rst_rxc   = 1'b0;
    settle(2);

    // -----------------------------------------------------------------------
    // 1. loopback, mixed lengths, with stalls on both core ports
    // -----------------------------------------------------------------------
    loopback = 1'b1;
    ready_percent = 70;
    mark_events();
    first_wire = wire_frames.size();
    first_got  = got_frames.size();
    sent = {};
    foreach (lengths[i]) sent.push_back(random_frame(lengths[i], i));
    for (int i = 0; i < 20; i++) sent.push_back(random_frame($urandom_range(1, 1592), 40 + i));
    foreach (sent[i]) core_send(sent[i], 1'b0, 20);
    wait_quiet();
    begin
      automatic bit ok_wire = (wire_frames.size() - first_wire == sent.size());
      automatic bit ok_rx   = (got_frames.size() - first_got == sent.size());
      automatic bit ok_gap  = 1'b1;
      for (int i = 0; ok_wire && i < sent.size(); i++) begin
        automatic bytes_t want = padded(sent[i]);
        if (break_check && i == 3) want[10] ^= 8'h40;
        ok_wire = wire_good[first_wire + i] && same(wire_frames[first_wire + i], want);
        if (!ok_wire) begin
          $display("  frame %0d: sent %0d bytes, wire %0d bytes, good %0d", i,
                   want.size(), wire_frames[first_wire + i].size(), wire_good[first_wire + i]);
          foreach (want[k]) if (k < 64) $write("%02x/%02x ", want[k], wire_frames[first_wire+i][k]);
          $display("");
        end
        if (i > 0 && wire_gaps[first_wire + i] < 12) ok_gap = 1'b0;
      end
      for (int i = 0; ok_rx && i < sent.size(); i++) begin
        automatic bytes_t want = padded(sent[i]);
        if (break_check && i == 3) want[10] ^= 8'h40;
        ok_rx = !got_error[first_got + i] && same(got_frames[first_got + i], want);
      end
      check(ok_wire, "loopback: wire frames padded, FCS good, in order");
      check(ok_gap,  "loopback: inter-frame gap at least 12 bytes");
      check(ok_rx,   "loopback: received frames equal sent frames padded");
      check(delta(EV_TX_FRAME) == sent.size() && delta(EV_RX_FRAME) == sent.size() &&
            delta(EV_FCS) == 0 && delta(EV_LENGTH) == 0 && delta(EV_OVERFLOW) == 0,
            "loopback: frame events counted, no error events");
    end
    loopback = 1'b0;
    ready_percent = 100;

    // -----------------------------------------------------------------------
    // 2. receive checks: FCS, runts, over-length, code errors
    // -----------------------------------------------------------------------
    mark_events();
    first_got = got_frames.size();
    expect_rx = {};
    begin
      bytes_t f;
      f = random_frame(100, 1);  inject(f, 1'b1, -1);
      f = random_frame(100, 2);  inject(f, 1'b0, -1); expect_rx.push_back(f);
      f = random_frame(59, 3);   inject(f, 1'b0, -1);
      f = random_frame(60, 4);   inject(f, 1'b0, -1); expect_rx.push_back(f);
      f = random_frame(3, 5);    inject(f, 1'b0, -1);
      f = random_frame(1593, 6); inject(f, 1'b0, -1);
      f = random_frame(1592, 7); inject(f, 1'b0, -1); expect_rx.push_back(f);
      f = random_frame(2100, 8); inject(f, 1'b0, -1);
      f = random_frame(300, 9);  inject(f, 1'b0, 150);
      f = random_frame(64, 10);  inject(f, 1'b0, -1); expect_rx.push_back(f);
      f = random_frame(61, 11);  inject(f, 1'b1, -1);
      f = random_frame(200, 12); inject(f, 1'b0, -1); expect_rx.push_back(f);
    end
    wait_quiet();
    begin
      automatic bit ok = (got_frames.size() - first_got == expect_rx.size());
      for (int i = 0; ok && i < expect_rx.size(); i++)
        ok = !got_error[first_got + i] && same(got_frames[first_got + i], expect_rx[i]);
      check(ok, "receive checks: only good frames delivered, intact");
      check(delta(EV_FCS) == 2,    "receive checks: two FCS errors counted");
      check(delta(EV_LENGTH) == 4, "receive checks: runts and over-length counted");
      check(delta(EV_CODE) == 1,   "receive checks: RX_ER frame counted");
      check(delta(EV_RX_FRAME) == 5, "receive checks: five good frames counted");
    end

    // -----------------------------------------------------------------------
    // 3. line rate both ways, 256-byte frames back to back
    // -----------------------------------------------------------------------
    loopback = 1'b1;
    mark_events();
    first_wire = wire_frames.size();
    first_got  = got_frames.size();
    sent = {};
    for (int i = 0; i < 120; i++) sent.push_back(random_frame(256, i));
    begin
      automatic int ok_gap = 1;
      fork
        foreach (sent[i]) core_send(sent[i], 1'b0, 0);
      join
      wait_quiet();
      for (int i = 1; i < sent.size(); i++)
        if (wire_gaps[first_wire + i] != 12) ok_gap = 0;
      check(ok_gap == 1, "line rate: transmit gap exactly 12 bytes between 256-byte frames");
      begin
        automatic bit ok = (got_frames.size() - first_got == sent.size());
        for (int i = 0; ok && i < sent.size(); i++)
          ok = !got_error[first_got + i] && same(got_frames[first_got + i], sent[i]);
        for (int i = 0; i < sent.size(); i++)
          if (got_error[first_got + i] || !same(got_frames[first_got + i], sent[i]))
            $display("  line rate: frame %0d error %0d size %0d", i, got_error[first_got + i], got_frames[first_got + i].size());
        if (!ok) $display("  line rate: got %0d of %0d, overflow %0d, fcs %0d, len %0d", got_frames.size() - first_got,
                          sent.size(), delta(EV_OVERFLOW), delta(EV_FCS), delta(EV_LENGTH));
        check(ok, "line rate: every looped 256-byte frame received intact");
      end
      check(delta(EV_OVERFLOW) == 0 && delta(EV_RX_FRAME) == sent.size(),
            "line rate: no receive overflow at line rate");
    end

    // receive at line rate with the PHY clock at both extremes
    begin
      automatic int ok_all = 1;
      automatic real extremes[2] = '{100.0, -100.0};
      loopback = 1'b0;
      foreach (extremes[k]) begin
        ppm = extremes[k];
        ppm_step = 0.0;
        mark_events();
        first_got = got_frames.size();
        sent = {};
        for (int i = 0; i < 60; i++) begin
          sent.push_back(random_frame(256, 100 + i));
          inject(sent[i], 1'b0, -1);
        end
        wait_quiet();
        if (got_frames.size() - first_got != sent.size() || delta(EV_OVERFLOW) != 0) ok_all = 0;
        for (int i = 0; ok_all == 1 && i < sent.size(); i++)
          if (!same(got_frames[first_got + i], sent[i])) ok_all = 0;
      end
      ppm_step = 1.0;
      check(ok_all == 1, "line rate: 256-byte receive at +100 and -100 ppm, no drops");
    end

    // -----------------------------------------------------------------------
    // 4. receive overflow while clk_core does not take frames
    // -----------------------------------------------------------------------
    mark_events();
    first_got = got_frames.size();
    stall_rx = 1'b1;
    sent = {};
    for (int i = 0; i < 20; i++) begin
      sent.push_back(random_frame(1000, 200 + i));
      inject(sent[i], 1'b0, -1);
    end
    while (phy_queue.size() != 0 || phy_busy) @(posedge clk_core);
    settle(2);
    stall_rx = 1'b0;
    wait_quiet();
    begin
      automatic int delivered = got_frames.size() - first_got;
      automatic bit ok = 1'b1;
      for (int i = first_got; i < got_frames.size(); i++) if (got_error[i]) ok = 1'b0;
      check(ok && subsequence(sent, got_frames[first_got : got_frames.size() - 1]),
            "overflow: delivered frames intact and in order");
      check(delta(EV_OVERFLOW) > 0 && delta(EV_OVERFLOW) + delivered == sent.size() &&
            delta(EV_RX_FRAME) == delivered,
            "overflow: every frame either delivered or counted as overflow");
    end

    // -----------------------------------------------------------------------
    // 5. rgmii_rxc reset in mid-frame, next frame in the first cycle after it
    // -----------------------------------------------------------------------
    mark_events();
    first_got = got_frames.size();
    begin
      automatic bytes_t cut_frame  = random_frame(1200, 300);
      automatic bytes_t next_frame = random_frame(300, 301);
      inject(cut_frame, 1'b0, -1);
      inject(next_frame, 1'b0, -1);
      while (!phy_busy) @(posedge phy_clk);
      repeat (600) @(posedge rgmii_rxc);
      #1 rst_rxc = 1'b1;
      @(phy_last_idle);
      @(posedge rgmii_rxc);
      #1 rst_rxc = 1'b0;
      @(posedge rgmii_rxc);
      check(rgmii_rx_ctl == 1'b1, "rxc reset: preamble on the line in the first cycle after reset");
      wait_quiet();
      check(got_frames.size() - first_got == 1 && !got_error[first_got] &&
            same(got_frames[first_got], next_frame),
            "rxc reset: cut frame dropped, frame in first cycle after reset received");
      check(delta(EV_RX_FRAME) == 1, "rxc reset: one good frame counted");
    end

    // reset while clk_core is part way through forwarding a frame
    mark_events();
    first_got = got_frames.size();
    begin
      automatic bytes_t long_frame = random_frame(1500, 310);
      automatic bytes_t after      = random_frame(100, 311);
      stall_rx = 1'b1;
      inject(long_frame, 1'b0, -1);
      while (phy_queue.size() != 0 || phy_busy) @(posedge clk_core);
      settle(1);
      @(posedge rgmii_rxc);
      #1 rst_rxc = 1'b1;
      repeat (4) @(posedge rgmii_rxc);
      #1 rst_rxc = 1'b0;
      settle(1);
      stall_rx = 1'b0;
      settle(1);
      inject(after, 1'b0, -1);
      wait_quiet();
      check(got_frames.size() - first_got == 2 && got_error[first_got] &&
            got_frames[first_got].size() < long_frame.size() &&
            !got_error[first_got + 1] && same(got_frames[first_got + 1], after),
            "rxc reset: frame cut in clk_core ends with error mark, next frame intact");
      check(delta(EV_RX_ABORT) == 1, "rxc reset: abort counted");
    end

    // -----------------------------------------------------------------------
    // 6. clk_tx125 reset in mid-frame
    // -----------------------------------------------------------------------
    mark_events();
    first_wire = wire_frames.size();
    sent = {};
    for (int i = 0; i < 4; i++) sent.push_back(random_frame(1000, 400 + i));
    begin
      automatic bytes_t late = random_frame(500, 410);
      fork
        begin
          foreach (sent[i]) core_send(sent[i], 1'b0, 0);
        end
        begin
          while (wire_frames.size() - first_wire < 1) @(posedge clk_tx125);
          repeat (300) @(posedge clk_tx125);
          #1 rst_tx125 = 1'b1;
          repeat (8) @(posedge clk_tx125);
          #1 rst_tx125 = 1'b0;
        end
      join
      core_send(late, 1'b0, 0);
      wait_quiet();
      begin
        bytes_t good[$];
        bytes_t all[$];
        automatic bit ok = 1'b1;
        automatic bit cut_ok = 1'b1;
        for (int i = first_wire; i < wire_frames.size(); i++)
          if (wire_good[i]) good.push_back(wire_frames[i]);
        all = sent;
        all.push_back(late);
        ok = subsequence(all, good) && good.size() >= 2 && same(good[0], sent[0]) &&
             same(good[good.size() - 1], late);
        check(ok, "tx125 reset: good wire frames in order, first and later frames sent");
        check(wire_frames.size() - first_wire > good.size(),
              "tx125 reset: the cut frame left the wire without a good FCS");
        for (int i = first_wire; i < wire_frames.size(); i++)
          if (!wire_good[i] && !begins_one(wire_frames[i], all)) cut_ok = 1'b0;
        check(cut_ok, "tx125 reset: the cut frame's bytes begin a sent frame");
      end
    end

    // -----------------------------------------------------------------------
    // 7. error-marked transmit frame leaves with a bad FCS
    // -----------------------------------------------------------------------
    mark_events();
    first_wire = wire_frames.size();
    begin
      automatic bytes_t marked = random_frame(200, 500);
      automatic bytes_t clean  = random_frame(200, 501);
      core_send(marked, 1'b1, 0);
      core_send(clean, 1'b0, 0);
      wait_quiet();
      check(wire_frames.size() - first_wire == 2 && !wire_good[first_wire] &&
            wire_good[first_wire + 1] && same(wire_frames[first_wire + 1], clean),
            "stomp: error-marked frame sent with bad FCS, next frame good");
      check(delta(EV_TX_STOMP) == 1 && delta(EV_TX_FRAME) == 1, "stomp: counted");
    end

    // -----------------------------------------------------------------------
    // 8. clk_core reset in mid-traffic
    // -----------------------------------------------------------------------
    loopback = 1'b1;
    first_got = got_frames.size();
    first_core_wire = wire_frames.size();
    sent = {};
    for (int i = 0; i < 10; i++) sent.push_back(random_frame(600, 600 + i));
    fork
      begin
        foreach (sent[i]) core_send(sent[i], 1'b0, 0);
      end
      begin
        settle(8);
        @(posedge clk_core);
        #1 rst_core = 1'b1;
        tx_abort_push = 1'b1;
        repeat (6) @(posedge clk_core);
        #1 rst_core = 1'b0;
        tx_abort_push = 1'b0;
      end
    join
    begin
      bytes_t after_reset[$];
      int first_after;
      tx_valid = 1'b0;
      wait_quiet();
      begin
        automatic int cut = 0;
        automatic bit ok = 1'b1;
        for (int i = first_core_wire; i < wire_frames.size(); i++)
          if (!wire_good[i]) begin
            automatic bytes_t part = wire_frames[i];
            cut++;
            if (part.size() < 4) ok = 1'b0;
            else begin
              repeat (4) void'(part.pop_back());
              if (!begins_one(part, sent)) ok = 1'b0;
            end
          end
        check(cut == 1 && ok, "core reset: the cut frame's bytes before its FCS begin a sent frame");
      end
      first_after = got_frames.size();
      for (int i = 0; i < 5; i++) after_reset.push_back(random_frame(300, 700 + i));
      foreach (after_reset[i]) core_send(after_reset[i], 1'b0, 0);
      wait_quiet();
      begin
        automatic bit ok = 1'b1;
        bytes_t delivered[$];
        for (int i = first_got; i < first_after; i++) begin
          if (!got_error[i]) delivered.push_back(got_frames[i]);
        end
        ok = subsequence(sent, delivered);
        if (!ok) begin
          foreach (delivered[d]) begin
            automatic int match = -1;
            foreach (sent[k]) if (same(sent[k], delivered[d])) match = k;
            $display("  delivered %0d: %0d bytes, matches sent %0d", d, delivered[d].size(), match);
            foreach (sent[k]) begin
              automatic int pre = 0;
              automatic int post = 0;
              while (pre < 600 && pre < delivered[d].size() && sent[k][pre] == delivered[d][pre]) pre++;
              while (post < 600 && post < delivered[d].size() && sent[k][599-post] == delivered[d][delivered[d].size()-1-post]) post++;
              $display("    sent %0d: common prefix %0d, common suffix %0d", k, pre, post);
            end
          end
          for (int i = first_got; i < first_after; i++) $display("  got %0d error %0d size %0d", i, got_error[i], got_frames[i].size());
        end
        check(ok, "core reset: frames delivered across the reset are intact");
        ok = (got_frames.size() - first_after == after_reset.size());
        for (int i = 0; ok && i < after_reset.size(); i++)
          ok = !got_error[first_after + i] && same(got_frames[first_after + i], after_reset[i]);
        check(ok, "core reset: traffic after the reset loops back intact");
      end
    end
    loopback = 1'b0;

    // -----------------------------------------------------------------------
    // 9. committed frames read back to back, one word a cycle
    // -----------------------------------------------------------------------
    // The frames total under 4,096 bytes and 16 verdicts, so they all wait
    // in the FIFO before the first word is taken.
    mark_events();
    first_got = got_frames.size();
    stall_rx = 1'b1;
    sent = {};
    begin
      automatic int sizes[$] = '{60, 61, 1592, 256, 255, 100, 64, 77, 128, 129, 1000};
      automatic int words = 0;
      foreach (sizes[i]) begin
        sent.push_back(random_frame(sizes[i], 800 + i));
        inject(sent[i], 1'b0, -1);
        words += (sizes[i] + 15) / 16;
      end
      while (phy_queue.size() != 0 || phy_busy) @(posedge clk_core);
      settle(2);
      measure_first = -1;
      measure_words = 0;
      measure = 1'b1;
      stall_rx = 1'b0;
      wait_quiet();
      measure = 1'b0;
      begin
        automatic bit ok = (got_frames.size() - first_got == sent.size());
        for (int i = 0; ok && i < sent.size(); i++)
          ok = !got_error[first_got + i] && same(got_frames[first_got + i], sent[i]);
        check(ok && delta(EV_OVERFLOW) == 0, "back to back: committed frames delivered intact and in order");
      end
      if (measure_last - measure_first + 1 != words)
        $display("  back to back: %0d words in %0d cycles", measure_words, measure_last - measure_first + 1);
      check(measure_words == words && measure_last - measure_first + 1 == words,
            "back to back: one word a cycle across 11 frames");
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // overall time limit
  initial begin
    #50ms;
    $display("FAIL time limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
