// ---------------------------------------------------------------------------
// tb_rgmii_mac_tx_window.sv : queued frame across a clk_tx125 reset
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

module tb_rgmii_mac_tx_window;
  import vnet_pkg::*;

  typedef byte unsigned bytes_t[$];

  // =========================================================================
  // Clocks
  // =========================================================================

  logic clk_core  = 1'b0;
  logic clk_tx125 = 1'b0;
  logic rgmii_rxc = 1'b0;

  always #5556 clk_core = ~clk_core;
  initial begin
    #1001;
    forever #4000 clk_tx125 = ~clk_tx125;
  end
  initial begin
    #2503;
    forever #4000 rgmii_rxc = ~rgmii_rxc;
  end

  // =========================================================================
  // Device under test
  // =========================================================================

  logic       rst_core = 1'b1, rst_rxc = 1'b1, rst_tx125 = 1'b1;
  logic [3:0] rgmii_txd;
  logic       rgmii_tx_ctl, rgmii_txc;
  fword_t     rx_word, tx_word;
  logic       rx_valid, tx_valid, tx_ready;
  logic [8:0] events;

  rgmii_mac dut (
    .clk_core, .rst_core, .rgmii_rxc, .rst_rxc, .clk_tx125, .rst_tx125,
    .rgmii_rxd(4'd0), .rgmii_rx_ctl(1'b0), .rgmii_txd, .rgmii_tx_ctl, .rgmii_txc,
    .rx_word, .rx_valid, .rx_ready(1'b1), .tx_word, .tx_valid, .tx_ready, .events);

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
  // Frames and wire capture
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

  // byte 0 names the frame
  function automatic bytes_t make_frame(int length, int name);
    bytes_t f;
    f.push_back(8'(name));
    for (int i = 1; i < length; i++) f.push_back(8'(name * 29 + i * 7));
    return f;
  endfunction

  function automatic bit same(bytes_t a, bytes_t b);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) if (a[i] != b[i]) return 1'b0;
    return 1'b1;
  endfunction

  bytes_t wire_frames[$];
  bit     wire_good[$];

  logic [3:0] cap_low;
  logic       cap_en;
  bytes_t     cap_frame;

  always @(posedge rgmii_txc) begin
    #2000;
    cap_low = rgmii_txd;
    cap_en  = rgmii_tx_ctl;
  end

  task automatic wire_frame_done();
    bytes_t body;
    bytes_t payload;
    bit     ok = cap_frame.size() >= 8 + 64 && cap_frame[7] == 8'hD5;
    for (int i = 8; i < cap_frame.size(); i++) body.push_back(cap_frame[i]);
    if (ok) begin
      payload = body[0 : body.size() - 5];
      ok = same(with_fcs(payload), body);
      body = payload;
    end
    wire_frames.push_back(body);
    wire_good.push_back(ok);
    cap_frame = {};
  endtask

  always @(negedge rgmii_txc) begin
    #2000;
    if (cap_en) cap_frame.push_back({rgmii_txd, cap_low});
    else if (cap_frame.size() != 0) wire_frame_done();
  end

  // =========================================================================
  // Port queue model
  // =========================================================================
  // Frames wait whole, as in egress_queues, and each word is offered until
  // it is taken. take_cycle records the clk_core cycle of each frame's first
  // word taken.

  int     cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  int tx_aborts = 0;
  always @(posedge clk_core) if (events[8]) tx_aborts++;

  task automatic send(bytes_t frame, output int take_cycle);
    int  words = (frame.size() + 15) / 16;
    bit  taken;
    take_cycle = -1;
    for (int w = 0; w < words; w++) begin
      fword_t x = '0;
      for (int b = 0; b < 16; b++)
        if (w * 16 + b < frame.size()) x.data[127 - 8*b -: 8] = frame[w*16 + b];
      x.last  = (w == words - 1);
      x.empty = x.last ? 4'(words * 16 - frame.size()) : 4'd0;
      tx_word  = x;
      tx_valid = 1'b1;
      do begin
        @(negedge clk_core);
        taken = tx_ready;
        @(posedge clk_core);
        if (taken && w == 0) take_cycle = cycle;
        #1;
      end while (!taken);
    end
    tx_valid = 1'b0;
  endtask

  // =========================================================================
  // One case
  // =========================================================================
  // Frame A is sent, frame B waits in the port queue `gap` cycles behind it,
  // and rst_tx125 asserts just after clk_core edge `reset_at` for eight
  // clk_tx125 cycles. Frame C follows the reset. B is whole in the port
  // queue at the reset when none of its words was taken by then.

  bit debug = 1'b0;
  int cases, queued_cases, lost_queued, window_takes, bad_after, bad_aborts;

  task automatic run_case(int gap, int reset_at, int name);
    bytes_t a = make_frame(64, name);
    bytes_t b = make_frame(64, name + 1);
    bytes_t c = make_frame(64, name + 2);
    int take_a, take_b, take_c, first_wire, aborts_before;
    int reset_cycle;
    bit b_on_wire, c_on_wire;

    rst_core = 1'b1;
    rst_tx125 = 1'b1;
    rst_rxc = 1'b1;
    tx_valid = 1'b0;
    repeat (4) @(posedge clk_tx125);
    @(posedge clk_core);  #1 rst_core  = 1'b0;
    @(posedge clk_tx125); #1 rst_tx125 = 1'b0;
    @(posedge rgmii_rxc); #1 rst_rxc   = 1'b0;
    repeat (40) @(posedge clk_core);
    first_wire    = wire_frames.size();
    aborts_before = tx_aborts;
    reset_cycle   = -1;

    @(posedge clk_core);
    #1;
    fork
      begin
        int start = cycle;
        send(a, take_a);
        while (cycle < start + gap) begin
          @(posedge clk_core);
          #1;
        end
        send(b, take_b);
      end
      begin
        int start = cycle;
        while (cycle < start + reset_at) @(posedge clk_core);
        reset_cycle = cycle;
        #1 rst_tx125 = 1'b1;
        repeat (8) @(posedge clk_tx125);
        #1 rst_tx125 = 1'b0;
      end
    join
    repeat (10) @(posedge clk_core);
    #1;
    send(c, take_c);
    repeat (3000) @(posedge clk_tx125);

    b_on_wire = 1'b0;
    c_on_wire = 1'b0;
    for (int i = first_wire; i < wire_frames.size(); i++) begin
      if (wire_good[i] && same(wire_frames[i], b)) b_on_wire = 1'b1;
      if (wire_good[i] && same(wire_frames[i], c)) c_on_wire = 1'b1;
    end

    if (debug) $display("  case gap %0d at %0d: reset %0d take_a %0d take_b %0d b %0d c %0d aborts %0d", gap, reset_at, reset_cycle, take_a, take_b, b_on_wire, c_on_wire, tx_aborts - aborts_before);
    cases++;
    if (!c_on_wire) bad_after++;
    if (tx_aborts - aborts_before > 1) bad_aborts++;
    if (take_b > reset_cycle) begin
      queued_cases++;
      if (!b_on_wire) begin
        lost_queued++;
        if (lost_queued <= 3)
          $display("  gap %0d: B queued whole at the reset (cycle %0d), first word taken at cycle %0d, never sent, %0d TX_ABORT",
                   gap, reset_cycle, take_b, tx_aborts - aborts_before);
      end
      if (take_b <= reset_cycle + 3) window_takes++;
    end
  endtask

  initial begin
    tx_valid = 1'b0;
    tx_word  = '0;
    debug    = $test$plusargs("debug");
    #20000;

    // B right behind A, the reset over every cycle of both
    for (int at = 1; at < 44; at++) run_case(0, at, 3 * at);
    // B offered to an idle port around the reset
    for (int at = 56; at < 66; at++) run_case(60, at, 3 * at);

    $display("  %0d cases, %0d with B queued whole at the reset, %0d of them with B's first word taken within three cycles",
             cases, queued_cases, window_takes);
    check(bad_after == 0, $sformatf("tx window: a frame sent after the reset leaves whole (%0d cases not)", bad_after));
    check(bad_aborts == 0, $sformatf("tx window: at most one TX_ABORT a reset (%0d cases more)", bad_aborts));
    check(window_takes > 0, "tx window: a queued frame's first word was offered between the clear and the level");
    check(lost_queued == 0,
          $sformatf("tx window: a frame queued whole at a clk_tx125 reset is sent after it (%0d of %0d lost)",
                    lost_queued, queued_cases));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL global time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
