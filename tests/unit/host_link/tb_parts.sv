// ---------------------------------------------------------------------------
// tb_parts.sv : CRC vectors and I/O primitive models
// ---------------------------------------------------------------------------
`timescale 1ps/1ps
module tb_parts;
  import host_link_pkg::*;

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

  // =========================================================================
  // CRC check values and the idle cell of the unit document
  // =========================================================================

  function automatic logic [15:0] crc16_bytes(string text);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < text.len(); i++)
      for (int b = 7; b >= 0; b--) begin
        logic feedback;
        feedback = crc[15] ^ text[i][b];
        crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
      end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_bytes(string text);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++)
      for (int b = 7; b >= 0; b--) begin
        logic feedback;
        feedback = crc[31] ^ text[i][b];
        crc = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'h0);
      end
    return crc;
  endfunction

  cell_hdr_t   idle;
  logic [63:0] idle_beat, idle_trailer;

  initial begin
    passed = 0;
    failed = 0;

    check(crc16_bytes("123456789") == 16'h29B1, "CRC-16/IBM-3740 loop gives the standard check value");
    check(crc16_header({"123456"}) == crc16_bytes("123456"), "header CRC-16 agrees with the byte-wise CRC");

    check(crc32_bytes("123456789") == 32'h0376E6E7, "CRC-32/MPEG-2 loop gives the standard check value");
    check(crc32_beat(CRC32_INIT, "12345678") == crc32_bytes("12345678"), "beat CRC-32 agrees with the byte-wise CRC");
    check(crc32_half(crc32_beat(CRC32_INIT, "12345678"), "9abc") == crc32_bytes("123456789abc"),
          "half-beat CRC-32 continues the beat CRC");

    begin
      bit same;
      same = 1'b1;
      repeat (200) begin
        logic [63:0] bits;
        logic [31:0] start;
        bits  = {$urandom, $urandom};
        start = $urandom;
        if ((crc32_data_term(bits) ^ crc32_beat_state(start)) != crc32_beat(start, bits)) same = 1'b0;
        if ((crc32_half_data_term(bits[31:0]) ^ crc32_half_state(start)) != crc32_half(start, bits[31:0]))
          same = 1'b0;
        if (crc16_header_fast(bits[47:0]) != crc16_header(bits[47:0])) same = 1'b0;
      end
      check(same, "CRC XOR matrices agree with the bit-serial CRCs on 200 random beats");
    end

    idle       = '0;
    idle.sync  = CELL_SYNC;
    idle.cls   = CLASS_IDLE;
    idle.hcrc  = crc16_header(idle[63:16]);
    idle_beat  = idle;
    idle_trailer = {crc32_half(crc32_beat(CRC32_INIT, idle_beat), 32'd0), 32'd0};
    check(idle_beat == 64'hAC00_0000_0000_E4DB, $sformatf("idle header %h as documented", idle_beat));
    check(idle_trailer == 64'h42C0_3437_0000_0000, $sformatf("idle trailer %h as documented", idle_trailer));
    check(header_ok(idle_beat), "idle header accepted");
    check(!header_ok(idle_beat ^ 64'h0000_0100_0000_0000), "header with a flipped bit rejected");
    check(!header_ok(spread(TRAIN_MARK_HI)), "marker beat is never a header");
  end

  // =========================================================================
  // Gearing round trip
  // =========================================================================

  logic eclk = 1'b0, stop = 1'b0, div_reset = 1'b1;
  logic bridged, eclk_out, sclk, line, delayed;
  logic [3:0] send, got;
  logic loadn = 1'b1, move = 1'b0, direction = 1'b0;
  logic cflag;

  always #1667 eclk = ~eclk;

  ECLKBRIDGECS u_bridge (.CLK0(eclk), .CLK1(1'b0), .SEL(1'b0), .ECSOUT(bridged));
  ECLKSYNCB    u_sync   (.ECLKI(bridged), .STOP(stop), .ECLKO(eclk_out));
  CLKDIVF #(.DIV("2.0")) u_div (.CLKI(eclk_out), .RST(div_reset), .ALIGNWD(1'b0), .CDIVX(sclk));
  ODDRX2F u_oddr (.SCLK(sclk), .ECLK(eclk_out), .RST(div_reset),
                  .D0(send[3]), .D1(send[2]), .D2(send[1]), .D3(send[0]), .Q(line));
  DELAYF u_delay (.A(line), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(delayed), .CFLAG(cflag));
  IDDRX2F u_iddr (.D(delayed), .SCLK(sclk), .ECLK(eclk_out), .RST(div_reset), .ALIGNWD(1'b0),
                  .Q0(got[3]), .Q1(got[2]), .Q2(got[1]), .Q3(got[0]));

  logic [3:0] sent_history [8];
  logic [31:0] sent_bits;
  logic [11:0] window;
  int hits [24];
  int sclk_edges;

  always @(posedge sclk) begin
    send <= 4'($urandom);
    for (int i = 7; i > 0; i--) sent_history[i] <= sent_history[i-1];
    sent_history[0] <= send;
    window <= {window[7:0], got};
    sclk_edges++;
  end

  initial begin
    sclk_edges = 0;
    #20000 div_reset = 1'b0;
    repeat (20) @(posedge sclk);

    // the received stream is the sent stream, some whole bits later
    for (int offset = 0; offset < 24; offset++) hits[offset] = 0;
    repeat (200) begin
      @(posedge sclk);
      #1;
      sent_bits = {sent_history[7], sent_history[6], sent_history[5], sent_history[4],
                   sent_history[3], sent_history[2], sent_history[1], sent_history[0]};
      for (int offset = 0; offset < 24; offset++)
        if (sent_bits[31 - offset -: 8] == window[7:0]) hits[offset]++;
    end
    begin
      bit kept;
      kept = 1'b0;
      for (int offset = 0; offset < 24; offset++) if (hits[offset] == 200) kept = 1'b1;
      check(kept, "ODDRX2F to IDDRX2F keeps every bit, in order");
    end

    // DELAYF steps on the falling edge of MOVE and stops at its ends
    loadn = 1'b0; #100 loadn = 1'b1;
    check(u_delay.tap == 0 && !cflag, "LOADN loads tap 0");
    repeat (130) begin
      #100 move = 1'b1;
      #100 move = 1'b0;
    end
    check(u_delay.tap == 127 && cflag, "130 moves up stop at tap 127 with CFLAG");
    #100 direction = 1'b1;
    #100 move = 1'b1;
    #10;
    check(u_delay.tap == 127, "no step on the rising edge of MOVE");
    #100 move = 1'b0;
    #10;
    check(u_delay.tap == 126 && !cflag, "DIRECTION 1 steps down");

    // ECLKSYNCB STOP holds the edge clock low
    stop = 1'b1;
    #10000;
    begin
      int edges;
      edges = sclk_edges;
      #20000;
      check(sclk_edges == edges && eclk_out == 1'b0, "STOP holds the edge clock low");
    end
    stop = 1'b0;
    #20000;
    check(sclk_edges > 0, "edge clock restarts after STOP");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
