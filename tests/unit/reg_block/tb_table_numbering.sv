// ---------------------------------------------------------------------------
// tb_table_numbering.sv : table-message numbers and applied marks
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_table_numbering;
  import vnet_pkg::*;

  localparam int EVENT_COUNT = 8;
  localparam int UNIT_EVENTS = 6;
  localparam int VECTORS     = 48;
  localparam int WINDOW      = 4096;

  localparam logic [15:0] A_TABLE_SEQ = 16'h000A;
  localparam logic [15:0] A_COUNTER   = 16'h0400;

  // =========================================================================
  // Clock, reset and device under test
  // =========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5.555 clk = ~clk;

  fword_t                 ctl_rx_data;
  logic                   ctl_rx_valid;
  logic                   ctl_rx_ready;
  fword_t                 ctl_tx_data;
  logic                   ctl_tx_valid;
  logic                   ctl_tx_ready;
  logic [1:0]             upd_valid;
  logic [1:0]             upd_ready;
  chan_req_t [1:0]        upd_req;
  logic [1:0][2:0]        upd_row;
  logic [1:0][SLOT_W/2-1:0] upd_row_data;
  logic [1:0]             ack_valid;
  logic [1:0]             ack_ready;
  logic [1:0][15:0]       ack_seq;
  result_t [1:0]          ack_result;
  logic [1:0]             nh_rd_port;
  logic [47:0]            nh_rd_mac;
  logic                   pfx_wr_valid;
  logic [11:0]            pfx_wr_addr;
  logic [63:0]            pfx_wr_data;
  logic [3:0][47:0]       port_mac;
  logic [31:0]            underlay_ipv4;
  logic [127:0]           underlay_ipv6;
  logic [15:0]            vxlan_port;
  logic [15:0]            hold_bound_us;
  logic [1:0]             table_loaded;
  logic [1:0]             table_reloaded;
  logic                   link_up;
  logic [8:0]             reset_request;
  logic [3:0]             phy_reset;
  logic                   led_user;
  logic                   mdc, mdio_out, mdio_oe;
  logic                   flash_sck, flash_cs_n, flash_mosi;
  logic [UNIT_EVENTS-1:0] events;

  // one driver variable a channel, so the two drivers never share a vector
  logic                   ack_valid_drive [2];
  logic [15:0]            ack_seq_drive [2];
  result_t                ack_result_drive [2];

  for (genvar c = 0; c < 2; c++) begin : g_ack
    assign ack_valid[c]  = ack_valid_drive[c];
    assign ack_seq[c]    = ack_seq_drive[c];
    assign ack_result[c] = ack_result_drive[c];
  end

  reg_block #(
    .EVENT_COUNT (EVENT_COUNT)
  ) dut (
    .clk, .rst,
    .ctl_rx_data, .ctl_rx_valid, .ctl_rx_ready,
    .ctl_tx_data, .ctl_tx_valid, .ctl_tx_ready,
    .upd_valid, .upd_ready, .upd_req, .upd_row, .upd_row_data,
    .ack_valid, .ack_ready, .ack_seq, .ack_result,
    .nh_rd_en(1'b0), .nh_rd_addr('0), .nh_rd_port, .nh_rd_mac,
    .pfx_wr_valid, .pfx_wr_ready(1'b1), .pfx_wr_addr, .pfx_wr_data,
    .port_mac, .underlay_ipv4, .underlay_ipv6, .vxlan_port, .hold_bound_us,
    .table_loaded, .table_reloaded,
    .link_up, .sdram_ready(2'b11), .sdram_lost(2'b00), .board_status(8'h0F),
    .reset_request, .phy_reset, .led_user,
    .mdc, .mdio_out, .mdio_oe, .mdio_in(mdio_out),
    .flash_sck, .flash_cs_n, .flash_mosi, .flash_miso(1'b1),
    .count_events({(EVENT_COUNT - UNIT_EVENTS)'(0), events}), .events
  );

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

  // =========================================================================
  // Numbering model
  // =========================================================================
  // Each number index keeps the number applied there last, whether its
  // acknowledgement has been taken from the channel, and its result. A
  // message is marked when its own number holds the index. A clk_core reset
  // forgets the numbers whose acknowledgement was never taken, so they can
  // be applied again.

  typedef enum { NEXT, GAP, LATE, REPEAT } sort_t;

  typedef struct {
    logic [15:0] seq;
    op_t         op;
    key_t        key;
    bit          fill;
    bucket_t     image;
  } expect_t;

  typedef struct {
    logic [15:0] seq;
    result_t     result;
  } ack_t;

  typedef struct {
    logic [15:0] seq;
    int          ahead;    // applications sorted ahead of the repeat
  } repeat_t;

  int          table_seq_model = 0;
  bit          mark_valid  [WINDOW];
  bit          mark_done   [WINDOW];
  logic [15:0] mark_number [WINDOW];
  result_t     mark_result [WINDOW];
  int          vector_of   [int];

  expect_t     expect_dispatch [2][$];
  ack_t        ack_expect [$];
  repeat_t     repeat_expect [$];
  int          take_of [int];
  bit          unsent [int];
  int          applications = 0;

  int          sorted_gap      = 0;
  int          sorted_repeat   = 0;
  int          applied_updates = 0;
  int          applied_replies = 0;
  int          ack_errors      = 0;
  int          dispatch_errors = 0;
  int          acks_seen       = 0;
  int          repeats_seen    = 0;
  int          dispatches      = 0;
  int          sending         = 0;

  function automatic bit marked(logic [15:0] number);
    return mark_valid[number[11:0]] && mark_number[number[11:0]] == number;
  endfunction

  function automatic sort_t sort_message(logic [15:0] number, int channel, op_t op, key_t key,
                                         bit fill, bucket_t image);
    logic [15:0] distance;
    distance = number - 16'(table_seq_model);
    if (distance != 16'd0 && distance < 16'd32768) begin
      sorted_gap++;
      return GAP;
    end
    if (distance == 16'd0) table_seq_model = (table_seq_model + 1) % 65536;
    if (marked(number)) begin
      sorted_repeat++;
      repeat_expect.push_back('{seq: number, ahead: applications});
      return REPEAT;
    end

    mark_valid[number[11:0]]  = 1'b1;
    mark_done[number[11:0]]   = 1'b0;
    mark_number[number[11:0]] = number;
    expect_dispatch[channel].push_back('{seq: number, op: op, key: key, fill: fill, image: image});
    take_of[int'(number)] = applications;
    unsent[applications]  = 1'b1;
    applications++;
    if (op == OP_REFILL) applied_replies++;
    else                 applied_updates++;
    return (distance == 16'd0) ? NEXT : LATE;
  endfunction

  task automatic model_reset();
    for (int i = 0; i < WINDOW; i++)
      if (mark_valid[i] && !mark_done[i]) mark_valid[i] = 1'b0;
    expect_dispatch[0].delete();
    expect_dispatch[1].delete();
    ack_expect.delete();
    repeat_expect.delete();
    unsent.delete();
    table_seq_model = 0;
  endtask

  // =========================================================================
  // Transmit side
  // =========================================================================

  logic [127:0] reg_queue [$];
  bit           tx_stall_enable = 1'b1;

  function automatic void check_ack(hdr_ack_t ack);
    logic [11:0] index;
    int          oldest;
    index = ack.seq[11:0];
    if (ack_expect.size() != 0 && ack_expect[0].seq == ack.seq &&
        ack_expect[0].result == ack.result) begin
      void'(ack_expect.pop_front());
      if (take_of.exists(int'(ack.seq))) unsent.delete(take_of[int'(ack.seq)]);
      acks_seen++;
    end else if (repeat_expect.size() != 0 && repeat_expect[0].seq == ack.seq) begin
      if (!(mark_valid[index] && mark_number[index] == ack.seq && mark_done[index]) ||
          mark_result[index] != ack.result) begin
        ack_errors++;
        $display("FAIL %0t: repeat %h acknowledged with result %0d, first application gave %0d%s",
                 $time, ack.seq, ack.result, mark_result[index],
                 mark_done[index] ? "" : " (not yet acknowledged by its channel)");
      end
      if (unsent.first(oldest) != 0 && oldest < repeat_expect[0].ahead) begin
        ack_errors++;
        $display("FAIL %0t: repeat %h acknowledged before application %0d taken ahead of it",
                 $time, ack.seq, oldest);
      end
      void'(repeat_expect.pop_front());
      repeats_seen++;
    end else begin
      ack_errors++;
      $display("FAIL %0t: unexpected UPDATE_ACK %h result %0d (next %0s, repeat %0s)", $time,
               ack.seq, ack.result,
               ack_expect.size() != 0 ? $sformatf("%h", ack_expect[0].seq) : "none",
               repeat_expect.size() != 0 ? $sformatf("%h", repeat_expect[0].seq) : "none");
    end
  endfunction

  always @(posedge clk) begin
    if (ctl_tx_valid && ctl_tx_ready) begin
      case (msg_type_t'(ctl_tx_data.data[127:120]))
        MSG_REG_DATA:   reg_queue.push_back(ctl_tx_data.data);
        MSG_UPDATE_ACK: check_ack(hdr_ack_t'(ctl_tx_data.data));
        MSG_STATUS:     begin end
        default: begin
          ack_errors++;
          $display("FAIL %0t: transmit type %h", $time, ctl_tx_data.data[127:120]);
        end
      endcase
    end
    ctl_tx_ready <= #1 tx_stall_enable ? ($urandom_range(0, 3) != 0) : 1'b1;
  end

  // =========================================================================
  // Channel models
  // =========================================================================
  // Each channel checks every request against the messages that the model
  // expects it to apply, and acknowledges in order after random delays. The
  // result rotates with every application, so a message applied twice would
  // not give its first result again.

  typedef enum { READY_RANDOM, READY_STUCK, READY_ALWAYS } ready_mode_t;

  ack_t        owed [2][$];
  ready_mode_t ready_mode [2]  = '{READY_RANDOM, READY_RANDOM};
  bit          ack_hold [2]    = '{1'b0, 1'b0};
  bit          ack_fast [2]    = '{1'b0, 1'b0};
  bit          offering [2]    = '{1'b0, 1'b0};
  int          applied_on [2]  = '{0, 0};
  bit          model_clear     = 1'b0;
  result_t     rotation [3]    = '{RES_DONE, RES_FULL, RES_NOT_FOUND};

  function automatic void take_request(int channel, chan_req_t req, bucket_t image);
    expect_t wanted;
    dispatches++;
    if (expect_dispatch[channel].size() == 0) begin
      dispatch_errors++;
      $display("FAIL %0t: channel %0d given %h op %0d, which the rule does not apply", $time,
               channel, req.update_seq, req.op);
    end else begin
      wanted = expect_dispatch[channel].pop_front();
      if (req.update_seq != wanted.seq || req.op != wanted.op || req.key != wanted.key ||
          req.reply.fill_line != wanted.fill || (wanted.fill && image != wanted.image)) begin
        dispatch_errors++;
        $display("FAIL %0t: channel %0d given %h op %0d%s, expected %h op %0d", $time, channel,
                 req.update_seq, req.op, (wanted.fill && image != wanted.image) ? " with another image" : "",
                 wanted.seq, wanted.op);
      end
    end
    owed[channel].push_back('{seq: req.update_seq,
                              result: rotation[(applied_on[channel] + channel) % 3]});
    applied_on[channel]++;
  endfunction

  function automatic void take_ack(ack_t taken);
    logic [11:0] index;
    index = taken.seq[11:0];
    if (mark_valid[index] && mark_number[index] == taken.seq) begin
      mark_done[index]   = 1'b1;
      mark_result[index] = taken.result;
    end
    ack_expect.push_back(taken);
  endfunction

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

  // Delayed assignments take whole variables, because an index inside a
  // loop is not reliably evaluated when the assignment is scheduled.
  always @(posedge clk) begin
    logic        valid_next [2];
    logic [15:0] seq_next [2];
    result_t     result_next [2];
    logic [1:0]  ready_next;
    for (int c = 0; c < 2; c++) begin
      valid_next[c]  = ack_valid_drive[c];
      seq_next[c]    = ack_seq_drive[c];
      result_next[c] = ack_result_drive[c];
      if (model_clear) begin
        owed[c].delete();
        offering[c]   = 1'b0;
        valid_next[c] = 1'b0;
      end else begin
        if (upd_valid[c] && upd_ready[c]) take_request(c, upd_req[c], row_image[c]);
        if (ack_valid[c] && ack_ready[c]) begin
          take_ack(owed[c].pop_front());
          offering[c] = 1'b0;
        end
        if (!offering[c] && !ack_hold[c] && owed[c].size() != 0 &&
            (ack_fast[c] || $urandom_range(0, 3) == 0)) begin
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
    ack_valid_drive  <= #1 valid_next;
    ack_seq_drive    <= #1 seq_next;
    ack_result_drive <= #1 result_next;
    upd_ready        <= #1 ready_next;
  end

  // =========================================================================
  // Message drivers
  // =========================================================================

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic send_word(logic [127:0] data, bit last);
    ctl_rx_data.data  <= data;
    ctl_rx_data.last  <= last;
    ctl_rx_data.error <= 1'b0;
    ctl_rx_data.empty <= '0;
    ctl_rx_valid      <= 1'b1;
    do @(negedge clk); while (!ctl_rx_ready);
    @(posedge clk);
    #1;
    ctl_rx_valid <= 1'b0;
  endtask

  logic [15:0] tag_counter = 16'h2000;

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    hdr_reg_t header;
    header      = '0;
    header.kind = MSG_REG_WRITE;
    header.addr = addr;
    header.data = data;
    if (addr == A_TABLE_SEQ) table_seq_model = int'(data[15:0]);
    send_word(header, 1'b1);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    hdr_reg_t header;
    hdr_reg_t answer;
    int       waited = 0;
    tag_counter++;
    header      = '0;
    header.kind = MSG_REG_READ;
    header.addr = addr;
    header.tag  = tag_counter;
    send_word(header, 1'b1);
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
    if (answer.addr != addr || answer.tag != tag_counter)
      check(1'b0, $sformatf("REG_DATA for %h carries address %h tag %h", addr, answer.addr,
                            answer.tag));
    data = answer.data;
  endtask

  task automatic expect_reg(logic [15:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    check(data == expected, $sformatf("%s: read %h expected %h", what, data, expected));
  endtask

  // =========================================================================
  // Test vectors and table messages
  // =========================================================================

  logic [159:0]            vector_key    [VECTORS];
  logic                    vector_chan   [VECTORS];
  logic [BUCKET_IDX_W-1:0] vector_bucket [VECTORS];
  int                      chan_vector   [2][$];

  task automatic load_vectors();
    int    file;
    int    count;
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
    if (chan_vector[0].size() < 4 || chan_vector[1].size() < 4)
      $fatal(1, "too few keys of one channel");
  endtask

  // Updates rotate through the four ops, and every fourth number is a reply.
  // A number sent again keeps the key, kind and image of its first copy.
  logic [BUCKET_W-1:0] image_of [int];

  function automatic logic [BUCKET_W-1:0] random_image();
    logic [BUCKET_W-1:0] image;
    for (int w = 0; w < BUCKET_W / 32; w++) image[32 * w +: 32] = $urandom;
    return image;
  endfunction

  task automatic table_message(logic [15:0] number, int vector, output sort_t sort,
                               input bit fill = 1'b0);
    op_t                 op;
    bit                  reply;
    hdr_update_t         update;
    hdr_reply_t          answer;
    logic [383:0]        entry;
    logic [BUCKET_W-1:0] image;

    if (vector_of.exists(int'(number))) vector = vector_of[int'(number)];
    else                                vector_of[int'(number)] = vector;
    if (fill && !image_of.exists(int'(number))) image_of[int'(number)] = random_image();
    fill  = image_of.exists(int'(number));
    image = '0;
    if (fill) image = image_of[int'(number)];
    reply = fill || number[1:0] == 2'd3;
    case (number[3:2])
      2'd0:    op = OP_INSERT;
      2'd1:    op = OP_DELETE;
      2'd2:    op = OP_SET_OVF;
      default: op = OP_CLEAR_OVF;
    endcase
    if (reply) op = OP_REFILL;
    sort  = sort_message(number, int'(vector_chan[vector]), op, key_t'(vector_key[vector]), fill,
                         bucket_t'(image));
    entry = {vector_key[vector], 112'(number), 16'(vector), 32'h8000_0000, 64'd0};

    sending++;
    if (reply) begin
      answer                 = '0;
      answer.kind            = MSG_REPLY;
      answer.length          = fill ? 16'd208 : 16'd48;
      answer.entry           = 8'(vector);
      answer.gen             = number[7:0];
      answer.flags.fill_line = fill;
      answer.seq             = number;
      send_word(answer, 1'b0);
    end else begin
      update        = '0;
      update.kind   = MSG_UPDATE;
      update.length = 16'd48;
      update.op     = op;
      update.seq    = number;
      send_word(update, 1'b0);
    end
    send_word(entry[383:256], 1'b0);
    send_word(entry[255:128], 1'b0);
    send_word(entry[127:0], !fill);
    if (fill)
      for (int w = 0; w < 10; w++) send_word(image[BUCKET_W - 1 - 128 * w -: 128], w == 9);
    sending--;
  endtask

  function automatic string sort_name(sort_t sort);
    case (sort)
      NEXT:    return "next";
      GAP:     return "gap";
      LATE:    return "late";
      default: return "repeat";
    endcase
  endfunction

  // a message whose sort the case relies on
  task automatic send_as(logic [15:0] number, int vector, sort_t wanted, string what,
                         bit fill = 1'b0);
    sort_t sort;
    table_message(number, vector, sort, fill);
    if (sort != wanted)
      check(1'b0, $sformatf("%s: model sorts %h as %s, not %s", what, number, sort_name(sort),
                            sort_name(wanted)));
  endtask

  function automatic int vector_in(int channel, int n);
    return chan_vector[channel][n % chan_vector[channel].size()];
  endfunction

  // =========================================================================
  // Cases
  // =========================================================================
  // A case passes when every request, acknowledgement and repeat that it
  // caused matched the model and nothing was left owed at its end.

  string case_name;
  int    case_ack_errors;
  int    case_dispatch_errors;
  int    case_dispatches;
  int    case_acks;
  int    case_repeats;

  task automatic case_begin(string name);
    case_name            = name;
    case_ack_errors      = ack_errors;
    case_dispatch_errors = dispatch_errors;
    case_dispatches      = dispatches;
    case_acks            = acks_seen;
    case_repeats         = repeats_seen;
  endtask

  function automatic bit idle();
    return sending == 0 && expect_dispatch[0].size() == 0 && expect_dispatch[1].size() == 0 &&
           owed[0].size() == 0 && owed[1].size() == 0 && ack_expect.size() == 0 &&
           repeat_expect.size() == 0 && unsent.size() == 0;
  endfunction

  // Waits for the case to drain. A case that does not drain is failed and
  // its expectations are dropped, so the next case starts from a clean
  // model.
  task automatic settle(int limit = 20000);
    int waited = 0;
    while (!idle() && waited < limit) begin
      step();
      waited++;
    end
    repeat (30) step();
    if (!idle())
      $display("FAIL %0t: %s left %0d+%0d requests, %0d+%0d acknowledgements, %0d repeats owed",
               $time, case_name, expect_dispatch[0].size(), expect_dispatch[1].size(),
               unsent.size(), ack_expect.size(), repeat_expect.size());
    check(idle() && ack_errors == case_ack_errors && dispatch_errors == case_dispatch_errors,
          $sformatf("%s: %0d requests, %0d acknowledgements and %0d repeats as the rule gives",
                    case_name, dispatches - case_dispatches, acks_seen - case_acks,
                    repeats_seen - case_repeats));
    expect_dispatch[0].delete();
    expect_dispatch[1].delete();
    ack_expect.delete();
    repeat_expect.delete();
    unsent.delete();
  endtask

  // a bounded wait for the channel model to take every expected request
  task automatic wait_taken(int channel);
    int waited = 0;
    while (expect_dispatch[channel].size() != 0 && waited < 2000) begin
      step();
      waited++;
    end
  endtask

  task automatic expect_counts(int requests, int repeats, string what);
    check(dispatches - case_dispatches == requests && repeats_seen - case_repeats == repeats,
          $sformatf("%s: %0d requests and %0d repeat acknowledgements (expected %0d and %0d)",
                    case_name, dispatches - case_dispatches, repeats_seen - case_repeats,
                    requests, repeats));
    if (what != "") expect_reg(A_TABLE_SEQ, 32'(table_seq_model), {case_name, ": ", what});
  endtask

  task automatic core_reset();
    rst         <= 1'b1;
    model_clear  = 1'b1;
    step();
    step();
    check(!ctl_rx_ready && upd_valid == 2'b00 && ack_ready == 2'b00,
          {case_name, ": ports idle during the clk_core reset"});
    model_reset();
    ack_hold    = '{1'b0, 1'b0};
    ready_mode  = '{READY_RANDOM, READY_RANDOM};
    rst         <= 1'b0;
    model_clear  = 1'b0;
  endtask

  // =========================================================================
  // Tests
  // =========================================================================

  logic [31:0] data;
  logic [15:0] base;
  int          counted_gap;
  int          counted_repeat;
  int          counted_updates;
  int          counted_replies;

  initial begin
    ctl_rx_valid     = 1'b0;
    ctl_rx_data      = '0;
    ctl_tx_ready     = 1'b0;
    upd_ready        = '0;
    ack_valid_drive  = '{1'b0, 1'b0};
    ack_seq_drive    = '{16'd0, 16'd0};
    ack_result_drive = '{RES_DONE, RES_DONE};
    link_up          = 1'b1;
    for (int i = 0; i < WINDOW; i++) begin
      mark_valid[i] = 1'b0;
      mark_done[i]  = 1'b0;
    end
    load_vectors();
    repeat (5) step();
    rst <= 1'b0;
    step();

    // -------------------------------------------------------------------
    // TABLE_SEQ write, then next numbers across the 16-bit wrap
    // -------------------------------------------------------------------
    case_begin("next across the number wrap");
    expect_reg(A_TABLE_SEQ, 32'h0, "TABLE_SEQ at power-up");
    reg_write(A_TABLE_SEQ, 32'h0000_FFF0);
    expect_reg(A_TABLE_SEQ, 32'h0000_FFF0, "TABLE_SEQ written");
    for (int n = 0; n < 24; n++) send_as(16'hFFF0 + 16'(n), n, NEXT, case_name);
    settle();
    expect_counts(24, 0, "TABLE_SEQ wrapped to 8");

    case_begin("repeats across the number wrap");
    send_as(16'hFFFE, 0, REPEAT, case_name);
    send_as(16'hFFFF, 0, REPEAT, case_name);
    send_as(16'h0001, 0, REPEAT, case_name);
    settle();
    expect_counts(0, 3, "TABLE_SEQ kept by repeats");

    // -------------------------------------------------------------------
    // Gap: discarded, not acknowledged, and no mark left behind
    // -------------------------------------------------------------------
    case_begin("gap");
    send_as(16'h0009, 1, GAP, case_name);
    send_as(16'h8007, 2, GAP, case_name);
    repeat (300) step();
    check(dispatches == case_dispatches && acks_seen == case_acks && repeats_seen == case_repeats &&
          ack_errors == case_ack_errors, "gap: numbers +1 and +32,767 neither applied nor acknowledged");
    expect_reg(A_TABLE_SEQ, 32'h0000_0008, "gap: TABLE_SEQ kept");
    send_as(16'h0008, 3, NEXT, case_name);
    send_as(16'h0009, 1, NEXT, case_name);
    settle();
    expect_counts(2, 0, "TABLE_SEQ after the resend");

    // -------------------------------------------------------------------
    // Earlier with the mark clear: a late message, applied
    // -------------------------------------------------------------------
    case_begin("late message");
    reg_write(A_TABLE_SEQ, 32'h0000_0012);
    send_as(16'h000D, 4, LATE, case_name);
    send_as(16'h000F, 5, LATE, case_name);
    send_as(16'h000A, 6, LATE, case_name);
    settle();
    expect_counts(3, 0, "TABLE_SEQ kept by late messages");

    case_begin("repeat of a late message");
    send_as(16'h000D, 4, REPEAT, case_name);
    send_as(16'h000F, 5, REPEAT, case_name);
    send_as(16'h0012, 7, NEXT, case_name);
    send_as(16'h000B, 8, LATE, case_name);
    settle();
    expect_counts(2, 2, "TABLE_SEQ after the next number");

    // -------------------------------------------------------------------
    // Earlier with the mark set: acknowledged after every earlier message
    // -------------------------------------------------------------------
    case_begin("repeat waits for owed acknowledgements");
    ack_hold = '{1'b1, 1'b1};
    send_as(16'(table_seq_model), vector_in(0, 0), NEXT, case_name);
    send_as(16'(table_seq_model), vector_in(1, 0), NEXT, case_name);
    send_as(16'h0005, 0, REPEAT, case_name);
    repeat (300) step();
    check(repeats_seen == case_repeats && acks_seen == case_acks,
          {case_name, ": nothing acknowledged while both channels owe one"});
    ack_hold = '{1'b0, 1'b0};
    settle();
    expect_counts(2, 1, "");

    case_begin("repeat of a message in its channel");
    ack_hold = '{1'b1, 1'b0};
    base = 16'(table_seq_model);
    send_as(base, vector_in(0, 1), NEXT, case_name);
    wait_taken(0);
    send_as(base, vector_in(0, 1), REPEAT, case_name);
    repeat (300) step();
    check(dispatches == case_dispatches + 1 && acks_seen == case_acks &&
          repeats_seen == case_repeats, {case_name, ": copy neither applied nor acknowledged yet"});
    ack_hold = '{1'b0, 1'b0};
    settle();
    expect_counts(1, 1, "");

    // -------------------------------------------------------------------
    // Next with the mark set: TABLE_SEQ written back below applied numbers
    // -------------------------------------------------------------------
    case_begin("TABLE_SEQ written back over applied numbers");
    base = 16'(table_seq_model);
    reg_write(A_TABLE_SEQ, 32'(16'(base - 16'd3)));
    expect_reg(A_TABLE_SEQ, 32'(16'(base - 16'd3)), {case_name, ": TABLE_SEQ written"});
    for (int n = 3; n >= 1; n--) send_as(base - 16'(n), 0, REPEAT, case_name);
    settle();
    expect_counts(0, 3, "TABLE_SEQ advanced by each repeat");
    case_begin("next number after the write-back");
    send_as(base, 9, NEXT, case_name);
    settle();
    expect_counts(1, 0, "TABLE_SEQ");

    // The first copies are still owed when the copies arrive, so their
    // marks are not yet in the result RAM.
    case_begin("TABLE_SEQ written back over messages in their channels");
    ack_hold = '{1'b1, 1'b1};
    base = 16'(table_seq_model);
    send_as(base, vector_in(0, 4), NEXT, case_name);
    send_as(base + 16'd1, vector_in(1, 4), NEXT, case_name);
    wait_taken(0);
    wait_taken(1);
    reg_write(A_TABLE_SEQ, 32'(base));
    fork
      begin
        send_as(base, vector_in(0, 4), REPEAT, case_name);
        send_as(base + 16'd1, vector_in(1, 4), REPEAT, case_name);
      end
    join_none
    repeat (300) step();
    check(dispatches == case_dispatches + 2 && acks_seen == case_acks && repeats_seen == case_repeats,
          {case_name, ": copies neither applied nor acknowledged while the first ones are owed"});
    ack_hold = '{1'b0, 1'b0};
    settle();
    expect_counts(2, 2, "TABLE_SEQ past both copies");

    // -------------------------------------------------------------------
    // Edges of the earlier half
    // -------------------------------------------------------------------
    case_begin("distances 32,767 and 32,768");
    base = 16'(table_seq_model);
    reg_write(A_TABLE_SEQ, 32'(16'(base - 16'd1 + 16'd32768)));
    send_as(base - 16'd1, 0, REPEAT, case_name);
    send_as(base - 16'd1 + 16'd32768 + 16'd32767, 10, GAP, case_name);
    settle();
    expect_counts(0, 1, "TABLE_SEQ kept");
    reg_write(A_TABLE_SEQ, 32'(base));

    // -------------------------------------------------------------------
    // Run through the 4,096-number window
    // -------------------------------------------------------------------
    // Every index is reused by a number 4,096 above the one that marked it,
    // and that number must be applied as new.
    case_begin("4,400 numbers through the window");
    begin
      int requests;
      int repeats;
      requests = 0;
      repeats  = 0;
      for (int n = 0; n < 4400; n++) begin
        sort_t sort;
        table_message(16'(table_seq_model), $urandom_range(0, VECTORS - 1), sort);
        if (sort == NEXT) requests++;
        if (n % 400 == 399) begin
          table_message(16'(table_seq_model - 150), 0, sort);
          if (sort == REPEAT) repeats++;
        end
      end
      settle(200000);
      check(requests == 4400 && repeats == 11, $sformatf("%s: model sorted %0d next and %0d repeats",
                                                         case_name, requests, repeats));
      expect_counts(4400, 11, "TABLE_SEQ after the run");
    end

    case_begin("late message over an index marked 4,096 below");
    base = 16'(table_seq_model);
    check(marked(base - 16'd4096 + 16'd2) && marked(base - 16'd4096 + 16'd5),
          {case_name, ": indexes marked by the numbers 4,096 below"});
    reg_write(A_TABLE_SEQ, 32'(16'(base + 16'd8)));
    send_as(base + 16'd2, 11, LATE, case_name);
    send_as(base + 16'd7, 12, LATE, case_name);
    send_as(base + 16'd5, 13, LATE, case_name);
    settle();
    expect_counts(3, 0, "TABLE_SEQ kept");
    case_begin("repeat of a late message over the window");
    send_as(base + 16'd2, 11, REPEAT, case_name);
    send_as(base + 16'd8, 14, NEXT, case_name);
    send_as(base + 16'd7, 12, REPEAT, case_name);
    settle();
    expect_counts(1, 2, "TABLE_SEQ");

    // -------------------------------------------------------------------
    // fill_line replies sorted on the marks
    // -------------------------------------------------------------------
    // A repeat's image must wait for its channel's request register, which
    // still holds the image of an earlier reply.
    case_begin("fill_line replies next, repeated and late");
    base = 16'(table_seq_model);
    send_as(base, vector_in(0, 5), NEXT, case_name, 1'b1);
    settle();
    ready_mode = '{READY_STUCK, READY_RANDOM};
    send_as(base + 16'd1, vector_in(0, 6), NEXT, case_name, 1'b1);
    for (int waited = 0; waited < 200 && !upd_valid[0]; waited++) step();
    fork
      send_as(base, vector_in(0, 5), REPEAT, case_name);
    join_none
    repeat (300) step();
    check(upd_valid[0] && upd_req[0].update_seq == base + 16'd1 &&
          rows_read[0] == 8'hFF && row_image[0] == bucket_t'(image_of[int'(16'(base + 16'd1))]),
          {case_name, ": held reply keeps its image while a repeat of channel A waits"});
    ready_mode = '{READY_RANDOM, READY_RANDOM};
    settle();
    reg_write(A_TABLE_SEQ, 32'(16'(base + 16'd6)));
    send_as(base + 16'd4, vector_in(0, 7), LATE, case_name, 1'b1);
    send_as(base + 16'd3, vector_in(1, 7), LATE, case_name, 1'b1);
    send_as(base + 16'd2, vector_in(0, 8), LATE, case_name);
    send_as(base + 16'd5, vector_in(1, 8), LATE, case_name);
    send_as(base + 16'd6, vector_in(0, 9), NEXT, case_name, 1'b1);
    send_as(base + 16'd4, vector_in(0, 7), REPEAT, case_name);
    settle();
    expect_counts(7, 2, "TABLE_SEQ after the replies");

    // -------------------------------------------------------------------
    // Copy of a message taken while its acknowledgement is taken
    // -------------------------------------------------------------------
    // The copy's header is taken k cycles before the acknowledgement of its
    // first copy is offered, so the mark is read on both sides of its write.
    tx_stall_enable = 1'b0;
    ready_mode      = '{READY_ALWAYS, READY_ALWAYS};
    for (int k = 0; k < 14; k++) begin
      case_begin($sformatf("copy %0d cycles ahead of the first acknowledgement", k));
      ack_hold = '{1'b1, 1'b0};
      base = 16'(table_seq_model);
      send_as(base, vector_in(0, k), NEXT, case_name);
      wait_taken(0);
      fork
        send_as(base, vector_in(0, k), REPEAT, case_name);
      join_none
      do @(negedge clk); while (!(ctl_rx_valid && ctl_rx_ready));
      step();
      repeat (k) step();
      ack_fast[0] = 1'b1;
      ack_hold[0] = 1'b0;
      settle();
      ack_fast[0] = 1'b0;
      expect_counts(1, 1, "");
    end
    tx_stall_enable = 1'b1;
    ready_mode      = '{READY_RANDOM, READY_RANDOM};

    // -------------------------------------------------------------------
    // Event counters before the resets clear them
    // -------------------------------------------------------------------
    case_begin("event counters");
    repeat (4 * EVENT_COUNT) step();
    expect_reg(A_COUNTER + 16'd0, 32'(applied_updates), "UPDATE counter, next and late");
    expect_reg(A_COUNTER + 16'd1, 32'(applied_replies), "REPLY counter, next and late");
    expect_reg(A_COUNTER + 16'd4, 32'(sorted_gap), "TABLE_GAP counter");
    expect_reg(A_COUNTER + 16'd5, 32'(sorted_repeat), "TABLE_REPEAT counter");

    // -------------------------------------------------------------------
    // clk_core reset: marks and results kept, TABLE_SEQ back to 0
    // -------------------------------------------------------------------
    // X is cut in channel A and X + 2 in its request register, while X + 1
    // is acknowledged by channel B. The host then writes one past its newest
    // acknowledged number and sends X, X + 1 and X + 2 again.
    case_begin("messages cut by a clk_core reset");
    begin
      logic [15:0] cut;
      logic [15:0] older;
      cut   = 16'(table_seq_model);
      older = cut - 16'd60;
      check(marked(cut - 16'd4096) && marked(older), {case_name, ": indexes marked before"});
      ack_hold = '{1'b1, 1'b0};
      send_as(cut, vector_in(0, 2), NEXT, case_name);
      send_as(cut + 16'd1, vector_in(1, 2), NEXT, case_name);
      for (int waited = 0; waited < 2000 && (expect_dispatch[0].size() != 0 ||
           owed[1].size() != 0 || ack_expect.size() != 0); waited++)
        step();
      ready_mode[0] = READY_STUCK;
      send_as(cut + 16'd2, vector_in(0, 3), NEXT, case_name);
      repeat (20) step();
      check(upd_valid[0] && owed[0].size() == 1 && acks_seen == case_acks + 1,
            {case_name, ": X in channel A, X + 2 held, X + 1 acknowledged"});

      core_reset();
      expect_reg(A_TABLE_SEQ, 32'h0, {case_name, ": TABLE_SEQ 0 in the first access after it"});
      reg_write(A_TABLE_SEQ, 32'(16'(cut + 16'd2)));
      send_as(cut, vector_in(0, 2), LATE, case_name);
      send_as(cut + 16'd1, vector_in(1, 2), REPEAT, case_name);
      send_as(cut + 16'd2, vector_in(0, 3), NEXT, case_name);
      send_as(older, 0, REPEAT, case_name);
      settle();
      expect_counts(4, 2, "TABLE_SEQ after the resend");
    end

    case_begin("next number marked before a clk_core reset");
    begin
      logic [15:0] applied;
      applied = 16'(table_seq_model);
      send_as(applied, 15, NEXT, case_name);
      settle();
      core_reset();
      counted_gap     = sorted_gap;
      counted_repeat  = sorted_repeat;
      counted_updates = applied_updates;
      counted_replies = applied_replies;
      expect_reg(A_TABLE_SEQ, 32'h0, {case_name, ": TABLE_SEQ 0 after the reset"});
      reg_write(A_TABLE_SEQ, 32'(applied));
      send_as(applied, 15, REPEAT, case_name);
      send_as(applied + 16'd1, 16, NEXT, case_name);
      settle();
      expect_counts(2, 1, "TABLE_SEQ after the repeat and the next number");
    end

    case_begin("event counters after the resets");
    repeat (4 * EVENT_COUNT) step();
    expect_reg(A_COUNTER + 16'd0, 32'(applied_updates - counted_updates),
               "UPDATE counter since the last reset");
    expect_reg(A_COUNTER + 16'd1, 32'(applied_replies - counted_replies),
               "REPLY counter since the last reset");
    expect_reg(A_COUNTER + 16'd5, 32'(sorted_repeat - counted_repeat),
               "TABLE_REPEAT counter since the last reset");
    expect_reg(A_COUNTER + 16'd4, 32'(sorted_gap - counted_gap),
               "TABLE_GAP counter since the last reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL: time-out in case %s", case_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
