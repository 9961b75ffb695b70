// ---------------------------------------------------------------------------
// tb_reg_block.sv : reg_block unit testbench
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_reg_block;
  import vnet_pkg::*;

  localparam int          EVENT_COUNT    = 24;
  localparam int          PREFIX_ADDR_W  = 11;
  localparam int          PREFIX_DATA_W  = 72;
  localparam logic [23:0] SHIPPED_OFFSET = 24'h40_0000;

  // =========================================================================
  // Clock, reset and device under test
  // =========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5.555 clk = ~clk;

  fword_t                   ctl_rx_data;
  logic                     ctl_rx_valid;
  logic                     ctl_rx_ready;
  fword_t                   ctl_tx_data;
  logic                     ctl_tx_valid;
  logic                     ctl_tx_ready;
  logic [1:0]               upd_valid;
  logic [1:0]               upd_ready;
  chan_req_t                upd_req;
  bucket_t                  upd_bucket;
  logic [1:0]               ack_valid;
  logic [1:0]               ack_ready;
  logic [1:0][15:0]         ack_seq;
  result_t [1:0]            ack_result;

  // one driver variable a channel, so the two drivers never share a vector
  logic                     ack_valid_drive [2];
  logic [15:0]              ack_seq_drive [2];
  result_t                  ack_result_drive [2];

  for (genvar c = 0; c < 2; c++) begin : g_ack
    assign ack_valid[c]  = ack_valid_drive[c];
    assign ack_seq[c]    = ack_seq_drive[c];
    assign ack_result[c] = ack_result_drive[c];
  end
  logic                     nh_rd_en;
  logic [NEXTHOP_W-1:0]     nh_rd_addr;
  logic [1:0]               nh_rd_port;
  logic [47:0]              nh_rd_mac;
  logic                     pfx_wr_valid;
  logic                     pfx_wr_ready;
  logic [PREFIX_ADDR_W-1:0] pfx_wr_addr;
  logic [PREFIX_DATA_W-1:0] pfx_wr_data;
  logic [3:0][47:0]         port_mac;
  logic [31:0]              underlay_ipv4;
  logic [127:0]             underlay_ipv6;
  logic [15:0]              vxlan_port;
  logic [15:0]              hold_bound_us;
  logic [1:0]               table_loaded;
  logic [1:0]               table_reloaded;
  int                       reloaded_pulses [2] = '{0, 0};

  always @(posedge clk)
    for (int c = 0; c < 2; c++) if (table_reloaded[c]) reloaded_pulses[c]++;
  logic                     link_up;
  logic [1:0]               sdram_ready;
  logic [1:0]               sdram_lost;
  logic [7:0]               board_status;
  logic [8:0]               reset_request;
  logic [3:0]               phy_reset;
  logic                     led_user;
  logic                     mdc, mdio_out, mdio_oe;
  logic                     flash_sck, flash_cs_n, flash_mosi, flash_miso;
  logic [EVENT_COUNT-1:0]   count_events;
  logic [3:0]               events;
  logic [EVENT_COUNT-5:0]   test_events;

  assign count_events = {test_events, events};

  reg_block #(
    .EVENT_COUNT    (EVENT_COUNT),
    .PREFIX_ADDR_W  (PREFIX_ADDR_W),
    .PREFIX_DATA_W  (PREFIX_DATA_W),
    .SHIPPED_OFFSET (SHIPPED_OFFSET)
  ) dut (
    .clk, .rst,
    .ctl_rx_data, .ctl_rx_valid, .ctl_rx_ready,
    .ctl_tx_data, .ctl_tx_valid, .ctl_tx_ready,
    .upd_valid, .upd_ready, .upd_req, .upd_bucket,
    .ack_valid, .ack_ready, .ack_seq, .ack_result,
    .nh_rd_en, .nh_rd_addr, .nh_rd_port, .nh_rd_mac,
    .pfx_wr_valid, .pfx_wr_ready, .pfx_wr_addr, .pfx_wr_data,
    .port_mac, .underlay_ipv4, .underlay_ipv6, .vxlan_port, .hold_bound_us,
    .table_loaded, .table_reloaded,
    .link_up, .sdram_ready, .sdram_lost, .board_status,
    .reset_request, .phy_reset, .led_user,
    .mdc, .mdio_out, .mdio_oe, .mdio_in(mdio_out),
    .flash_sck, .flash_cs_n, .flash_mosi, .flash_miso,
    .count_events, .events
  );

  spi_flash_model flash (.sck(flash_sck), .cs_n(flash_cs_n), .mosi(flash_mosi),
                         .miso(flash_miso));

  // =========================================================================
  // Scoreboard
  // =========================================================================

  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // =========================================================================
  // Stream models
  // =========================================================================

  // transmit side with random stalls
  // REG_DATA answers and the other messages are queued apart
  logic [127:0] reg_queue [$];
  logic [127:0] tx_queue [$];
  bit           tx_stall_enable = 1'b1;

  always @(posedge clk) begin
    if (ctl_tx_valid && ctl_tx_ready) begin
      if (ctl_tx_data.data[127:120] == MSG_REG_DATA) reg_queue.push_back(ctl_tx_data.data);
      else                                          tx_queue.push_back(ctl_tx_data.data);
      if (!ctl_tx_data.last) $display("FAIL: single-word message without last");
    end
    ctl_tx_ready <= #1 tx_stall_enable ? ($urandom_range(0, 3) != 0) : 1'b1;
  end

  // channel update ports with random back-pressure
  typedef struct {
    int        channel;
    chan_req_t req;
    bucket_t   image;
  } dispatch_t;

  dispatch_t dispatch_queue [$];
  int        both_valid = 0;

  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (upd_valid[c] && upd_ready[c])
        dispatch_queue.push_back('{channel: c, req: upd_req, image: upd_bucket});
    end
    if (upd_valid == 2'b11) both_valid++;
    upd_ready <= #1 {$urandom_range(0, 2) != 0, $urandom_range(0, 2) != 0};
  end

  // prefix write port
  logic [PREFIX_ADDR_W-1:0] pfx_seen_addr [$];
  logic [PREFIX_DATA_W-1:0] pfx_seen_data [$];

  always @(posedge clk) begin
    if (pfx_wr_valid && pfx_wr_ready) begin
      pfx_seen_addr.push_back(pfx_wr_addr);
      pfx_seen_data.push_back(pfx_wr_data);
    end
    pfx_wr_ready <= #1 ($urandom_range(0, 4) == 0);
  end

  // Inputs change 1 ns after the clock edge, so no driver races the sampling
  // flops of the device.
  task automatic send_word(logic [127:0] data, bit last, bit error = 1'b0,
                           logic [3:0] empty = '0);
    ctl_rx_data.data  <= data;
    ctl_rx_data.last  <= last;
    ctl_rx_data.error <= error;
    ctl_rx_data.empty <= empty;
    ctl_rx_valid      <= 1'b1;
    do @(negedge clk); while (!ctl_rx_ready);
    @(posedge clk);
    #1;
    ctl_rx_valid <= 1'b0;
  endtask

  task automatic wait_tx(output logic [127:0] word, input int limit = 20000);
    int waited = 0;
    while (tx_queue.size() == 0 && waited < limit) begin
      @(posedge clk);
      #1;
      waited++;
    end
    if (tx_queue.size() == 0) begin
      word = '0;
      check(1'b0, "no control message within the limit");
    end else begin
      word = tx_queue.pop_front();
    end
  endtask

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // =========================================================================
  // Register access
  // =========================================================================

  logic [15:0] tag_counter = 16'h1000;

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    hdr_reg_t header;
    header        = '0;
    header.kind   = MSG_REG_WRITE;
    header.addr   = addr;
    header.data   = data;
    send_word(header, 1'b1);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    hdr_reg_t     header;
    hdr_reg_t     answer;
    logic [127:0] word;
    tag_counter++;
    header      = '0;
    header.kind = MSG_REG_READ;
    header.addr = addr;
    header.tag  = tag_counter;
    send_word(header, 1'b1);
    while (reg_queue.size() == 0) step();
    word   = reg_queue.pop_front();
    answer = hdr_reg_t'(word);
    // counted only when wrong, so the totals reflect the named checks
    if (answer.kind != MSG_REG_DATA || answer.addr != addr ||
        answer.tag != tag_counter || answer.length != 16'd0)
      check(1'b0, $sformatf("REG_DATA header for %h (kind %h tag %h)", addr,
                            answer.kind, answer.tag));
    data = answer.data;
  endtask

  task automatic expect_reg(logic [15:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    check(data == expected, $sformatf("%s: read %h expected %h", what, data, expected));
  endtask

  // =========================================================================
  // Test vectors
  // =========================================================================

  localparam int VECTORS = 48;

  logic [159:0]            vector_key    [VECTORS];
  logic                    vector_chan   [VECTORS];
  logic [BUCKET_IDX_W-1:0] vector_bucket [VECTORS];

  task automatic load_vectors();
    int file;
    int count;
    string path;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "missing +vectors=");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    for (int i = 0; i < VECTORS; i++) begin
      count = $fscanf(file, "%h %h %h", vector_key[i], vector_chan[i], vector_bucket[i]);
      if (count != 3) $fatal(1, "short vector file at line %0d", i + 1);
    end
    $fclose(file);
  endtask

  function automatic logic [383:0] entry_of(logic [159:0] key, logic [127:0] value,
                                            logic [31:0] meta);
    return {key, value, meta, 64'd0};
  endfunction

  task automatic send_update(op_t op, logic [15:0] seq, logic [383:0] entry);
    hdr_update_t header;
    header        = '0;
    header.kind   = MSG_UPDATE;
    header.length = 16'd48;
    header.op     = op;
    header.seq    = seq;
    send_word(header, 1'b0);
    send_word(entry[383:256], 1'b0);
    send_word(entry[255:128], 1'b0);
    send_word(entry[127:0], 1'b1);
  endtask

  task automatic send_reply(logic [7:0] entry_index, logic [7:0] gen,
                            reply_flags_t flags, logic [383:0] entry,
                            logic [BUCKET_W-1:0] image);
    hdr_reply_t header;
    header        = '0;
    header.kind   = MSG_REPLY;
    header.length = flags.fill_line ? 16'd208 : 16'd48;
    header.entry  = entry_index;
    header.gen    = gen;
    header.flags  = flags;
    send_word(header, 1'b0);
    send_word(entry[383:256], 1'b0);
    send_word(entry[255:128], 1'b0);
    send_word(entry[127:0], !flags.fill_line);
    if (flags.fill_line)
      for (int w = 0; w < 10; w++)
        send_word(image[BUCKET_W - 1 - 128 * w -: 128], w == 9);
  endtask

  task automatic wait_dispatch(output dispatch_t item);
    int waited = 0;
    while (dispatch_queue.size() == 0 && waited < 200) begin
      step();
      waited++;
    end
    if (dispatch_queue.size() == 0) begin
      check(1'b0, "no channel request");
      item = '{channel: -1, req: '0, image: '0};
    end else begin
      item = dispatch_queue.pop_front();
    end
  endtask

  task automatic drive_acks(int channel);
    for (int n = 0; n < 6; n++) begin
      ack_seq_drive[channel]    <= 16'(1000 * (channel + 1) + n);
      ack_result_drive[channel] <= (n % 2 == 0) ? RES_DONE : RES_FULL;
      ack_valid_drive[channel]  <= 1'b1;
      do @(negedge clk); while (!ack_ready[channel]);
      step();
      #1;
      ack_valid_drive[channel] <= 1'b0;
    end
  endtask

  // =========================================================================
  // Counter stimulus
  // =========================================================================

  int expected_count [EVENT_COUNT];

  task automatic pulse_events(int cycles);
    for (int t = 0; t < cycles; t++) begin
      logic [EVENT_COUNT-5:0] pattern;
      pattern = '0;
      for (int b = 0; b < EVENT_COUNT - 4; b++) begin
        // bit 0 fires every cycle, the others at random
        pattern[b] = (b == 0) || ($urandom_range(0, b + 1) == 0);
        if (pattern[b]) expected_count[b + 4]++;
      end
      test_events <= pattern;
      step();
    end
    test_events <= '0;
  endtask

  // =========================================================================
  // Tests
  // =========================================================================

  logic [127:0] word;
  logic [31:0]  data;
  dispatch_t    item;

  initial begin
    ctl_rx_valid = 1'b0;
    ctl_rx_data  = '0;
    ack_valid_drive  = '{1'b0, 1'b0};
    ack_seq_drive    = '{16'd0, 16'd0};
    ack_result_drive = '{RES_DONE, RES_DONE};
    nh_rd_en     = 1'b0;
    nh_rd_addr   = '0;
    link_up      = 1'b0;
    sdram_ready  = 2'b11;
    sdram_lost   = 2'b00;
    board_status = 8'h5A;
    test_events  = '0;
    upd_ready    = '0;
    pfx_wr_ready = 1'b0;
    ctl_tx_ready = 1'b0;
    load_vectors();

    // ports hold off during reset
    repeat (5) step();
    check(!ctl_rx_ready && upd_valid == 2'b00 && !ctl_tx_valid && ack_ready == 2'b00,
          "ports idle during reset");
    rst <= 1'b0;
    step();

    // -------------------------------------------------------------------
    // Register access
    // -------------------------------------------------------------------
    expect_reg(16'h0000, 32'h564E_0100, "ID");
    expect_reg(16'h0008, 32'd4789, "VXLAN port default");
    expect_reg(16'h0007, 32'd200, "hold bound default");
    reg_write(16'h0001, 32'hCAFE_F00D);
    expect_reg(16'h0001, 32'hCAFE_F00D, "scratch");
    reg_write(16'h0008, 32'd8472);
    reg_write(16'h0007, 32'd350);
    reg_write(16'h0009, 32'hC0A8_0101);
    for (int i = 0; i < 4; i++) reg_write(16'h000C + 16'(i), 32'h2001_0DB8 + 32'(i));
    for (int i = 0; i < 4; i++) begin
      reg_write(16'h0010 + 16'(2 * i), 32'h0000_0200 + 32'(i));
      reg_write(16'h0011 + 16'(2 * i), 32'h1122_3340 + 32'(i));
    end
    expect_reg(16'h0013, 32'h1122_3341, "port 1 MAC low");
    expect_reg(16'h000E, 32'h2001_0DBA, "underlay IPv6 word 2");
    repeat (3) step();
    check(vxlan_port == 16'd8472 && hold_bound_us == 16'd350 &&
          underlay_ipv4 == 32'hC0A8_0101, "configuration outputs");
    check(underlay_ipv6 == 128'h2001_0DB8_2001_0DB9_2001_0DBA_2001_0DBB,
          "underlay IPv6 output word order");
    check(port_mac[3] == 48'h0203_1122_3343, "port 3 MAC output");
    expect_reg(16'h00FF, 32'h0, "unmapped address reads zero");
    reg_write(16'h0005, 32'h0000_0015);
    repeat (3) step();
    check(phy_reset == 4'h5 && led_user, "board control outputs");
    reg_write(16'h0006, 32'h0000_0006);
    repeat (3) step();
    expect_reg(16'h0006, 32'h0000_0106, "MDIO control and input");

    // -------------------------------------------------------------------
    // Update dispatch
    // -------------------------------------------------------------------
    for (int i = 0; i < VECTORS; i++) begin
      logic [127:0] value;
      logic [31:0]  meta;
      op_t          op;
      value = {$urandom, $urandom, $urandom, $urandom};
      meta  = $urandom;
      op    = op_t'((i % 4 == 0) ? OP_INSERT : (i % 4 == 1) ? OP_DELETE :
                    (i % 4 == 2) ? OP_SET_OVF : OP_CLEAR_OVF);
      send_update(op, 16'(i + 100), entry_of(vector_key[i], value, meta));
      wait_dispatch(item);
      check(item.channel == int'(vector_chan[i]),
            $sformatf("update %0d channel %0d expected %0d", i, item.channel, vector_chan[i]));
      check(item.req.bucket == vector_bucket[i],
            $sformatf("update %0d bucket %h expected %h", i, item.req.bucket, vector_bucket[i]));
      check(item.req.op == op && item.req.update_seq == 16'(i + 100) &&
            item.req.key == key_t'(vector_key[i]) && item.req.value == value &&
            item.req.meta == meta_t'(meta) && item.req.reply == '0,
            $sformatf("update %0d request fields", i));
    end
    check(both_valid == 0, "one channel request at a time");

    // replies, with and without a bucket image
    for (int i = 0; i < 8; i++) begin
      reply_flags_t        flags;
      logic [BUCKET_W-1:0] image;
      logic [127:0]        value;
      value           = {$urandom, $urandom, $urandom, $urandom};
      flags           = '0;
      flags.fill_line = (i % 2 == 0);
      flags.write_slot = (i % 4 == 1);
      flags.slot      = 2'(i);
      flags.absent    = (i == 7);
      for (int w = 0; w < BUCKET_W / 32; w++) image[32 * w +: 32] = $urandom;
      send_reply(8'(i * 3), 8'(i + 1), flags,
                 entry_of(vector_key[i + 10], value, 32'h8000_0000), image);
      wait_dispatch(item);
      check(item.channel == int'(vector_chan[i + 10]) &&
            item.req.bucket == vector_bucket[i + 10],
            $sformatf("reply %0d channel and bucket", i));
      check(item.req.op == OP_REFILL && item.req.entry == 8'(i * 3) &&
            item.req.gen == 8'(i + 1) && item.req.reply == flags &&
            item.req.value == value, $sformatf("reply %0d request fields", i));
      if (flags.fill_line) begin
        check(item.image == bucket_t'(image), $sformatf("reply %0d bucket image", i));
        check(item.image[0] == slot_t'(image[BUCKET_W-1 -: SLOT_W]),
              $sformatf("reply %0d slot 0 comes first", i));
      end
    end

    // malformed messages are dropped and counted
    begin
      hdr_update_t header;
      header        = '0;
      header.kind   = MSG_UPDATE;
      header.length = 16'd32;
      header.op     = OP_INSERT;
      send_word(header, 1'b0);
      send_word('1, 1'b0);
      send_word('1, 1'b1);
      header.length = 16'd48;
      send_word(header, 1'b0);
      send_word('1, 1'b1);
      header.op = OP_LOOKUP;
      send_word(header, 1'b0);
      send_word('1, 1'b0);
      send_word('1, 1'b0);
      send_word('1, 1'b1);
      send_word({MSG_TENANT, 120'd0}, 1'b1);
      send_update(OP_INSERT, 16'd7, entry_of(vector_key[1], '0, '0));
      wait_dispatch(item);
      check(item.req.update_seq == 16'd7 && dispatch_queue.size() == 0,
            "only the well-formed update after malformed ones");
    end

    // -------------------------------------------------------------------
    // Acknowledgements and status
    // -------------------------------------------------------------------
    tx_queue.delete();
    fork
      drive_acks(0);
      drive_acks(1);
    join_none
    begin
      int seen [2];
      bit ok = 1'b1;
      hdr_ack_t ack;
      seen = '{0, 0};
      for (int n = 0; n < 12; n++) begin
        int channel;
        wait_tx(word);
        ack = hdr_ack_t'(word);
        channel = (ack.seq >= 16'd2000) ? 1 : 0;
        if (ack.kind != MSG_UPDATE_ACK || ack.seq != 16'(1000 * (channel + 1) + seen[channel]) ||
            ack.result != ((seen[channel] % 2 == 0) ? RES_DONE : RES_FULL)) begin
          ok = 1'b0;
          $display("ack %0d: kind %h seq %0d result %0d", n, ack.kind, ack.seq, ack.result);
        end
        seen[channel]++;
      end
      check(ok && seen[0] == 6 && seen[1] == 6,
            $sformatf("UPDATE_ACK per channel in order (%0d, %0d)", seen[0], seen[1]));
    end

    link_up <= 1'b1;
    wait_tx(word);
    check(word[127:120] == MSG_STATUS && word[87:72] == {8'h5A, 1'b0, 2'b00, 2'b00, 2'b11, 1'b1},
          $sformatf("STATUS at link-up %h", word));
    reg_write(16'h0003, 32'h3);
    wait_tx(word);
    check(word[127:120] == MSG_STATUS && word[76:75] == 2'b11, "STATUS after table loaded");
    check(table_loaded == 2'b11, "table_loaded output");
    check(reloaded_pulses[0] == 1 && reloaded_pulses[1] == 1, "one table_reloaded pulse per channel");
    // the loss and a HOST acknowledgement arrive in one cycle
    sdram_lost                 <= 2'b10;
    ack_seq_drive[1]           <= 16'd4242;
    ack_result_drive[1]        <= RES_HOST;
    ack_valid_drive[1]         <= 1'b1;
    do @(negedge clk); while (!ack_ready[1]);
    step();
    ack_valid_drive[1]         <= 1'b0;
    wait_tx(word);
    check(word[127:120] == MSG_STATUS && word[78:75] == 4'b1001,
          $sformatf("STATUS after contents lost %h", word[87:72]));
    wait_tx(word);
    check(word[127:120] == MSG_UPDATE_ACK && word[103:88] == 16'd4242 && word[87:85] == RES_HOST,
          "HOST acknowledgement after the loss STATUS");
    check(table_loaded == 2'b01, "table_loaded cleared on contents lost");
    expect_reg(16'h0003, 32'h9, "table loaded and contents lost register");
    reg_write(16'h0003, 32'h3);
    expect_reg(16'h0003, 32'h3, "reload accepted while the lost status is still high");
    sdram_lost <= 2'b00;
    wait_tx(word);

    // -------------------------------------------------------------------
    // Next-hop table
    // -------------------------------------------------------------------
    for (int i = 0; i < 16; i++) begin
      int index;
      index = (i * 67 + 5) % 1024;
      reg_write(16'h0020, 32'(index));
      reg_write(16'h0021, {14'd0, 2'(i), 16'hA000 + 16'(i)});
      reg_write(16'h0022, 32'h5500_0000 + 32'(index));
      reg_write(16'h0023, 32'd1);
    end
    for (int i = 0; i < 16; i++) begin
      int index;
      index = (i * 67 + 5) % 1024;
      step();
      nh_rd_en   <= 1'b1;
      nh_rd_addr <= 10'(index);
      step();
      nh_rd_en   <= 1'b0;
      nh_rd_addr <= '1;
      step();
      check(nh_rd_port == 2'(i) && nh_rd_mac == {16'hA000 + 16'(i), 32'h5500_0000 + 32'(index)},
            $sformatf("next hop %0d read port", index));
    end
    reg_write(16'h0021, 32'h0);
    reg_write(16'h0022, 32'h0);
    reg_write(16'h0020, 32'd72);
    reg_write(16'h0023, 32'd2);
    expect_reg(16'h0021, {14'd0, 2'd1, 16'hA001}, "next hop read-back high");
    expect_reg(16'h0022, 32'h5500_0048, "next hop read-back low");

    // -------------------------------------------------------------------
    // Prefix table write port
    // -------------------------------------------------------------------
    for (int i = 0; i < 3; i++) begin
      reg_write(16'h0030, 32'h1111_0000 + 32'(i));
      reg_write(16'h0031, 32'h2222_0000 + 32'(i));
      reg_write(16'h0032, 32'h0000_00C0 + 32'(i));
      reg_write(16'h0028, 32'h100 + 32'(i));
      reg_write(16'h0029, 32'd1);
    end
    repeat (50) step();
    check(pfx_seen_addr.size() == 3, "three prefix writes");
    for (int i = 0; i < 3 && i < pfx_seen_addr.size(); i++)
      check(pfx_seen_addr[i] == 11'(32'h100 + 32'(i)) &&
            pfx_seen_data[i] == {8'hC0 + 8'(i), 32'h2222_0000 + 32'(i), 32'h1111_0000 + 32'(i)},
            $sformatf("prefix write %0d", i));

    // -------------------------------------------------------------------
    // Reset requests
    // -------------------------------------------------------------------
    begin
      int held = 0;
      reg_write(16'h0004, 32'h0000_0102);
      while (reset_request == '0) step();
      while (reset_request == 9'h102) begin
        held++;
        step();
      end
      check(held >= 15 && reset_request == '0, $sformatf("reset request held %0d cycles", held));
    end

    // -------------------------------------------------------------------
    // Event counters
    // -------------------------------------------------------------------
    reg_write(16'h0050, 32'd1);
    repeat (2 * EVENT_COUNT) step();
    for (int b = 0; b < EVENT_COUNT; b++) expected_count[b] = 0;
    pulse_events(300);
    repeat (2 * EVENT_COUNT) step();
    begin
      bit ok = 1'b1;
      for (int b = 4; b < EVENT_COUNT; b++) begin
        reg_read(16'h0400 + 16'(b), data);
        if (data != 32'(expected_count[b])) begin
          ok = 1'b0;
          $display("counter %0d read %0d expected %0d", b, data, expected_count[b]);
        end
      end
      check(ok, "event counters match pulses");
    end
    expect_reg(16'h0400 + 16'(EVENT_COUNT), 32'h0, "counter beyond the count reads zero");
    reg_write(16'h0050, 32'd1);
    repeat (2 * EVENT_COUNT) step();
    expect_reg(16'h0404, 32'h0, "counter cleared");

    // -------------------------------------------------------------------
    // Flash master
    // -------------------------------------------------------------------
    tx_stall_enable = 1'b0;
    begin
      logic [31:0] page_words [64];
      int          polls;

      // shipped image page: erase, program, read back
      reg_write(16'h0040, 32'(SHIPPED_OFFSET) + 32'h1_0000);
      reg_write(16'h0042, 32'd2);
      polls = 0;
      do begin reg_read(16'h0043, data); polls++; end while (data[0] && polls < 5000);
      check(data[2:0] == 3'b010, $sformatf("erase done %h", data));
      check(flash.erase_log.size() == 1 && flash.erase_log[0] == int'(SHIPPED_OFFSET) + 'h1_0000,
            "flash erased the shipped sector");

      for (int w = 0; w < 64; w++) begin
        page_words[w] = $urandom;
        reg_write(16'h0100 + 16'(w), page_words[w]);
      end
      expect_reg(16'h0105, page_words[5], "flash buffer read-back");
      reg_write(16'h0040, 32'(SHIPPED_OFFSET) + 32'h1_0100);
      reg_write(16'h0041, 32'd256);
      reg_write(16'h0042, 32'd3);
      polls = 0;
      do begin reg_read(16'h0043, data); polls++; end while (data[0] && polls < 5000);
      check(data[2:0] == 3'b010 && flash.program_log.size() == 1, "program done");
      begin
        bit ok = 1'b1;
        for (int b = 0; b < 256; b++)
          if (flash.read_byte(int'(SHIPPED_OFFSET) + 'h1_0100 + b) !=
              page_words[b / 4][31 - 8 * (b % 4) -: 8]) ok = 1'b0;
        check(ok, "flash page holds the programmed bytes");
      end

      for (int w = 0; w < 64; w++) reg_write(16'h0100 + 16'(w), 32'h0);
      reg_write(16'h0041, 32'd13);
      reg_write(16'h0040, 32'(SHIPPED_OFFSET) + 32'h1_0101);
      reg_write(16'h0042, 32'd1);
      polls = 0;
      do begin reg_read(16'h0043, data); polls++; end while (data[0] && polls < 5000);
      check(data[2:0] == 3'b010, "read done");
      begin
        bit ok = 1'b1;
        logic [7:0] expected;
        for (int b = 0; b < 16; b++) begin
          reg_read(16'h0100 + 16'(b / 4), data);
          expected = (b < 13) ? page_words[(b + 1) / 4][31 - 8 * ((b + 1) % 4) -: 8] : 8'h00;
          if (data[31 - 8 * (b % 4) -: 8] != expected) ok = 1'b0;
        end
        check(ok, "flash read of 13 bytes, last word left-aligned");
      end

      // golden region refused in logic
      reg_write(16'h0040, 32'h0000_0000);
      reg_write(16'h0042, 32'd2);
      repeat (20) step();
      reg_read(16'h0043, data);
      check(data[2] == 1'b1 && data[0] == 1'b0, "golden erase refused");
      reg_write(16'h0040, 32'(SHIPPED_OFFSET) - 32'h100);
      reg_write(16'h0041, 32'd256);
      reg_write(16'h0042, 32'd3);
      reg_write(16'h0040, 32'(SHIPPED_OFFSET) - 32'h1);
      reg_write(16'h0042, 32'd2);
      repeat (200) step();
      check(flash.erase_log.size() == 1 && flash.program_log.size() == 1,
            "no golden erase or program reached the flash");
      expect_reg(16'h0403, 32'd3, "refused commands counted");

      // the golden region can still be read
      reg_write(16'h0040, 32'h0000_0000);
      reg_write(16'h0041, 32'd4);
      reg_write(16'h0042, 32'd1);
      polls = 0;
      do begin reg_read(16'h0043, data); polls++; end while (data[0] && polls < 5000);
      check(data[2:0] == 3'b010, "golden read allowed, refused flag cleared");
      check(flash.violations == 0, $sformatf("flash protocol violations %0d", flash.violations));
    end
    tx_stall_enable = 1'b1;

    // -------------------------------------------------------------------
    // Reset in mid-traffic, then an access in the first cycle after it
    // -------------------------------------------------------------------
    begin
      hdr_update_t header;
      header        = '0;
      header.kind   = MSG_UPDATE;
      header.length = 16'd48;
      header.op     = OP_INSERT;
      send_word(header, 1'b0);
      send_word('1, 1'b0);
      rst <= 1'b1;
      step();
      step();
      check(!ctl_rx_ready && upd_valid == 2'b00 && !ctl_tx_valid, "ports idle in mid-traffic reset");
      dispatch_queue.delete();
      tx_queue.delete();
      reg_queue.delete();
      rst <= 1'b0;
      expect_reg(16'h0008, 32'd4789, "first access after reset sees defaults");
      expect_reg(16'h0003, 32'h0, "no loss reported after a clk_core reset alone");
      check(dispatch_queue.size() == 0, "partial update discarded by reset");
      send_update(OP_DELETE, 16'd77, entry_of(vector_key[3], '0, '0));
      wait_dispatch(item);
      check(item.channel == int'(vector_chan[3]) && item.req.bucket == vector_bucket[3],
            "dispatch after reset");
    end

    // a loss still pending across a clk_core reset is reported after it
    sdram_lost <= 2'b01;
    rst        <= 1'b1;
    repeat (3) step();
    rst        <= 1'b0;
    repeat (12) step();
    expect_reg(16'h0003, 32'h4, "pending loss reported after a clk_core reset");
    sdram_lost <= 2'b00;

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
