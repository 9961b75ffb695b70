// ---------------------------------------------------------------------------
// tb_miss_tracker.sv : miss_tracker unit testbench
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
module tb_miss_tracker;
  import vnet_pkg::*;

  localparam int EVENTS = 18;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5.555 clk = ~clk;

  // =========================================================================
  // DUT
  // =========================================================================

  logic        link_up = 1'b1;
  logic        punt_idle = 1'b1;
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
  logic        punt_sent_valid = 1'b0;
  logic [7:0]  punt_sent_entry = '0, punt_sent_gen = '0;
  logic        mt_req_valid, mt_req_ready = 1'b1, mt_rsp_valid = 1'b0, mt_rsp_ready;
  key_t        mt_req_key;
  logic [15:0] mt_req_tag;
  action_t     mt_rsp_action = ACT_NOROUTE;
  logic [EVENTS-1:0] events;

  miss_tracker dut (
    .clk, .rst, .link_up, .punt_idle, .hold_bound_us,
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
    .punt_sent_valid, .punt_sent_entry, .punt_sent_gen,
    .mt_req_valid, .mt_req_ready, .mt_req_key, .mt_req_tag,
    .mt_rsp_valid, .mt_rsp_ready, .mt_rsp_tag(16'd0), .mt_rsp_action,
    .mt_rsp_value('0), .mt_rsp_nexthop('0),
    .events);

  // =========================================================================
  // Back-pressure
  // =========================================================================
  // With stall_mode set, every output is stalled at random, three cycles in
  // four taken on average.

  bit stall_mode = 0;

  always @(negedge clk) begin
    if (stall_mode) begin
      dec_ready     <= $urandom_range(3) != 0;
      rel_out_ready <= $urandom_range(3) != 0;
      rel_in_ready  <= $urandom_range(3) != 0;
      request_ready <= $urandom_range(3) != 0;
      query_ready   <= $urandom_range(3) != 0;
      mt_req_ready  <= $urandom_range(3) != 0;
    end else begin
      dec_ready     <= 1'b1;
      rel_out_ready <= 1'b1;
      rel_in_ready  <= 1'b1;
      request_ready <= 1'b1;
      query_ready   <= 1'b1;
      mt_req_ready  <= 1'b1;
    end
  end

  // =========================================================================
  // Collectors
  // =========================================================================

  decision_t decisions [$];
  fword_t    requests [$];
  fword_t    queries [$];
  fword_t    released_words [$];
  decision_t released_decisions [$];
  logic      released_in [$];
  int        event_count [EVENTS];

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
    for (int i = 0; i < EVENTS; i++) if (events[i]) event_count[i]++;
  end

  // first entry free after watch_free is set, for the expiry beside replays
  int  cycle_count = 0;
  int  free_seen = -1, free_start = 0;
  bit  watch_free = 0;

  always @(posedge clk) begin
    cycle_count++;
    if (watch_free && events[13] && free_seen < 0) free_seen = cycle_count;
  end

  // cycle of the first word of each released frame, for the release rate
  int  release_starts [$];
  bit  release_mid = 0;

  always @(posedge clk)
    if ((rel_out_valid && rel_out_ready) || (rel_in_valid && rel_in_ready)) begin
      if (!release_mid) release_starts.push_back(cycle_count);
      release_mid = !(rel_out_valid ? rel_out_word.last : rel_in_word.last);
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

  // A listed miss: the condition is what the unit must do, and it fails on
  // the current RTL. A pass means the fault has been fixed and the listing
  // must go.
  task automatic check_listed_miss(input bit ok, input string what);
    if (ok) begin
      failed++;
      $display("FAIL %0t: listed miss passes: %s", $time, what);
    end else begin
      passed++;
      $display("XFAIL %0t: listed miss: %s", $time, what);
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

  function automatic chan_cpl_t make_cpl(op_t op, result_t result, key_t key, ingress_t ingress,
                                         logic [7:0] tag, value_t value, logic [7:0] entry,
                                         logic [7:0] gen, bit absent, int words, bit prefix_flag = 0);
    chan_cpl_t c;
    c = '0;
    c.op = op;
    c.result = result;
    c.key = key;
    c.value = value;
    c.nexthop = 10'd5;
    c.ingress = ingress;
    c.frame_tag = tag;
    c.frame_words = 8'(words);
    c.entry = entry;
    c.gen = gen;
    c.reply.absent = absent;
    c.prefix_flag = prefix_flag;
    return c;
  endfunction

  task automatic send_cpl(input op_t op, input result_t result, input key_t key,
                          input ingress_t ingress, input logic [7:0] tag,
                          input value_t value, input logic [7:0] entry = 0,
                          input logic [7:0] gen = 0, input bit absent = 0, input int words = 1,
                          input bit on_b = 0, input bit prefix_flag = 0);
    chan_cpl_t c;
    c = make_cpl(op, result, key, ingress, tag, value, entry, gen, absent, words, prefix_flag);
    @(negedge clk);
    if (on_b) begin
      cpl_b = c;
      cpl_b_valid = 1'b1;
      do @(posedge clk); while (!cpl_b_ready);
      @(negedge clk);
      cpl_b_valid = 1'b0;
    end else begin
      cpl_a = c;
      cpl_a_valid = 1'b1;
      do @(posedge clk); while (!cpl_a_ready);
      @(negedge clk);
      cpl_a_valid = 1'b0;
    end
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // Offers a completion on channel 0, or a token, for at most `limit`
  // cycles and leaves whether it was taken in `offer_taken`.
  bit offer_taken;

  task automatic offer_cpl(input chan_cpl_t c, input int limit);
    int waited = 0;
    @(negedge clk);
    cpl_a = c;
    cpl_a_valid = 1'b1;
    do begin
      @(posedge clk);
      waited++;
    end while (!cpl_a_ready && waited < limit);
    offer_taken = cpl_a_ready;
    @(negedge clk);
    cpl_a_valid = 1'b0;
  endtask

  task automatic offer_token(input logic [7:0] entry, input logic [7:0] gen, input int limit);
    int waited = 0;
    @(negedge clk);
    token_valid = 1'b1;
    token_entry = entry;
    token_gen   = gen;
    do begin
      @(posedge clk);
      waited++;
    end while (!token_ready && waited < limit);
    offer_taken = token_ready;
    @(negedge clk);
    token_valid = 1'b0;
  endtask

  // a splice that starts while the shortest free list has no known head,
  // read by name
  int splice_met = 0;

  always @(posedge clk)
    if (dut.splice_req && !dut.list_known[dut.short_list]) splice_met = 1;

  // Results are left in module variables, because output arguments of
  // tasks that wait are not copied back by the simulator.
  decision_t d, d2;
  logic [7:0] msg_entry, msg_gen;
  logic       msg_overload;

  task automatic next_decision(input string what);
    int waited = 0;
    decision_t got;
    while (decisions.size() == 0 && waited < 400) begin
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

  function automatic logic [127:0] frame_data(int seed, int i);
    return {32'(seed), 32'(i), 64'hfeed_0000_0000_0000};
  endfunction

  task automatic hold_write(input logic [DESC_W-1:0] desc, input int words, input int seed,
                            input bit inbound = 0);
    for (int i = 0; i < words; i++) begin
      @(negedge clk);
      if (inbound) begin
        hold_in_valid = 1'b1;
        hold_in_desc  = desc;
        hold_in_word  = '0;
        hold_in_word.data = frame_data(seed, i);
        hold_in_word.last = i == words - 1;
        hold_in_word.empty = i == words - 1 ? 4'(seed) : 4'd0;
      end else begin
        hold_out_valid = 1'b1;
        hold_out_desc  = desc;
        hold_out_word  = '0;
        hold_out_word.data = frame_data(seed, i);
        hold_out_word.last = i == words - 1;
        hold_out_word.empty = i == words - 1 ? 4'(seed) : 4'd0;
      end
      do @(posedge clk); while (!(inbound ? hold_in_ready : hold_out_ready));
    end
    @(negedge clk);
    if (inbound) hold_in_valid = 1'b0;
    else         hold_out_valid = 1'b0;
  endtask

  // checks one released frame of `words` words written with `seed`
  task automatic expect_release(input int words, input int seed, input action_t action,
                                input value_t value, input logic [7:0] tag, input bit inbound,
                                input string what);
    int waited = 0;
    bit data_ok = 1;
    while (released_words.size() < words && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    check(released_words.size() >= words, {what, ": released frame arrives"});
    if (released_words.size() < words) return;
    for (int i = 0; i < words; i++) begin
      fword_t w;
      decision_t rd;
      logic in;
      w  = released_words.pop_front();
      rd = released_decisions.pop_front();
      in = released_in.pop_front();
      if (w.data != frame_data(seed, i) || w.last != (i == words - 1)
          || w.empty != (i == words - 1 ? 4'(seed) : 4'd0)
          || rd.action != action || rd.value != value || rd.frame_tag != tag || in != inbound)
        data_ok = 0;
    end
    check(data_ok, {what, ": released words, decision and stream"});
  endtask

  task automatic expect_request(input msg_type_t kind, input key_t key, input string what);
    int waited = 0;
    hdr_request_t header;
    fword_t q [$];
    while ((kind == MSG_REQUEST ? requests.size() : queries.size()) < 4 && waited < 8000) begin
      @(posedge clk);
      waited++;
    end
    q = kind == MSG_REQUEST ? requests : queries;
    check(q.size() >= 4, {what, ": message of four words"});
    msg_entry = '0;
    msg_gen = '0;
    msg_overload = 1'b0;
    if (q.size() < 4) return;
    header = q[0].data;
    check(header.kind == kind && header.length == 16'd48 && q[1].data == key[159:32]
          && q[2].data[127:96] == key[31:0] && q[3].last, {what, ": message fields"});
    msg_entry = header.entry;
    msg_gen = header.gen;
    msg_overload = header.overload;
    if (kind == MSG_REQUEST) repeat (4) void'(requests.pop_front());
    else                     repeat (4) void'(queries.pop_front());
  endtask

  // waits for a PUNT_QUERY of `key`, dropping queries of other keys
  task automatic expect_query_of(input key_t key, input string what);
    int waited = 0;
    bit found = 0;
    msg_entry = '0;
    msg_gen = '0;
    while (!found && waited < 8000) begin
      if (queries.size() >= 4) begin
        hdr_request_t header;
        header = queries[0].data;
        if (queries[1].data == key[159:32] && queries[2].data[127:96] == key[31:0]) begin
          found = 1;
          msg_entry = header.entry;
          msg_gen = header.gen;
        end
        repeat (4) void'(queries.pop_front());
      end else begin
        @(posedge clk);
        waited++;
      end
    end
    check(found, {what, ": query of the key"});
  endtask

  task automatic send_token(input logic [7:0] entry, input logic [7:0] gen);
    @(negedge clk);
    token_valid = 1'b1;
    token_entry = entry;
    token_gen   = gen;
    do @(posedge clk); while (!token_ready);
    @(negedge clk) token_valid = 1'b0;
  endtask

  task automatic send_punt_sent(input logic [7:0] entry, input logic [7:0] gen);
    @(negedge clk);
    punt_sent_valid = 1'b1;
    punt_sent_entry = entry;
    punt_sent_gen   = gen;
    @(negedge clk) punt_sent_valid = 1'b0;
  endtask

  // PUNT_ANSWER: header, then the entry block holding the key
  task automatic send_answer(input logic [7:0] entry, input logic [7:0] gen, input key_t key,
                             input int length = 48, input int words = 4);
    hdr_punt_answer_t header;
    logic [383:0] block;
    header = '0;
    header.kind = MSG_PUNT_ANSWER;
    header.length = 16'(length);
    header.entry = entry;
    header.gen = gen;
    block = {key, 224'd0};
    for (int i = 0; i < words; i++) begin
      @(negedge clk);
      answer_valid = 1'b1;
      answer_word = '0;
      answer_word.data = i == 0 ? 128'(header) : block[383 - 128 * ((i - 1) % 3) -: 128];
      answer_word.last = i == words - 1;
      do @(posedge clk); while (!answer_ready);
    end
    @(negedge clk) answer_valid = 1'b0;
  endtask

  // A prefix responder answers every request of the prefix port with
  // NOROUTE after a few cycles.
  bit prefix_auto = 0;
  int prefix_asked = 0;

  always @(posedge clk) begin
    if (prefix_auto && mt_req_valid && mt_req_ready) begin
      prefix_asked++;
      fork
        begin
          repeat (3) @(posedge clk);
          @(negedge clk) mt_rsp_valid = 1'b1;
          do @(posedge clk); while (!mt_rsp_ready);
          @(negedge clk) mt_rsp_valid = 1'b0;
        end
      join_none
    end
  end

  // =========================================================================
  // Value reads of the release engine
  // =========================================================================
  // For the entry under watch, the edge of the last value-row write and the
  // edges of the release engine's value-row reads are kept (signals read by
  // name). A write is seen by a read of a later edge only.

  bit         value_watch = 0;
  logic [7:0] watch_entry;
  int         edge_count = 0, write_edge = -1, last_read_edge = -1, read_count = 0;

  always @(posedge clk) begin
    edge_count++;
    if (value_watch && dut.value_write && dut.value_write_entry == watch_entry)
      write_edge = edge_count;
    if (value_watch && dut.rel_value_read && dut.rel_value_entry == watch_entry) begin
      last_read_edge = edge_count;
      read_count++;
    end
  end

  // =========================================================================
  // Reset watch
  // =========================================================================
  // No port takes or offers a transfer while rst is high.

  int reset_cycles = 0;
  int reset_violations = 0;

  always @(posedge clk) begin
    if (rst) begin
      reset_cycles++;
      if (cpl_a_ready || cpl_b_ready || hold_out_ready || hold_in_ready || token_ready
          || answer_ready || mt_rsp_ready || dec_valid || rel_out_valid || rel_in_valid
          || request_valid || query_valid || mt_req_valid)
        reset_violations++;
    end
  end

  // =========================================================================
  // Expiry window
  // =========================================================================
  // While window_check is set, every entry that starts to age must pass the
  // bound no earlier than one bound and no later than 1.25 bounds plus 12 us
  // later. Its age counts from the allocation at S3, or for a punt from the
  // punt-sent report. The stage is read by name, and op kinds 0 and 3 are
  // K_CPL and K_SWEEP.

  bit      window_check = 0;
  bit      aging [256];
  realtime age_start [256];
  realtime age_least = 1e9, age_most = 0;
  int      window_checked = 0, window_bad = 0;

  always @(posedge clk) begin
    if (dut.s3_valid && dut.s3.kind == 3'd0 && dut.tag_we && dut.tag_wdata.valid) begin
      aging[dut.s3_entry]     = window_check && dut.dec_data.action == ACT_HOLD;
      age_start[dut.s3_entry] = $realtime;
    end
    if (window_check && punt_sent_valid) begin
      aging[punt_sent_entry]     = 1;
      age_start[punt_sent_entry] = $realtime;
    end
    if (dut.s3_valid && dut.s3.kind == 3'd3 && dut.next_state.expired && !dut.s3_state.expired
        && aging[dut.s3_entry]) begin
      realtime age;
      age = $realtime - age_start[dut.s3_entry];
      window_checked++;
      if (age < age_least) age_least = age;
      if (age > age_most) age_most = age;
      if (age < 1000.0 * hold_bound_us || age > 1250.0 * hold_bound_us + 12000.0) begin
        window_bad++;
        $display("window: entry %0d expired at an age of %0.3f us, bound %0d us", dut.s3_entry,
                 age / 1000.0, hold_bound_us);
      end
      aging[dut.s3_entry] = 0;
    end
  end

  // =========================================================================
  // Entry placement
  // =========================================================================
  // The tracker hash is taken from the H3 rows here, apart from the RTL.

  function automatic logic [20:0] tracker_bits(key_t key);
    logic [159:0] bits;
    logic [31:0]  hash;
    bits = key;
    hash = '0;
    for (int i = 0; i < 160; i++)
      if (bits[i]) hash ^= h3_pkg::H3_ROW[(i + 80) % 160];
    return hash[20:0];
  endfunction

  // set in bits 2:0, signature in bits 17:3
  function automatic logic [17:0] place_of(key_t key);
    logic [20:0] hash;
    hash = tracker_bits(key);
    return hash[17:0];
  endfunction

  function automatic key_t set_key(int vni, logic [31:0] addr);
    key_t key;
    key = '0;
    key.vni  = 24'(vni);
    key.addr = 128'(addr);
    return key;
  endfunction

  // Address differences over bits 23:0 that keep tracker hash bits 20:0,
  // and with them set and signature, as H3 is linear.
  function automatic void clash_vectors(output logic [31:0] first, output logic [31:0] second);
    logic [20:0] rows [24];
    logic [20:0] hash;
    logic [31:0] gray;
    int found;
    for (int b = 0; b < 24; b++) rows[b] = tracker_bits(set_key(0, 32'(1) << b));
    hash = '0;
    found = 0;
    first = '0;
    second = '0;
    for (int v = 1; v < (1 << 24) && found < 2; v++) begin
      int low;
      low = 0;
      while (((v >> low) & 1) == 0) low++;
      hash ^= rows[low];
      gray = 32'(v ^ (v >> 1));
      if (hash == '0) begin
        if (found == 0) first = gray;
        else            second = gray;
        found++;
      end
    end
  endfunction

  // Address differences over bits 31:0 that keep set and signature (tracker
  // hash bits 17:0), found by elimination. Any combination of them keeps
  // both as well.
  function automatic void signature_kernel(output logic [31:0] basis [6]);
    logic [17:0] pivot_row [18];
    logic [31:0] pivot_mix [18];
    bit          pivot_set [18];
    int          found;
    for (int p = 0; p < 18; p++) begin
      pivot_set[p] = 0;
      pivot_row[p] = '0;
      pivot_mix[p] = '0;
    end
    for (int i = 0; i < 6; i++) basis[i] = '0;
    found = 0;
    for (int b = 0; b < 32 && found < 6; b++) begin
      logic [17:0] row;
      logic [31:0] mix;
      row = place_of(set_key(0, 32'(1) << b));
      mix = 32'(1) << b;
      for (int p = 17; p >= 0; p--)
        if (row[p] && pivot_set[p]) begin
          row ^= pivot_row[p];
          mix ^= pivot_mix[p];
        end
      if (row == '0) begin
        basis[found] = mix;
        found++;
      end else begin
        for (int p = 17; p >= 0; p--)
          if (row[p]) begin
            pivot_set[p] = 1;
            pivot_row[p] = row;
            pivot_mix[p] = mix;
            break;
          end
      end
    end
  endfunction

  // =========================================================================
  // Sequence
  // =========================================================================

  logic [7:0] entry1, gen1, entry2, gen2, entry3, gen3;
  int count_before, count_before2;
  logic [DESC_W-1:0] descs [$];
  int sizes [$];

  initial begin
    for (int i = 0; i < EVENTS; i++) event_count[i] = 0;
    wait_cycles(5);
    @(negedge clk) rst = 1'b0;
    wait_cycles(600);

    // -----------------------------------------------------------------------
    // Basic rules
    // -----------------------------------------------------------------------

    // hit with no entry
    send_cpl(OP_LOOKUP, RES_HIT, make_key(1), INGRESS_HOST, 8'd1, make_value(1));
    next_decision("hit");
    check(d.action == ACT_FORWARD && d.value == make_value(1) && d.frame_tag == 8'd1, "hit forwards");

    // host miss, then a merged miss and a merged hit
    send_cpl(OP_LOOKUP, RES_HOST, make_key(2), INGRESS_HOST, 8'd2, '0, 0, 0, 0, 2);
    next_decision("miss");
    check(d.action == ACT_HOLD, "miss holds");
    expect_request(MSG_REQUEST, make_key(2), "request");
    entry1 = msg_entry;
    gen1 = msg_gen;
    check(gen1 == 8'd1, "first generation is 1");
    check(!msg_overload, "request of a HOST result has overload clear");
    send_cpl(OP_LOOKUP, RES_HIT, make_key(2), INGRESS_HOST, 8'd3, make_value(9), 0, 0, 0, 11);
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
    check(d.action == ACT_PUNT && d.overload == 1'b1 && d.value == '0, "overload punts with the overload flag");
    entry2 = d.entry;
    gen2 = d.gen;
    send_cpl(OP_LOOKUP, RES_HOST, make_key(3), INGRESS_HOST, 8'd6, '0, 0, 0, 0, 3);
    next_decision("held behind punt");
    check(d.action == ACT_HOLD, "frame behind a punt holds");
    hold_write(d.desc, 3, 30);
    send_cpl(OP_REFILL, RES_DONE, make_key(3), INGRESS_HOST, 8'd0, make_value(3), entry2, gen2);
    wait_cycles(40);
    check(released_words.size() == 0, "no release before the token");
    send_cpl(OP_INSERT, RES_DONE, make_key(3), INGRESS_HOST, 8'd0, make_value(4));
    wait_cycles(5);
    send_token(entry2, gen2);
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
    send_cpl(OP_LOOKUP, RES_HOST, make_key(5), 3'd2, 8'd8, '0, 0, 0, 0, 4);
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
    send_cpl(OP_LOOKUP, RES_HOST, make_key(6), INGRESS_HOST, 8'd9, '0, 0, 0, 0, 2);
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
    send_punt_sent(entry2, gen2);
    expect_request(MSG_PUNT_QUERY, make_key(7), "punt query");
    entry3 = msg_entry;
    gen3 = msg_gen;
    check(entry3 == entry2 && gen3 == gen2, "query names the punt's entry");
    check(msg_overload, "query of an OVERLOAD punt has overload set");
    send_cpl(OP_LOOKUP, RES_HIT, make_key(7), INGRESS_HOST, 8'd12, make_value(7));
    next_decision("after query");
    check(d.action == ACT_DROP && d.reason == DROP_EXPIRED, "key dropped while its punt is unanswered");
    send_answer(entry2, gen2, make_key(7));
    wait_cycles(20);
    send_cpl(OP_LOOKUP, RES_HIT, make_key(7), INGRESS_HOST, 8'd13, make_value(7));
    next_decision("after answer");
    check(d.action == ACT_FORWARD, "answer frees the entry");
    wait_cycles(20);
    queries.delete();

    // -----------------------------------------------------------------------
    // Punt-sent report and PUNT_ANSWER matching, outputs stalled
    // -----------------------------------------------------------------------

    stall_mode = 1;

    send_cpl(OP_LOOKUP, RES_OVERLOAD, make_key(20), INGRESS_HOST, 8'd20, '0);
    next_decision("punt without report");
    entry1 = d.entry;
    gen1 = d.gen;
    send_cpl(OP_LOOKUP, RES_HIT, make_key(20), INGRESS_HOST, 8'd21, make_value(20), 0, 0, 0, 3);
    next_decision("held behind an unreported punt");
    check(d.action == ACT_HOLD, "frame behind an unreported punt holds");
    hold_write(d.desc, 3, 200);
    wait_cycles(3000);
    check(queries.size() == 0, "no query before the punt-sent report");
    send_cpl(OP_LOOKUP, RES_HIT, make_key(20), INGRESS_HOST, 8'd22, make_value(20), 0, 0, 0, 1);
    next_decision("unreported punt after the bound");
    check(d.action == ACT_HOLD, "an unreported punt does not age");
    hold_write(d.desc, 1, 201);
    send_punt_sent(entry1, gen1 + 8'd1);
    wait_cycles(3000);
    check(queries.size() == 0, "a report with another generation is ignored");
    count_before = event_count[11];
    send_punt_sent(entry1, gen1);
    expect_request(MSG_PUNT_QUERY, make_key(20), "query after the report");
    check(msg_entry == entry1 && msg_gen == gen1, "query after the report names the punt");
    wait_cycles(100);
    check(event_count[11] == count_before + 2, "held frames discarded when the reported punt expires");

    count_before = event_count[10];
    send_answer(entry1, gen1, make_key(21));
    send_answer(entry1, gen1 + 8'd1, make_key(20));
    send_answer(entry1, gen1, make_key(20), 32, 3);
    send_answer(entry1, gen1, make_key(20), 48, 5);
    wait_cycles(30);
    check(event_count[10] == count_before + 4, "answers with another key, generation or length are counted");
    send_cpl(OP_LOOKUP, RES_HIT, make_key(20), INGRESS_HOST, 8'd23, make_value(20));
    next_decision("after unmatched answers");
    check(d.action == ACT_DROP && d.reason == DROP_EXPIRED, "unmatched answers leave the entry expired");
    send_answer(entry1, gen1, make_key(20));
    wait_cycles(20);
    check(event_count[10] == count_before + 4, "matching answer is not counted as unmatched");
    send_cpl(OP_LOOKUP, RES_HIT, make_key(20), INGRESS_HOST, 8'd24, make_value(20));
    next_decision("after matching answer");
    check(d.action == ACT_FORWARD, "answer with key and generation frees the entry");
    wait_cycles(20);
    queries.delete();

    // -----------------------------------------------------------------------
    // Link-up frees expired outbound entries
    // -----------------------------------------------------------------------

    send_cpl(OP_LOOKUP, RES_OVERLOAD, make_key(21), INGRESS_HOST, 8'd30, '0);
    next_decision("outbound punt");
    entry1 = d.entry;
    gen1 = d.gen;
    send_punt_sent(entry1, gen1);
    send_cpl(OP_LOOKUP, RES_OVERLOAD, make_key(22), 3'd3, 8'd31, '0);
    next_decision("inbound punt");
    entry2 = d.entry;
    gen2 = d.gen;
    send_punt_sent(entry2, gen2);
    expect_query_of(make_key(21), "first expired punt");
    expect_query_of(make_key(22), "second expired punt");
    send_cpl(OP_LOOKUP, RES_OVERLOAD, make_key(23), INGRESS_HOST, 8'd32, '0);
    next_decision("punt reported after link-up");
    entry3 = d.entry;
    gen3 = d.gen;

    link_up = 1'b0;
    punt_idle = 1'b0;
    wait_cycles(200);
    count_before = event_count[17];
    count_before2 = event_count[13];
    @(negedge clk) link_up = 1'b1;
    send_punt_sent(entry3, gen3);
    wait_cycles(1200);
    check(event_count[17] == count_before, "no link-up free while the punt class is busy");
    send_cpl(OP_LOOKUP, RES_HIT, make_key(21), INGRESS_HOST, 8'd33, make_value(21));
    next_decision("before the punt class is idle");
    check(d.action == ACT_DROP && d.reason == DROP_EXPIRED, "expired entry kept until the punt class is idle");
    @(negedge clk) punt_idle = 1'b1;
    wait_cycles(600);
    check(event_count[17] == count_before + 1 && event_count[13] == count_before2 + 1,
          "link-up frees only expired outbound entries reported before it");
    send_cpl(OP_LOOKUP, RES_HIT, make_key(21), INGRESS_HOST, 8'd34, make_value(21));
    next_decision("outbound key after link-up");
    check(d.action == ACT_FORWARD, "outbound key forwards after link-up");
    send_cpl(OP_LOOKUP, RES_HIT, make_key(22), 3'd3, 8'd35, make_value(22));
    next_decision("inbound key after link-up");
    check(d.action == ACT_DROP && d.reason == DROP_EXPIRED, "expired inbound entry waits for its answer");
    count_before = event_count[9];
    send_token(entry1, gen1);
    wait_cycles(20);
    check(event_count[9] == count_before + 1, "token of an entry freed at link-up is counted");

    // the punt reported after the first link-up is freed at the next one
    expect_query_of(make_key(22), "inbound query repeats");
    expect_query_of(make_key(23), "query of the punt reported after link-up");
    count_before = event_count[17];
    @(negedge clk) link_up = 1'b0;
    wait_cycles(50);
    @(negedge clk) link_up = 1'b1;
    wait_cycles(600);
    check(event_count[17] == count_before + 1, "second link-up frees the later expired punt");
    send_cpl(OP_LOOKUP, RES_HIT, make_key(23), INGRESS_HOST, 8'd36, make_value(23));
    next_decision("third key after second link-up");
    check(d.action == ACT_FORWARD, "outbound key of the second epoch forwards");
    send_answer(entry2, gen2, make_key(22));
    wait_cycles(20);
    send_cpl(OP_LOOKUP, RES_HIT, make_key(22), 3'd3, 8'd37, make_value(22));
    next_decision("inbound key after answer");
    check(d.action == ACT_FORWARD, "inbound entry freed by its answer");
    wait_cycles(20);
    queries.delete();

    // -----------------------------------------------------------------------
    // Hold space in words, filled to the last word
    // -----------------------------------------------------------------------

    stall_mode = 0;
    hold_bound_us = 16'd200;
    wait_cycles(20);
    count_before = event_count[3];
    send_cpl(OP_LOOKUP, RES_HOST, make_key(30), INGRESS_HOST, 8'd0, '0, 0, 0, 0, 100);
    next_decision("fill start");
    expect_request(MSG_REQUEST, make_key(30), "fill request");
    entry1 = msg_entry;
    gen1 = msg_gen;
    descs.delete();
    sizes.delete();
    descs.push_back(d.desc);
    sizes.push_back(100);
    for (int i = 1; i < 21; i++) begin
      send_cpl(OP_LOOKUP, RES_HIT, make_key(30), INGRESS_HOST, 8'(i), make_value(30), 0, 0, 0,
               i == 20 ? 48 : 100);
      next_decision("fill frame");
      check(d.action == ACT_HOLD, "frame held while its words are free");
      descs.push_back(d.desc);
      sizes.push_back(i == 20 ? 48 : 100);
    end
    send_cpl(OP_LOOKUP, RES_HIT, make_key(30), INGRESS_HOST, 8'd21, make_value(30), 0, 0, 0, 1);
    next_decision("one word over");
    check(d.action == ACT_DROP && d.reason == DROP_LIST_FULL, "no hold once 2,048 words are reserved");
    for (int i = 0; i < 21; i++) hold_write(descs[i], sizes[i], 300 + i, i % 2);
    send_cpl(OP_LOOKUP, RES_HIT, make_key(30), INGRESS_HOST, 8'd22, make_value(30), 0, 0, 0, 1);
    next_decision("full after the copies");
    check(d.action == ACT_DROP && d.reason == DROP_LIST_FULL, "full buffer stays full after the copies");
    check(event_count[3] == count_before + 2, "list-full drops counted");
    send_cpl(OP_REFILL, RES_DONE, make_key(30), INGRESS_HOST, 8'd0, make_value(31), entry1, gen1);
    for (int i = 0; i < 21; i++)
      expect_release(sizes[i], 300 + i, ACT_FORWARD, make_value(31), 8'(i), 0, "full buffer release");
    wait_cycles(50);

    // refill the buffer through the free lists with uneven frames
    send_cpl(OP_LOOKUP, RES_HOST, make_key(31), 3'd1, 8'd0, '0, 0, 0, 0, 97);
    next_decision("second fill start");
    expect_request(MSG_REQUEST, make_key(31), "second fill request");
    entry2 = msg_entry;
    gen2 = msg_gen;
    descs.delete();
    sizes.delete();
    descs.push_back(d.desc);
    sizes.push_back(97);
    begin
      int total = 97;
      int n = 1;
      while (total < 2048) begin
        int size;
        size = 1 + (n * 37) % 102;
        if (total + size > 2048) size = 2048 - total;
        send_cpl(OP_LOOKUP, RES_HIT, make_key(31), 3'd1, 8'(n), make_value(31), 0, 0, 0, size);
        next_decision("second fill frame");
        check(d.action == ACT_HOLD, "uneven frame held");
        descs.push_back(d.desc);
        sizes.push_back(size);
        total += size;
        n++;
      end
      send_cpl(OP_LOOKUP, RES_HIT, make_key(31), 3'd1, 8'(n), make_value(31), 0, 0, 0, 1);
      next_decision("second fill over");
      check(d.action == ACT_DROP && d.reason == DROP_LIST_FULL, "second fill ends at 2,048 words");
    end
    fork
      for (int i = 0; i < descs.size(); i += 2) hold_write(descs[i], sizes[i], 400 + i, 1);
      for (int i = 1; i < descs.size(); i += 2) hold_write(descs[i], sizes[i], 400 + i, 0);
    join
    send_cpl(OP_REFILL, RES_DONE, make_key(31), 3'd1, 8'd0, make_value(32), entry2, gen2);
    for (int i = 0; i < descs.size(); i++)
      expect_release(sizes[i], 400 + i, ACT_FORWARD, make_value(32), 8'(i), 1, "second fill release");
    wait_cycles(50);

    // -----------------------------------------------------------------------
    // All 512 descriptors
    // -----------------------------------------------------------------------

    count_before = event_count[3];
    send_cpl(OP_LOOKUP, RES_HOST, make_key(40), INGRESS_HOST, 8'd0, '0, 0, 0, 0, 1);
    next_decision("descriptor fill start");
    expect_request(MSG_REQUEST, make_key(40), "descriptor fill request");
    entry1 = msg_entry;
    gen1 = msg_gen;
    descs.delete();
    descs.push_back(d.desc);
    for (int i = 1; i < 512; i++) begin
      send_cpl(OP_LOOKUP, RES_HIT, make_key(40), INGRESS_HOST, 8'(i), make_value(40), 0, 0, 0, 1);
      next_decision("descriptor fill frame");
      if (d.action != ACT_HOLD) check(0, "descriptor fill frame held");
      descs.push_back(d.desc);
    end
    send_cpl(OP_LOOKUP, RES_HIT, make_key(40), INGRESS_HOST, 8'd0, make_value(40), 0, 0, 0, 1);
    next_decision("descriptor 513");
    check(d.action == ACT_DROP && d.reason == DROP_LIST_FULL, "no hold without a free descriptor");
    begin
      bit unique_ok = 1;
      for (int i = 0; i < 512; i++)
        for (int j = i + 1; j < 512; j++)
          if (descs[i] == descs[j]) unique_ok = 0;
      check(unique_ok, "512 distinct descriptors handed out");
    end
    for (int i = 0; i < 512; i++) hold_write(descs[i], 1, 500 + i);
    send_cpl(OP_REFILL, RES_DONE, make_key(40), INGRESS_HOST, 8'd0, make_value(41), entry1, gen1);
    begin
      bit all_ok = 1;
      for (int i = 0; i < 512; i++) begin
        int failed_before;
        failed_before = failed;
        expect_release(1, 500 + i, ACT_FORWARD, make_value(41), 8'(i), 0, "descriptor fill release");
        if (failed != failed_before) all_ok = 0;
      end
      check(all_ok, "all 512 frames released in order");
    end
    wait_cycles(50);
    send_cpl(OP_LOOKUP, RES_HOST, make_key(41), INGRESS_HOST, 8'd1, '0, 0, 0, 0, 1);
    next_decision("descriptor after release");
    check(d.action == ACT_HOLD, "freed descriptors are handed out again");
    expect_request(MSG_REQUEST, make_key(41), "request after descriptor fill");
    entry1 = msg_entry;
    gen1 = msg_gen;
    hold_write(d.desc, 1, 600);
    send_cpl(OP_REFILL, RES_DONE, make_key(41), INGRESS_HOST, 8'd0, make_value(42), entry1, gen1);
    expect_release(1, 600, ACT_FORWARD, make_value(42), 8'd1, 0, "frame after descriptor fill");
    wait_cycles(50);

    // Every word now comes from a free list, and the list of the word taken
    // ahead for the next copy has no known head until that copy starts. Of
    // 64 held misses of one word, released one at a time, some must splice
    // while that list is the shortest, and every release must still end.
    begin
      bit released_each = 1;
      int met = 0;
      for (int i = 0; i < 64; i++) begin
        int failed_before;
        send_cpl(OP_LOOKUP, RES_HOST, make_key(4100 + i), INGRESS_HOST, 8'(i), '0, 0, 0, 0, 1);
        next_decision("one-word miss through the free lists");
        hold_write(d.desc, 1, 4100 + i);
        expect_request(MSG_REQUEST, make_key(4100 + i), "one-word miss request");
        entry1 = msg_entry;
        gen1 = msg_gen;
        splice_met = 0;
        failed_before = failed;
        send_cpl(OP_REFILL, RES_DONE, make_key(4100 + i), INGRESS_HOST, 8'd0, make_value(4100 + i),
                 entry1, gen1);
        expect_release(1, 4100 + i, ACT_FORWARD, make_value(4100 + i), 8'(i), 0, "one-word release");
        wait_cycles(20);
        if (failed != failed_before) released_each = 0;
        met += splice_met;
        if (!released_each) break;
      end
      $display("- one-word releases: %0d splices met the shortest list without a known head", met);
      check(released_each, "one-word misses released through the free lists");
      check(met != 0, "a splice met the shortest list while its head was unknown");
    end
    wait_cycles(50);

    // -----------------------------------------------------------------------
    // Both channels at once, every output stalled at random
    // -----------------------------------------------------------------------

    stall_mode = 1;
    prefix_auto = 1;
    begin
      int n_dec_a = 0, n_dec_b = 0;
      bit order_ok = 1, action_ok = 1;
      int last_a = -1, last_b = -1;
      logic [DESC_W-1:0] desc_a [$], desc_b [$];
      int tag_a [$], tag_b [$];
      logic [7:0] entry_a [$], gen_a [$], entry_b [$], gen_b [$];
      decision_t got;
      fork
        for (int i = 0; i < 40; i++)
          send_cpl(OP_LOOKUP, i % 2 ? RES_HOST : RES_HIT, make_key(1000 + i), INGRESS_HOST,
                   8'(i), make_value(1000 + i), 0, 0, 0, 2 + i % 5, 0);
        for (int i = 0; i < 40; i++)
          send_cpl(OP_LOOKUP, i % 2 ? RES_HOST : RES_PREFIX, make_key(2000 + i), 3'd1,
                   8'(i), make_value(2000 + i), 0, 0, 0, 3 + i % 4, 1);
      join
      wait_cycles(400);
      while (decisions.size() != 0) begin
        got = decisions.pop_front();
        if (got.ingress == INGRESS_HOST) begin
          n_dec_a++;
          if (int'(got.frame_tag) <= last_a) order_ok = 0;
          last_a = got.frame_tag;
          if (got.frame_tag % 2 ? got.action != ACT_HOLD : got.action != ACT_FORWARD) action_ok = 0;
          if (got.action == ACT_HOLD) begin
            desc_a.push_back(got.desc);
            tag_a.push_back(got.frame_tag);
          end
        end else begin
          n_dec_b++;
          if (int'(got.frame_tag) <= last_b) order_ok = 0;
          last_b = got.frame_tag;
          if (got.frame_tag % 2 ? got.action != ACT_HOLD : got.action != ACT_PREFIX) action_ok = 0;
          if (got.action == ACT_HOLD) begin
            desc_b.push_back(got.desc);
            tag_b.push_back(got.frame_tag);
          end
        end
      end
      check(n_dec_a == 40 && n_dec_b == 40, "both channels: one decision per completion");
      check(order_ok, "both channels: each channel's decisions in its order");
      check(action_ok, "both channels: each decision as its result asks");
      for (int i = 0; i < 40; i++) begin
        int waited;
        waited = 0;
        while (requests.size() < 4 && waited < 2000) begin
          @(posedge clk);
          waited++;
        end
        if (requests.size() >= 4) begin
          hdr_request_t header;
          header = requests[0].data;
          if (header.ingress == INGRESS_HOST) begin
            entry_a.push_back(header.entry);
            gen_a.push_back(header.gen);
          end else begin
            entry_b.push_back(header.entry);
            gen_b.push_back(header.gen);
          end
          repeat (4) void'(requests.pop_front());
        end
      end
      check(entry_a.size() == 20 && entry_b.size() == 20, "both channels: one request per new miss");
      fork
        for (int i = 0; i < desc_a.size(); i++) hold_write(desc_a[i], 2 + tag_a[i] % 5, 700 + tag_a[i], 0);
        for (int i = 0; i < desc_b.size(); i++) hold_write(desc_b[i], 3 + tag_b[i] % 4, 800 + tag_b[i], 1);
      join
      fork
        for (int i = 0; i < entry_a.size(); i++)
          send_cpl(OP_REFILL, RES_DONE, make_key(1001 + 2 * i), INGRESS_HOST, 8'd0,
                   make_value(3000 + i), entry_a[i], gen_a[i], 0, 1, 0);
        for (int i = 0; i < entry_b.size(); i++)
          send_cpl(OP_REFILL, RES_DONE, make_key(2001 + 2 * i), 3'd1, 8'd0,
                   make_value(4000 + i), entry_b[i], gen_b[i], 1, 1, 1);
      join
      begin
        int waited = 0;
        int want = 0;
        for (int i = 0; i < 20; i++) want += 2 + tag_a[i] % 5 + 3 + tag_b[i] % 4;
        while (released_words.size() < want && waited < 40000) begin
          @(posedge clk);
          waited++;
        end
        check(released_words.size() == want, "both channels: every held word released once");
      end
      begin
        bit frames_ok = 1;
        int out_next = 0, in_next = 0, out_word = 0, in_word = 0;
        while (released_words.size() != 0) begin
          fword_t w;
          decision_t rd;
          logic in;
          int seed, words, index, word_index, tag;
          w  = released_words.pop_front();
          rd = released_decisions.pop_front();
          in = released_in.pop_front();
          index = in ? in_next : out_next;
          word_index = in ? in_word : out_word;
          if (index >= 20) begin
            frames_ok = 0;
            break;
          end
          tag = in ? tag_b[index] : tag_a[index];
          seed = in ? 800 + tag : 700 + tag;
          words = in ? 3 + tag % 4 : 2 + tag % 5;
          if (w.data != frame_data(seed, word_index) || w.last != (word_index == words - 1)
              || rd.frame_tag != 8'(tag)
              || (in ? rd.action != ACT_NOROUTE
                     : (rd.action != ACT_FORWARD || rd.value != make_value(3000 + index))))
            frames_ok = 0;
          if (w.last) begin
            if (in) begin in_next++; in_word = 0; end
            else    begin out_next++; out_word = 0; end
          end else begin
            if (in) in_word++;
            else    out_word++;
          end
        end
        check(frames_ok && out_next == 20 && in_next == 20,
              "both channels: frames released whole, in list order, with their decisions");
        check(prefix_asked == 20, "both channels: one prefix lookup per absent frame");
      end
    end
    stall_mode = 0;
    prefix_auto = 0;
    wait_cycles(50);

    // -----------------------------------------------------------------------
    // Updates of a live key, whatever their result
    // -----------------------------------------------------------------------

    // INSERT completing HOST after the reply, while the punt waits for its token
    send_cpl(OP_LOOKUP, RES_OVERLOAD, make_key(60), INGRESS_HOST, 8'd1, '0);
    next_decision("punt before a lost INSERT");
    entry1 = d.entry;
    gen1 = d.gen;
    send_cpl(OP_LOOKUP, RES_HIT, make_key(60), INGRESS_HOST, 8'd2, make_value(60), 0, 0, 0, 2);
    next_decision("held before a lost INSERT");
    check(d.action == ACT_HOLD, "frame held behind the punt");
    hold_write(d.desc, 2, 1000);
    send_cpl(OP_REFILL, RES_DONE, make_key(60), INGRESS_HOST, 8'd0, make_value(61), entry1, gen1);
    count_before = event_count[14];
    send_cpl(OP_INSERT, RES_HOST, make_key(60), INGRESS_HOST, 8'd0, make_value(62));
    wait_cycles(20);
    check(event_count[14] == count_before + 1, "INSERT completing HOST changes the live entry");
    send_token(entry1, gen1);
    expect_release(2, 1000, ACT_FORWARD, make_value(62), 8'd2, 0, "INSERT completing HOST sets the value");

    // DELETE completing NOT_FOUND
    prefix_auto = 1;
    count_before2 = prefix_asked;
    send_cpl(OP_LOOKUP, RES_OVERLOAD, make_key(61), INGRESS_HOST, 8'd3, '0);
    next_decision("punt before a DELETE");
    entry2 = d.entry;
    gen2 = d.gen;
    send_cpl(OP_LOOKUP, RES_HOST, make_key(61), INGRESS_HOST, 8'd4, '0, 0, 0, 0, 3);
    next_decision("held before a DELETE");
    hold_write(d.desc, 3, 1001);
    send_cpl(OP_REFILL, RES_DONE, make_key(61), INGRESS_HOST, 8'd0, make_value(63), entry2, gen2);
    send_cpl(OP_DELETE, RES_NOT_FOUND, make_key(61), INGRESS_HOST, 8'd0, '0);
    send_token(entry2, gen2);
    expect_release(3, 1001, ACT_NOROUTE, '0, 8'd4, 0, "DELETE completing NOT_FOUND sets the absent mark");

    // INSERT of an entry with prefix_flag
    send_cpl(OP_LOOKUP, RES_OVERLOAD, make_key(62), INGRESS_HOST, 8'd5, '0);
    next_decision("punt before a prefix INSERT");
    entry3 = d.entry;
    gen3 = d.gen;
    send_cpl(OP_LOOKUP, RES_HIT, make_key(62), INGRESS_HOST, 8'd6, make_value(62), 0, 0, 0, 2);
    next_decision("held before a prefix INSERT");
    hold_write(d.desc, 2, 1002);
    send_cpl(OP_REFILL, RES_DONE, make_key(62), INGRESS_HOST, 8'd0, make_value(64), entry3, gen3);
    send_cpl(OP_INSERT, RES_DONE, make_key(62), INGRESS_HOST, 8'd0, make_value(65), 0, 0, 0, 1, 0, 1);
    send_token(entry3, gen3);
    expect_release(2, 1002, ACT_NOROUTE, '0, 8'd6, 0, "INSERT with prefix_flag sets the absent mark");

    // reply whose entry has prefix_flag
    send_cpl(OP_LOOKUP, RES_HOST, make_key(63), 3'd3, 8'd7, '0, 0, 0, 0, 2);
    next_decision("miss before a prefix reply");
    expect_request(MSG_REQUEST, make_key(63), "request before a prefix reply");
    entry1 = msg_entry;
    gen1 = msg_gen;
    hold_write(d.desc, 2, 1003, 1);
    send_cpl(OP_REFILL, RES_DONE, make_key(63), 3'd3, 8'd0, make_value(66), entry1, gen1, 0, 1, 0, 1);
    expect_release(2, 1003, ACT_NOROUTE, '0, 8'd7, 1, "reply with prefix_flag sets the absent mark");
    check(prefix_asked == count_before2 + 3, "one prefix lookup for each frame with the absent mark");
    prefix_auto = 0;

    // INSERT whose value write meets the release engine's value read. The
    // token starts the release, and the INSERT is offered from 8 cycles
    // before to 10 cycles after it. The value of a frame is fixed two edges
    // after its last read, so a write up to that edge must be carried.
    count_before = 0;
    count_before2 = 1;
    for (int k = -8; k <= 10; k++) begin
      key_t key;
      logic [7:0] tag;
      key = make_key(1700 + k);
      tag = 8'(100 + k);
      send_cpl(OP_LOOKUP, RES_OVERLOAD, key, INGRESS_HOST, tag, '0);
      next_decision("punt before a racing INSERT");
      entry1 = d.entry;
      gen1 = d.gen;
      send_cpl(OP_LOOKUP, RES_HIT, key, INGRESS_HOST, tag + 8'd1, make_value(1), 0, 0, 0, 3);
      next_decision("held before a racing INSERT");
      hold_write(d.desc, 3, 1400 + k);
      send_cpl(OP_REFILL, RES_DONE, key, INGRESS_HOST, 8'd0, make_value(70), entry1, gen1);
      wait_cycles(30);
      watch_entry = entry1;
      write_edge = -1;
      last_read_edge = -1;
      read_count = 0;
      value_watch = 1;
      fork
        begin
          if (k > 0) wait_cycles(k);
          send_cpl(OP_INSERT, RES_DONE, key, INGRESS_HOST, 8'd0, make_value(71));
        end
        begin
          if (k < 0) wait_cycles(-k);
          send_token(entry1, gen1);
        end
      join
      while (released_words.size() < 3) @(posedge clk);
      wait_cycles(30);
      value_watch = 0;
      if (read_count > 1) count_before++;
      $display("- racing INSERT at %0d: write %0d edges after the last of %0d reads", k,
               write_edge - last_read_edge, read_count);
      if (write_edge < 0 || last_read_edge < 0) count_before2 = 0;
      expect_release(3, 1400 + k, ACT_FORWARD,
                     write_edge <= last_read_edge + 2 ? make_value(71) : make_value(70), tag + 8'd1, 0,
                     $sformatf("INSERT %0d cycles after the token, value of the release", k));
    end
    check(count_before2 == 1, "every racing INSERT written and every frame's value read");
    check(count_before > 0, "a value write met the read, so the row was read again");

    count_before = event_count[14];
    send_cpl(OP_INSERT, RES_HOST, make_key(64), INGRESS_HOST, 8'd0, make_value(67));
    wait_cycles(20);
    check(event_count[14] == count_before, "update of a key without a live entry changes none");
    check(decisions.size() == 0, "updates give no decision");

    // -----------------------------------------------------------------------
    // Hold bound window
    // -----------------------------------------------------------------------

    // Each of 24 held misses is allocated 11.5 us after the epoch advances,
    // late in a quarter of a 51 us bound, which is 3 us above a multiple of
    // 4 us. The epoch is read by name.
    hold_bound_us = 16'd51;
    wait_cycles(200);
    window_check = 1;
    count_before = event_count[11];
    for (int i = 0; i < 24; i++) begin
      int seen;
      seen = int'(dut.epoch);
      while (int'(dut.epoch) == seen) @(posedge clk);
      wait_cycles(1035);
      send_cpl(OP_LOOKUP, RES_HOST, make_key(1500 + i), INGRESS_HOST, 8'(i), '0, 0, 0, 0, 1);
      next_decision("windowed miss");
      hold_write(d.desc, 1, 1100 + i);
    end
    wait_cycles(7000);
    requests.delete();
    check(event_count[11] == count_before + 24, "every windowed miss discarded at the bound");
    check(window_checked == 24 && window_bad == 0, "expiry within the window of a 51 us bound");

    // Twenty held misses of 97 words and eight punts are allocated within a
    // few microseconds, and the copies follow. The misses expire together,
    // and their discard walks take about 45 us. The punts, reported at once,
    // and the later misses must still expire within their window.
    hold_bound_us = 16'd20;
    wait_cycles(200);
    count_before = window_checked;
    count_before2 = event_count[11];
    descs.delete();
    sizes.delete();
    for (int i = 0; i < 20; i++) begin
      send_cpl(OP_LOOKUP, RES_HOST, make_key(90 + i), INGRESS_HOST, 8'(i), '0, 0, 0, 0, 97);
      next_decision("loaded miss");
      descs.push_back(d.desc);
    end
    for (int i = 0; i < 8; i++) begin
      send_cpl(OP_LOOKUP, RES_OVERLOAD, make_key(110 + i), INGRESS_HOST, 8'(20 + i), '0);
      next_decision("loaded punt");
      sizes.push_back(int'({d.entry, d.gen}));
      send_punt_sent(d.entry, d.gen);
    end
    for (int i = 0; i < 20; i++) hold_write(descs[i], 97, 1200 + i);

    // every miss has passed the bound, and a key whose walk is still queued
    // has no entry any more
    wait_cycles(1500);
    check(event_count[11] < count_before2 + 20, "discard walks still queued");
    send_cpl(OP_LOOKUP, RES_HIT, make_key(109), INGRESS_HOST, 8'd40, make_value(109));
    next_decision("hit while its old list is walked");
    check(d.action == ACT_FORWARD, "an expired entry without a punt is freed before its walk");
    wait_cycles(4500);
    check(event_count[11] == count_before2 + 20, "every loaded miss discarded at the bound");
    check(window_checked == count_before + 28 && window_bad == 0,
          "expiry within the window while discard walks are queued");
    for (int i = 0; i < 8; i++) send_answer(8'(sizes[i] >> 8), 8'(sizes[i]), make_key(110 + i));
    wait_cycles(50);
    requests.delete();
    queries.delete();

    // Bounds of 2 us and 0 us, where many quarters pass between two sweep
    // visits of an entry. Twelve misses each, spread over a sweep round.
    for (int b = 0; b < 2; b++) begin
      hold_bound_us = b == 0 ? 16'd2 : 16'd0;
      wait_cycles(200);
      count_before = window_checked;
      count_before2 = event_count[11];
      for (int i = 0; i < 12; i++) begin
        wait_cycles(97 + 61 * i);
        send_cpl(OP_LOOKUP, RES_HOST, make_key(1600 + 20 * b + i), INGRESS_HOST, 8'(i), '0, 0, 0, 0, 1);
        next_decision("short-bound miss");
        hold_write(d.desc, 1, 1300 + 20 * b + i);
      end
      wait_cycles(2500);
      requests.delete();
      check(event_count[11] == count_before2 + 12, $sformatf("every miss discarded at a %0d us bound",
                                                              hold_bound_us));
      check(window_checked == count_before + 12 && window_bad == 0,
            $sformatf("expiry within the window of a %0d us bound", hold_bound_us));
    end
    window_check = 0;
    $display("- expiry ages from %0.3f to %0.3f us", age_least / 1000.0, age_most / 1000.0);

    // The bound is lowered from 1,000 to 100 us while a miss is held, 222 us
    // and then 49 us into a 250 us quarter. The quarter count is then far
    // above the new bound, and the epoch must not race through the surplus,
    // which would age the held miss by eight quarters at once. At 49 us one
    // subtraction leaves the count just below the new bound, and the next
    // quarter must not end a few cycles later either. The miss starts to age
    // about 100 cycles before the write, and it must be kept for one new
    // bound (9,000 cycles) from then and discarded within 12 us after that.
    for (int lap = 0; lap < 2; lap++) begin
      int start, held;
      hold_bound_us = 16'd1000;
      wait_cycles(200);
      begin
        int seen;
        seen = int'(dut.epoch);
        while (int'(dut.epoch) == seen) @(posedge clk);
      end
      wait_cycles(lap == 0 ? 19900 : 4300);
      count_before  = event_count[11];
      count_before2 = event_count[13];
      send_cpl(OP_LOOKUP, RES_HOST, make_key(1700 + lap), INGRESS_HOST, 8'd0, '0, 0, 0, 0, 1);
      next_decision("miss before the bound is lowered");
      hold_write(d.desc, 1, 1400 + lap);
      wait_cycles(100);
      hold_bound_us = 16'd100;
      start = cycle_count;
      while (event_count[11] == count_before && event_count[13] == count_before2
             && cycle_count - start < 10080) @(posedge clk);
      held = cycle_count - start;
      $display("- lowered bound, lap %0d: held miss discarded %0d cycles after the write", lap, held);
      check(held >= 8900, $sformatf("held miss kept for one bound after the bound is lowered, lap %0d (%0d cycles)",
                                    lap, held));
      check(held < 10080, $sformatf("held miss discarded within 112 us of the lowered bound, lap %0d", lap));
      wait_cycles(200);
      check(event_count[11] == count_before + 1 && event_count[13] == count_before2 + 1,
            $sformatf("held miss discarded and freed once, lap %0d", lap));
    end
    requests.delete();
    hold_bound_us = 16'd200;

    // -----------------------------------------------------------------------
    // clk_core reset in mid-traffic, then access in its first cycle
    // -----------------------------------------------------------------------

    send_cpl(OP_LOOKUP, RES_HOST, make_key(50), INGRESS_HOST, 8'd1, '0, 0, 0, 0, 2);
    next_decision("before reset");
    expect_request(MSG_REQUEST, make_key(50), "request before reset");
    entry1 = msg_entry;
    gen1 = msg_gen;
    stall_mode = 1;
    fork
      begin
        for (int i = 0; i < 30; i++)
          send_cpl(OP_LOOKUP, RES_HIT, make_key(50), INGRESS_HOST, 8'(2 + i), make_value(50), 0, 0, 0, 2);
      end
      begin
        wait_cycles(25);
        @(negedge clk) rst = 1'b1;
        wait_cycles(10);
        // first cycle after reset: every input offered at once
        @(negedge clk);
        rst = 1'b0;
        cpl_a = make_cpl(OP_LOOKUP, RES_HOST, make_key(50), INGRESS_HOST, 8'd100, '0, 0, 0, 0, 2);
        cpl_a_valid = 1'b1;
        cpl_b = make_cpl(OP_REFILL, RES_DONE, make_key(50), INGRESS_HOST, 8'd0, make_value(51),
                         entry1, gen1, 0, 1);
        cpl_b_valid = 1'b1;
        token_valid = 1'b1;
        token_entry = entry1;
        token_gen = gen1;
        #1;
        check(cpl_a_ready == 1'b0 && cpl_b_ready == 1'b0 && token_ready == 1'b0,
              "inputs held off in the first cycle after reset");
      end
    join_any
    disable fork;
    stall_mode = 0;
    check(reset_cycles >= 10 && reset_violations == 0, "no transfer taken or offered during reset");
    decisions.delete();
    requests.delete();
    released_words.delete();
    released_decisions.delete();
    released_in.delete();
    count_before = event_count[8];
    count_before2 = event_count[9];
    fork
      begin
        do @(posedge clk); while (!cpl_a_ready);
        @(negedge clk) cpl_a_valid = 1'b0;
      end
      begin
        do @(posedge clk); while (!cpl_b_ready);
        @(negedge clk) cpl_b_valid = 1'b0;
      end
      begin
        do @(posedge clk); while (!token_ready);
        @(negedge clk) token_valid = 1'b0;
      end
    join
    next_decision("first completion after reset");
    check(d.action == ACT_HOLD && d.frame_tag == 8'd100, "completion offered at reset end is taken whole");
    expect_request(MSG_REQUEST, make_key(50), "request after reset");
    check(msg_entry != entry1 || msg_gen != gen1, "allocation after reset has a new entry or generation");
    if (msg_entry == entry1)
      check(msg_gen == gen1 + 8'd1, "generation survives the reset");
    wait_cycles(1000);
    check(event_count[8] == count_before + 1, "reply from before the reset is unmatched");
    check(event_count[9] == count_before2 + 1, "token from before the reset is unmatched");
    check(decisions.size() == 0, "no decision from before the reset");
    entry2 = msg_entry;
    gen2 = msg_gen;
    hold_write(d.desc, 2, 900);
    send_cpl(OP_REFILL, RES_DONE, make_key(50), INGRESS_HOST, 8'd0, make_value(52), entry2, gen2);
    expect_release(2, 900, ACT_FORWARD, make_value(52), 8'd100, 0, "release after reset");

    // -----------------------------------------------------------------------
    // Admission while the release engine waits for a copy
    // -----------------------------------------------------------------------

    // The copy of the first resolved entry's frame is held back, so the
    // release engine waits for it. The replies of 40 more held misses, the
    // token of an outbound punt, a hit and a new miss must still be taken
    // and decided, and the releases then follow in the order of the replies.
    begin
      key_t              first_key;
      logic [7:0]        first_entry, first_gen, punt_entry, punt_gen, late_entry, late_gen;
      logic [DESC_W-1:0] first_desc, late_desc;
      logic [7:0]        held_entry [40], held_gen [40];
      int                taken, waited;
      bit                frames_ok;

      first_key = make_key(6000);
      send_cpl(OP_LOOKUP, RES_HOST, first_key, INGRESS_HOST, 8'd1, '0);
      next_decision("miss whose copy is held back");
      first_desc = d.desc;
      expect_request(MSG_REQUEST, first_key, "request of the miss whose copy is held back");
      first_entry = msg_entry;
      first_gen = msg_gen;
      for (int i = 0; i < 40; i++) begin
        send_cpl(OP_LOOKUP, RES_HOST, make_key(6001 + i), INGRESS_HOST, 8'(2 + i), '0);
        next_decision("miss behind the held-back copy");
        hold_write(d.desc, 1, 6001 + i);
        expect_request(MSG_REQUEST, make_key(6001 + i), "request behind the held-back copy");
        held_entry[i] = msg_entry;
        held_gen[i] = msg_gen;
      end

      send_cpl(OP_LOOKUP, RES_OVERLOAD, make_key(6050), INGRESS_HOST, 8'd50, '0);
      next_decision("punt behind the held-back copy");
      punt_entry = d.entry;
      punt_gen = d.gen;
      send_cpl(OP_LOOKUP, RES_HIT, make_key(6050), INGRESS_HOST, 8'd51, make_value(6050));
      next_decision("frame held behind the punt");
      check(d.action == ACT_HOLD, "frame behind the punt holds");
      hold_write(d.desc, 1, 6050);
      send_cpl(OP_REFILL, RES_DONE, make_key(6050), INGRESS_HOST, 8'd0, make_value(6050),
               punt_entry, punt_gen);

      send_cpl(OP_REFILL, RES_DONE, first_key, INGRESS_HOST, 8'd0, make_value(6000),
               first_entry, first_gen);
      wait_cycles(50);
      taken = 0;
      for (int i = 0; i < 40; i++) begin
        offer_cpl(make_cpl(OP_REFILL, RES_DONE, make_key(6001 + i), INGRESS_HOST, 8'd0,
                           make_value(6001 + i), held_entry[i], held_gen[i], 0, 1), 200);
        if (offer_taken) taken++;
      end
      check(taken == 40, $sformatf("%0d of 40 replies taken while the release engine waits for a copy",
                                   taken));
      wait_cycles(30);
      count_before = event_count[9];
      offer_token(punt_entry, punt_gen, 200);
      taken = offer_taken;
      offer_token(first_entry, first_gen + 8'd1, 200);
      wait_cycles(30);
      check(taken && offer_taken && event_count[9] == count_before + 1,
            "tokens pass S3 while the release engine waits for a copy");

      offer_cpl(make_cpl(OP_LOOKUP, RES_HIT, make_key(6060), INGRESS_HOST, 8'd60, make_value(6060),
                         0, 0, 0, 1), 200);
      next_decision("hit while the release engine waits");
      check(offer_taken && d.action == ACT_FORWARD && d.frame_tag == 8'd60,
            "hit decided while the release engine waits for a copy");
      offer_cpl(make_cpl(OP_LOOKUP, RES_HOST, make_key(6061), INGRESS_HOST, 8'd61, '0, 0, 0, 0, 1), 200);
      next_decision("miss while the release engine waits");
      late_desc = d.desc;
      check(offer_taken && d.action == ACT_HOLD && d.frame_tag == 8'd61,
            "new miss decided while the release engine waits for a copy");
      expect_request(MSG_REQUEST, make_key(6061), "request while the release engine waits");
      late_entry = msg_entry;
      late_gen = msg_gen;
      check(released_words.size() == 0, "no frame released ahead of the held-back copy");

      hold_write(first_desc, 1, 6000);
      hold_write(late_desc, 1, 6061);
      send_cpl(OP_REFILL, RES_DONE, make_key(6061), INGRESS_HOST, 8'd0, make_value(6061),
               late_entry, late_gen);
      waited = 0;
      while (released_words.size() < 43 && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      frames_ok = released_words.size() == 43;
      for (int i = 0; frames_ok && i < 43; i++) begin
        int n;
        logic [7:0] tag;
        n = i == 0 ? 6000 : i <= 40 ? 6000 + i : i == 41 ? 6050 : 6061;
        tag = i <= 40 ? 8'(1 + i) : i == 41 ? 8'd51 : 8'd61;
        if (released_words[i].data != frame_data(n, 0) || !released_words[i].last
            || released_decisions[i].action != ACT_FORWARD
            || released_decisions[i].value != make_value(n)
            || released_decisions[i].frame_tag != tag)
          frames_ok = 0;
      end
      check(frames_ok, "43 frames released after the copy, in the order of their replies and token");
      released_words.delete();
      released_decisions.delete();
      released_in.delete();
      wait_cycles(50);
    end

    // Released frames at 256 bytes: 16 inbound copies of 18 words and 16
    // outbound copies of 14 words, each the only frame of its entry, are
    // resolved together. Eight port directions at 256 bytes carry 3,623,188
    // frames a second, so a frame may take 24.84 cycles.
    begin
      key_t        rate_key [32];
      logic [7:0]  rate_entry [32], rate_gen [32];
      int          rate_words [32];
      ingress_t    rate_ingress [32];
      int          first, spacing;

      released_words.delete();
      released_decisions.delete();
      released_in.delete();
      for (int i = 0; i < 32; i++) begin
        rate_key[i] = make_key(8100 + i);
        rate_words[i] = i % 2 == 0 ? 18 : 14;
        rate_ingress[i] = i % 2 == 0 ? 3'(1 + i / 2 % 4) : INGRESS_HOST;
        send_cpl(OP_LOOKUP, RES_HOST, rate_key[i], rate_ingress[i], 8'(i), '0, 0, 0, 0, rate_words[i]);
        next_decision("miss for the release rate");
        check(d.action == ACT_HOLD, "miss for the release rate holds");
        hold_write(d.desc, rate_words[i], 8100 + i, i % 2 == 0);
        expect_request(MSG_REQUEST, rate_key[i], "request for the release rate");
        rate_entry[i] = msg_entry;
        rate_gen[i] = msg_gen;
      end
      first = release_starts.size();
      for (int i = 0; i < 32; i++)
        send_cpl(OP_REFILL, RES_DONE, rate_key[i], rate_ingress[i], 8'd0, make_value(8100 + i),
                 rate_entry[i], rate_gen[i], 0, 1, i % 2);
      for (int i = 0; i < 32; i++)
        expect_release(rate_words[i], 8100 + i, ACT_FORWARD, make_value(8100 + i), 8'(i), i % 2 == 0,
                       "frame of the release rate");
      check(release_starts.size() == first + 32, "32 frames of the release rate start");
      spacing = release_starts.size() >= first + 32
                ? (release_starts[first + 31] - release_starts[first + 8]) * 100 / 23 : 0;
      check_listed_miss(spacing > 0 && spacing <= 2484,
                        $sformatf("released frames at 256 bytes take %0d.%02d cycles each, budget 24.84",
                                  spacing / 100, spacing % 100));
    end

    // -----------------------------------------------------------------------
    // Entry sets
    // -----------------------------------------------------------------------

    // 32 ways of one set, then further keys of that set and of another
    begin
      key_t        set_keys [$];
      key_t        way_key [32];
      logic [7:0]  way_gen [32];
      key_t        other;
      logic [7:0]  other_entry, other_gen;
      logic [2:0]  number;
      logic [31:0] addr;
      bit          in_order;

      number = place_of(set_key(7000, 32'h0a40_0000))[2:0];
      addr = 32'h0a40_0000;
      while (set_keys.size() < 34) begin
        if (place_of(set_key(7000, addr))[2:0] == number) set_keys.push_back(set_key(7000, addr));
        addr++;
      end
      addr = 32'h0a40_0000;
      while (place_of(set_key(7001, addr))[2:0] == number) addr++;
      other = set_key(7001, addr);

      in_order = 1;
      for (int i = 0; i < 32; i++) begin
        send_cpl(OP_LOOKUP, RES_OVERLOAD, set_keys[i], 3'd1, 8'(i), '0);
        next_decision("key of one set");
        if (d.action != ACT_PUNT || d.entry != {number, 5'(i)}) in_order = 0;
        way_key[i] = set_keys[i];
        way_gen[i] = d.gen;
      end
      check(in_order, "32 keys of one set take ways 0 to 31 of the set");

      count_before = event_count[4];
      send_cpl(OP_LOOKUP, RES_OVERLOAD, set_keys[32], 3'd1, 8'd32, '0);
      next_decision("33rd key of the set");
      check(d.action == ACT_DROP && d.reason == DROP_NO_ENTRY && event_count[4] == count_before + 1,
            "33rd key of a full set is dropped as DROP_NO_ENTRY");
      send_cpl(OP_LOOKUP, RES_OVERLOAD, other, 3'd1, 8'd33, '0);
      next_decision("key of another set");
      check(d.action == ACT_PUNT && d.entry == {place_of(other)[2:0], 5'd0},
            "key of another set takes way 0 of its own set");
      other_entry = d.entry;
      other_gen = d.gen;

      count_before = event_count[13];
      for (int i = 5; i >= 2; i -= 3)
        send_cpl(OP_REFILL, RES_DONE, way_key[i], 3'd1, 8'd0, make_value(i), {number, 5'(i)}, way_gen[i]);
      wait_cycles(40);
      check(event_count[13] == count_before + 2, "replies free ways 5 and 2");
      send_cpl(OP_LOOKUP, RES_OVERLOAD, set_keys[32], 3'd1, 8'd34, '0);
      next_decision("33rd key after the free");
      check(d.action == ACT_PUNT && d.entry == {number, 5'd2}, "the lowest free way is taken first");
      way_key[2] = set_keys[32];
      way_gen[2] = d.gen;
      send_cpl(OP_LOOKUP, RES_OVERLOAD, set_keys[33], 3'd1, 8'd35, '0);
      next_decision("34th key of the set");
      check(d.action == ACT_PUNT && d.entry == {number, 5'd5}, "the next free way is taken next");
      way_key[5] = set_keys[33];
      way_gen[5] = d.gen;

      count_before = event_count[13];
      for (int i = 0; i < 32; i++)
        send_cpl(OP_REFILL, RES_DONE, way_key[i], 3'd1, 8'd0, make_value(i), {number, 5'(i)}, way_gen[i]);
      send_cpl(OP_REFILL, RES_DONE, other, 3'd1, 8'd0, make_value(40), other_entry, other_gen);
      wait_cycles(100);
      check(event_count[13] == count_before + 33, "every entry of the set test freed");
    end

    // three keys of one set and signature
    begin
      logic [31:0] first, second;
      key_t        key1, key2, key3;
      logic [2:0]  number;
      logic [7:0]  entry_k1, gen_k1, entry_k2, gen_k2, entry_k3, gen_k3;
      int          replays, merged, requests_before;

      clash_vectors(first, second);
      key1 = set_key(7100, 32'h0a50_0000);
      key2 = set_key(7100, 32'h0a50_0000 ^ first);
      key3 = set_key(7100, 32'h0a50_0000 ^ second);
      number = place_of(key1)[2:0];
      check(first != 0 && second != 0 && place_of(key2) == place_of(key1) && place_of(key3) == place_of(key1),
            "three keys share set and signature");
      replays = event_count[16];
      merged = event_count[2];

      send_cpl(OP_LOOKUP, RES_OVERLOAD, key1, 3'd1, 8'd40, '0);
      next_decision("first key of the signature");
      check(d.action == ACT_PUNT && d.entry == {number, 5'd0}, "first key takes way 0");
      entry_k1 = d.entry;
      gen_k1 = d.gen;
      send_cpl(OP_LOOKUP, RES_OVERLOAD, key2, 3'd1, 8'd41, '0);
      next_decision("clashing key");
      check(d.action == ACT_PUNT && d.entry == {number, 5'd1}, "a key whose signature clashes takes its own way");
      entry_k2 = d.entry;
      gen_k2 = d.gen;

      // each key's frames join its own list
      requests_before = requests.size();
      send_cpl(OP_LOOKUP, RES_HOST, key2, 3'd1, 8'd42, '0, 0, 0, 0, 2);
      next_decision("clashing key held");
      check(d.action == ACT_HOLD, "frame of the clashing key holds");
      hold_write(d.desc, 2, 700, 1);
      send_cpl(OP_LOOKUP, RES_HOST, key1, 3'd1, 8'd43, '0, 0, 0, 0, 3);
      next_decision("first key held");
      check(d.action == ACT_HOLD, "frame of the first key holds");
      hold_write(d.desc, 3, 701, 1);
      check(event_count[2] == merged + 2 && requests.size() == requests_before,
            "both frames join live entries without a request");
      send_cpl(OP_REFILL, RES_DONE, key1, 3'd1, 8'd0, make_value(71), entry_k1, gen_k1);
      expect_release(3, 701, ACT_FORWARD, make_value(71), 8'd43, 1, "first key's frame released by its reply");
      check(released_words.size() == 0, "clashing key's frame waits for its own reply");
      wait_cycles(40);

      // way 0 is free again and the third key passes the clashing way
      send_cpl(OP_LOOKUP, RES_OVERLOAD, key3, 3'd1, 8'd44, '0);
      next_decision("third key of the signature");
      check(d.action == ACT_PUNT && d.entry == {number, 5'd0}, "third key passes the clashing way and takes way 0");
      entry_k3 = d.entry;
      gen_k3 = d.gen;
      send_cpl(OP_LOOKUP, RES_HOST, key2, 3'd1, 8'd45, '0, 0, 0, 0, 2);
      next_decision("clashing key behind a lower way");
      check(d.action == ACT_HOLD, "clashing key finds its entry past a lower way");
      hold_write(d.desc, 2, 702, 1);
      count_before = event_count[14];
      send_cpl(OP_INSERT, RES_DONE, key2, 3'd1, 8'd0, make_value(73));
      wait_cycles(20);
      check(event_count[14] == count_before + 1, "update of the clashing key reaches its entry");
      send_cpl(OP_REFILL, RES_DONE, key2, 3'd1, 8'd0, make_value(72), entry_k2, gen_k2);
      expect_release(2, 700, ACT_FORWARD, make_value(72), 8'd42, 1, "clashing key's first frame");
      expect_release(2, 702, ACT_FORWARD, make_value(72), 8'd45, 1, "clashing key's second frame");
      check(event_count[16] == replays + 5, "each compare with another key's row replays once");
      send_cpl(OP_REFILL, RES_DONE, key3, 3'd1, 8'd0, make_value(74), entry_k3, gen_k3);
      wait_cycles(40);
    end

    // replays around a reply, whose value row needs the empty S3 cycle behind it
    begin
      logic [31:0] first, second;
      key_t        key1, key2;
      key_t        other [11];
      logic [7:0]  other_entry [11], other_gen [11];
      logic [7:0]  entry_k1, gen_k1;
      int          replays, freed;
      bit          forwarded;

      clash_vectors(first, second);
      key1 = set_key(7300, 32'h0a70_0000);
      key2 = set_key(7300, 32'h0a70_0000 ^ first);
      send_cpl(OP_LOOKUP, RES_OVERLOAD, key1, 3'd1, 8'd50, '0);
      next_decision("live key for the replays");
      entry_k1 = d.entry;
      gen_k1 = d.gen;
      for (int k = 0; k < 11; k++) begin
        other[k] = set_key(7301, 32'h0a71_0000 + 32'(k));
        send_cpl(OP_LOOKUP, RES_OVERLOAD, other[k], 3'd1, 8'(60 + k), '0);
        next_decision("entry for a reply");
        other_entry[k] = d.entry;
        other_gen[k] = d.gen;
      end

      replays = event_count[16];
      freed = event_count[13];
      forwarded = 1;
      for (int k = 0; k < 11; k++) begin
        fork
          send_cpl(OP_LOOKUP, RES_HIT, key2, 3'd1, 8'(80 + k), make_value(80));
          begin
            wait_cycles(k);
            send_cpl(OP_REFILL, RES_DONE, other[k], 3'd1, 8'd0, make_value(81), other_entry[k], other_gen[k],
                     0, 1, 1);
          end
        join
        next_decision("replayed hit beside a reply");
        if (d.action != ACT_FORWARD || d.frame_tag != 8'(80 + k)) forwarded = 0;
        wait_cycles(20);
      end
      check(forwarded, "hits of a clashing key forward after their replay");
      check(event_count[16] == replays + 11 && event_count[13] == freed + 11,
            "one replay per hit and every reply beside it frees its entry");
      send_cpl(OP_REFILL, RES_DONE, key1, 3'd1, 8'd0, make_value(82), entry_k1, gen_k1);
      wait_cycles(40);
    end

    // One tenant's keys sharing set and signature fill the 32 ways, so a
    // lookup of a 33rd such key replays 32 times. Its lookups on channel A
    // and another tenant's hits of other sets on channel B, 16 each, must
    // still go through at the 11.0 million completions a second that the
    // unit takes at 114 bytes (90 MHz / 11.0 M = 8.18 cycles each).
    begin
      logic [31:0] basis [6];
      key_t        crafted [33];
      key_t        plain [16];
      logic [7:0]  crafted_gen [32];
      logic [2:0]  number;
      logic [31:0] addr, mix;
      bit          same_place, in_order, forwarded;
      int          replays, cycles, b_done, b_seen, budget;

      signature_kernel(basis);
      for (int i = 0; i < 33; i++) begin
        mix = '0;
        for (int j = 0; j < 6; j++) if ((i >> j) & 1) mix ^= basis[j];
        crafted[i] = set_key(7400, 32'h0a80_0000 ^ mix);
      end
      number = place_of(crafted[0])[2:0];
      same_place = basis[5] != '0;
      for (int i = 1; i < 33; i++)
        if (place_of(crafted[i]) != place_of(crafted[0]) || crafted[i] == crafted[0]) same_place = 0;
      check(same_place, "33 distinct keys share set and signature");

      in_order = 1;
      for (int i = 0; i < 32; i++) begin
        send_cpl(OP_LOOKUP, RES_OVERLOAD, crafted[i], 3'd1, 8'(i), '0);
        next_decision("crafted key");
        if (d.action != ACT_PUNT || d.entry != {number, 5'(i)}) in_order = 0;
        crafted_gen[i] = d.gen;
      end
      check(in_order, "32 keys of one signature take ways 0 to 31");

      addr = 32'h0a90_0000;
      for (int i = 0; i < 16; i++) begin
        while (place_of(set_key(7401, addr))[2:0] == number) addr++;
        plain[i] = set_key(7401, addr);
        addr++;
      end

      replays = event_count[16];
      cycles = 0;
      b_done = -1;
      fork
        for (int i = 0; i < 16; i++)
          send_cpl(OP_LOOKUP, RES_HIT, crafted[32], 3'd1, 8'(100 + i), make_value(90));
        for (int i = 0; i < 16; i++)
          send_cpl(OP_LOOKUP, RES_HIT, plain[i], 3'd2, 8'(140 + i), make_value(91), 0, 0, 0, 1, 1);
        while (decisions.size() < 32 && cycles < 20000) begin
          @(posedge clk);
          cycles++;
          b_seen = 0;
          foreach (decisions[k]) if (decisions[k].frame_tag >= 8'd140) b_seen++;
          if (b_seen == 16 && b_done < 0) b_done = cycles;
        end
      join
      forwarded = decisions.size() == 32;
      while (decisions.size() != 0) begin
        if (decisions[0].action != ACT_FORWARD) forwarded = 0;
        decisions.delete(0);
      end
      check(forwarded, "every lookup beside the crafted set forwards");
      check(event_count[16] == replays + 16 * 32, "each lookup of the 33rd key replays 32 times");
      if ($test$plusargs("trace"))
        $display("%0t crafted signature: all 32 in %0d cycles, channel B in %0d", $time, cycles, b_done);
      budget = 32 * 90 / 11 + 20;
      check_listed_miss(cycles <= budget,
                        $sformatf("32 lookups beside a set of one crafted signature take %0d cycles, budget %0d",
                                  cycles, budget));
      check_listed_miss(b_done >= 0 && b_done <= budget,
                        $sformatf("another tenant's 16 hits of other sets wait %0d cycles behind the replays, budget %0d",
                                  b_done, budget));

      // A held miss of another set must expire within 1.25 bounds plus
      // 12 us while the replays go on.
      hold_bound_us = 16'd2;
      wait_cycles(400);
      send_cpl(OP_LOOKUP, RES_HOST, plain[0], 3'd2, 8'd160, '0);
      next_decision("held miss beside the replays");
      check(d.action == ACT_HOLD, "held miss beside the replays holds");
      expect_request(MSG_REQUEST, plain[0], "request beside the replays");
      free_seen = -1;
      free_start = cycle_count;
      watch_free = 1;
      for (int i = 0; i < 40; i++)
        send_cpl(OP_LOOKUP, RES_HIT, crafted[32], 3'd1, 8'(161 + i), make_value(90));
      for (int c = 0; c < 20000 && free_seen < 0; c++) @(posedge clk);
      watch_free = 0;
      cycles = free_seen < 0 ? 20000 : free_seen - free_start;
      wait_cycles(100);
      forwarded = decisions.size() == 40;
      while (decisions.size() != 0) begin
        if (decisions[0].action != ACT_FORWARD) forwarded = 0;
        decisions.delete(0);
      end
      check(forwarded, "every lookup of the 33rd key forwards");
      budget = (25 * 90) / 10 + 12 * 90;
      check_listed_miss(cycles <= budget,
                        $sformatf("held miss expires %0d cycles after its request behind the replays, bound %0d",
                                  cycles, budget));
      hold_bound_us = 16'd200;

      for (int i = 0; i < 32; i++)
        send_cpl(OP_REFILL, RES_DONE, crafted[i], 3'd1, 8'd0, make_value(i), {number, 5'(i)}, crafted_gen[i]);
      wait_cycles(100);
    end

    // The lowest free way is taken, so way 0 of a set wraps its generation
    // after 256 allocations of the set. An expired outbound punt of key K
    // is freed by its token and reply while its query is still unanswered,
    // 255 other keys of the set take way 0 in turn, and K's next punt takes
    // way 0 with the first punt's generation and expires. The late answer
    // to the first punt's query must not free the second, whose frame the
    // host still holds.
    begin
      key_t        key_k, other;
      logic [2:0]  number;
      logic [7:0]  entry_k, gen_k;
      logic [31:0] addr;
      bit          way0, freed_each;
      int          freed;

      hold_bound_us = 16'd4;
      key_k = set_key(7500, 32'h0a95_0000);
      number = place_of(key_k)[2:0];
      send_cpl(OP_LOOKUP, RES_OVERLOAD, key_k, INGRESS_HOST, 8'd1, '0);
      next_decision("first punt of K");
      entry_k = d.entry;
      gen_k = d.gen;
      check(d.action == ACT_PUNT && entry_k == {number, 5'd0}, "first punt of K takes way 0");
      send_punt_sent(entry_k, gen_k);
      expect_query_of(key_k, "first punt of K expires");
      freed = event_count[13];
      send_token(entry_k, gen_k);
      send_cpl(OP_REFILL, RES_DONE, key_k, INGRESS_HOST, 8'd0, make_value(95), entry_k, gen_k);
      wait_cycles(30);
      check(event_count[13] == freed + 1, "token and reply free the expired punt before its answer");

      way0 = 1;
      freed_each = 1;
      addr = 32'h0a96_0000;
      for (int i = 0; i < 255; i++) begin
        while (place_of(set_key(7501, addr))[2:0] != number) addr++;
        other = set_key(7501, addr);
        addr++;
        freed = event_count[13];
        send_cpl(OP_LOOKUP, RES_OVERLOAD, other, 3'd1, 8'd2, '0);
        next_decision("key of the set through way 0");
        if (d.action != ACT_PUNT || d.entry != entry_k) way0 = 0;
        send_cpl(OP_REFILL, RES_DONE, other, 3'd1, 8'd0, make_value(96), d.entry, d.gen);
        for (int c = 0; c < 100 && event_count[13] == freed; c++) @(posedge clk);
        if (event_count[13] != freed + 1) freed_each = 0;
      end
      check(way0 && freed_each, "255 keys of the set each take and free way 0");

      send_cpl(OP_LOOKUP, RES_OVERLOAD, key_k, INGRESS_HOST, 8'd3, '0);
      next_decision("second punt of K");
      check(d.action == ACT_PUNT && d.entry == entry_k && d.gen == gen_k,
            "second punt of K takes way 0 with the first punt's generation");
      send_punt_sent(entry_k, gen_k);
      expect_query_of(key_k, "second punt of K expires");

      send_answer(entry_k, gen_k, key_k);
      wait_cycles(20);
      send_cpl(OP_LOOKUP, RES_HIT, key_k, INGRESS_HOST, 8'd4, make_value(97));
      next_decision("K after the late answer");
      check_listed_miss(d.action == ACT_DROP && d.reason == DROP_EXPIRED,
                        "the answer to the first punt's query frees the second punt of the same key and generation");

      send_token(entry_k, gen_k);
      send_cpl(OP_REFILL, RES_DONE, key_k, INGRESS_HOST, 8'd0, make_value(98), entry_k, gen_k);
      wait_cycles(40);
      queries.delete();
      hold_bound_us = 16'd200;
    end

    check(decisions.size() == 0, "no stray decisions");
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
