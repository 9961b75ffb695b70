// ---------------------------------------------------------------------------
// tb_lookup_chan.sv : lookup channel testbench with SDRAM-side model
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_lookup_chan;
  import vnet_pkg::*;
  import sdram_pkg::*;

  // =========================================================================
  // Clock, reset, DUT
  // =========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5.555 clk = ~clk;

  logic      upd_valid, upd_ready;
  chan_req_t upd_req;
  bucket_t   upd_image;
  logic      lko_valid, lko_ready;
  chan_req_t lko_req;
  logic      lki_valid, lki_ready;
  chan_req_t lki_req;
  logic      cpl_valid, cpl_ready;
  chan_cpl_t cpl;
  logic      ack_valid, ack_ready;
  logic [15:0] ack_seq;
  result_t   ack_result;
  logic      table_reloaded;
  logic      table_lost;
  logic      sd_cmd_valid, sd_cmd_ready;
  sd_cmd_t   sd_cmd;
  logic      sd_rd_valid, sd_rd_ready;
  logic [127:0] sd_rd_data;
  logic      sd_rd_last;
  logic      sd_wr_done;
  logic      sd_ready;
  logic      sd_lost;
  logic [13:0] events;

  lookup_chan dut (.*);

  // reg_block's image rows: row r is bytes 20r to 20r + 19 of the offered
  // image, returned one cycle after it is asked for
  logic [2:0]          upd_row;
  logic [SLOT_W/2-1:0] upd_row_data;

  always @(posedge clk)
    upd_row_data <= upd_image[upd_row / 2][(1 - upd_row % 2) * (SLOT_W / 2) +: SLOT_W / 2];

  // =========================================================================
  // Test bookkeeping
  // =========================================================================

  bit debug = $test$plusargs("debug");
  int passed = 0;
  int failed = 0;
  int errors = 0;
  string test_name;

  task automatic fail(string msg);
    errors++;
    if (errors < 20) $display("  ERROR [%s] %0t: %s", test_name, $time, msg);
  endtask

  task automatic begin_test(string name);
    test_name = name;
    errors    = 0;
  endtask

  task automatic end_test();
    if (errors == 0) begin
      passed++;
      $display("PASS %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", test_name, errors);
    end
  endtask

  // event counters
  int ev_count [14];
  always @(posedge clk)
    for (int i = 0; i < 14; i++) if (events[i]) ev_count[i]++;

  localparam int EV_HIT = 1, EV_OVERLOAD = 4, EV_READ = 5, EV_FILL = 9, EV_HAZARD = 11,
                 EV_FILL_DROP = 10, EV_LOSS = 12, EV_FRAMING = 13;

  // =========================================================================
  // SDRAM-side model
  // =========================================================================
  // Serves commands in order with a random delay, returns each bucket as ten
  // 128-bit words and reports each write done after its own delay.

  bucket_t   mem [int];
  sd_cmd_t   cmdq [$];
  logic [128:0] rdq [$];
  int        doneq [$];
  bit        hold_service = 0;
  bit        hold_done    = 0;
  int        lat_min = 4, lat_max = 30;
  int        reads_served  = 0;
  int        writes_served = 0;
  int        dones_sent    = 0;
  int        cmd_stall_pct = 0;
  int        rd_stall_pct  = 0;
  bit        model_up = 0;
  bit        model_lost = 1;

  sd_cmd_t   cur_cmd;
  bit        cur_busy = 0;
  int        cur_wait = 0;

  assign sd_ready = model_up;
  assign sd_lost  = model_lost;

  function automatic bucket_t mem_get(int b);
    if (mem.exists(b)) return mem[b];
    return '0;
  endfunction

  task automatic serve(sd_cmd_t c);
    bucket_t img;
    logic [BUCKET_W-1:0] flat;
    img = mem_get(int'(c.bucket));
    case (c.kind)
      SD_READ_BUCKET: begin
        flat = img;
        for (int w = 0; w < 10; w++)
          rdq.push_back({w == 9, flat[BUCKET_W - 1 - 128 * w -: 128]});
        reads_served++;
      end
      SD_WRITE_SLOT: begin
        slot_t s;
        s = c.data;
        s.meta[7:0] = img[c.slot].meta[7:0];
        img[c.slot] = s;
        mem[int'(c.bucket)] = img;
        writes_served++;
        doneq.push_back($urandom_range(lat_max, 1));
      end
      SD_WRITE_FLAGS: begin
        img[0].meta[7:0] = c.data[7:0];
        mem[int'(c.bucket)] = img;
        writes_served++;
        doneq.push_back($urandom_range(lat_max, 1));
      end
      SD_CLEAR_LOST: model_lost = 1'b0;
      default: ;
    endcase
  endtask

  logic rd_valid_r = 0;
  logic [128:0] rd_word_r;
  logic cmd_ready_r = 0;
  logic done_r = 0;
  assign sd_rd_valid  = rd_valid_r;
  assign sd_rd_data   = rd_word_r[127:0];
  assign sd_rd_last   = rd_word_r[128];
  assign sd_cmd_ready = cmd_ready_r & model_up;
  assign sd_wr_done   = done_r;

  always @(posedge clk) begin
    // command intake
    if (sd_cmd_valid && sd_cmd_ready) begin
      cmdq.push_back(sd_cmd);
      if (debug) $display("%0t cmd %0d bucket %0d slot %0d", $time, sd_cmd.kind, sd_cmd.bucket, sd_cmd.slot);
    end
    cmd_ready_r <= ($urandom_range(99, 0) >= cmd_stall_pct);

    // service in order
    if (model_up && !hold_service) begin
      if (cur_busy) begin
        if (cur_wait > 0) cur_wait--;
        else begin
          serve(cur_cmd);
          cur_busy = 0;
        end
      end else if (cmdq.size() > 0) begin
        cur_cmd  = cmdq.pop_front();
        cur_busy = 1;
        cur_wait = $urandom_range(lat_max, lat_min);
      end
    end

    // read data stream
    if (rd_valid_r && sd_rd_ready) begin
      void'(rdq.pop_front());
      rd_valid_r <= 1'b0;
    end
    if (!(rd_valid_r && !sd_rd_ready)) begin
      if (rdq.size() > 0 && $urandom_range(99, 0) >= rd_stall_pct) begin
        rd_valid_r <= 1'b1;
        rd_word_r  <= rdq[0];
      end
    end

    // write done pulses in order
    done_r <= 1'b0;
    if (!hold_done && doneq.size() > 0) begin
      if (doneq[0] > 0) doneq[0]--;
      else begin
        void'(doneq.pop_front());
        done_r <= 1'b1;
        dones_sent++;
      end
    end
  end

  // SDRAM reset as seen from clk_core: everything in flight is gone
  task automatic sdram_loss(int down_cycles);
    model_up   = 0;
    model_lost = 1;
    cmdq.delete();
    rdq.delete();
    doneq.delete();
    cur_busy   = 0;
    rd_valid_r = 0;
    mem.delete();
    repeat (down_cycles) @(posedge clk);
    model_up = 1;
  endtask

  // =========================================================================
  // Request drivers
  // =========================================================================

  typedef struct {
    chan_req_t req;
    bit        image_from_ref;
    bit        image_given;
    bucket_t   image;
  } upd_item_t;

  upd_item_t upd_q [$];
  chan_req_t lko_q [$];
  chan_req_t lki_q [$];
  int        lk_stall_pct = 0;
  int        cpl_stall_pct = 0;
  int        ack_stall_pct = 0;

  bucket_t ref_mem [int];

  function automatic bucket_t ref_get(int b);
    if (ref_mem.exists(b)) return ref_mem[b];
    return '0;
  endfunction

  // drivers refresh after the monitor has popped what the DUT took
  logic lko_gate = 1, lki_gate = 1;
  initial begin
    upd_valid = 0;
    lko_valid = 0;
    lki_valid = 0;
  end

  task automatic refresh_drivers();
    if (!(lko_valid && !lko_ready)) lko_gate = $urandom_range(99, 0) >= lk_stall_pct;
    if (!(lki_valid && !lki_ready)) lki_gate = $urandom_range(99, 0) >= lk_stall_pct;
    upd_valid <= upd_q.size() > 0;
    upd_req   <= upd_q.size() > 0 ? upd_q[0].req : '0;
    if (upd_q.size() > 0 && upd_q[0].image_given)
      upd_image <= upd_q[0].image;
    else if (upd_q.size() > 0 && upd_q[0].image_from_ref)
      upd_image <= ref_get(int'(upd_q[0].req.bucket));
    else
      upd_image <= '0;
    lko_valid <= lko_q.size() > 0 && lko_gate;
    lko_req   <= lko_q.size() > 0 ? lko_q[0] : '0;
    lki_valid <= lki_q.size() > 0 && lki_gate;
    lki_req   <= lki_q.size() > 0 ? lki_q[0] : '0;
    cpl_ready <= $urandom_range(99, 0) >= cpl_stall_pct;
    ack_ready <= $urandom_range(99, 0) >= ack_stall_pct;
  endtask

  // =========================================================================
  // Reference table and scoreboard
  // =========================================================================
  // The table is applied at acceptance, which is the channel order. Each
  // completion must match, except that a lookup may end in OVERLOAD.

  typedef struct {
    op_t         op;
    result_t     result;
    key_t        key;
    value_t      value;
    logic [9:0]  nexthop;
    logic [15:0] seq;
    int          writes_before;
    bit          check_value;
    bit          rmw;      // reads and writes SDRAM when applied
    bit          wrote;
  } expect_t;

  // completions of updates and replies taken, by sequence number and cycle
  longint  cpl_taken_at [int];
  longint  cycle = 0;
  bit      sd_lost_before = 0;
  int      host_ack_early = 0;
  int      ack_before_cpl = 0;
  int      fill_while_locked = 0;

  expect_t exp_cpl [$];
  expect_t exp_ack [$];
  int      writes_total = 0;
  int      overloads_seen = 0;
  bit      ref_lost = 0;
  bit      allow_host = 0;
  bit      loss_window = 0;
  int      cpl_count = 0;
  chan_cpl_t cpl_log [$];

  // a slot as INSERT writes it, before bits 7:0 are taken from the bucket
  function automatic slot_t make_slot(key_t k, value_t v, meta_t m);
    slot_t s;
    s.key   = k;
    s.value = v;
    s.meta  = m;
    s.meta.valid       = 1'b1;
    s.meta.reserved_hi = '0;
    return s;
  endfunction

  task automatic predict(chan_req_t r, bucket_t image);
    expect_t e;
    bucket_t b;
    int      hit, empty;
    b = ref_get(int'(r.bucket));
    e.op = r.op;
    e.key = r.key;
    e.seq = r.update_seq;
    e.value = r.value;
    e.nexthop = r.meta.nexthop;
    e.check_value = 1;
    e.result = RES_DONE;
    e.wrote = 0;
    e.rmw = r.op inside {OP_INSERT, OP_DELETE, OP_SET_OVF, OP_CLEAR_OVF} ||
            (r.op == OP_REFILL && r.reply.write_slot && !r.reply.absent && !r.reply.fill_line);
    // while the SDRAM initializes, an update or write_slot reply is not applied
    if (!model_up && e.rmw) begin
      e.result = RES_HOST;
      e.writes_before = writes_total;
      exp_cpl.push_back(e);
      exp_ack.push_back(e);
      return;
    end
    hit = -1;
    empty = -1;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (b[s].meta.valid && b[s].key == r.key) hit = s;
      if (!b[s].meta.valid) empty = s;
    end

    case (r.op)
      OP_LOOKUP: begin
        e.check_value = 0;
        if (ref_lost) e.result = RES_HOST;
        else if (hit >= 0) begin
          e.result = b[hit].meta.prefix_flag ? RES_PREFIX : RES_HIT;
          e.value = b[hit].value;
          e.nexthop = b[hit].meta.nexthop;
          e.check_value = 1;
        end else e.result = b[0].meta.overflow ? RES_HOST : RES_PREFIX;
      end
      OP_INSERT: begin
        int s;
        s = (hit >= 0) ? hit : empty;
        if (s >= 0) begin
          logic [7:0] keep;
          keep = b[s].meta[7:0];
          b[s] = make_slot(r.key, r.value, r.meta);
          b[s].meta[7:0] = keep;
          writes_total++;
          e.wrote = 1;
        end else e.result = RES_FULL;
      end
      OP_DELETE: begin
        if (hit >= 0) begin
          logic [7:0] keep;
          keep = b[hit].meta[7:0];
          b[hit] = '0;
          b[hit].meta[7:0] = keep;
          writes_total++;
          e.wrote = 1;
        end else e.result = RES_NOT_FOUND;
      end
      OP_SET_OVF, OP_CLEAR_OVF: begin
        b[0].meta[7:0] = {7'd0, r.op == OP_SET_OVF};
        writes_total++;
        e.wrote = 1;
      end
      OP_REFILL: begin
        if (!r.reply.absent && !r.reply.fill_line && r.reply.write_slot) begin
          logic [7:0] keep;
          keep = b[r.reply.slot].meta[7:0];
          b[r.reply.slot] = make_slot(r.key, r.value, r.meta);
          b[r.reply.slot].meta[7:0] = keep;
          writes_total++;
          e.wrote = 1;
        end
      end
      default: ;
    endcase
    ref_mem[int'(r.bucket)] = b;
    e.writes_before = writes_total;
    exp_cpl.push_back(e);
    if (r.op != OP_LOOKUP) exp_ack.push_back(e);
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      // acceptance order
      if (upd_valid && upd_ready) begin
        predict(upd_req, upd_image);
        void'(upd_q.pop_front());
      end
      if (lko_valid && lko_ready) begin
        predict(lko_req, '0);
        void'(lko_q.pop_front());
      end
      if (lki_valid && lki_ready) begin
        predict(lki_req, '0);
        void'(lki_q.pop_front());
      end

      // completions
      if (cpl_valid && cpl_ready) begin
        expect_t e;
        if (debug) $display("%0t cpl op %0d res %0d key %0d", $time, cpl.op, cpl.result, cpl.key.vni);
        cpl_count++;
        cpl_log.push_back(cpl);
        if (cpl.op != OP_LOOKUP) cpl_taken_at[int'(cpl.update_seq)] = cycle;
        if (exp_cpl.size() == 0) fail("completion with nothing expected");
        else begin
          e = exp_cpl.pop_front();
          if (cpl.op != e.op || cpl.key != e.key)
            fail($sformatf("completion out of order: op %0d, expected op %0d", cpl.op, e.op));
          else if (e.op == OP_LOOKUP && cpl.result == RES_OVERLOAD)
            overloads_seen++;
          else if (e.op == OP_LOOKUP && allow_host && cpl.result == RES_HOST)
            ;
          else if (cpl.result != e.result)
            fail($sformatf("op %0d result %0d, expected %0d", cpl.op, cpl.result, e.result));
          else if (e.check_value && (cpl.value != e.value || cpl.nexthop != e.nexthop))
            fail($sformatf("op %0d value %h, expected %h", cpl.op, cpl.value, e.value));
        end
      end

      // acknowledgements wait for their writes
      if (ack_valid && ack_ready) begin
        expect_t e;
        if (exp_ack.size() == 0) fail("ack with nothing expected");
        else begin
          e = exp_ack.pop_front();
          if (ack_seq != e.seq || ack_result != e.result)
            fail($sformatf("ack seq %0d result %0d, expected seq %0d result %0d",
                           ack_seq, ack_result, e.seq, e.result));
          if (e.result == RES_DONE && !loss_window && dones_sent < e.writes_before)
            fail($sformatf("ack seq %0d before its write was done (%0d of %0d)",
                           ack_seq, dones_sent, e.writes_before));
        end
        // the miss_tracker must have taken the completion in an earlier cycle
        if (!cpl_taken_at.exists(int'(ack_seq)) || cpl_taken_at[int'(ack_seq)] >= cycle) begin
          ack_before_cpl++;
          fail($sformatf("ack seq %0d before its completion was taken", ack_seq));
        end
      end

      // a HOST acknowledgement only once sd_lost has been high for a cycle
      if (ack_valid && ack_result == RES_HOST && !sd_lost_before) begin
        host_ack_early++;
        fail($sformatf("HOST ack seq %0d offered before the loss was reported", ack_seq));
      end
    end
    sd_lost_before = sd_lost;
    cycle++;
    refresh_drivers();
  end

  // fill_line acceptance times, and activity while the SDRAM initializes
  longint fill_accept_at [$];
  int     down_reads = 0;
  int     down_cache_writes = 0;

  always @(posedge clk)
    if (!rst) begin
      if (upd_valid && upd_ready && upd_req.op == OP_REFILL && upd_req.reply.fill_line)
        fill_accept_at.push_back(cycle);
      if (!model_up && sd_cmd_valid && sd_cmd.kind == SD_READ_BUCKET) down_reads++;
      if (!model_up && dut.ram_wr_en != '0) down_cache_writes++;
    end

  // =========================================================================
  // Line lock
  // =========================================================================
  // No slot RAM row of a line may be written between the front engine's row 0
  // request and its row 1 request on that line (front states 2 to 5), or the
  // two rows it reads could come from different buckets.

  int lock_violations = 0;

  always @(posedge clk)
    if (!rst && dut.ram_wr_en != '0 && dut.ram_wr_line == dut.ram_rd_line &&
        (dut.f_grant || (dut.fstate >= 3'd2 && dut.fstate <= 3'd5))) begin
      lock_violations++;
      fail($sformatf("line %0d written while the front engine reads it", dut.ram_wr_line));
    end

  always @(posedge clk)
    if (!rst && dut.fstate == dut.F_FILL && dut.b_locked) begin
      fill_while_locked++;
      fail("fill_line image written while the back end holds a line lock");
    end

  // =========================================================================
  // Completion queue
  // =========================================================================
  // The data part of the queue is a block RAM without bypass logic, so no
  // entry may be written while it is still held.

  int queue_overwrites = 0;

  always @(posedge clk)
    if (!rst && dut.q_write && (dut.q_wr - dut.q_rd) >= 6'(dut.QUEUE_DEPTH)) begin
      queue_overwrites++;
      fail("completion queue entry written while still held");
    end

  // =========================================================================
  // Helpers
  // =========================================================================

  function automatic key_t make_key(int id);
    key_t k;
    k = '0;
    k.vni  = 24'(id * 7 + 1);
    k.ipv6 = id[0];
    k.addr = {32'hfd00_0000, 32'(id), 32'(id * 3), 32'(id ^ 32'h5a5a)};
    return k;
  endfunction

  function automatic value_t make_value(int id, int version);
    return {32'(id), 32'(version), 64'hc0de_0000_0000_0000 | 64'(id * 13 + version)};
  endfunction

  function automatic meta_t make_meta(int nexthop, bit prefix);
    meta_t m;
    m = '0;
    m.valid       = 1'b1;
    m.prefix_flag = prefix;
    m.nexthop     = 10'(nexthop);
    return m;
  endfunction

  int seq_next = 1;

  function automatic chan_req_t req_lookup(int key_id, int bucket);
    chan_req_t r;
    r = '0;
    r.op        = OP_LOOKUP;
    r.key       = make_key(key_id);
    r.bucket    = 19'(bucket);
    r.ingress   = 3'(key_id % 5);
    r.frame_tag = 8'(key_id);
    return r;
  endfunction

  task automatic push_update(op_t op, int key_id, int bucket, int version, bit prefix = 0);
    upd_item_t it;
    it.req            = '0;
    it.req.op         = op;
    it.req.key        = make_key(key_id);
    it.req.bucket     = 19'(bucket);
    it.req.value      = make_value(key_id, version);
    it.req.meta       = make_meta(key_id * 3 + version, prefix);
    it.req.update_seq = 16'(seq_next++);
    it.image_from_ref = 0;
    it.image_given    = 0;
    upd_q.push_back(it);
  endtask

  task automatic push_refill(int key_id, int bucket, int version, bit absent, bit write_slot,
                             bit fill_line, int slot);
    upd_item_t it;
    it.req                  = '0;
    it.req.op               = OP_REFILL;
    it.req.key              = make_key(key_id);
    it.req.bucket           = 19'(bucket);
    it.req.value            = make_value(key_id, version);
    it.req.meta             = make_meta(key_id * 3 + version, 0);
    it.req.entry            = 8'(key_id);
    it.req.gen              = 8'(version);
    it.req.reply.absent     = absent;
    it.req.reply.write_slot = write_slot;
    it.req.reply.fill_line  = fill_line;
    it.req.reply.slot       = 2'(slot);
    it.req.update_seq       = 16'(seq_next++);
    it.image_from_ref       = fill_line;
    it.image_given          = 0;
    upd_q.push_back(it);
  endtask

  // a fill_line reply whose image is given, not taken from the table
  task automatic push_fill_image(int key_id, int bucket, bucket_t image, bit absent = 0);
    push_refill(key_id, bucket, 0, absent, 0, 1, 0);
    upd_q[$].image_given = 1;
    upd_q[$].image       = image;
  endtask

  task automatic wait_idle(int limit = 20000);
    int n;
    n = 0;
    while ((upd_q.size() || lko_q.size() || lki_q.size() || exp_cpl.size() || exp_ack.size())
           && n < limit) begin
      @(posedge clk);
      n++;
    end
    repeat (5) @(posedge clk);
    if (n >= limit)
      fail($sformatf("time-out: %0d upd, %0d lko, %0d lki, %0d cpl, %0d ack pending",
                     upd_q.size(), lko_q.size(), lki_q.size(), exp_cpl.size(), exp_ack.size()));
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst = 1;
    repeat (3) @(negedge clk);
    rst = 0;
  endtask

  // At an SDRAM loss, updates still waiting for their read complete as HOST,
  // and those whose write is not yet done are acknowledged as HOST.
  task automatic expect_abandoned();
    foreach (exp_cpl[i])
      if (exp_cpl[i].rmw) exp_cpl[i].result = RES_HOST;
    foreach (exp_ack[i])
      if (exp_ack[i].rmw && (!cpl_taken_at.exists(int'(exp_ack[i].seq)) ||
                             (exp_ack[i].wrote && dones_sent < exp_ack[i].writes_before)))
        exp_ack[i].result = RES_HOST;
  endtask

  task automatic check_mem_matches_ref();
    foreach (ref_mem[b])
      if (mem_get(b) != ref_mem[b]) fail($sformatf("SDRAM bucket %0d differs from the table", b));
  endtask

  // cache rows of one slot: row 0 {overflow, tag, prefix_flag, valid, key},
  // row 1 {value, metadata}
  function automatic logic [347:0] cache_rows(int bucket, int slot);
    logic [8:0] row;
    row = {8'(bucket), 1'b0};
    case (slot)
      0:       return {dut.g_slot_ram[0].u_ram.mem[row], dut.g_slot_ram[0].u_ram.mem[row | 9'd1]};
      1:       return {dut.g_slot_ram[1].u_ram.mem[row], dut.g_slot_ram[1].u_ram.mem[row | 9'd1]};
      2:       return {dut.g_slot_ram[2].u_ram.mem[row], dut.g_slot_ram[2].u_ram.mem[row | 9'd1]};
      default: return {dut.g_slot_ram[3].u_ram.mem[row], dut.g_slot_ram[3].u_ram.mem[row | 9'd1]};
    endcase
  endfunction

  function automatic bit line_holds(int bucket);
    logic [347:0] rows;
    rows = cache_rows(bucket, 0);
    return dut.line_valid[bucket % 256] && rows[172 + 174 -: 11] == 11'(bucket >> 8);
  endfunction

  // Every valid cache line must hold the table's image of its bucket. Bits
  // 7:0 of the metadata are compared for slot 0 only, the overflow bit.
  task automatic check_cache_matches_ref();
    for (int line = 0; line < 256; line++) begin
      logic [347:0] rows;
      int           bucket;
      bucket_t      expected;
      if (!dut.line_valid[line]) continue;
      rows   = cache_rows(line, 0);
      bucket = int'(rows[172 + 174 -: 11]) * 256 + line;
      if (!ref_mem.exists(bucket)) continue;
      expected = ref_mem[bucket];
      for (int s = 0; s < SLOTS; s++) begin
        rows = cache_rows(line, s);
        if (rows[174 +: 160] != expected[s].key || rows[174 + 160] != expected[s].meta.valid ||
            rows[174 + 161] != expected[s].meta.prefix_flag ||
            rows[32 +: 128] != expected[s].value || rows[31:8] != expected[s].meta[31:8] ||
            (s == 0 && rows[0] != expected[0].meta.overflow))
          fail($sformatf("cache line %0d slot %0d differs from the table's bucket %0d (metadata %h, expected %h)",
                         line, s, bucket, rows[31:0], expected[s].meta));
      end
    end
  endtask

  // the metadata word of a slot in SDRAM and in its cache line
  task automatic check_meta(int bucket, int slot, logic [31:0] expected, string what);
    bucket_t      image;
    logic [347:0] rows;
    image = mem_get(bucket);
    rows  = cache_rows(bucket, slot);
    if (image[slot].meta !== expected)
      fail($sformatf("%s: SDRAM word 9 of bucket %0d slot %0d holds %h, expected %h", what, bucket,
                     slot, image[slot].meta, expected));
    if (!line_holds(bucket))
      fail($sformatf("%s: cache line does not hold bucket %0d", what, bucket));
    else if (rows[31:0] !== expected)
      fail($sformatf("%s: cache line metadata of bucket %0d slot %0d is %h, expected %h", what,
                     bucket, slot, rows[31:0], expected));
  endtask

  // an entry block's metadata with its valid, reserved and overflow bits
  // scrambled, all of which INSERT and write_slot must ignore
  function automatic meta_t scrambled(meta_t m, int index);
    logic [31:0] noise;
    noise = 32'(index + 1) * 32'h9E37_79B9;
    m.valid       = noise[31];
    m.reserved_hi = noise[29:18];
    m.reserved_lo = noise[7:1];
    m.overflow    = noise[0];
    return m;
  endfunction

  task automatic fresh_start();
    ref_mem.delete();
    mem.delete();
    exp_cpl.delete();
    exp_ack.delete();
    upd_q.delete();
    lko_q.delete();
    lki_q.delete();
    core_reset();
    writes_total = dones_sent;
    model_lost = 0;
    ref_lost   = 0;
    allow_host = 0;
    cpl_taken_at.delete();
  endtask

  // =========================================================================
  // Tests
  // =========================================================================

  // DR-01: update and lookup of one bucket back to back, uncached and cached
  task automatic test_dr01();
    begin_test("dr01_update_then_lookup_uncached_and_cached");
    fresh_start();
    // K1 -> V1 in SDRAM, bucket uncached
    mem[300] = '0;
    mem[300][1] = make_slot(make_key(1), make_value(1, 1), make_meta(5, 0));
    ref_mem[300] = mem[300];
    lko_q.push_back(req_lookup(9, 77));        // another bucket first
    push_update(OP_INSERT, 1, 300, 2);         // K1 -> V2
    lko_q.push_back(req_lookup(1, 300));       // must see V2
    wait_idle();
    // cached: fill first, then update and lookup back to back
    lki_q.push_back(req_lookup(1, 300));
    wait_idle();
    push_update(OP_INSERT, 1, 300, 3);
    lki_q.push_back(req_lookup(1, 300));
    lko_q.push_back(req_lookup(1, 300));
    wait_idle();
    // lookup ahead of the update sees the old value
    lko_q.push_back(req_lookup(1, 300));
    repeat (2) @(posedge clk);
    push_update(OP_DELETE, 1, 300, 0);
    lki_q.push_back(req_lookup(1, 300));
    wait_idle();
    check_mem_matches_ref();
    end_test();
  endtask

  // a fill whose read was issued errors_before an update of the bucket is dropped
  task automatic test_fill_drop();
    int drops, fills;
    begin_test("fill_drop");
    fresh_start();
    mem[4100] = '0;
    mem[4100][0] = make_slot(make_key(20), make_value(20, 1), make_meta(1, 0));
    ref_mem[4100] = mem[4100];
    hold_service = 1;
    drops = ev_count[EV_FILL_DROP];
    fills = ev_count[EV_FILL];
    lko_q.push_back(req_lookup(20, 4100));     // misses, read held
    repeat (20) @(posedge clk);
    push_update(OP_SET_OVF, 20, 4100, 0);      // issued after the read
    repeat (20) @(posedge clk);
    hold_service = 0;
    wait_idle();
    if (ev_count[EV_FILL_DROP] - drops != 1) fail("fill was not dropped");
    if (ev_count[EV_FILL] != fills) fail("dropped fill wrote the cache");
    // the update's own read refreshed the line, so this hits in the cache
    fills = ev_count[EV_READ];
    lko_q.push_back(req_lookup(21, 4100));     // miss in bucket with overflow -> HOST
    lko_q.push_back(req_lookup(20, 4100));
    wait_idle();
    if (ev_count[EV_READ] != fills) fail("line not refreshed by the update");
    check_mem_matches_ref();
    end_test();
  endtask

  // sixteen reads in flight, the seventeenth lookup ends in OVERLOAD
  task automatic test_overload();
    int reads, over;
    begin_test("overload_at_sixteen_reads");
    fresh_start();
    hold_service = 1;
    reads = ev_count[EV_READ];
    over  = overloads_seen;
    for (int i = 0; i < 17; i++) lko_q.push_back(req_lookup(100 + i, 1000 + i));
    repeat (400) @(posedge clk);
    if (ev_count[EV_READ] - reads != 16)
      fail($sformatf("%0d reads issued, expected 16", ev_count[EV_READ] - reads));
    if (cmdq.size() != 16) fail("model did not receive 16 reads");
    hold_service = 0;
    wait_idle();
    if (overloads_seen - over != 1) fail("no OVERLOAD for the 17th lookup");
    if (cpl_log[$].result != RES_OVERLOAD) fail("OVERLOAD not last in channel order");
    end_test();
  endtask

  // fill_line writes the cache line only
  task automatic test_fill_line();
    int reads, writes, hits;
    begin_test("fill_line_cache_only");
    fresh_start();
    // the host's image holds K30, SDRAM holds nothing for the bucket
    ref_mem[2222] = '0;
    ref_mem[2222][2] = make_slot(make_key(30), make_value(30, 4), make_meta(7, 0));
    reads  = reads_served;
    writes = writes_served;
    hits   = ev_count[EV_HIT];
    push_refill(30, 2222, 4, 0, 0, 1, 0);
    lki_q.push_back(req_lookup(30, 2222));
    wait_idle();
    if (reads_served != reads)   fail("fill_line read SDRAM");
    if (writes_served != writes) fail("fill_line wrote SDRAM");
    if (ev_count[EV_HIT] - hits != 1) fail("lookup after fill_line did not hit");
    // an absent reply writes nothing
    push_refill(31, 2222, 1, 1, 1, 0, 3);
    lki_q.push_back(req_lookup(30, 2222));
    wait_idle();
    if (writes_served != writes) fail("absent reply wrote SDRAM");
    end_test();
  endtask

  // A4: the overflow bit survives INSERT and DELETE of slot 0
  task automatic test_overflow_kept();
    begin_test("overflow_kept_on_delete_slot0");
    fresh_start();
    push_update(OP_SET_OVF, 40, 555, 0);
    push_update(OP_INSERT, 40, 555, 1);        // lands in slot 0
    push_update(OP_DELETE, 40, 555, 0);
    lko_q.push_back(req_lookup(40, 555));      // miss in marked bucket -> HOST
    wait_idle();
    if (!mem_get(555)[0].meta.overflow) fail("overflow bit lost in SDRAM");
    if (mem_get(555)[0].meta.valid)     fail("slot 0 not deleted");
    push_update(OP_INSERT, 41, 555, 1);
    push_update(OP_CLEAR_OVF, 41, 555, 0);
    push_update(OP_DELETE, 41, 555, 0);
    lko_q.push_back(req_lookup(41, 555));      // PREFIX now
    wait_idle();
    if (mem_get(555)[0].meta.overflow) fail("CLEAR_OVF not applied");
    check_mem_matches_ref();
    end_test();
  endtask

  // A5: acks wait for the write-done, FULL and NOT_FOUND keep channel order
  task automatic test_ack_after_done();
    int acks;
    begin_test("ack_after_write_done");
    fresh_start();
    hold_done = 1;
    push_update(OP_INSERT, 50, 600, 1);
    push_update(OP_DELETE, 51, 601, 0);        // NOT_FOUND
    for (int i = 0; i < 5; i++) push_update(OP_INSERT, 52 + i, 602, 1);  // fifth is FULL
    repeat (600) @(posedge clk);
    if (exp_ack.size() != 7) fail($sformatf("%0d acks left errors_before any write done, expected 7",
                                            exp_ack.size()));
    hold_done = 0;
    wait_idle();
    check_mem_matches_ref();
    end_test();
  endtask

  // SDRAM loss: reads in flight end as HOST, then HOST until reloaded
  task automatic test_sdram_loss();
    int loss;
    begin_test("sdram_loss_host_until_reload");
    fresh_start();
    mem[700] = '0;
    mem[700][0] = make_slot(make_key(60), make_value(60, 1), make_meta(2, 0));
    ref_mem[700] = mem[700];
    lko_q.push_back(req_lookup(60, 700));
    wait_idle();
    hold_service = 1;
    allow_host = 1;
    loss_window = 1;
    for (int i = 0; i < 4; i++) lko_q.push_back(req_lookup(61 + i, 710 + i));
    push_update(OP_INSERT, 70, 720, 1);
    repeat (100) @(posedge clk);
    loss = ev_count[EV_LOSS];
    ref_mem.delete();
    ref_lost = 1;
    expect_abandoned();
    sdram_loss(50);
    hold_service = 0;
    wait_idle();
    writes_total = dones_sent;
    if (ev_count[EV_LOSS] - loss != 1) fail("loss not seen");
    allow_host = 0;
    loss_window = 0;
    // the line of bucket 700 was cached, but lookups still end in HOST
    lko_q.push_back(req_lookup(60, 700));
    push_update(OP_INSERT, 60, 700, 5);
    lki_q.push_back(req_lookup(60, 700));
    wait_idle();
    @(negedge clk) table_reloaded = 1;
    @(negedge clk) table_reloaded = 0;
    repeat (60) @(posedge clk);
    if (table_lost) fail("lost status not cleared after reload");
    ref_lost = 0;
    lki_q.push_back(req_lookup(60, 700));
    wait_idle();
    end_test();
  endtask

  // clk_core reset in mid-traffic, then an access in the first cycle after it
  task automatic test_core_reset();
    begin_test("core_reset_mid_traffic");
    fresh_start();
    for (int i = 0; i < 12; i++) begin
      push_update(OP_INSERT, 80 + i, 800 + (i % 3), 1);
      lko_q.push_back(req_lookup(80 + i, 800 + (i % 3)));
    end
    repeat (150) @(posedge clk);
    @(negedge clk);
    rst = 1;
    upd_q.delete();
    lko_q.delete();
    lki_q.delete();
    exp_cpl.delete();
    exp_ack.delete();
    // the model finishes what it took, as the SDRAM side does
    repeat (3) @(negedge clk);
    while (cmdq.size() || cur_busy || doneq.size()) @(negedge clk);
    rdq.delete();
    rd_valid_r = 0;
    ref_mem.delete();
    foreach (mem[b]) ref_mem[b] = mem[b];
    writes_total = dones_sent;
    lko_q.push_back(req_lookup(80, 800));
    rst = 0;
    allow_host = 1;               // SDRAM status still synchronizing
    wait_idle();
    allow_host = 0;
    for (int i = 0; i < 12; i++) lko_q.push_back(req_lookup(80 + i, 800 + (i % 3)));
    wait_idle();
    check_mem_matches_ref();
    end_test();
  endtask

  // full and prefix results
  task automatic test_full_prefix();
    begin_test("full_and_prefix_results");
    fresh_start();
    for (int i = 0; i < 5; i++) push_update(OP_INSERT, 90 + i, 900, 1, i == 1);
    lko_q.push_back(req_lookup(91, 900));      // prefix flag -> PREFIX
    lko_q.push_back(req_lookup(92, 900));      // HIT
    lko_q.push_back(req_lookup(94, 900));      // never inserted -> PREFIX
    push_refill(95, 900, 2, 0, 1, 0, 3);       // write_slot overwrites slot 3
    lki_q.push_back(req_lookup(95, 900));
    lki_q.push_back(req_lookup(93, 900));      // was in slot 3
    wait_idle();
    check_mem_matches_ref();
    end_test();
  endtask

  // random traffic on colliding lines with stalls everywhere
  task automatic test_random(int ops, int seed);
    int r;
    begin_test($sformatf("random_%0d_ops_seed_%0d", ops, seed));
    fresh_start();
    void'($urandom(seed));
    lk_stall_pct = 20;
    cpl_stall_pct = 25;
    ack_stall_pct = 30;
    cmd_stall_pct = 15;
    rd_stall_pct = 20;
    lat_min = 2;
    lat_max = 60;
    for (int i = 0; i < ops; i++) begin
      int key_id, bucket, kind;
      key_id = $urandom_range(29, 0);
      // six buckets on two cache lines
      bucket = (key_id % 6 < 3) ? (key_id % 3) * 256 + 17 : (key_id % 3) * 256 + 18;
      kind = $urandom_range(99, 0);
      if (kind < 35)      lko_q.push_back(req_lookup(key_id, bucket));
      else if (kind < 70) lki_q.push_back(req_lookup(key_id, bucket));
      else if (kind < 82) begin
        push_update(OP_INSERT, key_id, bucket, i);
        upd_q[$].req.meta = scrambled(upd_q[$].req.meta, i);
      end
      else if (kind < 90) push_update(OP_DELETE, key_id, bucket, 0);
      else if (kind < 92) push_update(kind[0] ? OP_SET_OVF : OP_CLEAR_OVF, key_id, bucket, 0);
      else if (kind < 95) begin
        push_refill(key_id, bucket, i, 0, 1, 0, $urandom_range(3, 0));
        upd_q[$].req.meta = scrambled(upd_q[$].req.meta, i);
      end
      else if (kind < 98) push_refill(key_id, bucket, i, 0, 0, 1, 0);
      else                push_refill(key_id, bucket, i, 1, 0, 0, 0);
      if ($urandom_range(3, 0) == 0) repeat ($urandom_range(8, 0)) @(posedge clk);
    end
    wait_idle(200000);
    check_mem_matches_ref();
    check_cache_matches_ref();
    r = overloads_seen;
    $display("  random: %0d completions, %0d overloads, %0d reads, %0d writes", cpl_count, r,
             reads_served, writes_served);
    $display("  events so far: %0d hit, %0d prefix, %0d host, %0d full, %0d not_found, %0d fill_drop",
             ev_count[1], ev_count[2], ev_count[3], ev_count[7], ev_count[8], ev_count[EV_FILL_DROP]);
    lk_stall_pct = 0;
    cpl_stall_pct = 0;
    ack_stall_pct = 0;
    cmd_stall_pct = 0;
    rd_stall_pct = 0;
    lat_min = 4;
    lat_max = 30;
    end_test();
  endtask


  function automatic bucket_t image_with(int key_id, int slot, int version);
    bucket_t b;
    b = '0;
    b[slot] = make_slot(make_key(key_id), make_value(key_id, version), make_meta(key_id, 0));
    return b;
  endfunction

  // DR-25: fill_line images are written at acceptance, with all 16 reads held
  task automatic test_dr25_fill_at_acceptance();
    int reads, hazard, hits, drops;
    longint first, gap, widest;
    begin_test("dr25_fill_line_at_acceptance_with_16_reads_held");
    fresh_start();
    for (int i = 0; i < 10; i++) begin
      mem[3000 + i]     = image_with(120 + i, i % 4, 1);
      ref_mem[3000 + i] = mem[3000 + i];
    end
    mem[1000]     = image_with(110, 1, 1);
    ref_mem[1000] = mem[1000];
    hold_service = 1;
    for (int i = 0; i < 16; i++) lko_q.push_back(req_lookup(110 + i, 1000 + i));
    repeat (300) @(posedge clk);
    if (!dut.trk_full) fail("16 reads are not all outstanding");
    reads  = ev_count[EV_READ];
    hazard = ev_count[EV_HAZARD];
    hits   = ev_count[EV_HIT];
    drops  = ev_count[EV_FILL_DROP];
    fill_accept_at.delete();
    for (int i = 0; i < 10; i++) push_refill(120 + i, 3000 + i, 1, 0, 0, 1, 0);
    push_refill(110, 1000, 1, 0, 0, 1, 0);      // bucket of the first held read
    // the queue holds 31 entries, so only four lookups join while the reads wait
    for (int i = 0; i < 3; i++) lki_q.push_back(req_lookup(120 + i, 3000 + i));
    lki_q.push_back(req_lookup(110, 1000));
    repeat (400) @(posedge clk);
    if (fill_accept_at.size() != 11)
      fail($sformatf("%0d of 11 fill_line replies accepted with the reads held",
                     fill_accept_at.size()));
    widest = 0;
    for (int i = 1; i < fill_accept_at.size(); i++) begin
      gap = fill_accept_at[i] - fill_accept_at[i-1];
      if (gap > widest) widest = gap;
    end
    $display("  fill_line acceptance interval at most %0d cycles", widest);
    if (widest > 12) fail($sformatf("fill_line replies accepted %0d cycles apart", widest));
    if (lki_q.size() != 0) fail("lookups behind the images were not taken");
    if (ev_count[EV_HAZARD] != hazard) fail("a request waited on the hazard table");
    if (dut.haz_valid != '0) fail("a fill_line reply holds a hazard entry");
    hold_service = 0;
    for (int i = 3; i < 10; i++) lki_q.push_back(req_lookup(120 + i, 3000 + i));
    wait_idle();
    if (ev_count[EV_READ] != reads) fail("a lookup behind an image read SDRAM");
    if (ev_count[EV_HIT] - hits != 12)
      fail($sformatf("%0d hits, expected 12 (the held read of key 110 and 11 behind images)",
                     ev_count[EV_HIT] - hits));
    if (ev_count[EV_FILL_DROP] - drops != 1) fail("the read issued before the image was filled");
    // the held read's data did not overwrite the image
    lko_q.push_back(req_lookup(110, 1000));
    wait_idle();
    if (ev_count[EV_READ] != reads) fail("image lost to an older fill");
    end_test();
  endtask

  // DR-26: while the SDRAM initializes, nothing waits for it
  task automatic test_dr26_initializing();
    int reads_before, acks_host;
    begin_test("dr26_updates_complete_at_once_while_initializing");
    fresh_start();
    push_update(OP_INSERT, 130, 1300, 1);
    wait_idle();
    model_up   = 0;
    model_lost = 1;
    cmdq.delete();
    rdq.delete();
    doneq.delete();
    cur_busy   = 0;
    rd_valid_r = 0;
    mem.delete();
    ref_mem.delete();
    ref_lost = 1;
    repeat (20) @(posedge clk);
    down_reads = 0;
    down_cache_writes = 0;
    reads_before = reads_served;
    push_update(OP_INSERT, 131, 1301, 1);
    push_update(OP_DELETE, 130, 1300, 0);
    push_update(OP_SET_OVF, 131, 1301, 0);
    push_refill(132, 1302, 1, 0, 1, 0, 2);                         // write_slot
    push_fill_image(133, 1303, image_with(133, 0, 1));             // fill_line
    push_refill(134, 1304, 1, 1, 0, 0, 0);                         // absent
    push_refill(135, 1305, 1, 0, 0, 0, 0);                         // none
    lko_q.push_back(req_lookup(130, 1300));
    lki_q.push_back(req_lookup(133, 1303));
    push_update(OP_CLEAR_OVF, 131, 1301, 0);
    wait_idle(2000);
    if (down_reads != 0) fail($sformatf("%0d reads offered while initializing", down_reads));
    if (down_cache_writes != 0)
      fail($sformatf("%0d cache writes while initializing", down_cache_writes));
    // initialized but not yet reloaded: updates apply, lookups report HOST
    model_up = 1;
    repeat (300) @(posedge clk);
    push_update(OP_INSERT, 131, 1301, 2);
    lko_q.push_back(req_lookup(131, 1301));
    wait_idle();
    @(negedge clk) table_reloaded = 1;
    @(negedge clk) table_reloaded = 0;
    repeat (300) @(posedge clk);
    ref_lost = 0;
    lko_q.push_back(req_lookup(131, 1301));
    wait_idle();
    check_mem_matches_ref();
    end_test();
  endtask

  // DR-28: fill_line applies with absent set, write_slot only alone
  task automatic test_dr28_fill_with_absent();
    int reads, writes, hits, prefixes;
    begin_test("dr28_fill_line_applied_with_absent");
    fresh_start();
    mem[1400]     = image_with(140, 3, 1);
    ref_mem[1400] = mem[1400];
    reads    = reads_served;
    writes   = writes_served;
    push_refill(141, 1400, 1, 1, 0, 1, 0);     // absent and fill_line, key 141 not in it
    wait_idle();
    hits     = ev_count[EV_HIT];
    prefixes = ev_count[2];
    lko_q.push_back(req_lookup(141, 1400));    // PREFIX from the cache
    lki_q.push_back(req_lookup(140, 1400));    // HIT from the cache
    wait_idle();
    if (reads_served != reads) fail("a lookup after an absent fill_line reply read SDRAM");
    if (ev_count[EV_HIT] - hits != 1 || ev_count[2] - prefixes != 1)
      fail("lookups after an absent fill_line reply did not use the image");
    push_refill(142, 1400, 1, 1, 1, 0, 0);     // absent and write_slot: nothing
    push_refill(143, 1400, 1, 0, 1, 1, 1);     // fill_line and write_slot: image only
    lko_q.push_back(req_lookup(142, 1400));
    wait_idle();
    if (writes_served != writes) fail("write_slot applied together with absent or fill_line");
    if (reads_served != reads) fail("a reply read SDRAM");
    check_mem_matches_ref();
    end_test();
  endtask

  // DR-30: CLEAR_LOST clears the lines written while the table was lost
  task automatic test_dr30_clear_lost();
    int reads, hits;
    begin_test("dr30_clear_lost_invalidates_lines");
    fresh_start();
    ref_lost = 1;
    sdram_loss(50);
    ref_mem.delete();
    repeat (300) @(posedge clk);               // recovery sweep done
    // a stale image arrives while the table is lost
    push_fill_image(150, 1500, image_with(150, 0, 1));
    wait_idle();
    @(negedge clk) table_reloaded = 1;
    @(negedge clk) table_reloaded = 0;
    repeat (300) @(posedge clk);
    if (table_lost) fail("lost status not cleared");
    ref_lost = 0;
    reads = reads_served;
    hits  = ev_count[EV_HIT];
    lko_q.push_back(req_lookup(150, 1500));    // PREFIX from SDRAM, not the stale image
    wait_idle();
    if (reads_served == reads) fail("the line filled while lost outlived CLEAR_LOST");
    if (ev_count[EV_HIT] != hits) fail("lookup hit a stale image");
    end_test();
  endtask

  // DR-31: updates abandoned at the loss are acknowledged HOST, after sd_lost
  task automatic test_dr31_abandoned();
    int early, served_before;
    begin_test("dr31_abandoned_updates_acknowledged_host");
    fresh_start();
    early = host_ack_early;
    served_before = writes_served - dones_sent;
    hold_done = 1;
    push_update(OP_INSERT, 160, 1600, 1);      // written, done held
    push_update(OP_INSERT, 161, 1601, 1);
    push_refill(162, 1602, 1, 0, 1, 0, 1);     // write_slot, done held
    repeat (700) @(posedge clk);               // after the reset sweep
    if (writes_served - dones_sent - served_before != 3)
      fail($sformatf("%0d writes outstanding at the loss, expected 3 (%0d cpl %0d ack %0d upd left, cmdq %0d)",
                     writes_served - dones_sent - served_before, exp_cpl.size(), exp_ack.size(), upd_q.size(), cmdq.size()));
    hold_service = 1;
    push_update(OP_DELETE, 160, 1600, 0);      // read outstanding
    push_update(OP_SET_OVF, 161, 1601, 0);
    lko_q.push_back(req_lookup(160, 1600));
    repeat (100) @(posedge clk);
    loss_window = 1;
    allow_host  = 1;
    ref_lost    = 1;
    expect_abandoned();
    // sd_ready falls five cycles before sd_lost rises
    model_up   = 0;
    cmdq.delete();
    rdq.delete();
    doneq.delete();
    cur_busy   = 0;
    rd_valid_r = 0;
    mem.delete();
    ref_mem.delete();
    repeat (5) @(posedge clk);
    model_lost = 1;
    hold_done = 0;
    hold_service = 0;
    wait_idle(2000);
    if (host_ack_early != early) fail("HOST acknowledged before the loss was reported");
    model_up = 1;
    repeat (300) @(posedge clk);
    writes_total = dones_sent;
    loss_window = 0;
    allow_host  = 0;
    end_test();
  endtask

  // INSERT and write_slot replies write every reserved metadata bit as zero
  task automatic test_reserved_bits();
    begin_test("insert_and_write_slot_clear_reserved_bits");
    fresh_start();
    // slot 0 holds another key and the bucket's overflow bit
    mem[1700]    = '0;
    mem[1700][0] = make_slot(make_key(170), make_value(170, 1), make_meta(9, 0));
    mem[1700][0].meta.overflow = 1'b1;
    ref_mem[1700] = mem[1700];
    // INSERT into slot 1: valid, reserved_hi all ones, next hop 3, bits 7:1 ones
    push_update(OP_INSERT, 171, 1700, 1);
    upd_q[$].req.meta = 32'hBFFC_03FE;
    // write_slot reply into slot 2: valid clear, next hop 1023, every other bit ones
    push_refill(172, 1700, 1, 0, 1, 0, 2);
    upd_q[$].req.meta = 32'h3FFF_FFFF;
    lko_q.push_back(req_lookup(171, 1700));
    lki_q.push_back(req_lookup(172, 1700));
    wait_idle();
    check_meta(1700, 0, 32'h8000_0901, "slot left alone");
    check_meta(1700, 1, 32'h8000_0300, "INSERT");
    check_meta(1700, 2, 32'h8003_FF00, "write_slot reply");
    // INSERT over the key already held takes the same rule
    push_update(OP_INSERT, 171, 1700, 2);
    upd_q[$].req.meta = 32'hFFFF_FFFF;
    lko_q.push_back(req_lookup(171, 1700));
    wait_idle();
    check_meta(1700, 1, 32'hC003_FF00, "INSERT over a held key");
    check_mem_matches_ref();
    check_cache_matches_ref();
    end_test();
  endtask

  // the scoreboard itself must reject a wrong value
  task automatic test_scoreboard_rejects();
    int errors_before;
    begin_test("scoreboard_rejects_stale_value");
    fresh_start();
    push_update(OP_INSERT, 5, 42, 1);
    wait_idle();
    errors_before = errors;
    // corrupt the reference, so the lookup's HIT value no longer matches
    ref_mem[42][0].value = ~ref_mem[42][0].value;
    lko_q.push_back(req_lookup(5, 42));
    wait_idle();
    if (errors == errors_before) begin
      errors = errors_before + 1;
      $display("  ERROR [%s]: scoreboard accepted a wrong value", test_name);
    end else begin
      $display("  (the error above was provoked on purpose and is expected)");
      errors = errors_before;
    end
    end_test();
  endtask

  initial begin
    table_reloaded = 0;
    cpl_ready = 1;
    ack_ready = 1;
    repeat (5) @(posedge clk);
    rst = 0;
    model_up = 1;
    model_lost = 0;

    test_dr01();
    test_fill_drop();
    test_overload();
    test_fill_line();
    test_overflow_kept();
    test_ack_after_done();
    test_full_prefix();
    test_reserved_bits();
    test_sdram_loss();
    test_core_reset();
    test_scoreboard_rejects();
    test_dr25_fill_at_acceptance();
    test_dr26_initializing();
    test_dr28_fill_with_absent();
    test_dr30_clear_lost();
    test_dr31_abandoned();
    test_random(3000, 1);
    test_random(3000, 7);

    if (ev_count[EV_FRAMING] != 0) begin
      $display("FAIL read framing errors seen");
      failed++;
    end
    if (ack_before_cpl != 0 || host_ack_early != 0) begin
      $display("FAIL ack_order_held (%0d before their completion, %0d HOST before the loss)",
               ack_before_cpl, host_ack_early);
      failed++;
    end else begin
      $display("PASS ack_order_held");
      passed++;
    end
    if (lock_violations != 0 || fill_while_locked != 0) begin
      $display("FAIL line_lock_held (%0d writes into a line being read, %0d fill writes %s)",
               lock_violations, fill_while_locked, "under a lock");
      failed++;
    end else begin
      $display("PASS line_lock_held");
      passed++;
    end
    if (queue_overwrites != 0) begin
      $display("FAIL queue_entry_free (%0d writes to a held entry)", queue_overwrites);
      failed++;
    end else begin
      $display("PASS queue_entry_free");
      passed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL global time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
