// ---------------------------------------------------------------------------
// tb_tunnel_out.sv : directed and shuffled-decision testbench for tunnel_out
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_tunnel_out;

  import vnet_pkg::*;
  import tb_frames_pkg::*;

  // =========================================================================
  // Clock, reset, configuration
  // =========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5.5 clk = ~clk;

  localparam logic [31:0]  UNDERLAY4 = 32'h0a00_0001;
  localparam logic [127:0] UNDERLAY6 = 128'hfd00_0000_0000_0000_0000_0000_0000_0001;
  localparam logic [15:0]  VXLAN     = 16'd4789;

  logic [3:0][47:0] port_mac;
  assign port_mac[0] = 48'h02_00_5e_00_00_10;
  assign port_mac[1] = 48'h02_00_5e_00_00_11;
  assign port_mac[2] = 48'h02_00_5e_00_00_12;
  assign port_mac[3] = 48'h02_00_5e_00_00_13;

  function automatic logic [1:0] nh_port(logic [9:0] index);
    return index[1:0] ^ index[3:2];
  endfunction

  function automatic logic [47:0] nh_mac(logic [9:0] index);
    return {16'h0200, 22'h0, index} ^ 48'h0000_1234_0000;
  endfunction

  // =========================================================================
  // DUT
  // =========================================================================

  logic                 tenant_valid = 0, tenant_ready;
  fword_t               tenant_word = '0;
  logic                 req_valid, req_ready = 0, req_channel;
  chan_req_t            req;
  logic                 decision_valid = 0, decision_ready;
  decision_t            decision = '0;
  logic                 release_valid = 0, release_ready;
  fword_t               release_word = '0;
  decision_t            release_decision = '0;
  logic                 nexthop_read;
  logic [NEXTHOP_W-1:0] nexthop_index;
  logic [1:0]           nexthop_port = '0;
  logic [47:0]          nexthop_mac = '0;
  logic                 egress_valid, egress_ready = 0;
  fword_t               egress_word;
  logic [1:0]           egress_port;
  logic                 hold_valid, hold_ready = 0;
  fword_t               hold_word;
  logic [DESC_W-1:0]    hold_desc;
  logic                 punt_valid, punt_ready = 0;
  fword_t               punt_word;
  logic                 exception_valid, exception_ready = 0;
  fword_t               exception_word;
  logic [13:0]          events;

  tunnel_out dut (.*,
    .underlay_ipv4(UNDERLAY4),
    .underlay_ipv6(UNDERLAY6),
    .vxlan_port   (VXLAN));

  // next-hop table, one-cycle registered read
  always @(posedge clk)
    if (nexthop_read) begin
      nexthop_port <= nh_port(nexthop_index);
      nexthop_mac  <= nh_mac(nexthop_index);
    end

  // =========================================================================
  // Test records
  // =========================================================================

  typedef enum int {
    R_FORWARD, R_HOLD, R_PUNT, R_DROP, R_NO_ROUTE,
    R_MALFORMED, R_TOO_LONG, R_ERROR, R_BAD_MESSAGE
  } role_t;

  class frame_rec;
    int           id;
    bytes_t       inner;
    logic [23:0]  vni;
    role_t        role;
    logic [127:0] value;
    logic [9:0]   nexthop;
    logic [8:0]   desc;
    logic [7:0]   entry, gen;
    bit           overload;
    role_t        release_role;   // for HOLD
    logic [127:0] release_value;
    logic [9:0]   release_nexthop;
  endclass

  class expect_rec;
    int     id;
    bit     from_head;
    bytes_t bytes;
    int     side;       // port or hold descriptor
  endclass

  class release_rec;
    fword_t    words[$];
    decision_t dec;
  endclass

  // Lists behind methods: pushing onto an array element of queue type
  // through a function argument index lost entries in this simulator.
  class expect_list;
    expect_rec items[$];
    function void push(expect_rec e); items.push_back(e); endfunction
    function void remove(int i); items.delete(i); endfunction
  endclass

  frame_rec   lookups[$];
  frame_rec   pending[$];
  expect_list expect_q[4];
  initial foreach (expect_q[i]) expect_q[i] = new;
  release_rec releases[$];
  frame_rec   by_id[int];
  int         errors = 0;
  int         checks = 0;
  int         ev_count[14];
  int         ev_expect[14];
  int         last_head[4] = '{-1, -1, -1, -1};
  int         ready_pct = 70;
  int         decision_pct = 30;

  function automatic void fail(string msg);
    errors++;
    $display("FAIL %0t: %s", $time, msg);
  endfunction

  function automatic outer_t outer_for(frame_rec r, logic [127:0] value, logic [9:0] nexthop);
    outer_t o;
    logic [31:0] hash = flow_hash(r.inner);
    o.dst_mac = nh_mac(nexthop);
    o.src_mac = port_mac[nh_port(nexthop)];
    o.src_ip  = mapped(value) ? {80'h0, 16'hffff, UNDERLAY4} : UNDERLAY6;
    o.dst_ip  = value;
    o.sport   = {2'b11, hash[13:0]};
    o.dport   = VXLAN;
    o.flow    = hash[31:12];
    o.vni     = r.vni;
    o.vlan    = 0;
    o.ip_id   = 0;
    o.flags0  = 8'h08;
    return o;
  endfunction

  function automatic key_t key_of(frame_rec r);
    inner_t p = parse_inner(r.inner);
    return '{vni: r.vni, ipv6: p.ipv6, reserved: '0, addr: p.dst};
  endfunction

  function automatic void expect_item(int stream, frame_rec r, bit head, bytes_t bytes, int side);
    expect_rec e = new;
    e.id = r.id;
    e.from_head = head;
    e.bytes = bytes;
    e.side = side;
    expect_q[stream].push(e);
  endfunction

  localparam int ST_EGRESS = 0, ST_HOLD = 1, ST_PUNT = 2, ST_HOST = 3;

  function automatic bytes_t exception_of(frame_rec r, exception_t reason, int limit);
    hdr_exception_t h = '0;
    bytes_t body = r.inner;
    while (body.size() > limit) void'(body.pop_back());
    h.kind    = MSG_EXCEPTION;
    h.length  = 16'(body.size());
    h.ingress = INGRESS_HOST;
    h.reason  = reason;
    h.vni     = r.vni;
    return message(h, body);
  endfunction

  // expected output of a head frame once its decision is applied
  function automatic void expect_head(frame_rec r);
    case (r.role)
      R_FORWARD: begin
        expect_item(ST_EGRESS, r, 1, encap(r.inner, outer_for(r, r.value, r.nexthop)),
                    int'(nh_port(r.nexthop)));
        ev_expect[2]++;
      end
      R_HOLD: begin
        expect_item(ST_HOLD, r, 1, r.inner, int'(r.desc));
        ev_expect[4]++;
        case (r.release_role)
          R_FORWARD: begin
            expect_item(ST_EGRESS, r, 0,
                        encap(r.inner, outer_for(r, r.release_value, r.release_nexthop)),
                        int'(nh_port(r.release_nexthop)));
            ev_expect[3]++;
          end
          R_NO_ROUTE: begin
            expect_item(ST_HOST, r, 0, exception_of(r, EXC_NO_ROUTE, 9999), 0);
            ev_expect[6]++;
          end
          default: ev_expect[9]++;
        endcase
      end
      R_PUNT: begin
        hdr_request_t h = '0;
        bytes_t body = entry_bytes(key_of(r));
        append(body, r.inner);
        h.kind     = MSG_PUNT;
        h.length   = 16'(body.size());
        h.ingress  = INGRESS_HOST;
        h.entry    = r.entry;
        h.gen      = r.gen;
        h.overload = r.overload;
        expect_item(ST_PUNT, r, 1, message(h, body), 0);
        ev_expect[5]++;
      end
      R_NO_ROUTE: begin
        expect_item(ST_HOST, r, 1, exception_of(r, EXC_NO_ROUTE, 9999), 0);
        ev_expect[6]++;
      end
      R_MALFORMED: begin
        expect_item(ST_HOST, r, 1, exception_of(r, EXC_MALFORMED, 9999), 0);
        ev_expect[7]++;
      end
      R_TOO_LONG: begin
        expect_item(ST_HOST, r, 1, exception_of(r, EXC_TOO_LONG, INNER_MAX_BYTES), 0);
        ev_expect[8]++;
      end
      R_DROP:        ev_expect[9]++;
      R_ERROR:       ev_expect[10]++;
      R_BAD_MESSAGE: ev_expect[13]++;
      default: ;
    endcase
  endfunction

  // =========================================================================
  // Tenant driver
  // =========================================================================

  int gap_pct = 20;

  // Inputs are driven at the falling edge and ready is sampled just after
  // it, so nothing the testbench does coincides with the rising edge.
  // A reset abandons the frame being sent, as the upstream unit is reset too.
  // With now set, the first word is driven at once instead of at the next
  // falling edge.
  bit in_reset = 0;

  task automatic send_words(fword_t words[$], bit now = 0);
    foreach (words[i]) begin
      bit ok;
      if (!(now && i == 0)) begin
        while ($urandom_range(99) < gap_pct) begin
          @(negedge clk);
          tenant_valid = 1'b0;
        end
        @(negedge clk);
      end
      if (in_reset) begin
        tenant_valid = 1'b0;
        return;
      end
      tenant_valid = 1'b1;
      tenant_word  = words[i];
      forever begin
        #1;
        ok = tenant_ready;
        @(posedge clk);
        if (ok) break;
        @(negedge clk);
        if (in_reset) begin
          tenant_valid = 1'b0;
          return;
        end
      end
    end
    @(negedge clk);
    tenant_valid = 1'b0;
  endtask

  function automatic void to_words(ref fword_t words[$], input bytes_t bytes, input bit error);
    int n = bytes.size();
    for (int at = 0; at < n; at += 16) begin
      fword_t w = '0;
      for (int i = 0; i < 16; i++)
        w.data[127-8*i -: 8] = (at + i < n) ? bytes[at+i] : 8'hEE;
      w.last  = at + 16 >= n;
      w.empty = w.last ? 4'(at + 16 - n) : 4'd0;
      w.error = w.last && error;
      words.push_back(w);
    end
  endfunction

  task automatic send_frame(frame_rec r, bit now = 0);
    fword_t      words[$];
    hdr_tenant_t h = '0;
    fword_t      hw = '0;
    h.kind   = r.role == R_BAD_MESSAGE ? MSG_DIRECT : MSG_TENANT;
    h.length = 16'(r.inner.size());
    h.vni    = r.vni;
    hw.data  = h;
    hw.last  = r.inner.size() == 0;
    words.push_back(hw);
    to_words(words, r.inner, r.role == R_ERROR);
    by_id[r.id] = r;
    if (r.role inside {R_FORWARD, R_HOLD, R_PUNT, R_DROP, R_NO_ROUTE}) lookups.push_back(r);
    expect_head(r);
    ev_expect[0] += r.role == R_BAD_MESSAGE ? 0 : 1;
    send_words(words, now);
  endtask

  // =========================================================================
  // Lookup requests and decisions
  // =========================================================================

  int tag_of_id[int];

  always @(posedge clk) begin
    if (req_valid && req_ready) begin
      frame_rec r;
      key_t k;
      logic [31:0] hash;
      if (lookups.size() == 0) begin
        fail("request with no lookup frame outstanding");
      end else begin
        r = lookups.pop_front();
        k = key_of(r);
        hash = h3(k);
        checks++;
        if (req.op != OP_LOOKUP || req.key != k || req.bucket != bucket_of(hash) ||
            req_channel != hash[0] || req.ingress != INGRESS_HOST)
          fail($sformatf("request of frame %0d: key %h bucket %0d channel %0d",
                         r.id, req.key, req.bucket, req_channel));
        // hold copy: descriptor word, then the inner frame in whole words
        checks++;
        if (int'(req.frame_words) != (r.inner.size() + 15) / 16 + 1)
          fail($sformatf("request of frame %0d: frame_words %0d for %0d bytes",
                         r.id, req.frame_words, r.inner.size()));
        tag_of_id[r.id] = int'(req.frame_tag);
        pending.push_back(r);
        ev_expect[1]++;
      end
    end
    req_ready <= $urandom_range(99) < ready_pct;
  end

  // With bogus_pct set, some decisions are ones the unit must ignore and
  // count as event 11: a repeat one to three cycles later, another ingress, or a
  // tag with bit 7 set. The frame of the last two stays pending.
  int        bogus_pct = 0;
  bit        repeat_pending = 0;
  int        repeat_wait = 0;
  decision_t repeat_decision;

  always @(posedge clk) begin
    decision_valid <= 1'b0;
    if (!rst && !decision_ready) fail("decision_ready low outside reset");
    // a repeat two cycles later meets the write of the first in the table
    if (!rst && repeat_pending && repeat_wait > 0) repeat_wait--;
    else if (!rst && repeat_pending) begin
      repeat_pending = 0;
      decision_valid <= 1'b1;
      decision       <= repeat_decision;
      ev_expect[11]++;
    end else if (!rst && pending.size() > 0 && $urandom_range(99) < bogus_pct) begin
      automatic decision_t b = '0;
      b.ingress   = $urandom_range(1) ? 3'd1 + 3'($urandom_range(6)) : INGRESS_HOST;
      b.frame_tag = 8'(tag_of_id[pending[$urandom_range(pending.size() - 1)].id]);
      if (b.ingress == INGRESS_HOST) b.frame_tag[7] = 1'b1;
      b.action    = ACT_FORWARD;
      decision_valid <= 1'b1;
      decision       <= b;
      ev_expect[11]++;
    end else if (!rst && pending.size() > 0 && $urandom_range(99) < decision_pct) begin
      automatic int pick = $urandom_range(pending.size() - 1);
      automatic frame_rec r = pending[pick];
      automatic decision_t d = '0;
      pending.delete(pick);
      d.ingress   = INGRESS_HOST;
      d.frame_tag = 8'(tag_of_id[r.id]);
      d.key       = key_of(r);
      case (r.role)
        R_FORWARD: begin
          d.action  = ACT_FORWARD;
          d.value   = r.value;
          d.nexthop = r.nexthop;
        end
        R_HOLD: begin
          d.action = ACT_HOLD;
          d.desc   = r.desc;
        end
        R_PUNT: begin
          d.action = ACT_PUNT;
          d.entry  = r.entry;
          d.gen    = r.gen;
          d.overload = r.overload;
        end
        R_DROP: begin
          d.action = ACT_DROP;
          d.reason = DROP_LIST_FULL;
        end
        default: d.action = ACT_NOROUTE;
      endcase
      decision_valid <= 1'b1;
      decision       <= d;
      if (!repeat_pending && $urandom_range(99) < bogus_pct) begin
        repeat_pending  = 1;
        repeat_wait     = $urandom_range(2);
        repeat_decision = d;
      end
    end
  end

  // =========================================================================
  // Output monitors
  // =========================================================================

  // output bytes gather in fixed arrays; a queue element of an array
  // lost its contents between calls in this simulator
  logic [7:0] collect_bytes [4][2048];
  int         collect_count [4];
  int         collect_side  [4];

  int corrupt_at = -1;
  initial void'($value$plusargs("corrupt=%d", corrupt_at));

  task automatic finish_item(int stream);
    bytes_t got;
    int found = -1;
    for (int i = 0; i < collect_count[stream]; i++) got.push_back(collect_bytes[stream][i]);
    if (stream == ST_EGRESS && corrupt_at >= 0 && corrupt_at < got.size()) begin
      got[corrupt_at] ^= 8'h01;
      corrupt_at = -1;
    end
    foreach (expect_q[stream].items[i])
      if (found < 0 && same(expect_q[stream].items[i].bytes,
                            stream == ST_HOLD ? slice(got, 16, got.size() - 16) : got) &&
          expect_q[stream].items[i].side == collect_side[stream])
        found = i;
    checks++;
    if (stream == ST_EGRESS && !checks_ok(got))
      fail($sformatf("checksum of egress frame does not verify: %s", hex(got)));
    if (found < 0) begin
      fail($sformatf("unexpected item on stream %0d side %0d: %s", stream,
                     collect_side[stream], hex(got)));
    end else begin
      expect_rec e = expect_q[stream].items[found];
      if (e.from_head) begin
        if (e.id < last_head[stream])
          fail($sformatf("frame %0d overtook frame %0d on stream %0d", last_head[stream], e.id, stream));
        last_head[stream] = e.id;
      end
      if (stream == ST_HOLD) begin
        release_rec rel = new;
        frame_rec r = by_id[e.id];
        fword_t words[$];
        to_words(words, got, 0);
        rel.words = words;
        rel.dec = '0;
        rel.dec.ingress = INGRESS_HOST;
        rel.dec.key = key_of(r);
        case (r.release_role)
          R_FORWARD: begin
            rel.dec.action  = ACT_FORWARD;
            rel.dec.value   = r.release_value;
            rel.dec.nexthop = r.release_nexthop;
          end
          R_NO_ROUTE: rel.dec.action = ACT_NOROUTE;
          default:    rel.dec.action = ACT_DROP;
        endcase
        releases.push_back(rel);
      end
      expect_q[stream].remove(found);
    end
    collect_count[stream] = 0;
  endtask

  task automatic take_word(int stream, fword_t w, int side);
    int n = w.last ? 16 - int'(w.empty) : 16;
    if (w.error) fail("error mark on an output word");
    if (collect_count[stream] == 0) collect_side[stream] = side;
    else if (collect_side[stream] != side) fail("sideband changed inside a frame");
    for (int i = 0; i < n; i++) begin
      collect_bytes[stream][collect_count[stream]] = w.data[127-8*i -: 8];
      collect_count[stream]++;
    end
    if (w.last) finish_item(stream);
  endtask

  // The receivers share the reset, so a message cut by it is dropped there
  // and whatever follows the reset must be whole.
  int reset_cycles = 0;

  always @(posedge clk) begin
    if (rst) begin
      reset_cycles++;
      foreach (collect_count[i]) collect_count[i] = 0;
      checks++;
      if (tenant_ready || decision_ready || release_ready)
        fail("a port is ready during reset");
      if (reset_cycles > 1 && (egress_valid || hold_valid || punt_valid || exception_valid ||
                               req_valid))
        fail("an output is valid during reset");
    end else begin
      reset_cycles = 0;
      if (egress_valid && egress_ready)       take_word(ST_EGRESS, egress_word, int'(egress_port));
      if (hold_valid && hold_ready)           take_word(ST_HOLD, hold_word, int'(hold_desc));
      if (punt_valid && punt_ready)           take_word(ST_PUNT, punt_word, 0);
      if (exception_valid && exception_ready) take_word(ST_HOST, exception_word, 0);
    end
    if (int'(egress_valid) + int'(hold_valid) + int'(punt_valid) + int'(exception_valid) > 1)
      fail("two output streams valid at once");
    egress_ready    <= $urandom_range(99) < ready_pct;
    hold_ready      <= $urandom_range(99) < ready_pct;
    punt_ready      <= $urandom_range(99) < ready_pct;
    exception_ready <= $urandom_range(99) < ready_pct;
    for (int i = 0; i < 14; i++) ev_count[i] += int'(events[i]);
  end

  // =========================================================================
  // Release driver
  // =========================================================================

  initial begin
    forever begin
      @(negedge clk);
      if (releases.size() > 0 && $urandom_range(99) < 20) begin
        automatic release_rec rel = releases.pop_front();
        foreach (rel.words[i]) begin
          bit ok;
          if (in_reset) break;
          release_valid    = 1'b1;
          release_word     = rel.words[i];
          release_decision = rel.dec;
          forever begin
            #1;
            ok = release_ready;
            @(posedge clk);
            if (ok || in_reset) break;
            @(negedge clk);
          end
          @(negedge clk);
        end
        release_valid = 1'b0;
      end
    end
  end

  // =========================================================================
  // Scenario
  // =========================================================================

  int next_id = 1;

  function automatic logic [127:0] random_value(bit v4);
    if (v4) return {80'h0, 16'hffff, 8'd192, 8'd168, 16'($urandom)};
    return {32'h2001_0db8, 32'h0, 32'($urandom), 32'($urandom)};
  endfunction

  function automatic frame_rec new_ip(role_t role, bit ipv6, bit vlan, int payload,
                                      bit outer4 = 1, int ihl = 5, bit fragment = 0,
                                      logic [7:0] proto = 8'd17);
    frame_rec r = new;
    logic [127:0] src = ipv6 ? {64'h2001_0db8_0000_00aa, 32'($urandom), 32'(next_id)}
                             : {96'h0, 8'd10, 8'd1, 16'(next_id)};
    logic [127:0] dst = ipv6 ? {64'h2001_0db8_0000_00bb, 64'($urandom)}
                             : {96'h0, 8'd10, 8'd2, 16'($urandom)};
    r.id       = next_id++;
    r.inner    = make_inner(ipv6, vlan, proto, ihl, fragment, src, dst,
                            16'($urandom), 16'($urandom), payload, r.id);
    r.vni      = 24'($urandom);
    r.role     = role;
    r.value    = random_value(outer4);
    r.nexthop  = 10'($urandom);
    r.desc     = 9'($urandom);
    r.entry    = 8'($urandom);
    r.gen      = 8'($urandom);
    r.overload = 1'($urandom);
    r.release_role    = R_FORWARD;
    r.release_value   = random_value(1'($urandom));
    r.release_nexthop = 10'($urandom);
    return r;
  endfunction

  function automatic frame_rec new_other(role_t role, bytes_t inner);
    frame_rec r = new;
    r.id    = next_id++;
    r.inner = inner;
    r.vni   = 24'($urandom);
    r.role  = role;
    return r;
  endfunction

  function automatic role_t random_role();
    int pick = $urandom_range(99);
    if (pick < 45) return R_FORWARD;
    if (pick < 60) return R_HOLD;
    if (pick < 72) return R_PUNT;
    if (pick < 84) return R_NO_ROUTE;
    return R_DROP;
  endfunction

  task automatic settle(int cycles);
    int idle = 0;
    for (int i = 0; i < cycles && idle < 200; i++) begin
      @(posedge clk);
      if (pending.size() == 0 && lookups.size() == 0 && releases.size() == 0 &&
          expect_q[0].items.size() + expect_q[1].items.size() + expect_q[2].items.size() + expect_q[3].items.size() == 0)
        idle++;
      else
        idle = 0;
    end
  endtask

  // waits until some output message is partly sent, so the reset cuts it
  task automatic wait_mid_message(output bit found);
    found = 0;
    for (int i = 0; i < 20000 && !found; i++) begin
      @(posedge clk);
      #1;
      foreach (collect_count[s]) if (collect_count[s] > 0) found = 1;
    end
  endtask

  // Resets clk_core for some cycles, forgets everything in flight, and
  // offers frame r in the first cycle after the reset ends.
  task automatic reset_with_frame(int cycles, frame_rec r);
    @(posedge clk);
    $display("reset at %0t: partial output bytes %0d %0d %0d %0d, tenant valid %0d, %0d lookups open",
             $time, collect_count[0], collect_count[1], collect_count[2], collect_count[3],
             tenant_valid, pending.size() + lookups.size());
    rst <= 1'b1;
    in_reset = 1;
    repeat (cycles) @(posedge clk);
    lookups.delete();
    pending.delete();
    repeat_pending = 0;
    releases.delete();
    foreach (expect_q[i]) expect_q[i].items.delete();
    last_head = '{-1, -1, -1, -1};
    @(negedge clk);
    ev_expect = ev_count;
    rst = 1'b0;
    in_reset = 0;
    fork
      begin
        @(posedge clk);
        $display("first cycle after reset: tenant valid %0d ready %0d", tenant_valid, tenant_ready);
      end
    join_none
    send_frame(r, 1);
  endtask

  task automatic traffic_until_reset();
    for (int i = 0; i < 400 && !in_reset; i++)
      send_frame(new_ip(random_role(), 1'($urandom), 1'($urandom), $urandom_range(200),
                        1'($urandom)));
  endtask

  bit arm_reset = 0, reset_done = 0;

  initial begin
    bit found;
    wait (arm_reset);
    repeat (300) @(posedge clk);
    wait_mid_message(found);
    checks++;
    if (!found) fail("no message was in progress to be cut by the reset");
    reset_with_frame(6, new_ip(R_FORWARD, 0, 0, 30, 1));
    reset_done = 1;
  end

  initial begin
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);

    // directed: one of each shape, in order
    $display("phase 1: directed encapsulation");
    send_frame(new_ip(R_FORWARD, 0, 0, 20, 1));
    send_frame(new_ip(R_FORWARD, 0, 0, 21, 0));
    send_frame(new_ip(R_FORWARD, 1, 0, 33, 1, 5, 0, 8'd6));
    send_frame(new_ip(R_FORWARD, 1, 1, 101, 0, 5, 0, 8'd6));
    send_frame(new_ip(R_FORWARD, 0, 1, 7, 0, 7));
    send_frame(new_ip(R_FORWARD, 0, 0, 64, 0, 5, 1));
    send_frame(new_ip(R_FORWARD, 0, 0, 9, 1, 5, 0, 8'd1));
    send_frame(new_ip(R_FORWARD, 1, 0, 1480 - 40 - 12, 0));
    settle(3000);

    // exceptions without lookup
    $display("phase 2: local exceptions");
    send_frame(new_other(R_MALFORMED, make_other(16'h0806, 60, next_id)));
    begin
      automatic frame_rec r = new_ip(R_MALFORMED, 0, 0, 0);
      while (r.inner.size() > 30) void'(r.inner.pop_back());
      send_frame(r);
    end
    send_frame(new_other(R_MALFORMED, make_other(16'h0800, 0, next_id)));
    send_frame(new_ip(R_TOO_LONG, 0, 0, 1600));
    send_frame(new_ip(R_ERROR, 1, 0, 50));
    send_frame(new_ip(R_BAD_MESSAGE, 0, 0, 40));
    send_frame(new_ip(R_FORWARD, 0, 0, 40));
    settle(3000);

    // shuffled decisions, back-pressure, holds and releases
    $display("phase 3: shuffled decisions with back-pressure");
    ready_pct = 50;
    gap_pct = 5;
    decision_pct = 10;
    bogus_pct = 5;
    for (int i = 0; i < 120; i++) begin
      automatic frame_rec r = new_ip(random_role(), 1'($urandom), 1'($urandom),
                           $urandom_range(300), 1'($urandom), 5 + $urandom_range(2), 0,
                           $urandom_range(1) ? 8'd6 : 8'd17);
      automatic int pick = $urandom_range(9);
      if (pick == 0) r.release_role = R_NO_ROUTE;
      if (pick == 1) r.release_role = R_DROP;
      send_frame(r);
    end
    settle(30000);

    // full speed
    $display("phase 4: no stalls");
    ready_pct = 100;
    gap_pct = 0;
    decision_pct = 60;
    bogus_pct = 0;
    for (int i = 0; i < 60; i++)
      send_frame(new_ip(R_FORWARD, 1'($urandom), 0, 240, 1'($urandom)));
    settle(20000);

    // clk_core reset while a frame enters and a message leaves
    $display("phase 5: reset in mid-traffic, frame in the first cycle after it");
    ready_pct = 60;
    gap_pct = 5;
    decision_pct = 30;
    bogus_pct = 5;
    arm_reset = 1;
    traffic_until_reset();
    wait (reset_done);
    for (int i = 0; i < 40; i++)
      send_frame(new_ip(random_role(), 1'($urandom), 1'($urandom), $urandom_range(200),
                        1'($urandom)));
    settle(30000);

    // report
    for (int s = 0; s < 4; s++) begin
      checks++;
      if (collect_count[s] != 0)
        fail($sformatf("stream %0d ended inside a message (%0d bytes)", s, collect_count[s]));
    end
    for (int s = 0; s < 4; s++)
      if (expect_q[s].items.size() != 0)
        fail($sformatf("%0d items never appeared on stream %0d (first id %0d)",
                       expect_q[s].items.size(), s, expect_q[s].items[0].id));
    if (pending.size() != 0 || lookups.size() != 0) fail("lookups left without a decision");
    for (int i = 0; i < 14; i++) begin
      checks++;
      if (i != 12 && ev_count[i] != ev_expect[i])
        fail($sformatf("event %0d counted %0d, expected %0d", i, ev_count[i], ev_expect[i]));
      if (i == 12 && ev_count[i] != 0)
        fail($sformatf("event %0d counted %0d, expected 0", i, ev_count[i]));
    end
    $display("decisions to be ignored: %0d", ev_expect[11]);
    $display("tb_tunnel_out: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("RESULT PASS");
    else             $display("RESULT FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $display("RESULT FAIL timeout");
    $finish;
  end

endmodule
