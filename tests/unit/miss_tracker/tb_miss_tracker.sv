// ---------------------------------------------------------------------------
// tb_miss_tracker.sv : miss_tracker smoke testbench
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
module tb_miss_tracker;
  import vnet_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5.555 clk = ~clk;

  // =========================================================================
  // DUT
  // =========================================================================

  logic        link_up = 1'b1;
  logic [15:0] hold_bound_us = 16'd200;

  logic        cpl_a_valid = 1'b0, cpl_a_ready, cpl_b_valid = 1'b0, cpl_b_ready;
  chan_cpl_t   cpl_a = '0, cpl_b = '0;
  logic        dec_valid, dec_ready = 1'b1;
  decision_t   dec;
  logic        hold_out_valid = 1'b0, hold_out_ready, hold_in_valid = 1'b0, hold_in_ready;
  fword_t      hold_out_word = '0, hold_in_word = '0;
  logic [DESC_W-1:0] hold_out_desc = '0, hold_in_desc = '0;
  logic        rel_out_valid, rel_out_ready = 1'b1, rel_in_valid, rel_in_ready = 1'b1;
  fword_t      rel_out_word, rel_in_word;
  decision_t   rel_out_decision, rel_in_decision;
  logic        request_valid, request_ready = 1'b1, query_valid, query_ready = 1'b1;
  fword_t      request_word, query_word;
  logic        answer_valid = 1'b0, answer_ready;
  fword_t      answer_word = '0;
  logic        token_valid = 1'b0, token_ready;
  logic [7:0]  token_entry = '0, token_gen = '0;
  logic        mt_req_valid, mt_req_ready = 1'b1, mt_rsp_valid = 1'b0, mt_rsp_ready;
  key_t        mt_req_key;
  logic [15:0] mt_req_tag;
  action_t     mt_rsp_action = ACT_NOROUTE;
  logic [16:0] events;

  miss_tracker dut (
    .clk, .rst, .link_up, .hold_bound_us,
    .cpl_a_valid, .cpl_a_ready, .cpl_a, .cpl_b_valid, .cpl_b_ready, .cpl_b,
    .dec_valid, .dec_ready, .dec,
    .hold_out_valid, .hold_out_ready, .hold_out_word, .hold_out_desc,
    .hold_in_valid, .hold_in_ready, .hold_in_word, .hold_in_desc,
    .rel_out_valid, .rel_out_ready, .rel_out_word, .rel_out_decision,
    .rel_in_valid, .rel_in_ready, .rel_in_word, .rel_in_decision,
    .request_valid, .request_ready, .request_word,
    .query_valid, .query_ready, .query_word,
    .answer_valid, .answer_ready, .answer_word,
    .token_valid, .token_ready, .token_entry, .token_gen,
    .mt_req_valid, .mt_req_ready, .mt_req_key, .mt_req_tag,
    .mt_rsp_valid, .mt_rsp_ready, .mt_rsp_tag(16'd0), .mt_rsp_action,
    .mt_rsp_value('0), .mt_rsp_nexthop('0),
    .events);

  // =========================================================================
  // Collectors
  // =========================================================================

  decision_t decisions [$];
  fword_t    requests [$];
  fword_t    queries [$];
  fword_t    released_words [$];
  decision_t released_decisions [$];
  logic      released_in [$];
  int        event_count [17];

  always @(posedge clk) begin
    if (dec_valid && dec_ready) decisions.push_back(dec);
    if (request_valid && request_ready) requests.push_back(request_word);
    if (query_valid && query_ready) queries.push_back(query_word);
    if (rel_out_valid && rel_out_ready) begin
      released_words.push_back(rel_out_word);
      released_decisions.push_back(rel_out_decision);
      released_in.push_back(1'b0);
    end
    if (rel_in_valid && rel_in_ready) begin
      released_words.push_back(rel_in_word);
      released_decisions.push_back(rel_in_decision);
      released_in.push_back(1'b1);
    end
    for (int i = 0; i < 17; i++) if (events[i]) event_count[i]++;
  end

  // =========================================================================
  // Checks
  // =========================================================================

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  function automatic key_t make_key(int n);
    key_t key;
    key = '0;
    key.vni  = 24'(1000 + n);
    key.addr = 128'h0a00_0000 + 128'(n);
    return key;
  endfunction

  function automatic value_t make_value(int n);
    return {96'h0000_0000_0000_0000_0000_ffff, 32'hc633_0000 + 32'(n)};
  endfunction

  task automatic send_cpl(input op_t op, input result_t result, input key_t key,
                          input ingress_t ingress, input logic [7:0] tag,
                          input value_t value, input logic [7:0] entry = 0,
                          input logic [7:0] gen = 0, input bit absent = 0);
    chan_cpl_t c;
    c = '0;
    c.op = op;
    c.result = result;
    c.key = key;
    c.value = value;
    c.nexthop = 10'd5;
    c.ingress = ingress;
    c.frame_tag = tag;
    c.entry = entry;
    c.gen = gen;
    c.reply.absent = absent;
    @(negedge clk);
    cpl_a = c;
    cpl_a_valid = 1'b1;
    do @(posedge clk); while (!cpl_a_ready);
    @(negedge clk);
    cpl_a_valid = 1'b0;
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // Results are left in module variables, because output arguments of
  // tasks that wait are not copied back by the simulator.
  decision_t d, d2;
  logic [7:0] msg_entry, msg_gen;

  task automatic next_decision(input string what);
    int waited = 0;
    decision_t got;
    while (decisions.size() == 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    check(decisions.size() != 0, {what, ": decision arrives"});
    if (decisions.size() != 0) got = decisions[0];
    else got = '0;
    if (decisions.size() != 0) decisions.delete(0);
    d = got;
    if ($test$plusargs("trace")) $display("%0t %s: action %0d reason %0d tag %0d desc %0d entry %0d gen %0d value %h", $time, what, d.action, d.reason, d.frame_tag, d.desc, d.entry, d.gen, d.value);
  endtask

  task automatic hold_write(input logic [DESC_W-1:0] desc, input int words, input int seed,
                            input bit inbound = 0);
    for (int i = 0; i < words; i++) begin
      @(negedge clk);
      if (inbound) begin
        hold_in_valid = 1'b1;
        hold_in_desc  = desc;
        hold_in_word  = '0;
        hold_in_word.data = {32'(seed), 32'(i), 64'hfeed_0000_0000_0000};
        hold_in_word.last = i == words - 1;
      end else begin
        hold_out_valid = 1'b1;
        hold_out_desc  = desc;
        hold_out_word  = '0;
        hold_out_word.data = {32'(seed), 32'(i), 64'hfeed_0000_0000_0000};
        hold_out_word.last = i == words - 1;
      end
      do @(posedge clk); while (!(inbound ? hold_in_ready : hold_out_ready));
    end
    @(negedge clk);
    hold_out_valid = 1'b0;
    hold_in_valid  = 1'b0;
  endtask

  // checks one released frame of `words` words written with `seed`
  task automatic expect_release(input int words, input int seed, input action_t action,
                                input value_t value, input logic [7:0] tag, input bit inbound,
                                input string what);
    int waited = 0;
    bit data_ok = 1;
    while (released_words.size() < words && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    check(released_words.size() >= words, {what, ": released frame arrives"});
    if (released_words.size() < words) return;
    for (int i = 0; i < words; i++) begin
      fword_t w;
      decision_t d;
      logic in;
      w  = released_words.pop_front();
      d  = released_decisions.pop_front();
      in = released_in.pop_front();
      if (w.data != {32'(seed), 32'(i), 64'hfeed_0000_0000_0000} || w.last != (i == words - 1)
          || d.action != action || d.value != value || d.frame_tag != tag || in != inbound)
        data_ok = 0;
    end
    check(data_ok, {what, ": released words, decision and stream"});
  endtask

  task automatic expect_request(input msg_type_t kind, input key_t key, input string what);
    int waited = 0;
    hdr_request_t header;
    fword_t q [$];
    while ((kind == MSG_REQUEST ? requests.size() : queries.size()) < 4 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    q = kind == MSG_REQUEST ? requests : queries;
    check(q.size() >= 4, {what, ": message of four words"});
    msg_entry = '0;
    msg_gen = '0;
    if (q.size() < 4) return;
    header = q[0].data;
    check(header.kind == kind && header.length == 16'd48 && q[1].data == key[159:32]
          && q[2].data[127:96] == key[31:0] && q[3].last, {what, ": message fields"});
    msg_entry = header.entry;
    msg_gen = header.gen;
    if (kind == MSG_REQUEST) repeat (4) void'(requests.pop_front());
    else                     repeat (4) void'(queries.pop_front());
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  logic [7:0] entry1, gen1, entry2, gen2, entry3, gen3;
  int count_before;

  initial begin
    for (int i = 0; i < 17; i++) event_count[i] = 0;
    wait_cycles(5);
    @(negedge clk) rst = 1'b0;
    wait_cycles(600);

    // hit with no entry
    send_cpl(OP_LOOKUP, RES_HIT, make_key(1), INGRESS_HOST, 8'd1, make_value(1));
    next_decision("hit");
    check(d.action == ACT_FORWARD && d.value == make_value(1) && d.frame_tag == 8'd1, "hit forwards");

    // host miss, then a merged miss and a merged hit
    send_cpl(OP_LOOKUP, RES_HOST, make_key(2), INGRESS_HOST, 8'd2, '0);
    next_decision("miss");
    check(d.action == ACT_HOLD, "miss holds");
    expect_request(MSG_REQUEST, make_key(2), "request");
    entry1 = msg_entry;
    gen1 = msg_gen;
    check(gen1 == 8'd1, "first generation is 1");
    send_cpl(OP_LOOKUP, RES_HIT, make_key(2), INGRESS_HOST, 8'd3, make_value(9));
    d2 = d;
    next_decision("merged hit");
    check(d.action == ACT_HOLD && d.desc != d2.desc, "hit behind a live entry holds");
    wait_cycles(20);
    check(requests.size() == 0, "merged frames send no request");
    hold_write(d2.desc, 2, 20);
    hold_write(d.desc, 11, 21);

    // a reply with the wrong generation only counts
    count_before = event_count[8];
    send_cpl(OP_REFILL, RES_DONE, make_key(2), INGRESS_HOST, 8'd0, make_value(2), entry1, gen1 + 8'd1);
    wait_cycles(20);
    check(event_count[8] == count_before + 1 && released_words.size() == 0, "mismatched reply is counted only");

    // matching reply releases both in order
    send_cpl(OP_REFILL, RES_DONE, make_key(2), INGRESS_HOST, 8'd0, make_value(2), entry1, gen1);
    expect_release(2, 20, ACT_FORWARD, make_value(2), 8'd2, 0, "first held frame");
    expect_release(11, 21, ACT_FORWARD, make_value(2), 8'd3, 0, "second held frame");
    wait_cycles(20);
    send_cpl(OP_LOOKUP, RES_HIT, make_key(2), INGRESS_HOST, 8'd4, make_value(2));
    next_decision("hit after release");
    check(d.action == ACT_FORWARD, "entry freed after release");

    // outbound punt waits for reply and token, and takes the newest value
    send_cpl(OP_LOOKUP, RES_OVERLOAD, make_key(3), INGRESS_HOST, 8'd5, '0);
    next_decision("overload");
    check(d.action == ACT_PUNT && d.value[0] == 1'b1, "overload punts with the overload flag");
    entry2 = d.entry;
    gen2 = d.gen;
    send_cpl(OP_LOOKUP, RES_HOST, make_key(3), INGRESS_HOST, 8'd6, '0);
    next_decision("held behind punt");
    check(d.action == ACT_HOLD, "frame behind a punt holds");
    hold_write(d.desc, 3, 30);
    send_cpl(OP_REFILL, RES_DONE, make_key(3), INGRESS_HOST, 8'd0, make_value(3), entry2, gen2);
    wait_cycles(40);
    check(released_words.size() == 0, "no release before the token");
    send_cpl(OP_INSERT, RES_DONE, make_key(3), INGRESS_HOST, 8'd0, make_value(4));
    wait_cycles(5);
    @(negedge clk);
    token_valid = 1'b1;
    token_entry = entry2;
    token_gen   = gen2;
    do @(posedge clk); while (!token_ready);
    @(negedge clk) token_valid = 1'b0;
    expect_release(3, 30, ACT_FORWARD, make_value(4), 8'd6, 0, "release after token with the update's value");

    // link down drops new misses
    link_up = 1'b0;
    count_before = event_count[5];
    send_cpl(OP_LOOKUP, RES_HOST, make_key(4), INGRESS_HOST, 8'd7, '0);
    next_decision("link down");
    check(d.action == ACT_DROP && d.reason == DROP_LINK_DOWN, "miss dropped while the link is down");
    wait_cycles(3);
    check(event_count[5] == count_before + 1, "link-down drop counted");
    link_up = 1'b1;

    // absent reply goes through the prefix port
    send_cpl(OP_LOOKUP, RES_HOST, make_key(5), 3'd2, 8'd8, '0);
    next_decision("inbound miss");
    check(d.action == ACT_HOLD, "inbound miss holds");
    expect_request(MSG_REQUEST, make_key(5), "inbound request");
    entry3 = msg_entry;
    gen3 = msg_gen;
    hold_write(d.desc, 4, 50, 1);
    fork
      begin
        int waited = 0;
        while (!mt_req_valid && waited < 500) begin
          @(posedge clk);
          waited++;
        end
        check(mt_req_valid && mt_req_key == make_key(5), "absent reply asks the prefix port");
        @(negedge clk) mt_rsp_valid = 1'b1;
        do @(posedge clk); while (!mt_rsp_ready);
        @(negedge clk) mt_rsp_valid = 1'b0;
      end
      send_cpl(OP_REFILL, RES_DONE, make_key(5), 3'd2, 8'd0, '0, entry3, gen3, 1'b1);
    join
    expect_release(4, 50, ACT_NOROUTE, '0, 8'd8, 1, "absent release on the inbound stream");

    // hold bound expiry of a held miss, then a new allocation
    hold_bound_us = 16'd8;
    wait_cycles(3000);
    send_cpl(OP_LOOKUP, RES_HOST, make_key(6), INGRESS_HOST, 8'd9, '0);
    next_decision("miss to expire");
    expect_request(MSG_REQUEST, make_key(6), "request to expire");
    entry3 = msg_entry;
    gen3 = msg_gen;
    hold_write(d.desc, 2, 60);
    count_before = event_count[11];
    wait_cycles(3000);
    check(event_count[11] == count_before + 1, "held frame discarded at the bound");
    send_cpl(OP_LOOKUP, RES_HOST, make_key(6), INGRESS_HOST, 8'd10, '0);
    next_decision("miss after expiry");
    expect_request(MSG_REQUEST, make_key(6), "request after expiry");
    entry1 = msg_entry;
    gen1 = msg_gen;
    check(d.action == ACT_HOLD && (entry1 != entry3 || gen1 != gen3), "new allocation after expiry");
    hold_write(d.desc, 1, 61);

    // expired punt queries, drops its key, and frees on the answer
    send_cpl(OP_LOOKUP, RES_OVERLOAD, make_key(7), INGRESS_HOST, 8'd11, '0);
    next_decision("punt to expire");
    entry2 = d.entry;
    gen2 = d.gen;
    expect_request(MSG_PUNT_QUERY, make_key(7), "punt query");
    entry3 = msg_entry;
    gen3 = msg_gen;
    check(entry3 == entry2 && gen3 == gen2, "query names the punt's entry");
    send_cpl(OP_LOOKUP, RES_HIT, make_key(7), INGRESS_HOST, 8'd12, make_value(7));
    next_decision("after query");
    check(d.action == ACT_DROP && d.reason == DROP_EXPIRED, "key dropped while its punt is unanswered");
    @(negedge clk);
    answer_valid = 1'b1;
    answer_word = '0;
    answer_word.data[127:120] = MSG_PUNT_ANSWER;
    answer_word.data[103:96] = entry2;
    answer_word.data[95:88] = gen2;
    answer_word.last = 1'b1;
    do @(posedge clk); while (!answer_ready);
    @(negedge clk) answer_valid = 1'b0;
    wait_cycles(20);
    send_cpl(OP_LOOKUP, RES_HIT, make_key(7), INGRESS_HOST, 8'd13, make_value(7));
    next_decision("after answer");
    check(d.action == ACT_FORWARD, "answer frees the entry");

    check(decisions.size() == 0, "no stray decisions");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
