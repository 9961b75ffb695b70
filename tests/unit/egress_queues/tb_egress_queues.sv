// ---------------------------------------------------------------------------
// tb_egress_queues.sv : egress_queues unit testbench
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

module tb_egress_queues;
  import vnet_pkg::*;

  typedef fword_t words_t[$];

  logic   clk = 1'b0;
  logic   rst = 1'b1;
  logic   link_up = 1'b0;
  longint cycle = 0;

  always #5556 clk = ~clk;

  // =========================================================================
  // Device under test and its neighbours
  // =========================================================================

  logic         tunnel_valid, tunnel_ready;
  fword_t       tunnel_word;
  logic [1:0]   tunnel_port;
  logic         punt_rx_valid, punt_rx_ready;
  fword_t       punt_rx_word;
  logic         token_valid, token_ready;
  logic [7:0]   token_entry, token_gen;
  logic         answer_valid, answer_ready;
  fword_t       answer_word;
  logic         punt_sent_valid;
  logic [7:0]   punt_sent_entry, punt_sent_gen;
  logic         punt_idle;
  logic [3:0]   port_valid, port_ready;
  fword_t [3:0] port_word;
  logic         request_valid, request_ready, reg_valid, reg_ready;
  fword_t       request_word, reg_word;
  logic         inbound_valid, inbound_ready, out_exception_valid, out_exception_ready;
  fword_t       inbound_word, out_exception_word;
  logic         out_punt_valid, out_punt_ready;
  logic         query_valid, query_ready;
  fword_t       out_punt_word, query_word;
  logic         host_control_valid, host_control_ready, host_frame_valid, host_frame_ready;
  logic         host_punt_valid, host_punt_ready;
  fword_t       host_control_word, host_frame_word, host_punt_word;
  logic [6:0]   events;
  logic [1:0]   unused_side [8];

  egress_queues dut (.*);

  tb_source u_tunnel (.clk, .rst, .valid(tunnel_valid), .ready(tunnel_ready),
                      .word(tunnel_word), .side(tunnel_port));
  tb_source u_punt (.clk, .rst, .valid(punt_rx_valid), .ready(punt_rx_ready),
                    .word(punt_rx_word), .side(unused_side[0]));
  tb_source u_request (.clk, .rst, .valid(request_valid), .ready(request_ready),
                       .word(request_word), .side(unused_side[1]));
  tb_source u_reg (.clk, .rst, .valid(reg_valid), .ready(reg_ready),
                   .word(reg_word), .side(unused_side[2]));
  tb_source u_inbound (.clk, .rst, .valid(inbound_valid), .ready(inbound_ready),
                       .word(inbound_word), .side(unused_side[3]));
  tb_source u_out_exception (.clk, .rst, .valid(out_exception_valid), .ready(out_exception_ready),
                             .word(out_exception_word), .side(unused_side[4]));
  tb_source u_out_punt (.clk, .rst, .valid(out_punt_valid), .ready(out_punt_ready),
                        .word(out_punt_word), .side(unused_side[5]));
  tb_source u_query (.clk, .rst, .valid(query_valid), .ready(query_ready),
                     .word(query_word), .side(unused_side[6]));

  tb_sink u_port0 (.clk, .rst, .valid(port_valid[0]), .ready(port_ready[0]), .word(port_word[0]));
  tb_sink u_port1 (.clk, .rst, .valid(port_valid[1]), .ready(port_ready[1]), .word(port_word[1]));
  tb_sink u_port2 (.clk, .rst, .valid(port_valid[2]), .ready(port_ready[2]), .word(port_word[2]));
  tb_sink u_port3 (.clk, .rst, .valid(port_valid[3]), .ready(port_ready[3]), .word(port_word[3]));
  tb_sink u_answer (.clk, .rst, .valid(answer_valid), .ready(answer_ready), .word(answer_word));
  tb_sink u_host_control (.clk, .rst, .valid(host_control_valid), .ready(host_control_ready),
                          .word(host_control_word));
  tb_sink u_host_frame (.clk, .rst, .valid(host_frame_valid), .ready(host_frame_ready),
                        .word(host_frame_word));
  tb_sink u_host_punt (.clk, .rst, .valid(host_punt_valid), .ready(host_punt_ready),
                       .word(host_punt_word));

  // =========================================================================
  // Tokens, direct writes and events
  // =========================================================================

  int     token_entries[$];
  int     token_gens[$];
  longint token_cycles[$];
  longint direct_write_cycles[$];
  int     token_percent = 100;
  int     event_count[7];
  bit     reset_quiet_ok = 1'b1;

  // punt headers leaving through the sources of each class, and reports
  typedef struct {
    int     entry;
    int     gen;
    longint cycle;
  } report_t;

  report_t punt_headers[$];
  report_t frame_headers[$];
  report_t reports[$];
  bit      out_punt_inside = 1'b0;
  bit      inbound_inside  = 1'b0;
  int      both_classes_cycles = 0;

  // punt_idle samples and link edges
  bit      idle_trace[$];
  longint  idle_trace_first = -1;
  bit      link_seen = 1'b0;
  longint  link_rise_cycles[$];

  // bounds that the design relies on, probed inside it
  bit      held_bound_ok  = 1'b1;
  bit      report_keep_ok = 1'b1;
  int      held_max = 0;

  initial token_ready = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (!rst && token_valid && token_ready) begin
      token_entries.push_back(int'(token_entry));
      token_gens.push_back(int'(token_gen));
      token_cycles.push_back(cycle);
    end
    if (!rst && dut.dir_grant && dut.punt_word.last) direct_write_cycles.push_back(cycle);
    for (int i = 0; i < 7; i++) if (events[i]) event_count[i]++;
    token_ready <= ($urandom_range(99) < token_percent);

    if (!rst) begin
      automatic bit punt_head  = out_punt_valid && out_punt_ready && !out_punt_inside &&
                                 out_punt_word.data[127:120] == MSG_PUNT;
      automatic bit frame_head = inbound_valid && inbound_ready && !inbound_inside &&
                                 inbound_word.data[127:120] == MSG_PUNT;
      if (punt_head)
        punt_headers.push_back('{int'(out_punt_word.data[100:93]), int'(out_punt_word.data[92:85]), cycle});
      if (frame_head)
        frame_headers.push_back('{int'(inbound_word.data[100:93]), int'(inbound_word.data[92:85]), cycle});
      if (punt_head && frame_head) both_classes_cycles++;
      if (out_punt_valid && out_punt_ready) out_punt_inside = !out_punt_word.last;
      if (inbound_valid && inbound_ready) inbound_inside = !inbound_word.last;
      if (punt_sent_valid) reports.push_back('{int'(punt_sent_entry), int'(punt_sent_gen), cycle});
    end else begin
      out_punt_inside = 1'b0;
      inbound_inside  = 1'b0;
    end

    if (!rst) begin
      if (dut.held == 2'd3 && dut.rx_header && !dut.punt_done) held_bound_ok = 1'b0;
      if (int'(dut.held) > held_max) held_max = int'(dut.held);
      if (dut.frame_report && dut.punt_report && dut.frame_head &&
          dut.frame_request.kind == MSG_PUNT) report_keep_ok = 1'b0;
    end

    if (idle_trace_first < 0) idle_trace_first = cycle;
    idle_trace.push_back(punt_idle);
    if (link_up && !link_seen) link_rise_cycles.push_back(cycle);
    link_seen = link_up;

    // no transfer is taken or offered while in reset
    if (rst && (tunnel_ready || punt_rx_ready || request_ready || reg_ready || inbound_ready ||
                out_exception_ready || out_punt_ready || query_ready ||
                port_valid != 4'd0 || token_valid || answer_valid || host_control_valid ||
                host_frame_valid || host_punt_valid || punt_sent_valid || punt_idle))
      reset_quiet_ok = 1'b0;
  end

  int base[7];
  task automatic mark_events();
    base = event_count;
  endtask
  function automatic int delta(int index);
    return event_count[index] - base[index];
  endfunction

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
  // Message builders
  // =========================================================================

  function automatic words_t make_frame(int bytes);
    words_t frame;
    int count = (bytes + 15) / 16;
    for (int i = 0; i < count; i++) begin
      fword_t x = '0;
      x.data  = {$urandom, $urandom, $urandom, $urandom};
      x.last  = (i == count - 1);
      x.empty = x.last ? 4'(count * 16 - bytes) : 4'd0;
      frame.push_back(x);
    end
    return frame;
  endfunction

  function automatic words_t direct_msg(words_t frame, int bytes, int port, bit returned,
                                       int entry, int gen);
    words_t      message;
    hdr_direct_t header = '0;
    fword_t      head   = '0;
    header.kind     = MSG_DIRECT;
    header.length   = 16'(bytes);
    header.port     = 2'(port);
    header.returned = returned;
    header.entry    = 8'(entry);
    header.gen      = 8'(gen);
    head.data = header;
    head.last = (frame.size() == 0);
    message.push_back(head);
    foreach (frame[i]) message.push_back(frame[i]);
    return message;
  endfunction

  // header and a 48-byte entry block whose key is made from entry and gen
  function automatic words_t answer_msg(int entry, int gen, int bytes = 48);
    words_t           message;
    hdr_punt_answer_t header = '0;
    fword_t           head   = '0;
    int               count  = (bytes + 15) / 16;
    header.kind     = MSG_PUNT_ANSWER;
    header.length   = 16'(bytes);
    header.entry    = 8'(entry);
    header.gen      = 8'(gen);
    header.returned = entry[0];
    head.data = header;
    head.last = (count == 0);
    message.push_back(head);
    for (int i = 0; i < count; i++) begin
      fword_t x = '0;
      if (i == 0) x.data = {32'h00c0_ffee, 8'(entry), 8'(gen), 80'h0};
      if (i == 1) x.data = {32'(entry * 7919 + gen), 96'h0};
      x.last = (i == count - 1);
      message.push_back(x);
    end
    return message;
  endfunction

  // PUNT with its entry block and frame, for the punt or the frame class
  function automatic words_t punt_msg(int ingress, int entry, int gen, int frame_bytes);
    words_t       message = make_frame(48 + frame_bytes);
    hdr_request_t header  = '0;
    fword_t       head    = '0;
    header.kind     = MSG_PUNT;
    header.length   = 16'(48 + frame_bytes);
    header.ingress  = ingress_t'(ingress);
    header.entry    = 8'(entry);
    header.gen      = 8'(gen);
    header.overload = 1'b1;
    head.data = header;
    message.push_front(head);
    return message;
  endfunction

  function automatic words_t query_msg(int entry, int gen);
    words_t       message = make_frame(48);
    hdr_request_t header  = '0;
    fword_t       head    = '0;
    header.kind   = MSG_PUNT_QUERY;
    header.length = 16'd48;
    header.entry  = 8'(entry);
    header.gen    = 8'(gen);
    head.data = header;
    message.push_front(head);
    return message;
  endfunction

  function automatic words_t host_msg(msg_type_t kind, int bytes);
    words_t message = make_frame(bytes);
    fword_t head    = '0;
    head.data[127:120] = kind;
    head.data[119:104] = 16'(bytes);
    head.data[63:0]    = {$urandom, $urandom};
    head.last = (bytes == 0);
    message.push_front(head);
    return message;
  endfunction

  function automatic bit same(words_t a, words_t b);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) if (a[i] != b[i]) return 1'b0;
    return 1'b1;
  endfunction

  // every received message is the next one of exactly one source list
  function automatic bit merged(words_t got[$], words_t lists[$][$]);
    int next[$];
    int total = 0;
    foreach (lists[j]) begin
      next.push_back(0);
      total += lists[j].size();
    end
    if (got.size() != total) return 1'b0;
    foreach (got[i]) begin
      bit found = 1'b0;
      foreach (lists[j])
        if (!found && next[j] < lists[j].size() && same(lists[j][next[j]], got[i])) begin
          found = 1'b1;
          next[j]++;
        end
      if (!found) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic words_t received(int port, int index);
    case (port)
      0: return u_port0.messages[index];
      1: return u_port1.messages[index];
      2: return u_port2.messages[index];
      default: return u_port3.messages[index];
    endcase
  endfunction

  function automatic int port_count(int port);
    case (port)
      0: return u_port0.messages.size();
      1: return u_port1.messages.size();
      2: return u_port2.messages.size();
      default: return u_port3.messages.size();
    endcase
  endfunction

  task automatic set_port_ready(int percent);
    u_port0.ready_percent = percent;
    u_port1.ready_percent = percent;
    u_port2.ready_percent = percent;
    u_port3.ready_percent = percent;
  endtask

  task automatic set_gaps(int percent);
    u_tunnel.gap_percent = percent;
    u_punt.gap_percent = percent;
    u_request.gap_percent = percent;
    u_reg.gap_percent = percent;
    u_inbound.gap_percent = percent;
    u_out_exception.gap_percent = percent;
    u_out_punt.gap_percent = percent;
    u_query.gap_percent = percent;
  endtask

  task automatic set_host_ready(int percent);
    u_host_control.ready_percent = percent;
    u_host_frame.ready_percent = percent;
    u_host_punt.ready_percent = percent;
    u_answer.ready_percent = percent;
    token_percent = percent;
  endtask

  function automatic bit sources_empty();
    return u_tunnel.pending.size() == 0 && u_punt.pending.size() == 0 &&
           u_request.pending.size() == 0 && u_reg.pending.size() == 0 &&
           u_inbound.pending.size() == 0 && u_out_exception.pending.size() == 0 &&
           u_out_punt.pending.size() == 0 && u_query.pending.size() == 0;
  endfunction

  task automatic wait_quiet();
    int idle = 0;
    while (idle < 200) begin
      @(posedge clk);
      if (!sources_empty() || port_valid != 0 || token_valid || answer_valid ||
          host_control_valid || host_frame_valid || host_punt_valid) idle = 0;
      else idle++;
    end
  endtask

  // =========================================================================
  // Test sequence
  // =========================================================================

  initial begin : sequence_main
    automatic bit break_check = $test$plusargs("break_check");
    words_t expect_tunnel[4][$];
    words_t expect_direct[4][$];
    int     first[4];
    int     serial = 0;

    repeat (10) @(posedge clk);
    #1 rst = 1'b0;
    link_up = 1'b1;
    repeat (10) @(posedge clk);

    // -----------------------------------------------------------------------
    // 1. port ordering with direct frames, tokens and answers, under stalls
    // -----------------------------------------------------------------------
    set_gaps(30);
    set_port_ready(60);
    set_host_ready(70);
    for (int p = 0; p < 4; p++) first[p] = port_count(p);
    begin
      automatic int returned_entries[$];
      automatic int answer_count = 0;
      for (int i = 0; i < 80; i++) begin
        automatic int     port  = $urandom_range(3);
        automatic int     bytes = $urandom_range(60, 1592);
        automatic words_t frame = make_frame(bytes);
        u_tunnel.add_message(frame, 2'(port));
        expect_tunnel[port].push_back(frame);
      end
      for (int i = 0; i < 40; i++) begin
        automatic int     port     = $urandom_range(3);
        automatic int     bytes    = $urandom_range(1, 1592);
        automatic bit     returned = (i % 3 == 0);
        automatic words_t frame    = make_frame(bytes);
        u_punt.add_message(direct_msg(frame, bytes, port, returned, i, 100 + i), 2'd0);
        expect_direct[port].push_back(frame);
        if (returned) begin
          returned_entries.push_back(i);
          u_punt.add_message(answer_msg(i, 100 + i), 2'd0);
          answer_count++;
        end
      end
      wait_quiet();
      begin
        automatic bit ok_ports = 1'b1;
        automatic bit ok_tokens;
        automatic bit ok_timing = 1'b1;
        automatic bit ok_answers;
        for (int p = 0; p < 4; p++) begin
          automatic words_t got[$];
          automatic words_t lists[$][$];
          for (int i = first[p]; i < port_count(p); i++) got.push_back(received(p, i));
          if (break_check && p == 1 && got.size() > 0) got[0][0].data[7:0] ^= 8'h01;
          lists.push_back(expect_tunnel[p]);
          lists.push_back(expect_direct[p]);
          if (!merged(got, lists)) ok_ports = 1'b0;
        end
        check(ok_ports, "ordering: each port gives tunnel and direct frames whole, each in order");
        ok_tokens = (token_entries.size() == returned_entries.size());
        for (int i = 0; ok_tokens && i < token_entries.size(); i++)
          ok_tokens = token_entries[i] == returned_entries[i] &&
                      token_gens[i] == 100 + returned_entries[i];
        check(ok_tokens, "tokens: one per returned direct frame, entry and gen carried, in order");
        // the k-th token follows the write of its frame's last word
        begin
          automatic int write_index = 0;
          automatic int direct_index = 0;
          for (int i = 0; i < 40; i++) begin
            if (i % 3 == 0) begin
              // the last word is granted in the recorded cycle and lands in the RAM one later
              if (token_cycles[direct_index] <= direct_write_cycles[write_index] + 1) ok_timing = 1'b0;
              direct_index++;
            end
            write_index++;
          end
        end
        check(ok_timing, "tokens: offered only after the returned frame was written whole");
        ok_answers = (u_answer.messages.size() == answer_count);
        for (int i = 0; ok_answers && i < answer_count; i++)
          ok_answers = same(u_answer.messages[i], answer_msg(returned_entries[i], 100 + returned_entries[i])) &&
                       u_answer.first_cycle[i] > token_cycles[i];
        check(ok_answers, "answers: passed whole, each behind the token before it");
        check(event_count[3] == 40 && event_count[4] == returned_entries.size() &&
              event_count[5] == answer_count, "ordering: direct, token and answer events counted");
      end
    end

    // -----------------------------------------------------------------------
    // 2. full port queue with a returned punt waiting (DR-03)
    // -----------------------------------------------------------------------
    set_gaps(0);
    set_port_ready(100);
    set_host_ready(100);
    for (int p = 0; p < 4; p++) begin
      expect_tunnel[p] = {};
      expect_direct[p] = {};
      first[p] = port_count(p);
    end
    begin
      automatic int     tokens_before = token_entries.size();
      automatic int     answers_before = u_answer.messages.size();
      automatic words_t punted  = make_frame(300);
      automatic words_t release_frame = make_frame(200);
      automatic bit     ok;
      u_port2.ready_percent = 0;
      for (int i = 0; i < 30; i++) begin
        automatic words_t frame = make_frame(500);
        u_tunnel.add_message(frame, 2'd2);
        expect_tunnel[2].push_back(frame);
      end
      repeat (600) @(posedge clk);
      u_punt.add_message(direct_msg(punted, 300, 2, 1'b1, 77, 9), 2'd0);
      u_punt.add_message(answer_msg(77, 9), 2'd0);
      repeat (600) @(posedge clk);
      check(dut.used[2] >= 383 && !tunnel_ready && u_tunnel.pending.size() != 0,
            "queue full: tunnel stream held back, nothing dropped");
      check(token_entries.size() == tokens_before && u_answer.messages.size() == answers_before,
            "queue full: no token and no answer while the returned frame waits");
      u_port2.ready_percent = 100;
      while (token_entries.size() == tokens_before) @(posedge clk);
      u_tunnel.add_message(release_frame, 2'd2);
      wait_quiet();
      ok = (token_entries[tokens_before] == 77 && token_gens[tokens_before] == 9 &&
            u_answer.messages.size() == answers_before + 1 &&
            u_answer.first_cycle[answers_before] > token_cycles[tokens_before]);
      check(ok, "queue full: token then answer once the frame is written");
      begin
        automatic words_t all[$];
        automatic words_t lists[$][$];
        automatic words_t direct_list[$];
        automatic int punted_at = -1;
        automatic int release_at = -1;
        for (int i = first[2]; i < port_count(2); i++) all.push_back(received(2, i));
        expect_tunnel[2].push_back(release_frame);
        direct_list.push_back(punted);
        lists.push_back(expect_tunnel[2]);
        lists.push_back(direct_list);
        foreach (all[i]) begin
          if (same(all[i], punted)) punted_at = i;
          if (same(all[i], release_frame)) release_at = i;
        end
        ok = merged(all, lists) && punted_at >= 0 && release_at > punted_at;
        check(ok, "queue full: every tunnel frame kept, punted frame ahead of the released one");
      end
    end

    // -----------------------------------------------------------------------
    // 3. empty returned direct, discarded messages
    // -----------------------------------------------------------------------
    mark_events();
    for (int p = 0; p < 4; p++) first[p] = port_count(p);
    begin
      automatic int     tokens_before = token_entries.size();
      automatic int     answers_before = u_answer.messages.size();
      automatic words_t good  = make_frame(100);
      automatic words_t empty_frame;
      automatic words_t long_frame = make_frame(1593);
      automatic words_t bad_type;
      u_punt.add_message(direct_msg(empty_frame, 0, 1, 1'b1, 5, 6), 2'd0);
      u_punt.add_message(direct_msg(empty_frame, 0, 1, 1'b0, 0, 0), 2'd0);
      u_punt.add_message(direct_msg(long_frame, 1593, 1, 1'b1, 7, 8), 2'd0);
      bad_type = host_msg(MSG_UPDATE, 48);
      u_punt.add_message(bad_type, 2'd0);
      u_punt.add_message(answer_msg(11, 12, 0), 2'd0);
      u_punt.add_message(answer_msg(13, 14, 32), 2'd0);
      u_punt.add_message(direct_msg(good, 100, 1, 1'b0, 0, 0), 2'd0);
      wait_quiet();
      check(token_entries.size() == tokens_before + 1 && token_entries[tokens_before] == 5 &&
            token_gens[tokens_before] == 6, "empty returned direct: token passed at once");
      check(delta(6) == 5 && u_answer.messages.size() == answers_before,
            "bad direct length, answer length and wrong type discarded and counted");
      check(port_count(1) == first[1] + 1 && same(received(1, first[1]), good) &&
            port_count(0) == first[0] && port_count(2) == first[2] && port_count(3) == first[3],
            "discards: only the good direct frame reaches its port");
    end

    // -----------------------------------------------------------------------
    // 4. host-bound class merging under stalls
    // -----------------------------------------------------------------------
    set_gaps(40);
    set_host_ready(50);
    begin
      automatic words_t control_lists[$][$];
      automatic words_t frame_lists[$][$];
      automatic words_t punt_lists[$][$];
      automatic words_t list[$];
      automatic int control_first = u_host_control.messages.size();
      automatic int frame_first = u_host_frame.messages.size();
      automatic int punt_first = u_host_punt.messages.size();
      automatic words_t got[$];
      list = {};
      for (int i = 0; i < 20; i++) begin
        list.push_back(host_msg(MSG_REQUEST, 48));
        u_request.add_message(list[i], 2'd0);
      end
      control_lists.push_back(list);
      list = {};
      for (int i = 0; i < 20; i++) begin
        list.push_back(host_msg(i % 2 ? MSG_UPDATE_ACK : MSG_REG_DATA, 0));
        u_reg.add_message(list[i], 2'd0);
      end
      control_lists.push_back(list);
      // inbound punts reach the frame merge in tunnel_in's host stream
      list = {};
      for (int i = 0; i < 30; i++) begin
        if (i % 3 == 2) list.push_back(punt_msg($urandom_range(1, 4), serial % 256, serial / 256 + 1,
                                                $urandom_range(60, 1592)));
        else            list.push_back(host_msg(MSG_INBOUND, $urandom_range(60, 1522)));
        if (i % 3 == 2) serial++;
        u_inbound.add_message(list[i], 2'd0);
      end
      frame_lists.push_back(list);
      list = {};
      for (int i = 0; i < 20; i++) begin
        list.push_back(host_msg(MSG_EXCEPTION, $urandom_range(1, 1522)));
        u_out_exception.add_message(list[i], 2'd0);
      end
      frame_lists.push_back(list);
      list = {};
      for (int i = 0; i < 20; i++) begin
        list.push_back(punt_msg(0, serial % 256, serial / 256 + 1, $urandom_range(60, 1592)));
        serial++;
        u_out_punt.add_message(list[i], 2'd0);
      end
      punt_lists.push_back(list);
      list = {};
      for (int i = 0; i < 20; i++) begin
        list.push_back(query_msg(i, 200 + i));
        u_query.add_message(list[i], 2'd0);
      end
      punt_lists.push_back(list);
      wait_quiet();
      got = u_host_control.messages[control_first : u_host_control.messages.size() - 1];
      check(merged(got, control_lists), "merge: control class carries whole messages in source order");
      got = u_host_frame.messages[frame_first : u_host_frame.messages.size() - 1];
      check(merged(got, frame_lists), "merge: frame class carries whole messages in source order");
      got = u_host_punt.messages[punt_first : u_host_punt.messages.size() - 1];
      check(merged(got, punt_lists), "merge: punt class carries whole messages in source order");
    end

    // -----------------------------------------------------------------------
    // 5. link down
    // -----------------------------------------------------------------------
    set_gaps(0);
    set_host_ready(100);
    mark_events();
    begin
      automatic int control_first = u_host_control.messages.size();
      automatic int frame_first = u_host_frame.messages.size();
      automatic int punt_first = u_host_punt.messages.size();
      automatic words_t message;
      link_up = 1'b0;
      for (int i = 0; i < 5; i++) begin
        u_request.add_message(host_msg(MSG_REQUEST, 48), 2'd0);
        u_reg.add_message(host_msg(MSG_UPDATE_ACK, 0), 2'd0);
        u_inbound.add_message(host_msg(MSG_INBOUND, 200), 2'd0);
        u_out_exception.add_message(host_msg(MSG_EXCEPTION, 90), 2'd0);
        u_out_punt.add_message(punt_msg(0, serial % 256, serial / 256 + 1, 300), 2'd0);
        u_inbound.add_message(punt_msg(1 + i % 4, (serial + 1) % 256, (serial + 1) / 256 + 1, 400), 2'd0);
        u_query.add_message(query_msg(i, 210 + i), 2'd0);
        serial += 2;
      end
      wait_quiet();
      check(u_host_control.messages.size() == control_first &&
            u_host_frame.messages.size() == frame_first &&
            u_host_punt.messages.size() == punt_first && u_host_control.partial.size() == 0 &&
            u_host_frame.partial.size() == 0 && u_host_punt.partial.size() == 0,
            "link down: nothing offered to the link");
      check(delta(0) == 10 && delta(1) == 15 && delta(2) == 10,
            "link down: every dropped message counted in its class");

      // header taken before the link goes down: passed to its end
      link_up = 1'b1;
      message = host_msg(MSG_INBOUND, 800);
      u_inbound.gap_percent = 70;
      u_inbound.add_message(message, 2'd0);
      while (u_host_frame.partial.size() == 0) @(posedge clk);
      #1 link_up = 1'b0;
      wait_quiet();
      check(u_host_frame.messages.size() == frame_first + 1 &&
            same(u_host_frame.messages[frame_first], message) && delta(1) == 15,
            "link down after the header: message passed whole, not counted");

      // header not yet taken: dropped whole
      link_up = 1'b1;
      u_host_frame.ready_percent = 0;
      u_inbound.gap_percent = 0;
      u_inbound.add_message(host_msg(MSG_INBOUND, 800), 2'd0);
      repeat (20) @(posedge clk);
      #1 link_up = 1'b0;
      u_host_frame.ready_percent = 100;
      wait_quiet();
      check(u_host_frame.messages.size() == frame_first + 1 && delta(1) == 16,
            "link down before the header: message dropped whole and counted");
      link_up = 1'b1;
    end

    // -----------------------------------------------------------------------
    // 6. clk_core reset in mid-traffic, transfer in the first cycle after it
    // -----------------------------------------------------------------------
    set_gaps(10);
    set_port_ready(80);
    for (int i = 0; i < 20; i++) begin
      u_tunnel.add_message(make_frame(700), 2'($urandom_range(3)));
      u_punt.add_message(direct_msg(make_frame(400), 400, $urandom_range(3), 1'b0, 0, 0), 2'd0);
      u_inbound.add_message(host_msg(MSG_INBOUND, 500), 2'd0);
    end
    repeat (300) @(posedge clk);
    #1 rst = 1'b1;
    repeat (5) @(posedge clk);
    u_tunnel.pending = {};
    u_tunnel.pending_side = {};
    u_punt.pending = {};
    u_punt.pending_side = {};
    u_inbound.pending = {};
    u_inbound.pending_side = {};
    set_gaps(0);
    set_port_ready(100);
    for (int p = 0; p < 4; p++) first[p] = port_count(p);
    begin
      automatic words_t after = make_frame(256);
      automatic int frame_first;
      // the first word is offered in the first cycle after the reset ends
      #1 rst = 1'b0;
      frame_first = u_host_frame.messages.size();
      u_tunnel.add_message(after, 2'd3);
      u_tunnel.valid = 1'b1;
      u_tunnel.word  = after[0];
      u_tunnel.side  = 2'd3;
      wait_quiet();
      check(reset_quiet_ok, "reset: no port takes or offers a transfer while in reset");
      check(port_count(3) == first[3] + 1 && same(received(3, first[3]), after) &&
            port_count(0) == first[0] && port_count(1) == first[1] && port_count(2) == first[2],
            "reset: frame offered in the first cycle after reset delivered whole");
    end

    // -----------------------------------------------------------------------
    // 7. throughput, 256-byte frames to all four ports
    // -----------------------------------------------------------------------
    begin
      automatic longint start_cycle;
      automatic int words = 0;
      for (int i = 0; i < 200; i++) begin
        u_tunnel.add_message(make_frame(256), 2'(i % 4));
        words += 16;
      end
      start_cycle = cycle;
      while (u_tunnel.pending.size() != 0) @(posedge clk);
      $display("  throughput: %0d words in %0d cycles", words, cycle - start_cycle);
      check(real'(words) / real'(cycle - start_cycle) > 0.9,
            "throughput: tunnel stream taken at over 0.9 words a cycle");
      wait_quiet();
    end

    // -----------------------------------------------------------------------
    // 8. punt-sent reports of both classes in one cycle
    // -----------------------------------------------------------------------
    set_gaps(0);
    set_host_ready(100);
    begin
      automatic int both_before = both_classes_cycles;
      for (int i = 0; i < 12; i++) begin
        automatic int bytes = 60 + 16 * i;
        u_out_punt.add_message(punt_msg(0, serial % 256, serial / 256 + 1, bytes), 2'd0);
        u_inbound.add_message(punt_msg(1 + i % 4, (serial + 1) % 256, (serial + 1) / 256 + 1, bytes), 2'd0);
        serial += 2;
      end
      wait_quiet();
      check(both_classes_cycles > both_before,
            "punt sent: headers of both classes taken in one cycle at least once");
    end

    // -----------------------------------------------------------------------
    // 9. punt-class idle level at link-up (DR-27)
    // -----------------------------------------------------------------------
    set_gaps(0);
    set_port_ready(100);
    set_host_ready(100);
    for (int p = 0; p < 4; p++) first[p] = port_count(p);
    begin
      automatic int     tokens_before  = token_entries.size();
      automatic int     answers_before = u_answer.messages.size();
      automatic words_t old_frame = make_frame(16);
      automatic words_t new_frame = make_frame(200);
      automatic words_t fill_frame;
      automatic longint rise;
      automatic longint old_done;
      automatic longint idle_high = -1;
      automatic bit     low_until_done = 1'b1;
      automatic bit     new_waiting;

      // an idle unit is idle from the cycle after the edge
      #1 link_up = 1'b0;
      repeat (20) @(posedge clk);
      #1 link_up = 1'b1;
      repeat (20) @(posedge clk);
      rise = link_rise_cycles[link_rise_cycles.size() - 1];
      begin
        automatic bit ok = 1'b1;
        for (longint c = rise; c < rise + 18; c++) if (!idle_trace[c - idle_trace_first]) ok = 1'b0;
        check(ok, "punt idle: stays high at a link-up with no message held");
      end

      // An old returned punt waits behind a full queue of port 1 with the
      // header of its answer taken behind it, as the host link leaves them
      // across a loss. A new direct frame behind them waits for port 2.
      u_port1.ready_percent = 0;
      u_port2.ready_percent = 0;
      for (int i = 0; i < 30; i++) begin
        fill_frame = make_frame(500);
        u_tunnel.add_message(fill_frame, 2'(1 + i % 2));
      end
      repeat (1500) @(posedge clk);
      u_punt.add_message(direct_msg(old_frame, 16, 1, 1'b1, 90, 91), 2'd0);
      u_punt.add_message(answer_msg(90, 91), 2'd0);
      repeat (300) @(posedge clk);
      #1 link_up = 1'b0;
      repeat (300) @(posedge clk);
      #1 link_up = 1'b1;
      repeat (2) @(posedge clk);
      rise = link_rise_cycles[link_rise_cycles.size() - 1];
      u_punt.add_message(direct_msg(new_frame, 200, 2, 1'b0, 0, 0), 2'd0);
      repeat (300) @(posedge clk);
      u_port1.ready_percent = 100;
      while (u_answer.messages.size() == answers_before) @(posedge clk);
      repeat (50) @(posedge clk);
      old_done = u_answer.done_cycle[answers_before];
      new_waiting = (port_count(2) == first[2]);
      for (longint c = rise + 1; c < cycle; c++) begin
        automatic bit idle = idle_trace[c - idle_trace_first];
        if (idle && idle_high < 0) idle_high = c;
        if (c <= old_done && idle) low_until_done = 1'b0;
      end
      $display("  punt idle: rise %0d, answer done %0d, idle high %0d, tokens %0d, low %0b, waiting %0b",
               rise, old_done, idle_high, token_entries.size() - tokens_before, low_until_done, new_waiting);
      check(low_until_done && token_entries.size() == tokens_before + 1 &&
            token_cycles[tokens_before] <= old_done,
            "punt idle: low from the cycle after link-up until the old direct frame, token and answer are done");
      check(idle_high > old_done && idle_high <= old_done + 3 && new_waiting,
            "punt idle: high once the old messages are done, while a new direct frame still waits");
      u_port2.ready_percent = 100;
      wait_quiet();
    end

    // -----------------------------------------------------------------------
    // 10. three messages held across a link-up
    // -----------------------------------------------------------------------
    begin
      automatic int     tokens_before = token_entries.size();
      automatic words_t empty_frame;
      automatic longint rise;
      automatic longint last_token;
      automatic longint idle_high = -1;
      automatic bit     ok;
      token_percent = 0;
      u_punt.add_message(direct_msg(make_frame(16), 16, 0, 1'b1, 120, 121), 2'd0);
      u_punt.add_message(direct_msg(empty_frame, 0, 0, 1'b1, 122, 123), 2'd0);
      u_punt.add_message(direct_msg(empty_frame, 0, 0, 1'b1, 124, 125), 2'd0);
      repeat (50) @(posedge clk);
      ok = (dut.held == 2'd3);
      #1 link_up = 1'b0;
      repeat (20) @(posedge clk);
      #1 link_up = 1'b1;
      repeat (20) @(posedge clk);
      rise = link_rise_cycles[link_rise_cycles.size() - 1];
      token_percent = 100;
      wait_quiet();
      ok = ok && token_entries.size() == tokens_before + 3 && token_entries[tokens_before] == 120 &&
           token_entries[tokens_before + 1] == 122 && token_entries[tokens_before + 2] == 124;
      last_token = token_cycles[token_entries.size() - 1];
      for (longint c = rise + 1; c < cycle; c++)
        if (idle_trace[c - idle_trace_first] && idle_high < 0) idle_high = c;
      check(ok && idle_high == last_token + 1,
            "punt idle: three messages held at link-up, high the cycle after the third is handled");
    end

    // -----------------------------------------------------------------------
    // punt-sent reports over the whole run (DR-23)
    // -----------------------------------------------------------------------
    begin
      automatic int  next_punt = 0, next_frame = 0;
      automatic bit  ok = (reports.size() == punt_headers.size() + frame_headers.size());
      automatic int  expected = 0;
      foreach (reports[i]) begin
        automatic bit found = 1'b0;
        if (next_punt < punt_headers.size() && reports[i].entry == punt_headers[next_punt].entry &&
            reports[i].gen == punt_headers[next_punt].gen &&
            reports[i].cycle > punt_headers[next_punt].cycle + 1 &&
            reports[i].cycle <= punt_headers[next_punt].cycle + 3) begin
          found = 1'b1;
          next_punt++;
        end else if (next_frame < frame_headers.size() &&
                     reports[i].entry == frame_headers[next_frame].entry &&
                     reports[i].gen == frame_headers[next_frame].gen &&
                     reports[i].cycle > frame_headers[next_frame].cycle + 1 &&
                     reports[i].cycle <= frame_headers[next_frame].cycle + 3) begin
          found = 1'b1;
          next_frame++;
        end
        if (!found) ok = 1'b0;
      end
      expected = serial;
      $display("  punt sent: %0d reports, %0d outbound and %0d inbound headers, %0d punts sent",
               reports.size(), punt_headers.size(), frame_headers.size(), expected);
      check(ok && punt_headers.size() + frame_headers.size() == expected,
            "punt sent: one report per PUNT header, sent or dropped, in class order, 2 or 3 cycles after it");
      check(report_keep_ok, "punt sent: a waiting inbound report is never overwritten");
      $display("  punt idle: at most %0d messages held", held_max);
      check(held_bound_ok, "punt idle: the count of held messages never wraps");
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL time limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
