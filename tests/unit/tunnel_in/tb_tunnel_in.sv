// ---------------------------------------------------------------------------
// tb_tunnel_in.sv : directed and shuffled-decision testbench for tunnel_in
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_tunnel_in;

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

  // =========================================================================
  // DUT
  // =========================================================================

  logic [3:0]        rx_valid = '0, rx_ready;
  fword_t [3:0]      rx_word = '0;
  logic              req_valid, req_ready = 0, req_channel;
  chan_req_t         req;
  logic              decision_valid = 0, decision_ready;
  decision_t         decision = '0;
  logic              release_valid = 0, release_ready;
  fword_t            release_word = '0;
  decision_t         release_decision = '0;
  logic              hold_valid, hold_ready = 0;
  fword_t            hold_word;
  logic [DESC_W-1:0] hold_desc;
  logic              punt_valid, punt_ready = 0;
  fword_t            punt_word;
  logic              host_valid, host_ready = 0;
  fword_t            host_word;
  logic [14:0]       events;

  tunnel_in dut (.*,
    .underlay_ipv4(UNDERLAY4),
    .underlay_ipv6(UNDERLAY6),
    .vxlan_port   (VXLAN));

  // =========================================================================
  // Test records
  // =========================================================================

  typedef enum int {
    R_FORWARD, R_MISMATCH, R_HOLD, R_PUNT, R_DROP, R_NO_ROUTE,
    R_NOT_VXLAN, R_MALFORMED, R_TOO_LONG, R_ERROR
  } role_t;

  class frame_rec;
    int           id;
    int           port;
    bytes_t       frame;
    bytes_t       inner;
    logic [23:0]  vni;
    logic [127:0] source;      // outer source in value form
    role_t        role;
    logic [8:0]   desc;
    logic [7:0]   entry, gen;
    bit           overload;
    role_t        release_role;
  endclass

  class expect_rec;
    int     id;
    int     port;
    bit     from_head;
    bytes_t bytes;
    int     side;
  endclass

  class release_rec;
    fword_t    words[$];
    decision_t dec;
  endclass

  localparam int ST_HOST = 0, ST_HOLD = 1, ST_PUNT = 2;

  // Lists behind methods: pushing onto an array element of queue type
  // through a function argument index lost entries in this simulator.
  class expect_list;
    expect_rec items[$];
    function void push(expect_rec e); items.push_back(e); endfunction
    function void remove(int i); items.delete(i); endfunction
  endclass

  class frame_list;
    frame_rec items[$];
    function void push(frame_rec r); items.push_back(r); endfunction
    function frame_rec pop(); return items.pop_front(); endfunction
  endclass

  class word_list;
    fword_t items[$];
    function void push(fword_t w); items.push_back(w); endfunction
    function void pop(); void'(items.pop_front()); endfunction
  endclass

  frame_list  lookups[4];
  frame_rec   pending[$];
  expect_list expect_q[3];
  release_rec releases[$];
  frame_rec   by_id[int];
  word_list   rx_queue[4];

  initial begin
    foreach (lookups[i]) lookups[i] = new;
    foreach (expect_q[i]) expect_q[i] = new;
    foreach (rx_queue[i]) rx_queue[i] = new;
  end
  int         errors = 0;
  int         checks = 0;
  int         ev_count[15];
  int         ev_expect[15];
  int         last_head[4] = '{-1, -1, -1, -1};
  int         ready_pct = 70;
  int         decision_pct = 30;
  int         gap_pct = 20;
  int         tag_of_id[int];

  function automatic void fail(string msg);
    errors++;
    $display("FAIL %0t: %s", $time, msg);
  endfunction

  function automatic key_t key_of(frame_rec r);
    inner_t p = parse_inner(r.inner);
    return '{vni: r.vni, ipv6: p.ipv6, reserved: '0, addr: p.src};
  endfunction

  function automatic void expect_item(int stream, frame_rec r, bit head, bytes_t bytes, int side);
    expect_rec e = new;
    e.id = r.id;
    e.port = r.port;
    e.from_head = head;
    e.bytes = bytes;
    e.side = side;
    expect_q[stream].push(e);
  endfunction

  function automatic bytes_t inbound_of(frame_rec r);
    hdr_inbound_t h = '0;
    h.kind   = MSG_INBOUND;
    h.length = 16'(r.inner.size());
    h.port   = 2'(r.port);
    h.vni    = r.vni;
    return message(h, r.inner);
  endfunction

  function automatic bytes_t exception_of(frame_rec r, exception_t reason, logic [23:0] vni);
    hdr_exception_t h = '0;
    h.kind    = MSG_EXCEPTION;
    h.length  = 16'(r.frame.size());
    h.ingress = 3'(r.port + 1);
    h.reason  = reason;
    h.vni     = vni;
    return message(h, r.frame);
  endfunction

  function automatic void expect_head(frame_rec r);
    case (r.role)
      R_FORWARD: begin
        expect_item(ST_HOST, r, 1, inbound_of(r), 0);
        ev_expect[2]++;
      end
      R_MISMATCH: begin
        expect_item(ST_HOST, r, 1, exception_of(r, EXC_SOURCE_CHECK, r.vni), 0);
        ev_expect[4]++;
      end
      R_HOLD: begin
        bytes_t held;
        put128(held, r.source);
        append(held, r.frame);
        expect_item(ST_HOLD, r, 1, held, int'(r.desc));
        ev_expect[8]++;
        case (r.release_role)
          R_FORWARD: begin
            expect_item(ST_HOST, r, 0, inbound_of(r), 0);
            ev_expect[3]++;
          end
          R_MISMATCH: begin
            expect_item(ST_HOST, r, 0, exception_of(r, EXC_SOURCE_CHECK, r.vni), 0);
            ev_expect[4]++;
          end
          R_NO_ROUTE: begin
            expect_item(ST_HOST, r, 0, exception_of(r, EXC_NO_ROUTE, r.vni), 0);
            ev_expect[7]++;
          end
          default: ev_expect[10]++;
        endcase
      end
      R_PUNT: begin
        hdr_request_t h = '0;
        bytes_t body = entry_bytes(key_of(r));
        append(body, r.frame);
        h.kind     = MSG_PUNT;
        h.length   = 16'(body.size());
        h.ingress  = 3'(r.port + 1);
        h.entry    = r.entry;
        h.gen      = r.gen;
        h.overload = r.overload;
        expect_item(ST_PUNT, r, 1, message(h, body), 0);
        ev_expect[9]++;
      end
      R_NO_ROUTE: begin
        expect_item(ST_HOST, r, 1, exception_of(r, EXC_NO_ROUTE, r.vni), 0);
        ev_expect[7]++;
      end
      R_NOT_VXLAN: begin
        expect_item(ST_HOST, r, 1, exception_of(r, EXC_NOT_VXLAN, 24'd0), 0);
        ev_expect[5]++;
      end
      R_MALFORMED: begin
        expect_item(ST_HOST, r, 1, exception_of(r, EXC_MALFORMED, r.vni), 0);
        ev_expect[6]++;
      end
      R_DROP:     ev_expect[10]++;
      R_ERROR:    ev_expect[11]++;
      R_TOO_LONG: ev_expect[12]++;
      default: ;
    endcase
  endfunction

  // =========================================================================
  // Port drivers
  // =========================================================================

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

  // Inputs are driven at the falling edge and ready is sampled just after
  // it, so nothing the testbench does coincides with the rising edge.
  // Nothing is offered during a reset, as the MAC FIFOs are reset with the
  // unit and lose the frame in progress.
  bit in_reset = 0;

  for (genvar p = 0; p < 4; p++) begin : g_port
    initial begin
      forever begin
        bit ok;
        @(negedge clk);
        if (in_reset || rx_queue[p].items.size() == 0 || $urandom_range(99) < gap_pct) begin
          rx_valid[p] = 1'b0;
        end else begin
          rx_valid[p] = 1'b1;
          rx_word[p]  = rx_queue[p].items[0];
          #1;
          ok = rx_ready[p];
          @(posedge clk);
          if (ok && rx_queue[p].items.size() > 0) rx_queue[p].pop();
        end
      end
    end
  end

  function automatic void send_frame(frame_rec r);
    fword_t words[$];
    to_words(words, r.frame, r.role == R_ERROR);
    by_id[r.id] = r;
    if (r.role inside {R_FORWARD, R_MISMATCH, R_HOLD, R_PUNT, R_DROP, R_NO_ROUTE})
      lookups[r.port].push(r);
    expect_head(r);
    ev_expect[0]++;
    foreach (words[i]) rx_queue[r.port].push(words[i]);
  endfunction

  // =========================================================================
  // Lookup requests and decisions
  // =========================================================================

  always @(posedge clk) begin
    if (req_valid && req_ready) begin
      frame_rec r;
      key_t k;
      logic [31:0] hash;
      automatic int p = int'(req.ingress) - 1;
      if (p < 0 || p > 3 || lookups[p].items.size() == 0) begin
        fail($sformatf("request from ingress %0d with no lookup frame outstanding", req.ingress));
      end else begin
        r = lookups[p].pop();
        k = key_of(r);
        hash = h3(k);
        checks++;
        if (req.op != OP_LOOKUP || req.key != k || req.bucket != bucket_of(hash) ||
            req_channel != hash[0])
          fail($sformatf("request of frame %0d: key %h bucket %0d channel %0d",
                         r.id, req.key, req.bucket, req_channel));
        // hold copy: source word, descriptor word, then the received frame
        checks++;
        if (int'(req.frame_words) != (r.frame.size() + 15) / 16 + 2)
          fail($sformatf("request of frame %0d: frame_words %0d for %0d bytes",
                         r.id, req.frame_words, r.frame.size()));
        tag_of_id[r.id] = int'(req.frame_tag);
        pending.push_back(r);
        ev_expect[1]++;
      end
    end
    req_ready <= $urandom_range(99) < ready_pct;
  end

  function automatic logic [127:0] other_source(logic [127:0] source);
    return source ^ 128'h1;
  endfunction

  // With bogus_pct set, some decisions are ones the unit must ignore and
  // count as event 13: a repeat one to three cycles later, another port's ingress
  // or ingress 0, 5 to 7, or a tag above 31. The frame of the last two stays
  // pending.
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
      ev_expect[13]++;
    end else if (!rst && pending.size() > 0 && $urandom_range(99) < bogus_pct) begin
      automatic frame_rec  r = pending[$urandom_range(pending.size() - 1)];
      automatic decision_t b = '0;
      b.frame_tag = 8'(tag_of_id[r.id]);
      case ($urandom_range(2))
        0:       b.ingress = 3'($urandom_range(1) ? 0 : 5 + $urandom_range(2));
        1:       b.ingress = 3'(((r.port + 1 + $urandom_range(2)) % 4) + 1);
        default: begin
          b.ingress = 3'(r.port + 1);
          b.frame_tag[7:5] = 3'(1 + $urandom_range(6));
        end
      endcase
      b.action = ACT_FORWARD;
      decision_valid <= 1'b1;
      decision       <= b;
      ev_expect[13]++;
    end else if (!rst && pending.size() > 0 && $urandom_range(99) < decision_pct) begin
      automatic int pick = $urandom_range(pending.size() - 1);
      automatic frame_rec r = pending[pick];
      automatic decision_t d = '0;
      pending.delete(pick);
      d.ingress   = 3'(r.port + 1);
      d.frame_tag = 8'(tag_of_id[r.id]);
      d.key       = key_of(r);
      case (r.role)
        R_FORWARD: begin
          d.action = ACT_FORWARD;
          d.value  = r.source;
        end
        R_MISMATCH: begin
          d.action = ACT_FORWARD;
          d.value  = other_source(r.source);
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
          d.reason = DROP_NO_ENTRY;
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
  logic [7:0] collect_bytes [3][2048];
  int         collect_count [3];
  int         collect_side  [3];

  int corrupt_at = -1;
  initial void'($value$plusargs("corrupt=%d", corrupt_at));

  task automatic finish_item(int stream);
    bytes_t got;
    bytes_t have;
    int found = -1;
    for (int i = 0; i < collect_count[stream]; i++) got.push_back(collect_bytes[stream][i]);
    if (stream == ST_HOST && corrupt_at >= 0 && corrupt_at < got.size()) begin
      got[corrupt_at] ^= 8'h01;
      corrupt_at = -1;
    end
    // the held descriptor word is opaque, so only the source word and frame compare
    have = got;
    if (stream == ST_HOLD) begin
      have = slice(got, 0, 16);
      append(have, slice(got, 32, got.size() - 32));
    end
    foreach (expect_q[stream].items[i])
      if (found < 0 && same(expect_q[stream].items[i].bytes, have) &&
          expect_q[stream].items[i].side == collect_side[stream])
        found = i;
    checks++;
    if (found < 0) begin
      fail($sformatf("unexpected item on stream %0d side %0d: %s", stream,
                     collect_side[stream], hex(got)));
      if (expect_q[stream].items.size() != 0)
        $display("  first expected (frame %0d): %s", expect_q[stream].items[0].id,
                 hex(expect_q[stream].items[0].bytes));
    end else begin
      expect_rec e = expect_q[stream].items[found];
      if (e.from_head && stream != ST_HOLD) begin
        if (e.id < last_head[e.port])
          fail($sformatf("frame %0d overtook frame %0d of port %0d", last_head[e.port], e.id, e.port));
        last_head[e.port] = e.id;
      end
      if (stream == ST_HOLD) begin
        release_rec rel = new;
        frame_rec r = by_id[e.id];
        fword_t words[$];
        to_words(words, got, 0);
        rel.words = words;
        rel.dec = '0;
        rel.dec.ingress = 3'(r.port + 1);
        rel.dec.key = key_of(r);
        case (r.release_role)
          R_FORWARD: begin
            rel.dec.action = ACT_FORWARD;
            rel.dec.value  = r.source;
          end
          R_MISMATCH: begin
            rel.dec.action = ACT_FORWARD;
            rel.dec.value  = other_source(r.source);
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
      if (rx_ready != 4'd0 || decision_ready || release_ready)
        fail("a port is ready during reset");
      if (reset_cycles > 1 && (host_valid || hold_valid || punt_valid || req_valid))
        fail("an output is valid during reset");
    end else begin
      reset_cycles = 0;
      if (host_valid && host_ready) take_word(ST_HOST, host_word, 0);
      if (hold_valid && hold_ready) take_word(ST_HOLD, hold_word, int'(hold_desc));
      if (punt_valid && punt_ready) take_word(ST_PUNT, punt_word, 0);
    end
    if (int'(host_valid) + int'(hold_valid) + int'(punt_valid) > 1)
      fail("two output streams valid at once");
    host_ready <= $urandom_range(99) < ready_pct;
    hold_ready <= $urandom_range(99) < ready_pct;
    punt_ready <= $urandom_range(99) < ready_pct;
    for (int i = 0; i < 15; i++) ev_count[i] += int'(events[i]);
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

  typedef enum int {
    BAD_NONE, BAD_MAC, BAD_BROADCAST, BAD_UDP_PORT, BAD_FRAGMENT, BAD_IHL, BAD_FLAG,
    BAD_UNDERLAY, BAD_NEXT_HEADER, BAD_ETHER_TYPE, BAD_SHORT
  } damage_t;

  function automatic frame_rec new_vxlan(role_t role, int port, bit outer6, bit outer_vlan,
                                         bit inner6, bit inner_vlan, int payload,
                                         damage_t damage = BAD_NONE);
    frame_rec r = new;
    outer_t o;
    int l3;
    logic [127:0] src = inner6 ? {64'h2001_0db8_0000_00aa, 32'($urandom), 32'(next_id)}
                               : {96'h0, 8'd10, 8'd1, 16'(next_id)};
    logic [127:0] dst = inner6 ? {64'h2001_0db8_0000_00bb, 64'($urandom)}
                               : {96'h0, 8'd10, 8'd2, 16'($urandom)};
    r.id    = next_id++;
    r.port  = port;
    r.role  = role;
    r.vni   = 24'($urandom);
    r.inner = role == R_MALFORMED ? make_other(16'h0806, 60, r.id)
                                  : make_inner(inner6, inner_vlan, 8'd17, 5, 0, src, dst,
                                               16'($urandom), 16'($urandom), payload, r.id);
    o.dst_mac = port_mac[port];
    o.src_mac = 48'h0e_00_00_00_00_00 | 48'(r.id);
    o.src_ip  = outer6 ? {64'h2001_0db8_0000_0077, 32'($urandom), 32'(r.id)}
                       : {80'h0, 16'hffff, 8'd172, 8'd16, 16'(r.id)};
    o.dst_ip  = outer6 ? UNDERLAY6 : {80'h0, 16'hffff, UNDERLAY4};
    o.sport   = 16'hC000 | 16'($urandom_range(16383));
    o.dport   = VXLAN;
    o.flow    = 20'($urandom);
    o.vni     = r.vni;
    o.vlan    = outer_vlan;
    o.ip_id   = 16'($urandom);
    o.flags0  = 8'h08;
    case (damage)
      BAD_UDP_PORT: o.dport = 16'd4790;
      BAD_FLAG:     o.flags0 = 8'h00;
      BAD_UNDERLAY: o.dst_ip = o.dst_ip ^ 128'h100;
      default: ;
    endcase
    r.source = o.src_ip;
    r.frame  = encap(r.inner, o);
    l3 = outer_vlan ? 18 : 14;
    case (damage)
      BAD_MAC:         r.frame[5] ^= 8'h01;
      BAD_BROADCAST:   for (int i = 0; i < 6; i++) r.frame[i] = 8'hff;
      BAD_FRAGMENT:    r.frame[l3+6] |= 8'h20;
      BAD_IHL:         r.frame[l3] = 8'h46;
      BAD_NEXT_HEADER: r.frame[l3+6] = 8'd6;
      BAD_ETHER_TYPE:  begin r.frame[l3-2] = 8'h08; r.frame[l3-1] = 8'h06; end
      BAD_SHORT:       while (r.frame.size() > 45) void'(r.frame.pop_back());
      default: ;
    endcase
    r.desc     = 9'($urandom);
    r.entry    = 8'($urandom);
    r.gen      = 8'($urandom);
    r.overload = 1'($urandom);
    r.release_role = R_FORWARD;
    return r;
  endfunction

  function automatic role_t random_role();
    int pick = $urandom_range(99);
    if (pick < 40) return R_FORWARD;
    if (pick < 48) return R_MISMATCH;
    if (pick < 62) return R_HOLD;
    if (pick < 74) return R_PUNT;
    if (pick < 86) return R_NO_ROUTE;
    return R_DROP;
  endfunction

  task automatic settle(int cycles);
    int idle = 0;
    for (int i = 0; i < cycles && idle < 200; i++) begin
      @(posedge clk);
      if (pending.size() == 0 && releases.size() == 0 &&
          lookups[0].items.size() + lookups[1].items.size() + lookups[2].items.size() + lookups[3].items.size() == 0 &&
          rx_queue[0].items.size() + rx_queue[1].items.size() + rx_queue[2].items.size() + rx_queue[3].items.size() == 0 &&
          expect_q[0].items.size() + expect_q[1].items.size() + expect_q[2].items.size() == 0)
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

  // Resets clk_core for some cycles, forgets everything in flight, and has
  // frame r offered from the first cycle after the reset ends.
  task automatic reset_with_frame(int cycles, frame_rec r);
    @(posedge clk);
    $display("reset at %0t: partial output bytes %0d %0d %0d, rx valid %b, %0d lookups open",
             $time, collect_count[0], collect_count[1], collect_count[2], rx_valid,
             pending.size() + lookups[0].items.size() + lookups[1].items.size() +
             lookups[2].items.size() + lookups[3].items.size());
    rst <= 1'b1;
    in_reset = 1;
    repeat (cycles) @(posedge clk);
    foreach (lookups[i]) lookups[i].items.delete();
    foreach (rx_queue[i]) rx_queue[i].items.delete();
    foreach (expect_q[i]) expect_q[i].items.delete();
    pending.delete();
    releases.delete();
    repeat_pending = 0;
    last_head = '{-1, -1, -1, -1};
    ev_expect = ev_count;
    send_frame(r);
    #3;
    rst = 1'b0;
    in_reset = 0;
    @(posedge clk);
    $display("first cycle after reset: port %0d valid %0d ready %0d", r.port,
             rx_valid[r.port], rx_ready[r.port]);
  endtask

  bit arm_reset = 0, reset_done = 0;

  initial begin
    bit found;
    wait (arm_reset);
    repeat (300) @(posedge clk);
    wait_mid_message(found);
    checks++;
    if (!found) fail("no message was in progress to be cut by the reset");
    reset_with_frame(6, new_vxlan(R_FORWARD, 2, 0, 0, 0, 0, 30));
    reset_done = 1;
  end

  initial begin
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);

    $display("phase 1: directed decapsulation");
    send_frame(new_vxlan(R_FORWARD, 0, 0, 0, 0, 0, 20));
    send_frame(new_vxlan(R_FORWARD, 1, 0, 1, 0, 0, 21));
    send_frame(new_vxlan(R_FORWARD, 2, 1, 0, 1, 0, 33));
    send_frame(new_vxlan(R_FORWARD, 3, 1, 1, 1, 1, 101));
    send_frame(new_vxlan(R_FORWARD, 0, 0, 0, 1, 1, 7));
    send_frame(new_vxlan(R_FORWARD, 1, 1, 1, 0, 1, 1400));
    send_frame(new_vxlan(R_MISMATCH, 2, 0, 0, 0, 0, 40));
    send_frame(new_vxlan(R_MISMATCH, 3, 1, 0, 1, 0, 40));
    settle(5000);

    $display("phase 2: frames that are not VXLAN to this engine");
    for (int d = int'(BAD_MAC); d <= int'(BAD_SHORT); d++)
      send_frame(new_vxlan(R_NOT_VXLAN, d % 4, d % 2, d % 3 == 0, 0, 0, 30, damage_t'(d)));
    send_frame(new_vxlan(R_NOT_VXLAN, 1, 1, 0, 0, 0, 30, BAD_NEXT_HEADER));
    send_frame(new_vxlan(R_MALFORMED, 2, 0, 0, 0, 0, 0));
    send_frame(new_vxlan(R_MALFORMED, 3, 1, 1, 0, 0, 0));
    send_frame(new_vxlan(R_ERROR, 0, 0, 0, 0, 0, 50));
    send_frame(new_vxlan(R_TOO_LONG, 1, 1, 1, 1, 1, 1460));
    send_frame(new_vxlan(R_FORWARD, 2, 0, 0, 0, 0, 40));
    settle(5000);

    $display("phase 3: four ports, shuffled decisions, back-pressure");
    ready_pct = 50;
    gap_pct = 10;
    decision_pct = 10;
    bogus_pct = 5;
    for (int i = 0; i < 160; i++) begin
      automatic frame_rec r = new_vxlan(random_role(), $urandom_range(3), 1'($urandom),
                                        1'($urandom), 1'($urandom), 1'($urandom),
                                        $urandom_range(300));
      automatic int pick = $urandom_range(9);
      if (pick == 0) r.release_role = R_NO_ROUTE;
      if (pick == 1) r.release_role = R_DROP;
      if (pick == 2) r.release_role = R_MISMATCH;
      send_frame(r);
      if ($urandom_range(3) == 0) repeat ($urandom_range(40)) @(posedge clk);
    end
    settle(60000);

    $display("phase 4: no stalls");
    ready_pct = 100;
    gap_pct = 0;
    decision_pct = 60;
    bogus_pct = 0;
    for (int i = 0; i < 80; i++)
      send_frame(new_vxlan(R_FORWARD, i % 4, 1'($urandom), 0, 1'($urandom), 0, 200));
    settle(30000);

    $display("phase 5: reset in mid-traffic, frame in the first cycle after it");
    ready_pct = 60;
    gap_pct = 5;
    decision_pct = 30;
    bogus_pct = 5;
    arm_reset = 1;
    for (int i = 0; i < 2000 && !in_reset && !reset_done; i++) begin
      automatic int port = $urandom_range(3);
      if (rx_queue[port].items.size() < 40)
        send_frame(new_vxlan(random_role(), port, 1'($urandom), 1'($urandom), 1'($urandom),
                             1'($urandom), $urandom_range(200)));
      repeat (4) @(posedge clk);
    end
    wait (reset_done);
    for (int i = 0; i < 60; i++)
      send_frame(new_vxlan(random_role(), $urandom_range(3), 1'($urandom), 1'($urandom),
                           1'($urandom), 1'($urandom), $urandom_range(200)));
    settle(60000);

    for (int s = 0; s < 3; s++) begin
      checks++;
      if (collect_count[s] != 0)
        fail($sformatf("stream %0d ended inside a message (%0d bytes)", s, collect_count[s]));
    end
    for (int s = 0; s < 3; s++)
      if (expect_q[s].items.size() != 0)
        fail($sformatf("%0d items never appeared on stream %0d (first id %0d)",
                       expect_q[s].items.size(), s, expect_q[s].items[0].id));
    if (pending.size() != 0) fail("lookups left without a decision");
    for (int i = 0; i < 15; i++) begin
      checks++;
      if (ev_count[i] != ev_expect[i])
        fail($sformatf("event %0d counted %0d, expected %0d", i, ev_count[i], ev_expect[i]));
    end
    $display("decisions to be ignored: %0d", ev_expect[13]);
    $display("tb_tunnel_in: %0d checks, %0d errors", checks, errors);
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
