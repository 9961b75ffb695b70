// ---------------------------------------------------------------------------
// tb_prefix_engine.sv : prefix_engine unit testbench
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_prefix_engine;
  import vnet_pkg::*;

  localparam int TAG_W = 16;

  // =========================================================================
  // Device under test
  // =========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5.555 clk = !clk;

  logic                 dec_in_valid = 1'b0;
  logic                 dec_in_ready;
  decision_t            dec_in;
  logic                 dec_out_valid;
  logic                 dec_out_ready = 1'b0;
  decision_t            dec_out;
  logic                 mt_req_valid = 1'b0;
  logic                 mt_req_ready;
  key_t                 mt_req_key;
  logic [TAG_W-1:0]     mt_req_tag;
  logic                 mt_rsp_valid;
  logic                 mt_rsp_ready = 1'b0;
  logic [TAG_W-1:0]     mt_rsp_tag;
  action_t              mt_rsp_action;
  value_t               mt_rsp_value;
  logic [NEXTHOP_W-1:0] mt_rsp_nexthop;
  logic                 wr_valid = 1'b0;
  logic                 wr_ready;
  logic [11:0]          wr_addr;
  logic [287:0]         wr_data;
  logic [4:0]           events;

  prefix_engine #(.TAG_W(TAG_W)) dut (.*);

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // =========================================================================
  // Vectors
  // =========================================================================

  typedef struct {
    logic [11:0]  addr;
    logic [287:0] data;
    int           group;
    int           side;
  } write_t;

  typedef struct {
    int           port;
    logic [23:0]  vni;
    logic         ipv6;
    logic [127:0] addr;
    logic         found    [2];
    value_t       value    [2];
    logic [9:0]   nexthop  [2];
    int           switch_id;
  } lookup_t;

  write_t  writes  [$];
  lookup_t lookups [$];

  task automatic read_vectors(string path);
    int     file, count;
    string  kind;
    write_t w;
    lookup_t l;
    writes.delete();
    lookups.delete();
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while (!$feof(file)) begin
      count = $fscanf(file, "%s", kind);
      if (count != 1) break;
      if (kind == "W") begin
        count = $fscanf(file, "%h %h %d %d", w.addr, w.data, w.group, w.side);
        if (count != 4) $fatal(1, "bad W line in %s", path);
        writes.push_back(w);
      end else if (kind == "L") begin
        count = $fscanf(file, "%d %h %d %h %d %h %h %d %h %h %d", l.port, l.vni, l.ipv6, l.addr,
                        l.found[0], l.value[0], l.nexthop[0], l.found[1], l.value[1], l.nexthop[1],
                        l.switch_id);
        if (count != 11) $fatal(1, "bad L line in %s", path);
        lookups.push_back(l);
      end else begin
        $fatal(1, "bad line kind %s in %s", kind, path);
      end
    end
    $fclose(file);
  endtask

  // =========================================================================
  // Checks
  // =========================================================================

  int passed = 0, failed = 0;
  int errors [string];

  function automatic void error(string check, string text);
    if (!errors.exists(check)) errors[check] = 0;
    if (errors[check] < 5) $display("  %s: %s", check, text);
    errors[check]++;
  endfunction

  function automatic void verdict(string check);
    if (errors.exists(check) && errors[check] != 0) begin
      $display("FAIL %s (%0d errors)", check, errors[check]);
      failed++;
    end else begin
      $display("PASS %s", check);
      passed++;
    end
  endfunction

  // =========================================================================
  // Traffic
  // =========================================================================

  typedef struct {
    decision_t decision;
    int        item;      // lookup index, -1 for a pass-through decision
    int        taken;     // cycle of the transfer
  } sent_t;

  sent_t main_sent [$];
  sent_t mt_sent   [$];

  typedef struct {
    int cycle;
    int side;
  } switch_t;
  switch_t switches [int][$];    // switch writes taken, per group
  bit  break_check;
  int  prefix_share = 60;     // percent of decisions that are lookups
  int  in_gap = 30;           // percent of cycles without an offer
  int  out_stall = 30;        // percent of cycles with ready low
  int  next_item = 0;
  int  item_limit = 0;
  bit  loop_items = 0;
  int  next_write = 0;
  int  write_gap = 50;
  bit  traffic_on = 0;
  bit  writes_on = 0;
  int  serial = 0;
  int  main_answers = 0, mt_answers = 0, passthrough_answers = 0;
  int  broken = 0;

  function automatic key_t item_key(int item);
    key_t key;
    key       = '0;
    key.vni   = lookups[item].vni;
    key.ipv6  = lookups[item].ipv6;
    key.addr  = lookups[item].addr;
    return key;
  endfunction

  function automatic decision_t random_decision();
    decision_t d;
    d.ingress   = 3'($urandom_range(0, 4));
    d.frame_tag = 8'($urandom);
    d.reason    = drop_reason_t'(3'($urandom_range(0, 5)));
    d.key       = {$urandom, $urandom, $urandom, $urandom, $urandom};
    d.value     = {$urandom, $urandom, $urandom, $urandom};
    d.nexthop   = 10'($urandom);
    d.desc      = 9'(serial);
    d.entry     = 8'(serial >> 9);
    d.gen       = 8'($urandom);
    d.overload  = 1'($urandom);
    case ($urandom_range(0, 4))
      0: d.action = ACT_FORWARD;
      1: d.action = ACT_HOLD;
      2: d.action = ACT_PUNT;
      3: d.action = ACT_DROP;
      default: d.action = ACT_NOROUTE;
    endcase
    return d;
  endfunction

  function automatic bit take_item(int port, output int item);
    if (next_item >= item_limit) begin
      if (!loop_items) return 0;
      next_item = 0;
    end
    if (lookups[next_item].port != port) return 0;
    item = next_item++;
    return 1;
  endfunction

  // Expected side of an item taken at a given cycle: the side of its
  // group's last switch before it, and whether a later switch (so the
  // other side) is also allowed.
  function automatic int answer_side(int item, int taken, output bit either);
    int group, side;
    group  = lookups[item].switch_id;
    side   = 0;
    either = 0;
    if (group == 0 || !switches.exists(group)) return 0;
    foreach (switches[group][i])
      if (switches[group][i].cycle < taken) side = switches[group][i].side;
      else if (switches[group][i].side != side) either = 1;
    return side;
  endfunction

  function automatic bit answer_matches(int item, int side, logic found, value_t value,
                                        logic [9:0] nexthop);
    if (found != lookups[item].found[side]) return 0;
    if (!found) return 1;
    return value == lookups[item].value[side] && nexthop == lookups[item].nexthop[side];
  endfunction

  // All inputs change just after the falling edge and transfers are
  // sampled once the design has settled, before the rising edge.
  bit main_taken = 0, mt_taken = 0, write_taken = 0;

  always @(negedge clk) begin
    int  item;
    bit  offer;

    // offers taken at the last rising edge
    if (main_taken)  dec_in_valid = 1'b0;
    if (mt_taken)    mt_req_valid = 1'b0;
    if (write_taken) wr_valid     = 1'b0;
    main_taken  = 0;
    mt_taken    = 0;
    write_taken = 0;

    // decision offer
    if (traffic_on && !dec_in_valid && $urandom_range(0, 99) >= in_gap) begin
      offer = 0;
      if ($urandom_range(0, 99) < prefix_share) begin
        if (take_item(0, item)) begin
          dec_in        = random_decision();
          dec_in.action = ACT_PREFIX;
          dec_in.key    = item_key(item);
          dec_in.frame_tag = 8'(item);
          offer = 1;
        end
      end else begin
        dec_in = random_decision();
        item   = -1;
        offer  = 1;
      end
      if (offer) begin
        dec_in_valid = 1'b1;
        main_sent.push_back('{decision: dec_in, item: item, taken: -1});
        serial++;
      end
    end

    // miss_tracker offer
    if (traffic_on && !mt_req_valid && $urandom_range(0, 99) >= in_gap && take_item(1, item)) begin
      mt_req_key   = item_key(item);
      mt_req_tag   = TAG_W'(item);
      mt_req_valid = 1'b1;
      mt_sent.push_back('{decision: '0, item: item, taken: -1});
    end

    // table write offer
    if (writes_on && !wr_valid && next_write < writes.size() && $urandom_range(0, 99) >= write_gap) begin
      wr_addr  = writes[next_write].addr;
      wr_data  = writes[next_write].data;
      wr_valid = 1'b1;
    end

    dec_out_ready = $urandom_range(0, 99) >= out_stall;
    mt_rsp_ready  = $urandom_range(0, 99) >= out_stall;

    #1;

    // transfers at the coming rising edge
    if (dec_in_valid && dec_in_ready) begin
      main_sent[main_sent.size() - 1].taken = cycle + 1;
      main_taken = 1;
    end
    if (mt_req_valid && mt_req_ready) begin
      mt_sent[mt_sent.size() - 1].taken = cycle + 1;
      mt_taken = 1;
    end
    if (wr_valid && wr_ready) begin
      if (writes[next_write].group != 0)
        switches[writes[next_write].group].push_back('{cycle: cycle + 1, side: writes[next_write].side});
      next_write++;
      write_taken = 1;
    end

    if (dec_out_valid && dec_out_ready) check_main();
    if (mt_rsp_valid && mt_rsp_ready) check_mt();
  end

  task automatic check_main();
    sent_t     sent;
    decision_t expect_d;
    int        side;
    bit        either;
    if (main_sent.size() == 0 || main_sent[0].taken < 0) begin
      error("decision order", "decision out with none outstanding");
      return;
    end
    sent = main_sent.pop_front();
    expect_d = sent.decision;
    if (sent.item < 0) begin
      passthrough_answers++;
      if (dec_out !== expect_d)
        error("pass-through decisions unchanged and in order",
              $sformatf("desc %0d action %0d came out as desc %0d action %0d", expect_d.desc,
                        expect_d.action, dec_out.desc, dec_out.action));
      return;
    end

    main_answers++;
    side = answer_side(sent.item, sent.taken, either);
    if (break_check && broken == 0 && lookups[sent.item].found[side]) begin
      lookups[sent.item].value[side] ^= 128'd1;
      broken = 1;
    end
    expect_d.action = lookups[sent.item].found[side] ? ACT_FORWARD : ACT_NOROUTE;
    if (dec_out.action == ACT_FORWARD) begin
      expect_d.value   = dec_out.value;
      expect_d.nexthop = dec_out.nexthop;
    end
    if (dec_out.ingress !== expect_d.ingress || dec_out.frame_tag !== expect_d.frame_tag
        || dec_out.reason !== expect_d.reason || dec_out.key !== expect_d.key
        || dec_out.desc !== expect_d.desc || dec_out.entry !== expect_d.entry
        || dec_out.gen !== expect_d.gen || dec_out.overload !== expect_d.overload
        || (dec_out.action == ACT_NOROUTE && (dec_out.value !== sent.decision.value
                                              || dec_out.nexthop !== sent.decision.nexthop))) begin
      error("decision order", $sformatf("lookup %0d: fields changed or out of order", sent.item));
      return;
    end
    if (!(dec_out.action inside {ACT_FORWARD, ACT_NOROUTE})
        || !(answer_matches(sent.item, side, dec_out.action == ACT_FORWARD, dec_out.value, dec_out.nexthop)
             || (either && answer_matches(sent.item, 1 - side, dec_out.action == ACT_FORWARD,
                                          dec_out.value, dec_out.nexthop))))
      error(lookups[sent.item].switch_id == 0 ? "lookups match the model" : "root switch never half seen",
            $sformatf("lookup %0d vni %h ipv6 %0d addr %h taken %0d: action %0d value %h nexthop %0d",
                      sent.item, lookups[sent.item].vni, lookups[sent.item].ipv6, lookups[sent.item].addr,
                      sent.taken, dec_out.action, dec_out.value, dec_out.nexthop));
  endtask

  task automatic check_mt();
    sent_t sent;
    int    side;
    bit    either;
    if (mt_sent.size() == 0 || mt_sent[0].taken < 0) begin
      error("miss_tracker answers in order", "answer with none outstanding");
      return;
    end
    sent = mt_sent.pop_front();
    mt_answers++;
    if (mt_rsp_tag !== TAG_W'(sent.item)) begin
      error("miss_tracker answers in order", $sformatf("tag %0d, expected %0d", mt_rsp_tag, sent.item));
      return;
    end
    side = answer_side(sent.item, sent.taken, either);
    if (!(mt_rsp_action inside {ACT_FORWARD, ACT_NOROUTE})
        || !(answer_matches(sent.item, side, mt_rsp_action == ACT_FORWARD, mt_rsp_value, mt_rsp_nexthop)
             || (either && answer_matches(sent.item, 1 - side, mt_rsp_action == ACT_FORWARD,
                                          mt_rsp_value, mt_rsp_nexthop))))
      error(lookups[sent.item].switch_id == 0 ? "miss_tracker lookups match the model"
                                              : "root switch never half seen",
            $sformatf("request %0d vni %h addr %h: action %0d value %h", sent.item,
                      lookups[sent.item].vni, lookups[sent.item].addr, mt_rsp_action, mt_rsp_value));
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  task automatic wait_idle(int limit);
    int start = cycle;
    while ((main_sent.size() != 0 || mt_sent.size() != 0 || dec_in_valid || mt_req_valid)
           && cycle - start < limit)
      @(posedge clk);
  endtask

  task automatic load_tables();
    writes_on  = 1;
    next_write = 0;
    while (next_write < writes.size()) @(posedge clk);
    writes_on = 0;
  endtask

  string dir;
  int    start_cycle, lookups_done;

  initial begin
    break_check = $test$plusargs("break_check");
    if (!$value$plusargs("vectors=%s", dir)) $fatal(1, "+vectors=<dir> missing");

    // ports closed during reset
    repeat (5) @(posedge clk);
    if (dec_in_ready || mt_req_ready || wr_ready || dec_out_valid || mt_rsp_valid)
      error("ports closed during reset", "a port is open while reset is high");
    @(negedge clk) rst = 1'b0;
    verdict("ports closed during reset");

    // full load, random lookups on both ports mixed with pass-through decisions
    read_vectors({dir, "/load.txt"});
    load_tables();
    item_limit = lookups.size();
    traffic_on = 1;
    while (next_item < item_limit) @(posedge clk);
    traffic_on = 0;
    wait_idle(20000);
    if (main_sent.size() != 0 || mt_sent.size() != 0) error("decision order", "answers missing");
    $display("  %0d lookups, %0d miss_tracker lookups, %0d pass-through decisions",
             main_answers, mt_answers, passthrough_answers);
    verdict("lookups match the model");
    verdict("miss_tracker lookups match the model");
    verdict("miss_tracker answers in order");
    verdict("pass-through decisions unchanged and in order");
    verdict("decision order");

    // throughput with every decision a lookup and no stalls
    prefix_share = 100;
    in_gap       = 0;
    out_stall    = 0;
    next_item    = 0;
    loop_items   = 1;
    main_answers = 0;
    mt_answers   = 0;
    traffic_on   = 1;
    repeat (200) @(posedge clk);
    start_cycle  = cycle;
    lookups_done = main_answers + mt_answers;
    repeat (3000) @(posedge clk);
    lookups_done = main_answers + mt_answers - lookups_done;
    start_cycle  = cycle - start_cycle;
    traffic_on = 0;
    loop_items = 0;
    wait_idle(20000);
    $display("  %0d lookups in %0d cycles, %.2f cycles each", lookups_done, start_cycle,
             real'(start_cycle) / real'(lookups_done));
    if (lookups_done * 6 < start_cycle - 12)
      error("one lookup every 6 cycles", "lookup rate below one in 6 cycles");
    verdict("one lookup every 6 cycles");

    // reset in mid-traffic; tables survive, first-cycle access after reset
    prefix_share = 60;
    in_gap       = 20;
    out_stall    = 30;
    next_item    = 0;
    loop_items   = 1;
    traffic_on   = 1;
    repeat (300) @(posedge clk);
    @(negedge clk);
    rst = 1'b1;
    traffic_on = 0;
    #2;
    dec_in_valid = 1'b0;
    mt_req_valid = 1'b0;
    main_sent.delete();
    mt_sent.delete();
    repeat (4) @(posedge clk);
    // a lookup offered in the first cycle after the reset must be taken
    @(negedge clk);
    rst              = 1'b0;
    dec_in           = random_decision();
    dec_in.action    = ACT_PREFIX;
    dec_in.key       = item_key(0);
    dec_in.frame_tag = 8'd0;
    dec_in_valid     = 1'b1;
    main_sent.push_back('{decision: dec_in, item: 0, taken: -1});
    serial++;
    #2;
    if (main_sent.size() == 0 || main_sent[0].taken != cycle + 1)
      error("reset in mid-traffic", "lookup not taken in the first cycle after reset");
    loop_items = 0;
    next_item  = 1;
    item_limit = 400;
    in_gap     = 0;
    traffic_on = 1;
    while (next_item < item_limit) @(posedge clk);
    traffic_on = 0;
    wait_idle(20000);
    if (main_sent.size() != 0 || mt_sent.size() != 0) error("reset in mid-traffic", "answers missing");
    if (errors.exists("lookups match the model") || errors.exists("decision order")
        || errors.exists("miss_tracker answers in order"))
      error("reset in mid-traffic", "wrong answer after reset");
    verdict("reset in mid-traffic");

    // root switch and reuse of the freed rows under a stream of lookups
    read_vectors({dir, "/switch.txt"});
    next_item  = 0;
    item_limit = lookups.size();
    loop_items = 1;
    in_gap     = 10;
    write_gap  = 97;
    traffic_on = 1;
    repeat (100) @(posedge clk);
    load_tables();
    repeat (100) @(posedge clk);
    traffic_on = 0;
    loop_items = 0;
    wait_idle(20000);
    if (!switches.exists(1) || !switches.exists(2) || switches[1].size() != 25)
      error("root switch never half seen", "switch writes not taken");
    verdict("root switch never half seen");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
