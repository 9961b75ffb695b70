// ---------------------------------------------------------------------------
// tb_rgmii_mac_ports.sv : four MACs read one frame at a time
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

module tb_rgmii_mac_ports;
  import vnet_pkg::*;

  typedef byte unsigned bytes_t[$];

  localparam int PORTS = 4;

  // =========================================================================
  // Clocks
  // =========================================================================
  // Each PHY runs at its own fixed offset from 125 MHz. Port 2 is the one
  // reset in phase 3.

  logic clk_core  = 1'b0;
  logic clk_tx125 = 1'b0;

  always #5556 clk_core = ~clk_core;
  initial begin
    #1001;
    forever #4000 clk_tx125 = ~clk_tx125;
  end

  function automatic real port_ppm(int p);
    case (p)
      0:       return 100.0;
      1:       return -100.0;
      2:       return 60.0;
      default: return -40.0;
    endcase
  endfunction

  logic phy_clk   [PORTS];
  logic rgmii_rxc [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_clock
    initial begin
      automatic real half_ps = 4000.0 * (1.0 + port_ppm(p) * 1.0e-6);
      automatic real carry   = 0.0;
      int whole;
      phy_clk[p] = 1'b0;
      #(300 + 731 * p);
      forever begin
        whole = int'(half_ps + carry);
        carry = half_ps + carry - real'(whole);
        #(whole) phy_clk[p] = ~phy_clk[p];
      end
    end

    // RGMII-ID: the PHY delays its receive clock by 2 ns against the data
    initial rgmii_rxc[p] = 1'b0;
    always @(phy_clk[p]) rgmii_rxc[p] <= #2000 phy_clk[p];
  end

  // =========================================================================
  // Devices under test
  // =========================================================================

  logic             rst_core  = 1'b1;
  logic             rst_tx125 = 1'b1;
  logic             rst_rxc      [PORTS];
  logic [3:0]       rgmii_rxd    [PORTS];
  logic             rgmii_rx_ctl [PORTS];
  fword_t           rx_word      [PORTS];
  logic [PORTS-1:0] rx_valid;
  logic [PORTS-1:0] rx_ready = '0;
  logic [8:0]       events       [PORTS];

  initial foreach (rst_rxc[p]) rst_rxc[p] = 1'b1;

  for (genvar p = 0; p < PORTS; p++) begin : g_mac
    logic [3:0] txd;
    logic       tx_ctl, txc, tx_ready;

    rgmii_mac u_mac (
      .clk_core, .rst_core, .rgmii_rxc(rgmii_rxc[p]), .rst_rxc(rst_rxc[p]),
      .clk_tx125, .rst_tx125,
      .rgmii_rxd(rgmii_rxd[p]), .rgmii_rx_ctl(rgmii_rx_ctl[p]),
      .rgmii_txd(txd), .rgmii_tx_ctl(tx_ctl), .rgmii_txc(txc),
      .rx_word(rx_word[p]), .rx_valid(rx_valid[p]), .rx_ready(rx_ready[p]),
      .tx_word('0), .tx_valid(1'b0), .tx_ready(tx_ready), .events(events[p]));
  end

  // =========================================================================
  // Results
  // =========================================================================

  int passed = 0, failed = 0;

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
  // Frame helpers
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

  function automatic bytes_t random_frame(int length);
    bytes_t f;
    for (int i = 0; i < length; i++) f.push_back(8'($urandom));
    return f;
  endfunction

  function automatic bit same(bytes_t a, bytes_t b);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) if (a[i] != b[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit begins(bytes_t part, bytes_t whole);
    if (part.size() > whole.size()) return 1'b0;
    foreach (part[i]) if (part[i] != whole[i]) return 1'b0;
    return 1'b1;
  endfunction

  // =========================================================================
  // PHY receive drive, back to back at the 12-byte gap
  // =========================================================================
  // sent holds every frame in line order without its FCS, and phy_started
  // counts the frames whose preamble has begun.

  bytes_t sent        [PORTS][$];
  bit     sent_good   [PORTS][$];
  int     phy_started [PORTS];
  int     phy_done    [PORTS];
  int     phy_idle    [PORTS];

  task automatic queue_frame(int p, bytes_t frame, bit bad_fcs);
    sent[p].push_back(frame);
    sent_good[p].push_back(!bad_fcs);
  endtask

  for (genvar p = 0; p < PORTS; p++) begin : g_phy
    initial begin
      phy_started[p]  = 0;
      phy_done[p]     = 0;
      phy_idle[p]     = 0;
      rgmii_rxd[p]    = '0;
      rgmii_rx_ctl[p] = 1'b0;
      forever begin
        if (phy_started[p] < sent[p].size()) begin
          automatic bytes_t line = sent[p][phy_started[p]];
          automatic logic [31:0] fcs = tb_crc(line);
          if (!sent_good[p][phy_started[p]]) fcs[31:24] ^= 8'h01;
          for (int i = 0; i < 4; i++) line.push_back(fcs[8*i +: 8]);
          for (int i = 0; i < 8; i++) line.push_front(i == 0 ? 8'hD5 : 8'h55);
          foreach (line[i]) begin
            @(posedge phy_clk[p]);
            if (i == 0) phy_started[p]++;
            rgmii_rxd[p]    = line[i][3:0];
            rgmii_rx_ctl[p] = 1'b1;
            @(negedge phy_clk[p]);
            rgmii_rxd[p]    = line[i][7:4];
          end
          @(posedge phy_clk[p]);
          rgmii_rxd[p]    = '0;
          rgmii_rx_ctl[p] = 1'b0;
          phy_done[p]++;
          repeat (11) @(posedge phy_clk[p]);
          phy_idle[p]++;
        end else begin
          @(posedge phy_clk[p]);
        end
      end
    end
  end

  // =========================================================================
  // Reader with the input costs of tunnel_in
  // =========================================================================
  // One whole frame at a time in round-robin order: a selection cycle and a
  // start cycle, then words. The source, descriptor and decision writes
  // refuse the data cycles 3, 7 and 10 after a last word, and the next last
  // word is taken 11 cycles after it at the earliest (finalize sequence).

  typedef enum logic [1:0] {R_IDLE, R_START, R_DATA} reader_t;

  reader_t reader        = R_IDLE;
  int      port          = 0;
  int      last_port     = PORTS - 1;
  longint  cycle         = 0;
  longint  last_cycle    = -100;
  int      frame_words   = 0;
  int      refuse_percent = 0;
  bit      reader_stall  = 1'b0;
  longint  busy_cycles   = 0;

  bytes_t got       [PORTS][$];
  bit     got_error [PORTS][$];
  bytes_t partial   [PORTS];

  // a refused word must stay on rx_word until taken
  fword_t held_word       [PORTS];
  bit     held            [PORTS];
  int     hold_violations = 0;
  int     stray_words     = 0;

  always @(posedge clk_core) begin
    if (rst_core) begin
      reader = R_IDLE;
      foreach (partial[p]) partial[p] = {};
      foreach (held[p]) held[p] = 1'b0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (held[p] && (!rx_valid[p] || rx_word[p] != held_word[p])) hold_violations++;
        held[p]      = rx_valid[p] && !rx_ready[p];
        held_word[p] = rx_word[p];
        if (rx_valid[p] && rx_ready[p] && (reader != R_DATA || p != port)) stray_words++;
      end

      if (reader != R_IDLE || rx_valid != '0) busy_cycles++;

      case (reader)
        R_DATA: begin
          if (rx_valid[port] && rx_ready[port]) begin
            automatic int bytes = rx_word[port].last ? 16 - int'(rx_word[port].empty) : 16;
            for (int b = 0; b < bytes; b++)
              partial[port].push_back(rx_word[port].data[127 - 8*b -: 8]);
            frame_words++;
            if (rx_word[port].last) begin
              got[port].push_back(partial[port]);
              got_error[port].push_back(rx_word[port].error);
              partial[port] = {};
              last_cycle = cycle;
              reader = R_IDLE;
            end
          end
        end
        R_START: reader = R_DATA;
        default: begin
          if (!reader_stall)
            for (int i = 1; i <= PORTS && reader == R_IDLE; i++) begin
              automatic int candidate = (last_port + i) % PORTS;
              if (rx_valid[candidate]) begin
                port        = candidate;
                last_port   = candidate;
                frame_words = 0;
                reader      = R_START;
              end
            end
        end
      endcase
    end
    cycle++;
  end

  always @(negedge clk_core) begin
    automatic logic [PORTS-1:0] ready = '0;
    automatic longint since = cycle - last_cycle;
    if (!rst_core && reader == R_DATA && !reader_stall &&
        since != 3 && since != 7 && since != 10 &&
        (!rx_word[port].last || since >= 11) &&
        $urandom_range(99) >= refuse_percent)
      ready[port] = 1'b1;
    rx_ready = ready;
  end

  // =========================================================================
  // Events and waiting
  // =========================================================================

  localparam int EV_RX_FRAME = 0, EV_OVERFLOW = 4, EV_RX_ABORT = 5;

  int event_count [PORTS][9];
  int base        [PORTS][9];

  always @(posedge clk_core)
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 9; i++)
        if (events[p][i]) event_count[p][i]++;

  task automatic mark_events();
    base = event_count;
  endtask

  function automatic int delta(int p, int index);
    return event_count[p][index] - base[p][index];
  endfunction

  function automatic int overflows();
    int total = 0;
    for (int p = 0; p < PORTS; p++) total += delta(p, EV_OVERFLOW);
    return total;
  endfunction

  task automatic wait_quiet();
    automatic int idle = 0;
    automatic bit busy;
    while (idle < 400) begin
      @(posedge clk_core);
      busy = rx_valid != '0;
      for (int p = 0; p < PORTS; p++)
        if (phy_started[p] < sent[p].size() || phy_idle[p] < phy_started[p]) busy = 1'b1;
      idle = busy ? 0 : idle + 1;
    end
  endtask

  // the good frames from index first on equal the frames received from got_first on
  function automatic bit delivered(int p, int first, int got_first);
    automatic int g = got_first;
    for (int i = first; i < sent[p].size(); i++) begin
      if (!sent_good[p][i]) continue;
      if (g >= got[p].size() || got_error[p][g] || !same(got[p][g], sent[p][i])) begin
        $display("  port %0d: frame %0d of %0d bytes not received whole (got %0d of %0d)",
                 p, i, sent[p][i].size(), g - got_first, sent[p].size() - first);
        return 1'b0;
      end
      g++;
    end
    if (g != got[p].size()) $display("  port %0d: %0d frames too many", p, got[p].size() - g);
    return g == got[p].size();
  endfunction

  task automatic shuffle_queue(int p, int sizes[$]);
    sizes.shuffle();
    foreach (sizes[i]) queue_frame(p, random_frame(sizes[i]), 1'b0);
  endtask

  // =========================================================================
  // Test sequence
  // =========================================================================

  initial begin : sequence_main
    int sent_first [PORTS];
    int got_first  [PORTS];
    longint phase_start;

    #100000;
    @(posedge clk_core);  #1 rst_core  = 1'b0;
    @(posedge clk_tx125); #1 rst_tx125 = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      @(posedge rgmii_rxc[p]);
      #1 rst_rxc[p] = 1'b0;
    end
    repeat (500) @(posedge clk_core);

    // -----------------------------------------------------------------------
    // 1. four ports at line rate, 64 to 1,596 bytes on the wire
    // -----------------------------------------------------------------------
    mark_events();
    phase_start = cycle;
    busy_cycles = 0;
    for (int p = 0; p < PORTS; p++) begin
      automatic int sizes[$];
      sent_first[p] = sent[p].size();
      got_first[p]  = got[p].size();
      for (int i = 0; i < 16; i++) sizes.push_back(1592);
      for (int i = 0; i < 16; i++) sizes.push_back(252);
      for (int i = 0; i < 16; i++) sizes.push_back(257);
      for (int i = 0; i < 24; i++) sizes.push_back(110);
      for (int i = 0; i < 24; i++) sizes.push_back(113);
      for (int i = 0; i < 48; i++) sizes.push_back(60);
      for (int i = 0; i < 24; i++) sizes.push_back($urandom_range(60, 1592));
      shuffle_queue(p, sizes);
    end
    wait_quiet();
    $display("  four ports: reader busy in %0d of %0d cycles", busy_cycles, cycle - phase_start);
    begin
      automatic bit ok = 1'b1;
      for (int p = 0; p < PORTS; p++)
        if (!delivered(p, sent_first[p], got_first[p])) ok = 1'b0;
      check(overflows() == 0, "four ports: no RX_OVERFLOW at line rate");
      check(ok, "four ports: every frame delivered intact and in order");
    end

    // -----------------------------------------------------------------------
    // 2. back-pressure: a third of the reader's data cycles refused
    // -----------------------------------------------------------------------
    mark_events();
    refuse_percent = 33;
    for (int p = 0; p < PORTS; p++) begin
      automatic int sizes[$];
      sent_first[p] = sent[p].size();
      got_first[p]  = got[p].size();
      for (int i = 0; i < 60; i++) sizes.push_back(252);
      for (int i = 0; i < 8; i++) sizes.push_back(1592);
      shuffle_queue(p, sizes);
    end
    wait_quiet();
    refuse_percent = 0;
    begin
      automatic bit ok = overflows() == 0;
      for (int p = 0; p < PORTS; p++)
        if (!delivered(p, sent_first[p], got_first[p])) ok = 1'b0;
      check(ok, "back-pressure: line rate on four ports with a third of cycles refused, no loss");
      check(hold_violations == 0 && stray_words == 0,
            "back-pressure: a refused word stays on rx_word until taken");
    end

    // -----------------------------------------------------------------------
    // 3. rgmii_rxc reset of port 2 while its frame is read
    // -----------------------------------------------------------------------
    // The reader is held off first, so port 2 has committed frames behind
    // the one being read and the verdict of the next one is already taken.
    mark_events();
    reader_stall = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      sent_first[p] = sent[p].size();
      got_first[p]  = got[p].size();
      for (int i = 0; i < 7; i++) queue_frame(p, random_frame(1592), p == 2 && i == 5);
    end
    wait (phy_done[2] >= sent_first[2] + 3);
    reader_stall = 1'b0;
    wait (reader == R_DATA && port == 2 && frame_words >= 5);
    begin
      automatic int reading  = sent_first[2] + got[2].size() - got_first[2];
      automatic bit ahead    = g_mac[2].u_mac.u_rx_read.next_valid;
      automatic int idle_before;
      automatic int restart;
      @(posedge rgmii_rxc[2]);
      #1 rst_rxc[2] = 1'b1;
      idle_before = phy_idle[2];
      check(ahead, "rxc reset: the next verdict was taken before the reset");

      // release so that the next frame starts in the first cycle after it
      wait (phy_idle[2] != idle_before);
      @(posedge rgmii_rxc[2]);
      #1 rst_rxc[2] = 1'b0;
      restart = phy_started[2];
      @(posedge rgmii_rxc[2]);
      check(rgmii_rx_ctl[2] == 1'b1 && restart < sent[2].size(),
            "rxc reset: a frame starts in the first cycle after the reset");
      wait_quiet();
      // the error word carries no frame bytes
      begin
        automatic bytes_t cut;
        automatic bit ok = got[2].size() > got_first[2] && got_error[2][got_first[2]];
        if (ok) cut = got[2][got_first[2]];
        ok = ok && cut.size() >= 16 && cut.size() < sent[2][reading].size();
        repeat (16) if (cut.size() != 0) void'(cut.pop_back());
        check(ok && begins(cut, sent[2][reading]),
              "rxc reset: the frame being read ends with an error mark");
      end
      check(delivered(2, restart, got_first[2] + 1),
            "rxc reset: every good frame started after the reset is delivered, and only those");
      check(delta(2, EV_RX_ABORT) == 1, "rxc reset: one RX_ABORT");
      begin
        automatic bit ok = 1'b1;
        for (int p = 0; p < PORTS; p++)
          if (p != 2 && (!delivered(p, sent_first[p], got_first[p]) || delta(p, EV_OVERFLOW) != 0))
            ok = 1'b0;
        check(ok, "rxc reset: the other ports lose nothing");
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
