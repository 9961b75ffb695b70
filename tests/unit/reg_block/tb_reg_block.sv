// ---------------------------------------------------------------------------
// tb_reg_block.sv : reg_block unit testbench
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_reg_block;
  import vnet_pkg::*;

  localparam int          EVENT_COUNT    = 24;
  localparam int          UNIT_EVENTS    = 6;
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
  chan_req_t [1:0]          upd_req;
  logic [1:0][2:0]          upd_row;
  logic [1:0][SLOT_W/2-1:0] upd_row_data;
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
  logic [UNIT_EVENTS-1:0]   events;
  logic [EVENT_COUNT-UNIT_EVENTS-1:0] test_events;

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
    .upd_valid, .upd_ready, .upd_req, .upd_row, .upd_row_data,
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

  // commands framed on the flash pins
  int flash_selects = 0;

  always @(negedge flash_cs_n) flash_selects++;

  // =========================================================================
  // Scoreboard
  // =========================================================================

  int passed = 0;
  int failed = 0;
  int cycle  = 0;

  always @(posedge clk) cycle++;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // A check of the numbering rule before applied marks. It must fail now,
  // and a pass means the old rule has come back.
  int expected_failures = 0;

  task automatic check_replaced(bit condition, string what);
    if (condition) begin
      failed++;
      $display("FAIL %0t: passes under the applied-mark rule: %s", $time, what);
    end else begin
      passed++;
      expected_failures++;
      $display("XFAIL %0t: rule before the applied mark: %s", $time, what);
    end
  endtask

  // =========================================================================
  // Table-message model
  // =========================================================================
  // The testbench keeps its own TABLE_SEQ and sorts every table message it
  // sends into next, gap, late or repeat. The channel model chooses each
  // result, and the last result of every number index is kept here for the
  // acknowledgement of a repeat. The marks are kept as the result RAM will
  // hold them once every message sent so far has been acknowledged, with
  // bit 12 of the number, so a number 8,192 away from a marked one reads as
  // marked as it does in the RAM.

  typedef struct {
    logic [15:0] seq;
    result_t     result;
  } ack_t;

  typedef struct {
    logic [15:0] seq;
    int          applied;   // next messages sent earlier the repeat
  } repeat_t;

  int      table_seq_model = 0;
  int      applied_count   = 0;
  int      acks_taken      = 0;
  int      sent_updates    = 0;
  int      sent_replies    = 0;
  int      sent_gaps       = 0;
  int      sent_repeats    = 0;
  int      sent_malformed  = 0;
  result_t last_result [4096];

  ack_t    ack_expect [$];
  repeat_t repeat_expect [$];
  int      ack_errors   = 0;
  int      acks_seen    = 0;
  int      repeats_seen = 0;

  typedef enum { NEXT, GAP, LATE, REPEAT } sort_t;

  typedef struct {
    logic [15:0] seq;
    logic [1:0]  previous;   // mark entry replaced by this message
  } unmarked_t;

  logic [1:0] mark_model [4096];   // valid, bit 12
  unmarked_t  marks_unacked [$];
  int         sent_late = 0;

  initial foreach (mark_model[i]) mark_model[i] = 2'b00;

  function automatic bit marked(logic [15:0] number);
    return mark_model[number[11:0]] == {1'b1, number[12]};
  endfunction

  function automatic sort_t sort_message(logic [15:0] number, bit reply);
    logic [15:0] distance;
    bit          next;
    distance = number - 16'(table_seq_model);
    next     = distance == 16'd0;
    if (!next && distance < 16'd32768) begin
      sent_gaps++;
      return GAP;
    end
    if (next) table_seq_model = (table_seq_model + 1) % 65536;
    if (marked(number)) begin
      sent_repeats++;
      repeat_expect.push_back('{seq: number, applied: applied_count});
      return REPEAT;
    end
    marks_unacked.push_back('{seq: number, previous: mark_model[number[11:0]]});
    mark_model[number[11:0]] = {1'b1, number[12]};
    applied_count++;
    if (reply) sent_replies++;
    else       sent_updates++;
    if (next) return NEXT;
    sent_late++;
    return LATE;
  endfunction

  // marks of messages cut by a reset are never written
  function automatic void marks_reset();
    while (marks_unacked.size() != 0) begin
      unmarked_t item = marks_unacked.pop_back();
      mark_model[item.seq[11:0]] = item.previous;
    end
  endfunction

  function automatic void mark_acked(logic [15:0] number);
    foreach (marks_unacked[i])
      if (marks_unacked[i].seq == number) begin
        marks_unacked.delete(i);
        return;
      end
  endfunction

  // =========================================================================
  // Transmit side with random stalls
  // =========================================================================

  typedef struct {
    logic [15:0] seq;
    result_t     result;
    int          index;
  } ack_record_t;

  logic [127:0] reg_queue [$];
  logic [127:0] status_queue [$];
  int           status_index [$];
  ack_record_t  ack_log [$];
  int           tx_index = 0;
  bit           tx_stall_enable = 1'b1;

  function automatic void check_ack(hdr_ack_t ack);
    ack_log.push_back('{seq: ack.seq, result: ack.result, index: tx_index});
    if (ack.length != 16'd0 || ack.zero != '0) begin
      ack_errors++;
      $display("FAIL %0t: UPDATE_ACK %0d with length or zero bits set", $time, ack.seq);
    end
    if (ack_expect.size() != 0 && ack_expect[0].seq == ack.seq &&
        ack_expect[0].result == ack.result) begin
      void'(ack_expect.pop_front());
      acks_seen++;
    end else if (repeat_expect.size() != 0 && repeat_expect[0].seq == ack.seq) begin
      // every table message taken before the repeat is acknowledged first
      if (ack.result != last_result[ack.seq[11:0]] || ack_expect.size() != 0 ||
          acks_taken != repeat_expect[0].applied) begin
        ack_errors++;
        $display("FAIL %0t: repeat %0d result %0d (expected %0d), %0d acks owed, %0d of %0d taken",
                 $time, ack.seq, ack.result, last_result[ack.seq[11:0]], ack_expect.size(),
                 acks_taken, repeat_expect[0].applied);
      end
      void'(repeat_expect.pop_front());
      repeats_seen++;
    end else begin
      ack_errors++;
      $display("FAIL %0t: unexpected UPDATE_ACK %0d result %0d (next expected %0d)", $time,
               ack.seq, ack.result, ack_expect.size() != 0 ? int'(ack_expect[0].seq) : -1);
    end
  endfunction

  always @(posedge clk) begin
    if (ctl_tx_valid && ctl_tx_ready) begin
      tx_index++;
      case (msg_type_t'(ctl_tx_data.data[127:120]))
        MSG_REG_DATA:   reg_queue.push_back(ctl_tx_data.data);
        MSG_UPDATE_ACK: check_ack(hdr_ack_t'(ctl_tx_data.data));
        MSG_STATUS: begin
          status_queue.push_back(ctl_tx_data.data);
          status_index.push_back(tx_index);
        end
        default: begin
          ack_errors++;
          $display("FAIL %0t: transmit type %h", $time, ctl_tx_data.data[127:120]);
        end
      endcase
      if (!ctl_tx_data.last) $display("FAIL: single-word message without last");
    end
    ctl_tx_ready <= #1 tx_stall_enable ? ($urandom_range(0, 3) != 0) : 1'b1;
  end

  // =========================================================================
  // Channel models
  // =========================================================================
  // Each channel takes requests with random, stuck or constant ready and
  // acknowledges them in order. Ready and the acknowledgement are driven
  // 1 ns after the clock edge, so no driver races the device's sampling.

  typedef struct {
    int        channel;
    chan_req_t req;
    bucket_t   image;
    int        cycle;
  } dispatch_t;

  typedef enum { READY_RANDOM, READY_STUCK, READY_ALWAYS } ready_mode_t;

  dispatch_t   dispatch_queue [$];
  ack_t        owed [2][$];
  ready_mode_t ready_mode [2]  = '{READY_RANDOM, READY_RANDOM};
  bit          ack_hold [2]    = '{1'b0, 1'b0};
  bit          ack_fast [2]    = '{1'b0, 1'b0};
  bit          host_result [2] = '{1'b0, 1'b0};
  bit          offering [2]    = '{1'b0, 1'b0};
  bit          model_clear     = 1'b0;
  int          both_valid      = 0;

  // -------------------------------------------------------------------------
  // fill_line image rows
  // -------------------------------------------------------------------------
  // Each channel model reads the rows of an offered fill_line reply through
  // the row port, one a cycle in turn, and takes the reply only once every
  // row has been read while it was offered. A row asked for after one edge
  // is returned after the next and sampled at the one after that.

  bucket_t     row_image [2];
  logic [7:0]  rows_read [2]    = '{8'h00, 8'h00};
  logic [2:0]  row_asked [2][2] = '{'{3'd0, 3'd0}, '{3'd0, 3'd0}};
  bit          row_offered [2][2];
  logic [2:0]  row_next [2]     = '{3'd0, 3'd0};

  function automatic bit fill_offered(int channel);
    return upd_valid[channel] && upd_req[channel].op == OP_REFILL &&
           upd_req[channel].reply.fill_line;
  endfunction

  function automatic bit image_read(int channel);
    return !fill_offered(channel) || rows_read[channel] == 8'hFF;
  endfunction

  always @(posedge clk) begin
    logic [1:0][2:0] ask;
    for (int c = 0; c < 2; c++) begin
      if (row_offered[c][1] && fill_offered(c)) begin
        row_image[c][row_asked[c][1] / 2][(1 - row_asked[c][1] % 2) * (SLOT_W / 2) +: SLOT_W / 2]
          = upd_row_data[c];
        rows_read[c][row_asked[c][1]] = 1'b1;
      end
      if (!upd_valid[c] || upd_ready[c] || model_clear) rows_read[c] = 8'h00;
      row_asked[c][1]   = row_asked[c][0];
      row_offered[c][1] = row_offered[c][0];
      row_asked[c][0]   = row_next[c];
      row_offered[c][0] = fill_offered(c) && !upd_ready[c];
      ask[c]            = row_next[c];
      row_next[c]       = row_next[c] + 3'd1;
    end
    upd_row <= #1 ask;
  end

  function automatic result_t choose_result(chan_req_t req, int channel);
    if (host_result[channel]) return RES_HOST;
    case (req.op)
      OP_INSERT: return req.update_seq[0] ? RES_FULL : RES_DONE;
      OP_DELETE: return req.update_seq[1] ? RES_NOT_FOUND : RES_DONE;
      default:   return RES_DONE;
    endcase
  endfunction

  // Delayed assignments take whole variables, because an index inside a
  // loop is not reliably evaluated when the assignment is scheduled.
  always @(posedge clk) begin
    logic       valid_next [2];
    logic [15:0] seq_next [2];
    result_t    result_next [2];
    logic [1:0] ready_next;
    for (int c = 0; c < 2; c++) begin
      valid_next[c]  = ack_valid_drive[c];
      seq_next[c]    = ack_seq_drive[c];
      result_next[c] = ack_result_drive[c];
      if (model_clear) begin
        owed[c].delete();
        offering[c]   = 1'b0;
        valid_next[c] = 1'b0;
      end else begin
        if (upd_valid[c] && upd_ready[c]) begin
          dispatch_queue.push_back('{channel: c, req: upd_req[c], image: row_image[c],
                                     cycle: cycle});
          owed[c].push_back('{seq: upd_req[c].update_seq,
                              result: choose_result(upd_req[c], c)});
        end
        if (ack_valid[c] && ack_ready[c]) begin
          ack_t taken;
          taken = owed[c].pop_front();
          last_result[taken.seq[11:0]] = taken.result;
          mark_acked(taken.seq);
          acks_taken++;
          // an acknowledgement of result HOST is dropped while the link is down
          if (taken.result != RES_HOST || link_up) ack_expect.push_back(taken);
          offering[c] = 1'b0;
        end
        if (!offering[c] && !ack_hold[c] && owed[c].size() != 0 &&
            (ack_fast[c] || $urandom_range(0, 2) == 0)) begin
          offering[c]    = 1'b1;
          seq_next[c]    = owed[c][0].seq;
          result_next[c] = owed[c][0].result;
          valid_next[c]  = 1'b1;
        end else if (!offering[c]) begin
          valid_next[c] = 1'b0;
        end
      end
      // ready is raised only for a request already seen, so that a new
      // fill_line reply is never taken before its rows are read
      ready_next[c] = ((ready_mode[c] == READY_ALWAYS) ||
                       (ready_mode[c] == READY_RANDOM && $urandom_range(0, 2) != 0)) &&
                      upd_valid[c] && !upd_ready[c] && image_read(c);
    end
    if (upd_valid == 2'b11) both_valid++;
    ack_valid_drive  <= #1 valid_next;
    ack_seq_drive    <= #1 seq_next;
    ack_result_drive <= #1 result_next;
    upd_ready        <= #1 ready_next;
  end

  // The result RAM is read for a repeat only while nothing can write it.
  int result_collisions = 0;

  always @(posedge clk)
    if (dut.ack_taken && dut.repeat_reading) result_collisions++;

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

  // =========================================================================
  // Message drivers
  // =========================================================================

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

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_status(output logic [127:0] word, output int index,
                             input int limit = 20000);
    int waited = 0;
    while (status_queue.size() == 0 && waited < limit) begin
      step();
      waited++;
    end
    if (status_queue.size() == 0) begin
      word  = '0;
      index = -1;
      check(1'b0, "no STATUS within the limit");
    end else begin
      word  = status_queue.pop_front();
      index = status_index.pop_front();
    end
  endtask

  // acknowledgement of a number, as logged, or index -1
  function automatic int ack_index_of(logic [15:0] seq, output result_t result);
    result = RES_HIT;
    for (int i = ack_log.size() - 1; i >= 0; i--)
      if (ack_log[i].seq == seq) begin
        result = ack_log[i].result;
        return ack_log[i].index;
      end
    return -1;
  endfunction

  task automatic wait_acks_drained(int limit = 20000);
    int waited = 0;
    while ((ack_expect.size() != 0 || repeat_expect.size() != 0 ||
            owed[0].size() != 0 || owed[1].size() != 0 ||
            acks_taken != applied_count) && waited < limit) begin
      step();
      waited++;
    end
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
    if (addr == 16'h000A) table_seq_model = int'(data[15:0]);
    send_word(header, 1'b1);
  endtask

  task automatic reg_read_send(logic [15:0] addr, output logic [15:0] tag);
    hdr_reg_t header;
    tag_counter++;
    tag         = tag_counter;
    header      = '0;
    header.kind = MSG_REG_READ;
    header.addr = addr;
    header.tag  = tag;
    send_word(header, 1'b1);
  endtask

  task automatic reg_read_collect(logic [15:0] addr, logic [15:0] tag,
                                  output logic [31:0] data);
    hdr_reg_t answer;
    int       waited = 0;
    while (reg_queue.size() == 0 && waited < 20000) begin
      step();
      waited++;
    end
    if (reg_queue.size() == 0) begin
      check(1'b0, $sformatf("no REG_DATA for %h", addr));
      data = '0;
      return;
    end
    answer = hdr_reg_t'(reg_queue.pop_front());
    // counted only when wrong, so the totals reflect the named checks
    if (answer.kind != MSG_REG_DATA || answer.addr != addr ||
        answer.tag != tag || answer.length != 16'd0)
      check(1'b0, $sformatf("REG_DATA header for %h (kind %h tag %h)", addr,
                            answer.kind, answer.tag));
    data = answer.data;
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    logic [15:0] tag;
    reg_read_send(addr, tag);
    reg_read_collect(addr, tag, data);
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
  int                      chan_vector   [2][$];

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
      chan_vector[vector_chan[i]].push_back(i);
    end
    $fclose(file);
    if (chan_vector[0].size() < 6 || chan_vector[1].size() < 6)
      $fatal(1, "too few keys of one channel");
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
                            reply_flags_t flags, logic [15:0] seq, logic [383:0] entry,
                            logic [BUCKET_W-1:0] image);
    hdr_reply_t header;
    header        = '0;
    header.kind   = MSG_REPLY;
    header.length = flags.fill_line ? 16'd208 : 16'd48;
    header.entry  = entry_index;
    header.gen    = gen;
    header.flags  = flags;
    header.seq    = seq;
    send_word(header, 1'b0);
    send_word(entry[383:256], 1'b0);
    send_word(entry[255:128], 1'b0);
    send_word(entry[127:0], !flags.fill_line);
    if (flags.fill_line)
      for (int w = 0; w < 10; w++)
        send_word(image[BUCKET_W - 1 - 128 * w -: 128], w == 9);
  endtask

  // an update numbered by the model and sorted before it is sent
  task automatic table_update(op_t op, logic [15:0] seq, int vector,
                              output sort_t sort);
    sort = sort_message(seq, 1'b0);
    send_update(op, seq, entry_of(vector_key[vector], 128'(vector) << 64, 32'h8000_0000));
  endtask

  task automatic table_fill(logic [15:0] seq, int vector, logic [BUCKET_W-1:0] image,
                            output sort_t sort);
    reply_flags_t flags;
    flags           = '0;
    flags.fill_line = 1'b1;
    sort = sort_message(seq, 1'b1);
    send_reply(8'(vector), 8'd1, flags, seq, entry_of(vector_key[vector], '0, '0), image);
  endtask

  function automatic logic [BUCKET_W-1:0] random_image();
    logic [BUCKET_W-1:0] image;
    for (int w = 0; w < BUCKET_W / 32; w++) image[32 * w +: 32] = $urandom;
    return image;
  endfunction

  task automatic wait_dispatch(output dispatch_t item, input int limit = 200);
    int waited = 0;
    while (dispatch_queue.size() == 0 && waited < limit) begin
      step();
      waited++;
    end
    if (dispatch_queue.size() == 0) begin
      check(1'b0, "no channel request");
      item = '{channel: -1, req: '0, image: '0, cycle: 0};
    end else begin
      item = dispatch_queue.pop_front();
    end
  endtask

  // =========================================================================
  // Counter stimulus
  // =========================================================================

  int expected_count [EVENT_COUNT];

  task automatic pulse_events(int cycles);
    for (int t = 0; t < cycles; t++) begin
      logic [EVENT_COUNT-UNIT_EVENTS-1:0] pattern;
      pattern = '0;
      for (int b = 0; b < EVENT_COUNT - UNIT_EVENTS; b++) begin
        // bit 0 fires every cycle, the others at random
        pattern[b] = (b == 0) || ($urandom_range(0, b + 1) == 0);
        if (pattern[b]) expected_count[b + UNIT_EVENTS]++;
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
  logic [15:0]  unlisted [6] = '{16'h0004, 16'h000B, 16'h0018, 16'h0023, 16'h0042, 16'h0050};
  dispatch_t    item;
  sort_t        sort;
  int           index;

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
    for (int i = 0; i < 4096; i++) last_result[i] = RES_HIT;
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
    expect_reg(16'h000A, 32'd0, "TABLE_SEQ default");
    reg_write(16'h0001, 32'hCAFE_F00D);
    expect_reg(16'h0001, 32'hCAFE_F00D, "scratch");
    reg_write(16'h0008, 32'd8472);
    step();
    check(vxlan_port == 16'd4789, "write not in effect two cycles after its message is taken");
    step();
    check(vxlan_port == 16'd8472, "write in effect three cycles after its message is taken");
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
    reg_write(16'h000A, 32'hABCD_0064);
    expect_reg(16'h000A, 32'h0000_0064, "TABLE_SEQ write keeps bits 15:0");

    // -------------------------------------------------------------------
    // Update dispatch, each request with its own number
    // -------------------------------------------------------------------
    for (int i = 0; i < VECTORS; i++) begin
      logic [127:0] value;
      logic [31:0]  meta;
      logic [15:0]  number;
      op_t          op;
      value  = {$urandom, $urandom, $urandom, $urandom};
      meta   = $urandom;
      op     = op_t'((i % 4 == 0) ? OP_INSERT : (i % 4 == 1) ? OP_DELETE :
                     (i % 4 == 2) ? OP_SET_OVF : OP_CLEAR_OVF);
      number = 16'(table_seq_model);
      void'(sort_message(number, 1'b0));
      send_update(op, number, entry_of(vector_key[i], value, meta));
      wait_dispatch(item);
      check(item.channel == int'(vector_chan[i]),
            $sformatf("update %0d channel %0d expected %0d", i, item.channel, vector_chan[i]));
      check(item.req.bucket == vector_bucket[i],
            $sformatf("update %0d bucket %h expected %h", i, item.req.bucket, vector_bucket[i]));
      check(item.req.op == op && item.req.update_seq == number &&
            item.req.key == key_t'(vector_key[i]) && item.req.value == value &&
            item.req.meta == meta_t'(meta) && item.req.reply == '0 &&
            item.req.ingress == INGRESS_HOST && item.req.frame_tag == '0,
            $sformatf("update %0d request fields", i));
    end

    // replies, with and without a bucket image, numbered with the updates
    for (int i = 0; i < 8; i++) begin
      reply_flags_t        flags;
      logic [BUCKET_W-1:0] image;
      logic [127:0]        value;
      logic [15:0]         number;
      value            = {$urandom, $urandom, $urandom, $urandom};
      flags            = '0;
      flags.fill_line  = (i % 2 == 0);
      flags.write_slot = (i % 4 == 1);
      flags.slot       = 2'(i);
      flags.absent     = (i == 7);
      image            = random_image();
      number           = 16'(table_seq_model);
      void'(sort_message(number, 1'b1));
      send_reply(8'(i * 3), 8'(i + 1), flags, number,
                 entry_of(vector_key[i + 10], value, 32'h8000_0000), image);
      wait_dispatch(item);
      check(item.channel == int'(vector_chan[i + 10]) &&
            item.req.bucket == vector_bucket[i + 10],
            $sformatf("reply %0d channel and bucket", i));
      check(item.req.op == OP_REFILL && item.req.entry == 8'(i * 3) &&
            item.req.gen == 8'(i + 1) && item.req.reply == flags &&
            item.req.value == value && item.req.update_seq == number,
            $sformatf("reply %0d request fields and own number", i));
      if (flags.fill_line) begin
        check(item.image == bucket_t'(image), $sformatf("reply %0d bucket image", i));
        check(item.image[0] == slot_t'(image[BUCKET_W-1 -: SLOT_W]),
              $sformatf("reply %0d slot 0 comes first", i));
      end
    end

    // malformed messages are dropped and counted, and take no number
    begin
      hdr_update_t  header;
      reply_flags_t flags;
      logic [15:0]  number;
      number        = 16'(table_seq_model);
      header        = '0;
      header.kind   = MSG_UPDATE;
      header.length = 16'd32;
      header.op     = OP_INSERT;
      header.seq    = number;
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
      // fill_line reply whose image ends one word early
      flags           = '0;
      flags.fill_line = 1'b1;
      send_word({MSG_REPLY, 16'd208, 8'd1, 8'd1, flags, number, 67'd0}, 1'b0);
      for (int w = 0; w < 12; w++) send_word(128'(w), w == 11);
      // plain reply with an error mark on its last word
      send_word({MSG_REPLY, 16'd48, 8'd2, 8'd2, 5'd0, number, 67'd0}, 1'b0);
      send_word('1, 1'b0);
      send_word('1, 1'b0);
      send_word('1, 1'b1, 1'b1);
      sent_malformed += 6;
      void'(sort_message(number, 1'b0));
      send_update(OP_INSERT, number, entry_of(vector_key[1], '0, '0));
      wait_dispatch(item);
      check(item.req.update_seq == number && dispatch_queue.size() == 0,
            "only the well-formed update after malformed ones, with the number they did not take");
    end

    // every applied message acknowledged once, in the order the channels gave
    wait_acks_drained();
    check(ack_errors == 0 && ack_expect.size() == 0 && acks_seen == applied_count &&
          acks_taken == applied_count,
          $sformatf("UPDATE_ACK for each of %0d messages with its own number and result (%0d seen, %0d errors)",
                    applied_count, acks_seen, ack_errors));
    expect_reg(16'h000A, 32'(table_seq_model), "TABLE_SEQ is the next expected number");

    // -------------------------------------------------------------------
    // Gaps: discarded, not acknowledged, TABLE_SEQ kept
    // -------------------------------------------------------------------
    begin
      int          earlier;
      logic [15:0] lost;
      earlier = acks_seen;
      lost   = 16'(table_seq_model);
      table_update(OP_INSERT, lost + 16'd1, 20, sort);
      check(sort == GAP, "model sorts number + 1 as a gap");
      table_update(OP_INSERT, lost + 16'd32767, 21, sort);
      check(sort == GAP, "model sorts number + 32767 as a gap");
      repeat (200) step();
      check(dispatch_queue.size() == 0 && upd_valid == 2'b00, "gaps not passed to a channel");
      check(acks_seen == earlier && ack_log.size() == earlier, "gaps not acknowledged");
      expect_reg(16'h000A, 32'(lost), "TABLE_SEQ unchanged by gaps");

      // go-back-N: the lost message and the later ones again, in order
      table_update(OP_INSERT, lost + 16'd2, 22, sort);
      table_update(OP_DELETE, lost, 23, sort);
      table_update(OP_INSERT, lost + 16'd1, 24, sort);
      table_update(OP_SET_OVF, lost + 16'd2, 25, sort);
      begin
        logic [15:0] numbers [$];
        for (int n = 0; n < 3; n++) begin
          wait_dispatch(item);
          numbers.push_back(item.req.update_seq);
        end
        check(numbers.size() == 3 && numbers[0] == lost && numbers[1] == lost + 16'd1 &&
              numbers[2] == lost + 16'd2 && dispatch_queue.size() == 0,
              "after a gap only the resent messages from the lost one are applied, in order");
        check(item.req.key == key_t'(vector_key[25]) && item.req.op == OP_SET_OVF,
              "the resent copy is applied, not the discarded one");
      end
      wait_acks_drained();

      // repeats: not applied, acknowledged again with the stored result
      earlier = repeats_seen;
      table_update(OP_DELETE, lost, 23, sort);
      check(sort == REPEAT, "model sorts a lower number as a repeat");
      table_update(OP_INSERT, lost + 16'd1, 24, sort);
      table_update(OP_SET_OVF, lost + 16'd2, 25, sort);
      wait_acks_drained();
      check(dispatch_queue.size() == 0, "repeats not passed to a channel");
      check(repeats_seen == earlier + 3 && ack_errors == 0,
            $sformatf("three repeats acknowledged with their first results (%0d)",
                      repeats_seen - earlier));
      expect_reg(16'h000A, 32'(table_seq_model), "TABLE_SEQ unchanged by repeats");
    end

    // a repeat waits until no table message is in flight in either channel
    begin
      logic [15:0] first_number;
      logic [15:0] tag;
      result_t     result;
      int          earlier;
      first_number = 16'(table_seq_model - 1);
      earlier       = repeats_seen;
      ack_hold     = '{1'b1, 1'b1};
      table_update(OP_INSERT, 16'(table_seq_model), chan_vector[0][0], sort);
      table_update(OP_INSERT, 16'(table_seq_model), chan_vector[1][0], sort);
      wait_dispatch(item);
      wait_dispatch(item);
      table_update(OP_INSERT, first_number, 25, sort);
      check(sort == REPEAT, "model sorts the older number as a repeat");
      tag = tag_counter + 16'd1;
      fork
        begin
          logic [15:0] sent_tag;
          reg_read_send(16'h0001, sent_tag);
        end
      join_none
      repeat (300) step();
      check(repeats_seen == earlier && reg_queue.size() == 0,
            "repeat and the register read behind it wait while acknowledgements are owed");
      ack_hold = '{1'b0, 1'b0};
      reg_read_collect(16'h0001, tag, data);
      check(data == 32'hCAFE_F00D, "register read after the repeat");
      check(repeats_seen == earlier + 1 && ack_errors == 0,
            "repeat acknowledged after both owed acknowledgements");

      // a repeat of a message whose first copy is still in flight
      earlier   = repeats_seen;
      ack_hold = '{1'b1, 1'b0};
      first_number = 16'(table_seq_model);
      table_update(OP_DELETE, first_number, chan_vector[0][1], sort);
      wait_dispatch(item);
      table_update(OP_DELETE, first_number, chan_vector[0][1], sort);
      check(sort == REPEAT, "model sorts an immediate copy as a repeat");
      repeat (200) step();
      check(repeats_seen == earlier && ack_index_of(first_number, result) == -1,
            "repeat of a message in flight waits for the first acknowledgement");
      ack_hold = '{1'b0, 1'b0};
      wait_acks_drained();
      check(repeats_seen == earlier + 1 && ack_errors == 0 && dispatch_queue.size() == 0,
            "first copy acknowledged, then the repeat with the same result");
    end

    // applied marks: late, marked next and entries 4,096 back
    begin
      logic [15:0] first_number;
      logic [15:0] far_number;
      int          earlier;
      int          applied_before;

      // the first copy is still in channel A when TABLE_SEQ moves back to it
      earlier      = repeats_seen;
      first_number = 16'(table_seq_model);
      ack_hold     = '{1'b1, 1'b0};
      table_update(OP_INSERT, first_number, chan_vector[0][3], sort);
      table_update(OP_INSERT, first_number + 16'd1, chan_vector[1][3], sort);
      wait_dispatch(item);
      wait_dispatch(item);
      reg_write(16'h000A, 32'(first_number));
      table_update(OP_INSERT, first_number, chan_vector[0][3], sort);
      check(sort == REPEAT, "model sorts a next number still in flight as a repeat");
      repeat (200) step();
      check(dispatch_queue.size() == 0 && repeats_seen == earlier,
            "next number in flight after a TABLE_SEQ write waits for its first copy");
      ack_hold = '{1'b0, 1'b0};
      wait_acks_drained();
      check(dispatch_queue.size() == 0 && repeats_seen == earlier + 1 && ack_errors == 0,
            "then repeated with the first result, not applied");
      expect_reg(16'h000A, 32'(first_number + 16'd1), "TABLE_SEQ advanced past the marked next number");

      // one past the newest acknowledged: the repeat of the first, then new numbers
      reg_write(16'h000A, 32'(first_number + 16'd2));
      table_update(OP_INSERT, first_number, chan_vector[0][3], sort);
      check(sort == REPEAT, "model sorts an earlier marked number as a repeat");
      table_update(OP_DELETE, first_number + 16'd2, chan_vector[1][4], sort);
      wait_dispatch(item);
      wait_acks_drained();
      check(item.req.update_seq == first_number + 16'd2 && dispatch_queue.size() == 0 &&
            repeats_seen == earlier + 2 && ack_errors == 0,
            "earlier marked number repeated, next one applied");

      // an earlier number never applied is applied late, TABLE_SEQ kept
      applied_before = applied_count;
      reg_write(16'h000A, 32'(first_number + 16'd5));
      table_update(OP_SET_OVF, first_number + 16'd4, chan_vector[0][4], sort);
      check(sort == LATE, "model sorts an earlier unmarked number as late");
      wait_dispatch(item);
      wait_acks_drained();
      check(item.req.update_seq == first_number + 16'd4 && item.req.op == OP_SET_OVF &&
            applied_count == applied_before + 1 && ack_errors == 0, "late number applied and acknowledged");
      expect_reg(16'h000A, 32'(first_number + 16'd5), "TABLE_SEQ unchanged by a late number");
      table_update(OP_SET_OVF, first_number + 16'd4, chan_vector[0][4], sort);
      wait_acks_drained();
      check(sort == REPEAT && dispatch_queue.size() == 0 && repeats_seen == earlier + 3 && ack_errors == 0,
            "its copy repeated");

      // a late fill_line reply carries its image
      begin
        logic [BUCKET_W-1:0] image;
        image = random_image();
        table_fill(first_number + 16'd3, chan_vector[1][5], image, sort);
        check(sort == LATE, "model sorts an earlier unmarked fill_line reply as late");
        wait_dispatch(item);
        wait_acks_drained();
        check(item.req.update_seq == first_number + 16'd3 && item.req.op == OP_REFILL &&
              item.image == bucket_t'(image) && ack_errors == 0, "late fill_line reply applied with its image");
      end

      // the entry of the number 4,096 below reads as unmarked
      far_number = first_number + 16'd4096;
      reg_write(16'h000A, 32'(far_number));
      table_update(OP_INSERT, far_number, chan_vector[1][3], sort);
      check(sort == NEXT, "model sorts a number 4,096 above a marked one as next");
      wait_dispatch(item);
      wait_acks_drained();
      check(item.req.update_seq == far_number && ack_errors == 0,
            "number 4,096 above a marked one applied");
      table_update(OP_INSERT, first_number, chan_vector[0][3], sort);
      check(sort == LATE, "model sorts the number 4,096 below as late once its entry is replaced");
      wait_dispatch(item);
      wait_acks_drained();
      check(item.req.update_seq == first_number && ack_errors == 0, "its entry replaced as well");
    end

    // window edges and wrap
    begin
      int before_gaps;
      int before_repeats;
      before_gaps    = sent_gaps;
      before_repeats = repeats_seen;
      // Number 0x9234 is an earlier number that was never applied, so it is
      // applied late, and its entry then marks 0x1234 (8,192 apart, which
      // H13 excludes). Both checks held under the rule before the marks.
      reg_write(16'h000A, 32'h0000_1234);
      table_update(OP_INSERT, 16'h1234 + 16'd32767, 26, sort);
      table_update(OP_INSERT, 16'h1234 + 16'd32768, 27, sort);
      check(sort == LATE && sent_gaps == before_gaps + 1,
            "model sorts +32767 as a gap and an unmarked +32768 as late");
      table_update(OP_INSERT, 16'h1234, 28, sort);
      wait_dispatch(item);
      check_replaced(item.req.update_seq == 16'h1234 && dispatch_queue.size() == 0,
                     "only the next number of the three applied");
      wait_acks_drained();
      check_replaced(repeats_seen == before_repeats + 1 && ack_errors == 0 &&
                     item.req.update_seq != 16'h9234,
                     "number 32,768 behind TABLE_SEQ acknowledged as a repeat");
      check(item.req.update_seq == 16'h9234 && repeats_seen == before_repeats + 1 &&
            ack_errors == 0, "late number applied, and the next one it marks repeated");

      // A host that reaches 65,535 has rewritten slot 0 with number 0xF000,
      // so number 0 is unmarked after the wrap.
      reg_write(16'h000A, 32'h0000_F000);
      table_update(OP_CLEAR_OVF, 16'hF000, 29, sort);
      wait_dispatch(item);
      wait_acks_drained();
      reg_write(16'h000A, 32'h0000_FFFF);
      table_update(OP_CLEAR_OVF, 16'hFFFF, 29, sort);
      table_update(OP_CLEAR_OVF, 16'h0000, 30, sort);
      wait_dispatch(item);
      wait_dispatch(item);
      check(item.req.update_seq == 16'h0000, "number wraps from 65,535 to 0");
      expect_reg(16'h000A, 32'h0000_0001, "TABLE_SEQ after the wrap");
      wait_acks_drained();
    end

    // -------------------------------------------------------------------
    // One request a channel: a busy channel does not stop the other
    // -------------------------------------------------------------------
    begin
      dispatch_t   first [$];
      logic [15:0] number_a0;
      logic [15:0] number_a1;
      logic [15:0] number_b1;
      logic [15:0] tag;
      int          bucket_cycle;
      ready_mode = '{READY_STUCK, READY_ALWAYS};
      both_valid = 0;
      number_a0  = 16'(table_seq_model);
      table_update(OP_INSERT, number_a0, chan_vector[0][2], sort);
      table_update(OP_INSERT, 16'(table_seq_model), chan_vector[1][2], sort);
      wait_dispatch(item);
      check(item.channel == 1 && upd_valid[0] && upd_req[0].update_seq == number_a0,
            "channel B served while channel A holds its request");

      // a second message for A waits, and so does B's message behind it
      number_a1 = 16'(table_seq_model);
      number_b1 = 16'(table_seq_model + 1);
      fork
        begin
          table_update(OP_DELETE, number_a1, chan_vector[0][3], sort);
          table_update(OP_DELETE, number_b1, chan_vector[1][3], sort);
        end
      join_none
      repeat (200) step();
      check(dispatch_queue.size() == 0 && upd_valid == 2'b01 &&
            upd_req[0].update_seq == number_a0,
            "message behind a second request for a busy channel waits");
      ready_mode = '{READY_RANDOM, READY_ALWAYS};
      for (int n = 0; n < 3; n++) begin
        wait_dispatch(item);
        first.push_back(item);
      end
      begin
        int a1 = -1, b1 = -1;
        for (int n = 0; n < 3; n++) begin
          if (first[n].req.update_seq == number_a1 && first[n].channel == 0) a1 = n;
          if (first[n].req.update_seq == number_b1 && first[n].channel == 1) b1 = n;
        end
        check(first[0].req.update_seq == number_a0 && a1 > 0 && b1 > 0,
              "A's first request taken first, then A's second and B's second");
      end
      wait_acks_drained();

      // register messages wait for the earlier table messages
      ready_mode = '{READY_STUCK, READY_ALWAYS};
      table_update(OP_INSERT, 16'(table_seq_model), chan_vector[0][4], sort);
      tag = tag_counter + 16'd1;
      fork
        begin
          logic [15:0] sent_tag;
          reg_write(16'h0001, 32'h5EC0_0001);
          reg_read_send(16'h0001, sent_tag);
        end
      join_none
      repeat (200) step();
      check(reg_queue.size() == 0 && upd_valid[0], "register messages wait behind a held table message");
      bucket_cycle = cycle;
      ready_mode = '{READY_RANDOM, READY_ALWAYS};
      wait_dispatch(item);
      reg_read_collect(16'h0001, tag, data);
      check(data == 32'h5EC0_0001 && item.cycle >= bucket_cycle,
            "register write and read handled after the table message was taken");

      // fill_line images are held per channel
      begin
        logic [BUCKET_W-1:0] image_a0;
        logic [BUCKET_W-1:0] image_a1;
        logic [BUCKET_W-1:0] image_b;
        image_a0 = random_image();
        image_a1 = random_image();
        image_b  = random_image();
        ready_mode = '{READY_STUCK, READY_ALWAYS};
        table_fill(16'(table_seq_model), chan_vector[0][5], image_a0, sort);
        table_fill(16'(table_seq_model), chan_vector[1][5], image_b, sort);
        wait_dispatch(item);
        check(item.channel == 1 && item.image == bucket_t'(image_b) &&
              upd_valid[0] && rows_read[0] == 8'hFF && row_image[0] == bucket_t'(image_a0),
              "channel B's image passes while A's is held intact");
        fork
          table_fill(16'(table_seq_model), chan_vector[0][4], image_a1, sort);
        join_none
        repeat (200) step();
        check(rows_read[0] == 8'hFF && row_image[0] == bucket_t'(image_a0) &&
              dispatch_queue.size() == 0,
              "a second image for a busy channel waits and leaves the first intact");
        ready_mode = '{READY_RANDOM, READY_ALWAYS};
        wait_dispatch(item);
        check(item.channel == 0 && item.image == bucket_t'(image_a0), "channel A's first image");
        wait_dispatch(item);
        check(item.channel == 0 && item.image == bucket_t'(image_a1), "channel A's second image");
      end
      check(both_valid > 0, "both channels held a request in one cycle");
      ready_mode = '{READY_RANDOM, READY_RANDOM};
      wait_acks_drained();
    end

    // -------------------------------------------------------------------
    // Message rate with ready channels and back-to-back words
    // -------------------------------------------------------------------
    begin
      int gaps_fill [$];
      int gaps_update [$];
      ready_mode = '{READY_ALWAYS, READY_ALWAYS};
      fork
        for (int n = 0; n < 6; n++)
          table_fill(16'(table_seq_model), chan_vector[n % 2][n / 2], random_image(), sort);
      join_none
      for (int n = 0; n < 6; n++) begin
        wait_dispatch(item);
        gaps_fill.push_back(item.cycle);
      end
      fork
        for (int n = 0; n < 6; n++)
          table_update(OP_INSERT, 16'(table_seq_model), chan_vector[n % 2][n / 2], sort);
      join_none
      for (int n = 0; n < 6; n++) begin
        wait_dispatch(item);
        gaps_update.push_back(item.cycle);
      end
      check(gaps_fill[5] - gaps_fill[1] == 4 * 17,
            $sformatf("fill_line replies taken every 17 cycles (%0d over 4)", gaps_fill[5] - gaps_fill[1]));
      check(gaps_update[5] - gaps_update[1] == 4 * 7,
            $sformatf("updates taken every 7 cycles (%0d over 4)", gaps_update[5] - gaps_update[1]));
      ready_mode = '{READY_RANDOM, READY_RANDOM};
      wait_acks_drained();
    end

    // -------------------------------------------------------------------
    // Event counts of the table messages so far
    // -------------------------------------------------------------------
    repeat (2 * EVENT_COUNT) step();
    expect_reg(16'h0400, 32'(sent_updates), "UPDATE counter");
    expect_reg(16'h0401, 32'(sent_replies), "REPLY counter");
    expect_reg(16'h0402, 32'(sent_malformed), "MALFORMED counter");
    expect_reg(16'h0404, 32'(sent_gaps), "gap counter");
    expect_reg(16'h0405, 32'(sent_repeats), "repeat counter");

    // -------------------------------------------------------------------
    // Status and acknowledgements of result HOST
    // -------------------------------------------------------------------
    link_up <= 1'b1;
    wait_status(word, index);
    check(word[127:120] == MSG_STATUS && word[87:72] == {8'h5A, 1'b0, 2'b00, 2'b00, 2'b11, 1'b1},
          $sformatf("STATUS at link-up %h", word));
    reg_write(16'h0003, 32'h3);
    wait_status(word, index);
    check(word[127:120] == MSG_STATUS && word[76:75] == 2'b11, "STATUS after table loaded");
    check(table_loaded == 2'b11, "table_loaded output");
    check(reloaded_pulses[0] == 1 && reloaded_pulses[1] == 1, "one table_reloaded pulse per channel");

    // the loss and a HOST acknowledgement arrive in one cycle
    begin
      logic [15:0] number;
      result_t     result;
      int          ack_at;
      number      = 16'(table_seq_model);
      ack_hold    = '{1'b0, 1'b1};
      host_result = '{1'b0, 1'b1};
      table_update(OP_INSERT, number, chan_vector[1][0], sort);
      while (owed[1].size() == 0) step();
      ack_fast[1] = 1'b1;
      ack_hold[1] = 1'b0;
      @(posedge clk);
      #1;
      sdram_lost <= 2'b10;
      wait_status(word, index);
      check(word[127:120] == MSG_STATUS && word[78:75] == 4'b1001,
            $sformatf("STATUS after contents lost %h", word[87:72]));
      wait_acks_drained();
      ack_at = ack_index_of(number, result);
      check(ack_at > index && result == RES_HOST,
            $sformatf("HOST acknowledgement after the loss STATUS (%0d, %0d)", index, ack_at));
      host_result = '{1'b0, 1'b0};
      ack_fast    = '{1'b0, 1'b0};
    end
    check(table_loaded == 2'b01, "table_loaded cleared on contents lost");
    expect_reg(16'h0003, 32'h9, "table loaded and contents lost register");
    reg_write(16'h0003, 32'h3);
    expect_reg(16'h0003, 32'h3, "reload accepted while the lost status is still high");
    wait_status(word, index);
    sdram_lost <= 2'b00;

    // a HOST acknowledgement offered one cycle after the loss
    begin
      logic [15:0] number;
      result_t     result;
      int          ack_at;
      number      = 16'(table_seq_model);
      ack_hold    = '{1'b1, 1'b0};
      host_result = '{1'b1, 1'b0};
      table_update(OP_DELETE, number, chan_vector[0][0], sort);
      while (owed[0].size() == 0) step();
      ack_fast[0] = 1'b1;
      ack_hold[0] = 1'b0;
      sdram_lost  <= 2'b01;
      wait_status(word, index);
      check(word[77] == 1'b1, $sformatf("STATUS reports channel A lost %h", word[87:72]));
      wait_acks_drained();
      ack_at = ack_index_of(number, result);
      check(ack_at > index && result == RES_HOST,
            $sformatf("HOST acknowledgement one cycle after the loss follows its STATUS (%0d, %0d)",
                      index, ack_at));
      host_result = '{1'b0, 1'b0};
      ack_fast    = '{1'b0, 1'b0};
    end

    // link down: HOST acknowledgements dropped here, others sent on
    begin
      logic [15:0] host_number;
      logic [15:0] done_number;
      result_t     result;
      int          ack_at;
      int          status_at;
      link_up     <= 1'b0;
      repeat (5) step();
      host_number = 16'(table_seq_model);
      host_result = '{1'b1, 1'b0};
      table_update(OP_INSERT, host_number, chan_vector[0][1], sort);
      done_number = 16'(table_seq_model);
      table_update(OP_INSERT, done_number, chan_vector[1][1], sort);
      wait_acks_drained();
      host_result = '{1'b0, 1'b0};
      check(ack_index_of(host_number, result) == -1, "HOST acknowledgement not sent while the link is down");
      check(ack_index_of(done_number, result) != -1, "other acknowledgements flow while the link is down");
      reg_write(16'h0003, 32'h3);
      repeat (20) step();
      status_queue.delete();
      status_index.delete();
      sdram_lost <= 2'b00;
      link_up    <= 1'b1;
      table_update(OP_INSERT, host_number, chan_vector[0][1], sort);
      check(sort == REPEAT, "model sorts the dropped HOST number as a repeat");
      wait_status(word, status_at);
      wait_acks_drained();
      ack_at = ack_index_of(host_number, result);
      check(ack_at > status_at && result == RES_HOST && ack_errors == 0,
            "repeat of the dropped HOST message acknowledged after the link-up STATUS");
    end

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
    expect_reg(16'h0030, 32'h1111_0002, "prefix data word 0 read-back");
    expect_reg(16'h0032, 32'h0000_00C2, "prefix data word 2 read-back, bits above the width zero");
    expect_reg(16'h0033, 32'h0, "prefix data word beyond the width reads zero");
    expect_reg(16'h0029, 32'h0, "prefix command idle after the writes");
    foreach (unlisted[n])
      expect_reg(unlisted[n], 32'h0, $sformatf("write-only or unlisted %h reads zero", unlisted[n]));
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
      for (int b = UNIT_EVENTS; b < EVENT_COUNT; b++) begin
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
    expect_reg(16'h0400 + 16'(UNIT_EVENTS), 32'h0, "counter cleared");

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

      // Undefined codes, with an address and length that a read, erase or
      // program would accept. A read before each clears the refused bit.
      begin
        logic [31:0] codes [$] = '{32'd0, 32'd4, 32'd5, 32'd6, 32'd7, 32'd8, 32'd9, 32'h101,
                                   32'h8000_0002, 32'hFFFF_FFFF};
        foreach (codes[n]) begin
          int          selects;
          logic [31:0] refusals;
          reg_write(16'h0040, 32'(SHIPPED_OFFSET) + 32'h1_0000);
          reg_write(16'h0041, 32'd4);
          reg_write(16'h0042, 32'd1);
          polls = 0;
          do begin reg_read(16'h0043, data); polls++; end while (data[0] && polls < 5000);
          reg_write(16'h0041, 32'd16);
          repeat (2 * EVENT_COUNT) step();
          reg_read(16'h0403, refusals);
          selects = flash_selects;
          reg_write(16'h0042, codes[n]);
          repeat (20) step();
          reg_read(16'h0043, data);
          check(data[2] == 1'b1 && data[0] == 1'b0,
                $sformatf("FLASH_COMMAND %h refused: FLASH_STATUS %h", codes[n], data));
          // an accepted operation is let run out before the next code
          polls = 0;
          while (data[0] && polls < 5000) begin reg_read(16'h0043, data); polls++; end
          repeat (2 * EVENT_COUNT) step();
          check(flash_selects == selects,
                $sformatf("FLASH_COMMAND %h sent nothing to the flash: %0d commands framed",
                          codes[n], flash_selects - selects));
          expect_reg(16'h0403, refusals + 32'd1,
                     $sformatf("FLASH_COMMAND %h counted as refused", codes[n]));
        end
        check(flash.erase_log.size() == 1 && flash.program_log.size() == 1,
              $sformatf("no erase or program by an undefined code (%0d erases, %0d programs)",
                        flash.erase_log.size(), flash.program_log.size()));
      end
      check(flash.violations == 0, $sformatf("flash protocol violations %0d", flash.violations));
    end
    tx_stall_enable = 1'b1;

    // -------------------------------------------------------------------
    // Reset in mid-traffic, then an access in the first cycle after it
    // -------------------------------------------------------------------
    begin
      hdr_update_t header;
      logic [15:0] cut_number;
      int          earlier;
      ready_mode = '{READY_STUCK, READY_RANDOM};
      cut_number = 16'(table_seq_model);
      table_update(OP_INSERT, cut_number, chan_vector[0][2], sort);
      repeat (10) step();
      check(upd_valid[0], "request held before the reset");
      header        = '0;
      header.kind   = MSG_UPDATE;
      header.length = 16'd48;
      header.op     = OP_INSERT;
      header.seq    = 16'(table_seq_model);
      send_word(header, 1'b0);
      send_word('1, 1'b0);
      rst         <= 1'b1;
      model_clear  = 1'b1;
      step();
      step();
      check(!ctl_rx_ready && upd_valid == 2'b00 && !ctl_tx_valid && ack_ready == 2'b00,
            "ports idle in mid-traffic reset");
      dispatch_queue.delete();
      reg_queue.delete();
      ack_expect.delete();
      repeat_expect.delete();
      marks_reset();
      table_seq_model = 0;
      acks_taken      = applied_count;
      ready_mode      = '{READY_RANDOM, READY_RANDOM};
      rst         <= 1'b0;
      model_clear  = 1'b0;
      expect_reg(16'h0008, 32'd4789, "first access after reset sees defaults");
      expect_reg(16'h0003, 32'h0, "no loss reported after a clk_core reset alone");
      expect_reg(16'h000A, 32'h0, "TABLE_SEQ 0 after a clk_core reset");
      check(dispatch_queue.size() == 0, "held request and partial update discarded by reset");

      // Number 0 was applied before the reset and its mark is kept, so it
      // is a repeat now. It was dispatched under the rule before the marks.
      earlier = repeats_seen;
      table_update(OP_DELETE, 16'd0, 3, sort);
      check(sort == REPEAT, "model sorts number 0, applied before the reset, as a repeat");
      repeat (200) step();
      check_replaced(dispatch_queue.size() == 1 && dispatch_queue[0].req.update_seq == 16'd0,
                     "dispatch after reset");
      wait_acks_drained();
      check(repeats_seen == earlier + 1 && repeat_expect.size() == 0 && ack_errors == 0 &&
            dispatch_queue.size() == 0,
            "repeat after reset answered without waiting for messages lost in it");

      // the host moves TABLE_SEQ back to the message cut by the reset
      reg_write(16'h000A, 32'(cut_number));
      table_update(OP_INSERT, cut_number, chan_vector[0][2], sort);
      check(sort == NEXT, "model sorts the message cut by the reset as next");
      wait_dispatch(item);
      check(item.channel == int'(vector_chan[chan_vector[0][2]]) && item.req.update_seq == cut_number,
            "message cut by the reset applied again");
      table_update(OP_INSERT, cut_number, chan_vector[0][2], sort);
      wait_acks_drained();
      check(sort == REPEAT && repeats_seen == earlier + 2 && ack_errors == 0 &&
            dispatch_queue.size() == 0, "its copy after the second application repeated");
    end

    // a loss still pending across a clk_core reset is reported after it
    sdram_lost <= 2'b01;
    rst        <= 1'b1;
    repeat (3) step();
    rst        <= 1'b0;
    repeat (12) step();
    expect_reg(16'h0003, 32'h4, "pending loss reported after a clk_core reset");
    sdram_lost <= 2'b00;

    // -------------------------------------------------------------------
    // Run-wide checks
    // -------------------------------------------------------------------
    wait_acks_drained();
    check(ack_errors == 0, $sformatf("every UPDATE_ACK expected, %0d errors", ack_errors));
    check(ack_expect.size() == 0 && repeat_expect.size() == 0,
          $sformatf("no acknowledgement missing (%0d, %0d)", ack_expect.size(), repeat_expect.size()));
    check(result_collisions == 0, "no result RAM write during a repeat's read");
    check(expected_failures == 3, $sformatf("%0d checks of the rule before the marks fail as expected",
                                            expected_failures));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
