// ---------------------------------------------------------------------------
// tb_link_model.sv : host chip model against the host_link unit
// ---------------------------------------------------------------------------
`timescale 1ps/1ps
module tb_link_model;
  import tb_pkg::*;
  import vnet_pkg::*;

  // =========================================================================
  // Clocks and resets
  // =========================================================================

  logic clk_core = 1'b0;
  logic link_tx_eclk = 1'b0;
  logic core_reset = 1'b1;
  logic link_tx_reset = 1'b1;
  logic link_rx_reset = 1'b1;

  always #5556 clk_core = ~clk_core;
  always #1667 link_tx_eclk = ~link_tx_eclk;

  initial begin
    #200_000;
    link_tx_reset = 1'b0;
    link_rx_reset = 1'b0;
    @(posedge clk_core) core_reset = 1'b0;
  end

  // =========================================================================
  // Engine end and host chip
  // =========================================================================

  logic        host_clk, engine_clk;
  logic [15:0] host_lanes, engine_lanes;
  logic        link_up;

  logic   [2:0] rx_valid, rx_ready, tx_valid, tx_ready;
  fword_t [2:0] rx_word, tx_word;

  host_link u_dut (
    .clk_core, .core_reset, .link_tx_eclk, .link_tx_reset, .link_rx_reset,
    .link_rx_clk(host_clk), .link_rx_lane(host_lanes),
    .link_tx_clk(engine_clk), .link_tx_lane(engine_lanes),
    .rx_control_valid(rx_valid[0]), .rx_control_ready(rx_ready[0]), .rx_control_word(rx_word[0]),
    .rx_frame_valid(rx_valid[1]),   .rx_frame_ready(rx_ready[1]),   .rx_frame_word(rx_word[1]),
    .rx_punt_valid(rx_valid[2]),    .rx_punt_ready(rx_ready[2]),    .rx_punt_word(rx_word[2]),
    .tx_control_valid(tx_valid[0]), .tx_control_ready(tx_ready[0]), .tx_control_word(tx_word[0]),
    .tx_frame_valid(tx_valid[1]),   .tx_frame_ready(tx_ready[1]),   .tx_frame_word(tx_word[1]),
    .tx_punt_valid(tx_valid[2]),    .tx_punt_ready(tx_ready[2]),    .tx_punt_word(tx_word[2]),
    .link_up, .events());

  host_chip #(.SEED(7)) u_host (
    .link_clk_out(host_clk), .lanes_out(host_lanes),
    .link_clk_in(engine_clk), .lanes_in(engine_lanes));

  // =========================================================================
  // Core loopback with stalls
  // =========================================================================
  // Every message taken from a receive stream is sent back on the transmit
  // stream of its class, so the host gets back exactly what it sent.

  fword_t loop_queue[int][$];
  int     seed = 3;

  for (genvar c = 0; c < 3; c++) begin : g_loop
    initial tx_valid[c] = 1'b0;

    always @(posedge clk_core) begin
      if (rx_valid[c] && rx_ready[c]) loop_queue[c].push_back(rx_word[c]);
      if (!tx_valid[c] || tx_ready[c]) begin
        tx_valid[c] <= 1'b0;
        if (loop_queue[c].size() != 0 && ($urandom % 6) != 0) begin
          tx_valid[c] <= 1'b1;
          tx_word[c]  <= loop_queue[c].pop_front();
        end
      end
      rx_ready[c] <= ($urandom % 8) != 0;
    end
  end

  // =========================================================================
  // Stimulus and checks
  // =========================================================================

  int passed, failed;
  bytes_t expected[int][$];

  function automatic bytes_t make_message(int cls, int length, int serial);
    bytes_t data;
    byte unsigned kinds[3] = '{8'h03, 8'h01, 8'h02};
    data.push_back(kinds[cls]);
    data.push_back(8'(length >> 8));
    data.push_back(8'(length));
    for (int i = 3; i < 16; i++) data.push_back(8'(serial >> (8 * (i % 4))));
    for (int i = 0; i < length; i++) data.push_back(8'(serial * 7 + i));
    return data;
  endfunction

  function automatic int pending_count();
    int total = 0;
    foreach (expected[c]) total += expected[c].size();
    return total;
  endfunction

  task automatic send_batch(int count, int serial_base, bit expect_back);
    for (int n = 0; n < count; n++) begin
      int cls = n % 3;
      int length = (n * 97 + serial_base) % (cls == 1 ? 1600 : 300);
      bytes_t data = make_message(cls, length, serial_base + n);
      u_host.send(data);
      if (expect_back) expected[cls].push_back(data);
    end
  endtask

  task automatic collect(longint timeout_ps);
    longint deadline = $time + timeout_ps;
    while ($time < deadline && pending_count() != 0) begin
      while (u_host.inbox.size() != 0) begin
        link_message message = u_host.inbox.pop_front();
        if (!expected.exists(message.cls) || expected[message.cls].size() == 0) begin
          $display("FAIL unexpected message of %0d bytes in class %0d", message.data.size(), message.cls);
          failed++;
        end else if (message.data != expected[message.cls][0] || message.error) begin
          $display("FAIL class %0d message of %0d bytes differs (expected %0d bytes)", message.cls,
                   message.data.size(), expected[message.cls][0].size());
          void'(expected[message.cls].pop_front());
          failed++;
        end else begin
          void'(expected[message.cls].pop_front());
          passed++;
        end
      end
      #(100_000);
    end
    foreach (expected[c])
      if (expected[c].size() != 0) begin
        $display("FAIL %0d messages of class %0d never came back", expected[c].size(), c);
        failed++;
        expected[c].delete();
      end
  endtask

  task automatic wait_up(longint timeout_ps, string what);
    longint deadline = $time + timeout_ps;
    while (!(link_up && u_host.up) && $time < deadline) #(1_000_000);
    if (link_up && u_host.up) begin
      $display("PASS %s: link up at %0t", what, $time);
      passed++;
    end else begin
      $display("FAIL %s: link not up within %0d us", what, timeout_ps / 1_000_000);
      failed++;
    end
    #(5_000_000);
  endtask

  initial begin
    wait_up(2_000_000_000, "training");

    // traffic in all classes
    send_batch(60, 0, 1);
    collect(400_000_000);

    // bad cells towards the engine, fewer than the credits
    u_host.corrupt(1, 0, 5);
    u_host.corrupt(1, 2, 5);
    send_batch(30, 1000, 0);
    #(50_000_000);
    while (u_host.inbox.size() != 0) void'(u_host.inbox.pop_front());
    send_batch(30, 2000, 1);
    collect(400_000_000);

    // bad cells towards the host
    u_host.corrupt(0, 1, 6);
    send_batch(30, 3000, 0);
    #(50_000_000);
    while (u_host.inbox.size() != 0) void'(u_host.inbox.pop_front());
    send_batch(30, 4000, 1);
    collect(400_000_000);

    // link drop and retraining
    fork u_host.drop(20_000_000); join_none
    #(5_000_000);
    if (!link_up) begin
      $display("PASS link down after the clock stopped");
      passed++;
    end else begin
      $display("FAIL link still up with the clock stopped");
      failed++;
    end
    wait_up(2_000_000_000, "retraining after the drop");
    send_batch(30, 5000, 1);
    collect(400_000_000);

    $display("host model: %0d cells sent, %0d received, %0d CRC drops, %0d gaps, %0d broken, %0d bad headers",
             u_host.cells_sent[0] + u_host.cells_sent[1] + u_host.cells_sent[2],
             u_host.cells_received[0] + u_host.cells_received[1] + u_host.cells_received[2],
             u_host.crc_dropped, u_host.gaps, u_host.broken_messages, u_host.headers_bad);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
