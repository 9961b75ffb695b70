// ---------------------------------------------------------------------------
// tb_sdram_ctrl.sv : SDRAM controller against the SDR SDRAM model
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_sdram_ctrl;
  import sdram_pkg::*;

  localparam int  INIT_WAIT  = 300;
  localparam int  FILL_WORDS = 8192;
  localparam real T_BOARD    = 3.5;    // FPGA output buffer and trace to the part
  localparam real PHASE      = 2.8;    // SDRAM pin clock after clk_sdram, as vnet_top sets it

  // =========================================================================
  // Clocks and resets
  // =========================================================================

  logic core_clk = 0, sdram_clk = 0, forward_clk = 0;
  logic core_rst = 1, sdram_rst = 1;
  real  forward_phase = PHASE;

  always #5.555 core_clk = ~core_clk;
  always #4.0   sdram_clk = ~sdram_clk;
  // each rising edge starts one forward_clk pulse, so the phase can change
  always @(posedge sdram_clk)
    fork
      begin
        #(forward_phase) forward_clk = 1'b1;
        #4.0 forward_clk = 1'b0;
      end
    join_none

  // =========================================================================
  // DUT and model
  // =========================================================================

  logic         cmd_valid, cmd_ready;
  sd_cmd_t      cmd;
  logic         rd_valid, rd_ready;
  logic [127:0] rd_data;
  logic         rd_last;
  logic         wr_done, ready, lost;
  logic [3:0]   events;

  wire          sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  wire  [1:0]   sd_ba;
  wire  [12:0]  sd_a;
  wire  [3:0]   sd_dqm;
  wire  [31:0]  sd_dq;

  sdram_ctrl #(.INIT_WAIT(INIT_WAIT), .FILL_WORDS(FILL_WORDS)) dut (.*);

  // board delay to the part
  logic        ck_dev, cke_dev, cs_n_dev, ras_n_dev, cas_n_dev, we_n_dev;
  logic [1:0]  ba_dev;
  logic [12:0] a_dev;
  logic [3:0]  dqm_dev;
  logic [31:0] dq_dev;
  logic [31:0] model_dq;
  logic        model_drive;

  always @(sd_clk)   ck_dev    <= #(T_BOARD) sd_clk;
  always @(sd_cke)   cke_dev   <= #(T_BOARD) sd_cke;
  always @(sd_cs_n)  cs_n_dev  <= #(T_BOARD) sd_cs_n;
  always @(sd_ras_n) ras_n_dev <= #(T_BOARD) sd_ras_n;
  always @(sd_cas_n) cas_n_dev <= #(T_BOARD) sd_cas_n;
  always @(sd_we_n)  we_n_dev  <= #(T_BOARD) sd_we_n;
  always @(sd_ba)    ba_dev    <= #(T_BOARD) sd_ba;
  always @(sd_a)     a_dev     <= #(T_BOARD) sd_a;
  always @(sd_dqm)   dqm_dev   <= #(T_BOARD) sd_dqm;
  always @(sd_dq)    dq_dev    <= #(T_BOARD) sd_dq;

  assign sd_dq = model_drive ? model_dq : 'z;

  // tRAS(max) is cut below the shortened init wait, so that a row left open
  // through the whole wait is reported here as it would be at full size
  sdr_sdram_model #(.T_POWER_UP(INIT_WAIT * 8.0 - 50.0), .T_RAS_MAX(1500.0)) u_sdram (
    .ck(ck_dev), .cke(cke_dev), .cs_n(cs_n_dev), .ras_n(ras_n_dev), .cas_n(cas_n_dev),
    .we_n(we_n_dev), .ba(ba_dev), .a(a_dev), .dqm(dqm_dev), .dq_in(dq_dev),
    .dq_out(model_dq), .dq_drive(model_drive));

  // a second model, driven directly, shows that the checks fire
  logic        p_ck = 0, p_cke = 1, p_cs_n = 1, p_ras_n = 1, p_cas_n = 1, p_we_n = 1;
  logic [1:0]  p_ba = 0;
  logic [12:0] p_a = 0;
  logic [31:0] p_dq_out;
  logic        p_drive;

  sdr_sdram_model #(.T_POWER_UP(0.0), .T_RAS_MAX(200.0)) u_probe (
    .ck(p_ck), .cke(p_cke), .cs_n(p_cs_n), .ras_n(p_ras_n), .cas_n(p_cas_n), .we_n(p_we_n),
    .ba(p_ba), .a(p_a), .dqm(4'b0000), .dq_in(32'd0), .dq_out(p_dq_out), .dq_drive(p_drive));

  // =========================================================================
  // Bookkeeping
  // =========================================================================

  bit debug = $test$plusargs("debug");
  int passed = 0, failed = 0, errors = 0;
  string test_name;

  task automatic fail(string msg);
    errors++;
    if (errors < 20) $display("  ERROR [%s] %0t: %s", test_name, $time, msg);
  endtask

  task automatic begin_test(string name);
    test_name = name;
    errors = 0;
  endtask

  task automatic end_test(int model_errors_before);
    if (u_sdram.errors != model_errors_before) begin
      errors += u_sdram.errors - model_errors_before;
      $display("  ERROR [%s]: %0d SDRAM model errors", test_name, u_sdram.errors - model_errors_before);
    end
    if (errors == 0) begin
      passed++;
      $display("PASS %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", test_name, errors);
    end
  endtask

  bit trace_cmds = $test$plusargs("trace");
  always @(posedge sdram_clk)
    if ((trace_cmds || (watch_bucket >= 0 && (dut.cur.base >> 3) == ((40 * watch_bucket) >> 3))) && (dut.do_act || dut.do_burst || dut.do_refresh))
      $display("%0t %s slot %0d page %h | cur %0d k%0d i%0d/%0d s%0d a%0d%0d base %h | nxt %0d base %h a%0d | open %b",
        $time, dut.do_act ? "ACT" : dut.do_burst ? "BST" : "REF", dut.act_slot, dut.act_page,
        dut.cur_valid, dut.cur.kind, dut.cur_index, dut.cur.bursts, dut.cur.split, dut.cur_act0, dut.cur_act1,
        dut.cur.base, dut.nxt_valid, dut.nxt.base, dut.nxt_act0, dut.bank_open);

  // overrun pulses, none of which a reset may cause
  int overruns = 0;
  always @(posedge core_clk) if (events[3]) overruns++;

  // contention on DQ, seen at the output enable of the pad, one register
  // after oe_q
  int contention = 0;
  always @(posedge sdram_clk or negedge sdram_clk)
    if (model_drive && dut.u_pads.g_dq[0].tristate === 1'b0 && !sdram_rst) contention++;

  // =========================================================================
  // Bursts at the part
  // =========================================================================

  typedef struct {
    int cycle;
    bit write;
    int bank;
    bit precharge;
  } burst_seen_t;

  int          part_edge = 0;
  bit          log_bursts = 0;
  burst_seen_t burst_log [$];

  always @(posedge ck_dev) begin
    part_edge++;
    if (log_bursts && cke_dev && !cs_n_dev && ras_n_dev && !cas_n_dev)
      burst_log.push_back('{part_edge, !we_n_dev, int'(ba_dev), a_dev[10]});
  end

  // A burst without auto precharge is followed by the next burst of its
  // group, in the same bank, and every such pair must be 8 cycles apart.
  task automatic check_group_spacing(output int read_pairs, output int write_pairs);
    int wrong, widest;
    wrong = 0;
    widest = 0;
    read_pairs = 0;
    write_pairs = 0;
    for (int i = 1; i < burst_log.size(); i++) begin
      int spacing;
      if (burst_log[i - 1].precharge) continue;
      spacing = burst_log[i].cycle - burst_log[i - 1].cycle;
      if (burst_log[i - 1].write) write_pairs++;
      else                        read_pairs++;
      if (spacing > widest) widest = spacing;
      if (spacing != 8 || burst_log[i].bank != burst_log[i - 1].bank ||
          burst_log[i].write != burst_log[i - 1].write) begin
        string kind, previous;
        kind     = "READ";
        previous = "READ";
        if (burst_log[i].write)     kind     = "WRITE";
        if (burst_log[i - 1].write) previous = "WRITE";
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s %0d cycles after the %s before it in its group (banks %0d, %0d), expected 8",
                         kind, spacing, previous, burst_log[i - 1].bank, burst_log[i].bank));
      end
    end
    $display("  %0d READ and %0d WRITE pairs inside groups, %0d not 8 cycles apart, widest %0d",
             read_pairs, write_pairs, wrong, widest);
  endtask

  // Buckets a second from the first READ of bucket skip to the first READ
  // of bucket skip + count, with every bucket five READ bursts.
  function automatic real read_rate(int skip, int count);
    int reads [$];
    foreach (burst_log[i]) if (!burst_log[i].write) reads.push_back(burst_log[i].cycle);
    if (reads.size() <= 5 * (skip + count)) return 0.0;
    return count * 1.0e3 / (8.0 * (reads[5 * (skip + count)] - reads[5 * skip]));
  endfunction

  // =========================================================================
  // Reference memory, by linear word address
  // =========================================================================

  logic [31:0] ref_word [int];
  bit          ref_known [int];

  function automatic int bucket_word(int b);
    return 40 * b;
  endfunction

  // the expected location in the part, computed from the address map
  function automatic bit [23:0] part_addr(int w);
    bit [23:0] word;
    word = 24'(w);
    return {word[23:11], word[10:9], word[8:0]};
  endfunction

  function automatic logic [31:0] model_word(int w);
    return u_sdram.read_mem(part_addr(w));
  endfunction

  // =========================================================================
  // Command driver and read collector
  // =========================================================================

  typedef logic [1279:0] image_t;

  sd_cmd_t     cmd_q [$];
  int          expect_bucket [$];
  image_t      expect_image [$];
  int          buckets_in = 0;
  int          dones_seen = 0;
  int          writes_sent = 0;
  logic [127:0] words [$];
  int          read_errors = 0;

  initial cmd_valid = 0;

  always @(posedge core_clk) begin
    if (cmd_valid && cmd_ready) begin
      if (cmd.kind == SD_WRITE_SLOT || cmd.kind == SD_WRITE_FLAGS) writes_sent++;
      void'(cmd_q.pop_front());
    end
    cmd_valid <= cmd_q.size() > 0;
    cmd       <= cmd_q.size() > 0 ? cmd_q[0] : '0;
    if (wr_done) begin
      dones_seen++;
      if (dones_seen > writes_sent) fail("write done without a write");
    end
    if (rd_valid && rd_ready) begin
      if (debug) $display("%0t word %h last %0d", $time, rd_data, rd_last);
      words.push_back(rd_data);
      if (rd_last) begin
        int b;
        if (words.size() != 10) fail($sformatf("bucket of %0d words", words.size()));
        if (expect_bucket.size() == 0) fail("bucket with no read outstanding");
        else begin
          image_t image;
          b = expect_bucket.pop_front();
          image = expect_image.pop_front();
          for (int i = 0; i < 10 && i < words.size(); i++)
            for (int k = 0; k < 4; k++) begin
              logic [31:0] got;
              got = words[i][127 - 32 * k -: 32];
              if (got !== image[1279 - 32 * (4 * i + k) -: 32]) begin
                read_errors++;
                if (read_errors < 10 || debug)
                  fail($sformatf("bucket %0d word %0d read %h, expected %h", b, 4 * i + k, got,
                                 image[1279 - 32 * (4 * i + k) -: 32]));
              end
            end
        end
        words.delete();
        buckets_in++;
      end
    end
  end

  assign rd_ready = 1'b1;

  // Commands not yet taken at a clk_sdram reset are dropped, and so is the
  // one on offer, so that no later take is matched to a new command.
  task automatic forget_commands();
    cmd_q.delete();
    cmd_valid = 1'b0;
  endtask

  // =========================================================================
  // Outputs on clk_core edges
  // =========================================================================
  // The channel takes these outputs into several registers, so none of them
  // may change between two clk_core edges, in particular when a clk_sdram
  // reset clears the FIFOs. The clk_core reset itself is excluded.

  realtime core_edge = -1.0;
  int      off_edge = 0;

  always @(posedge core_clk) core_edge = $realtime;

  always @(cmd_ready or rd_valid or rd_last or wr_done or ready or lost)
    if (!core_rst && $realtime != core_edge) begin
      off_edge++;
      if (off_edge <= 5)
        $display("  %0t: sdram_ctrl output changed between clk_core edges (cmd_ready %0d rd_valid %0d wr_done %0d ready %0d lost %0d)",
                 $time, cmd_ready, rd_valid, wr_done, ready, lost);
    end

  int watch_bucket = -1;
  initial void'($value$plusargs("watch=%d", watch_bucket));

  task automatic read_bucket(int b);
    sd_cmd_t c;
    if (b == watch_bucket) $display("%0t queue READ %0d", $time, b);
    c = '0;
    c.kind = SD_READ_BUCKET;
    c.bucket = 19'(b);
    cmd_q.push_back(c);
    // a word never written reads back what the part holds
    for (int w = bucket_word(b); w < bucket_word(b) + 40; w++)
      if (!ref_known.exists(w)) begin
        ref_word[w]  = model_word(w);
        ref_known[w] = 1;
      end
    begin
      image_t image;
      for (int i = 0; i < 40; i++) image[1279 - 32 * i -: 32] = ref_word[bucket_word(b) + i];
      expect_bucket.push_back(b);
      expect_image.push_back(image);
    end
  endtask

  task automatic write_slot(int b, int s, logic [319:0] data);
    sd_cmd_t c;
    if (b == watch_bucket) $display("%0t queue WRITE %0d slot %0d data %h", $time, b, s, data);
    c = '0;
    c.kind = SD_WRITE_SLOT;
    c.bucket = 19'(b);
    c.slot = 2'(s);
    c.data = data;
    for (int i = 0; i < 10; i++) begin
      int w;
      logic [31:0] old;
      w = bucket_word(b) + 10 * s + i;
      old = ref_known.exists(w) ? ref_word[w] : model_word(w);
      ref_word[w] = data[319 - 32 * i -: 32];
      if (i == 9) ref_word[w][7:0] = old[7:0];
      ref_known[w] = 1;
    end
    cmd_q.push_back(c);
  endtask

  task automatic write_flags(int b, logic [7:0] flags);
    sd_cmd_t c;
    int w;
    if (b == watch_bucket) $display("%0t queue FLAGS %0d", $time, b);
    c = '0;
    c.kind = SD_WRITE_FLAGS;
    c.bucket = 19'(b);
    c.data[7:0] = flags;
    w = bucket_word(b) + 9;
    if (!ref_known.exists(w)) begin
      ref_word[w] = model_word(w);
      ref_known[w] = 1;
    end
    ref_word[w][7:0] = flags;
    cmd_q.push_back(c);
  endtask

  task automatic clear_lost();
    sd_cmd_t c;
    c = '0;
    c.kind = SD_CLEAR_LOST;
    cmd_q.push_back(c);
  endtask

  task automatic wait_drain(int limit = 200000);
    int n;
    n = 0;
    while ((cmd_q.size() || expect_bucket.size() || dones_seen < writes_sent) && n < limit) begin
      @(posedge core_clk);
      n++;
    end
    repeat (20) @(posedge core_clk);
    if (n >= limit) fail($sformatf("time-out: %0d commands, %0d buckets, %0d of %0d dones",
                                   cmd_q.size(), expect_bucket.size(), dones_seen, writes_sent));
  endtask

  function automatic logic [319:0] random_slot();
    logic [319:0] v;
    for (int i = 0; i < 10; i++) v[32 * i +: 32] = $urandom();
    return v;
  endfunction

  // check the part holds every written word at the mapped address
  task automatic check_placement();
    foreach (ref_known[w])
      if (model_word(w) !== ref_word[w]) begin
        fail($sformatf("word %0d not at its mapped location", w));
        break;
      end
  endtask

  // =========================================================================
  // Tests
  // =========================================================================

  task automatic test_init();
    int me, n;
    me = u_sdram.errors;
    begin_test("init_zero_fill_and_status");
    n = 0;
    while (!ready && n < 100000) begin
      @(posedge core_clk);
      n++;
    end
    if (!ready) fail("never ready");
    if (!lost) fail("lost status not set after power-up");
    if (!u_sdram.initialized) fail("mode register never set");
    // the cleared region reads back zero
    for (int b = 0; b < FILL_WORDS / 40; b += 17) begin
      for (int w = bucket_word(b); w < bucket_word(b) + 40; w++) begin
        ref_word[w] = '0;
        ref_known[w] = 1;
      end
      read_bucket(b);
    end
    wait_drain();
    clear_lost();
    wait_drain();
    repeat (10) @(posedge core_clk);
    if (lost) fail("lost status not cleared");
    if (debug) $display("cur %0d kind %0d idx %0d/%0d act %0d%0d nxt %0d kind %0d act %0d job %0d bank_open %b gap %0d",
      dut.cur_valid, dut.cur.kind, dut.cur_index, dut.cur.bursts, dut.cur_act0, dut.cur_act1,
      dut.nxt_valid, dut.nxt.kind, dut.nxt_act0, dut.job_valid, dut.bank_open, dut.burst_gap);
    end_test(me);
  endtask

  task automatic test_slots_and_flags();
    int me;
    me = u_sdram.errors;
    begin_test("slot_and_flag_writes_with_masks");
    for (int s = 0; s < 4; s++) write_slot(7, s, random_slot());
    write_flags(7, 8'h01);
    write_slot(7, 0, random_slot());          // byte 0 of word 9 survives
    read_bucket(7);
    // bucket 51 starts 8 words before a row end and continues in the next bank
    for (int s = 0; s < 4; s++) write_slot(51, s, random_slot());
    read_bucket(51);
    write_flags(12, 8'h01);
    read_bucket(12);
    wait_drain();
    check_placement();
    if (ref_word[bucket_word(7) + 9][7:0] != 8'h01) fail("reference lost the flags byte");
    end_test(me);
  endtask

  task automatic test_random(int ops);
    int me, b;
    me = u_sdram.errors;
    begin_test("random_reads_and_writes");
    for (int i = 0; i < ops; i++) begin
      // buckets that cross rows, the last bucket, and some anywhere
      case ($urandom_range(3, 0))
        0: b = (512 * $urandom_range(32_000, 0) + 500) / 40;
        1: b = 419_429 - $urandom_range(3, 0);
        default: b = $urandom_range(419_429, 0);
      endcase
      case ($urandom_range(9, 0))
        0, 1, 2:    write_slot(b, $urandom_range(3, 0), random_slot());
        3:          write_flags(b, 8'($urandom_range(1, 0)));
        default:    read_bucket(b);
      endcase
      if ($urandom_range(7, 0) == 0) repeat ($urandom_range(40, 0)) @(posedge core_clk);
    end
    wait_drain(400000);
    check_placement();
    if (contention != 0) fail($sformatf("%0d cycles of DQ contention", contention));
    $display("  random: %0d reads, %0d writes, %0d refreshes, largest refresh gap %0.1f ns",
             u_sdram.reads, u_sdram.writes, u_sdram.refreshes, u_sdram.max_refresh_gap);
    end_test(me);
  endtask

  // back-to-back bucket reads give the read bandwidth
  task automatic test_bandwidth();
    int me;
    realtime t0, t1;
    me = u_sdram.errors;
    begin_test("bucket_read_rate");
    wait_drain();
    for (int i = 0; i < 64; i++) read_bucket($urandom_range(419_429, 0));
    t0 = $realtime;
    wait_drain();
    t1 = $realtime - 20 * 11.111;
    $display("  64 buckets in %0.0f ns: %0.2f M buckets/s, %0.0f%% of the data bus",
             t1 - t0, 64.0e3 / (t1 - t0), 100.0 * 64 * 40 * 8.0 / (t1 - t0));
    if (64.0e3 / (t1 - t0) < 2.19) fail("below 2.19 M buckets/s");
    end_test(me);
  endtask

  // bursts of one group every 8 cycles, for reads, slot writes and buckets
  // that continue in the next bank
  task automatic test_burst_spacing();
    int me, read_pairs, write_pairs;
    me = u_sdram.errors;
    begin_test("burst_spacing_in_group");
    wait_drain();
    burst_log.delete();
    log_bursts = 1;
    for (int i = 0; i < 32; i++) begin
      case (i % 4)
        0: read_bucket((512 * $urandom_range(32_000, 0) + 500) / 40);
        1: write_slot($urandom_range(419_429, 0), $urandom_range(3, 0), random_slot());
        default: read_bucket($urandom_range(419_429, 0));
      endcase
    end
    wait_drain();
    log_bursts = 0;
    check_group_spacing(read_pairs, write_pairs);
    if (read_pairs < 80 || write_pairs < 8)
      fail($sformatf("only %0d READ and %0d WRITE pairs seen", read_pairs, write_pairs));
    end_test(me);
  endtask

  // Sustained bucket reads with the command FIFO kept full, first with every
  // bucket in the bank of the one before (the worst case), then random.
  task automatic test_sustained_rate();
    int  me, read_pairs, write_pairs;
    real same_bank, random_buckets;
    me = u_sdram.errors;
    begin_test("sustained_bucket_read_rate");
    wait_drain();
    burst_log.delete();
    log_bursts = 1;
    // bucket 256k starts at column 0 of row 5k in bank 0
    for (int k = 1; k <= 130; k++) read_bucket(256 * k);
    wait_drain();
    same_bank = read_rate(5, 120);
    check_group_spacing(read_pairs, write_pairs);
    burst_log.delete();
    for (int k = 0; k < 130; k++) read_bucket($urandom_range(419_429, 0));
    wait_drain();
    log_bursts = 0;
    random_buckets = read_rate(5, 120);
    $display("  120 buckets: %0.3f M buckets/s in one bank, %0.3f M buckets/s random",
             same_bank, random_buckets);
    if (same_bank < 2.65) fail($sformatf("%0.3f M buckets/s in one bank, below 2.65", same_bank));
    if (random_buckets < 2.65) fail($sformatf("%0.3f M buckets/s random, below 2.65", random_buckets));
    end_test(me);
  endtask

  // clk_core reset in mid-traffic, then a read in the first cycle after it.
  // Four resets one clk_core cycle apart meet every phase of the bucket
  // words' pushes.
  task automatic test_core_reset();
    int me, overruns_before;
    me = u_sdram.errors;
    overruns_before = overruns;
    begin_test("core_reset_mid_traffic");
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 12; i++) read_bucket(100 + 13 * i);
      if (k == 0) write_slot(300, 1, random_slot());
      repeat (60 + k) @(posedge core_clk);
      @(negedge core_clk) core_rst = 1;
      cmd_q.delete();
      expect_bucket.delete();
      expect_image.delete();
      words.delete();
      repeat (4) @(negedge core_clk);
      // writes taken before the reset land in SDRAM, and they are not reported
      writes_sent = dones_seen;
      read_bucket(7);
      core_rst = 0;
      wait_drain();
    end
    read_bucket(51);
    wait_drain();
    if (buckets_in == 0) fail("no bucket after reset");
    if (overruns != overruns_before) fail("overrun reported for words that the reset cleared");
    end_test(me);
  endtask

  // clk_sdram reset in mid-traffic: status drops, part reinitialized, lost set
  task automatic test_sdram_reset();
    int me, n;
    me = u_sdram.errors;
    begin_test("sdram_reset_mid_traffic");
    for (int i = 0; i < 6; i++) read_bucket(900 + i);
    repeat (30) @(posedge core_clk);
    @(negedge sdram_clk) sdram_rst = 1;
    u_sdram.contents_lost();
    forget_commands();
    repeat (4) @(negedge sdram_clk);
    sdram_rst = 0;
    @(posedge core_clk);
    if (ready) fail("ready during re-initialization");
    expect_bucket.delete();
    expect_image.delete();
    words.delete();
    writes_sent = dones_seen;
    n = 0;
    while (!ready && n < 100000) begin
      @(posedge core_clk);
      n++;
    end
    if (!lost) fail("lost status not set after the SDRAM reset");
    ref_word.delete();
    ref_known.delete();
    for (int w = bucket_word(3); w < bucket_word(3) + 40; w++) begin
      ref_word[w] = '0;
      ref_known[w] = 1;
    end
    read_bucket(3);
    write_slot(3, 2, random_slot());
    read_bucket(3);
    wait_drain();
    end_test(me);
  endtask

  // clk_sdram reset that cuts a read burst, a write burst, an open row or a
  // refresh in the part, which keeps running through the reset
  typedef enum int { CUT_READ, CUT_WRITE, CUT_ROW, CUT_REFRESH } cut_t;

  task automatic test_sdram_reset_cut(cut_t cut);
    int  me, n, count, lanes;
    real act_time;
    bit  row_open;
    me = u_sdram.errors;
    case (cut)
      CUT_READ:  begin_test("sdram_reset_cuts_read_burst");
      CUT_WRITE: begin_test("sdram_reset_cuts_write_burst");
      CUT_ROW:   begin_test("sdram_reset_leaves_row_open");
      default:   begin_test("sdram_reset_cuts_refresh");
    endcase
    wait_drain();

    // traffic and the event to cut
    for (int i = 0; i < 8; i++) begin
      if (cut == CUT_WRITE) write_slot(600 + 7 * i, i % 4, random_slot());
      else                  read_bucket(600 + 7 * i);
    end
    count    = (cut == CUT_READ) ? u_sdram.reads : (cut == CUT_WRITE) ? u_sdram.writes :
               u_sdram.refreshes;
    act_time = u_sdram.t_last_act;
    n = 0;
    while (n < 20000) begin
      @(posedge sdram_clk);
      n++;
      case (cut)
        CUT_READ:    if (u_sdram.reads != count) break;
        CUT_WRITE:   if (u_sdram.writes != count) break;
        CUT_ROW:     if (u_sdram.t_last_act != act_time) break;
        CUT_REFRESH: if (u_sdram.refreshes != count) break;
        default: ;
      endcase
    end
    if (n >= 20000) fail("the event to cut never came");
    if (cut == CUT_READ || cut == CUT_WRITE) repeat (2) @(posedge sdram_clk);

    // Reset with the part in mid-operation. The write burst is cut by a
    // one-cycle reset, so the part carries it on after the reset has ended.
    @(negedge sdram_clk) sdram_rst = 1;
    u_sdram.contents_lost();
    forget_commands();
    repeat ((cut == CUT_WRITE) ? 1 : 4) @(negedge sdram_clk);
    lanes = u_sdram.lanes_written;
    row_open = u_sdram.active[0] || u_sdram.active[1] || u_sdram.active[2] || u_sdram.active[3];
    if (cut == CUT_ROW && !row_open) fail("the reset left no row open");
    sdram_rst = 0;

    // A read offered in the first cycle after the reset ends. A domain reset
    // lasts at least 640 ns, so ready has fallen by its end, and a command
    // taken before that fall is lost with the reset. These resets are
    // shorter, so the read is offered once ready is low.
    while (ready) @(posedge core_clk);
    expect_bucket.delete();
    expect_image.delete();
    words.delete();
    writes_sent = dones_seen;
    ref_word.delete();
    ref_known.delete();
    for (int w = bucket_word(3); w < bucket_word(3) + 40; w++) begin
      ref_word[w]  = '0;
      ref_known[w] = 1;
    end
    read_bucket(3);
    repeat (12) @(posedge sdram_clk);
    if (u_sdram.lanes_written != lanes)
      fail($sformatf("%0d byte lanes written after the reset", u_sdram.lanes_written - lanes));

    n = 0;
    while (!ready && n < 100000) begin
      @(posedge core_clk);
      n++;
    end
    if (!ready) fail("never ready after the reset");
    if (!lost) fail("lost status not set after the SDRAM reset");
    write_slot(3, 1, random_slot());
    read_bucket(3);
    read_bucket(700);
    wait_drain();
    if (buckets_in == 0) fail("no bucket after reset");
    end_test(me);
  endtask

  // clk_sdram reset at every phase of clk_core, in mixed traffic
  task automatic test_sdram_reset_phases();
    int me, n, off_edge_before, ready_high, pulses;
    me = u_sdram.errors;
    off_edge_before = off_edge;
    ready_high = 0;
    pulses = 0;
    begin_test("sdram_reset_at_every_core_phase");
    for (int p = 0; p < 12; p++) begin
      for (int i = 0; i < 6; i++) begin
        read_bucket(1000 + 11 * i);
        write_slot(1200 + 5 * i, i % 4, random_slot());
      end
      repeat (40 + 3 * p) @(posedge core_clk);
      #(0.9 * p + 0.3);
      if (cmd_ready) ready_high++;
      if (rd_valid || wr_done) pulses++;
      sdram_rst = 1;
      u_sdram.contents_lost();
      forget_commands();
      #80;
      sdram_rst = 0;
      while (ready) @(posedge core_clk);
      expect_bucket.delete();
      expect_image.delete();
      words.delete();
      writes_sent = dones_seen;
      ref_word.delete();
      ref_known.delete();
      n = 0;
      while (!ready && n < 100000) begin
        @(posedge core_clk);
        n++;
      end
      if (!ready) fail("never ready after the reset");
      for (int w = bucket_word(5); w < bucket_word(5) + 40; w++) begin
        ref_word[w]  = '0;
        ref_known[w] = 1;
      end
      write_slot(5, p % 4, random_slot());
      read_bucket(5);
      wait_drain();
    end
    if (ready_high == 0) fail("cmd_ready never high at a reset");
    if (pulses == 0) fail("rd_valid or wr_done never high at a reset");
    if (off_edge != off_edge_before)
      fail($sformatf("%0d output changes between clk_core edges", off_edge - off_edge_before));
    $display("  12 resets, %0d with cmd_ready high, %0d with rd_valid or wr_done high at the assertion",
             ready_high, pulses);
    end_test(me);
  endtask

  // the checks fire on bad input
  task automatic test_checks_fire();
    int me, probe_at_start, reads_at_start;
    me = u_sdram.errors;
    begin_test("model_and_capture_checks_fire");
    // ACTIVE then READ one cycle later violates tRCD
    probe_at_start = u_probe.errors;
    fork
      forever #4 p_ck = ~p_ck;
    join_none
    @(negedge p_ck) {p_cs_n, p_ras_n, p_cas_n, p_we_n} = 4'b0010; p_a = 13'h400;
    @(negedge p_ck) {p_cs_n, p_ras_n, p_cas_n, p_we_n} = 4'b0001;
    repeat (12) @(negedge p_ck) {p_cs_n, p_ras_n, p_cas_n, p_we_n} = 4'b0111;
    @(negedge p_ck) {p_cs_n, p_ras_n, p_cas_n, p_we_n} = 4'b0001;
    repeat (12) @(negedge p_ck) {p_cs_n, p_ras_n, p_cas_n, p_we_n} = 4'b0111;
    @(negedge p_ck) {p_cs_n, p_ras_n, p_cas_n, p_we_n} = 4'b0000; p_a = 13'h033;
    repeat (3) @(negedge p_ck) {p_cs_n, p_ras_n, p_cas_n, p_we_n} = 4'b0111;
    @(negedge p_ck) {p_cs_n, p_ras_n, p_cas_n, p_we_n} = 4'b0011; p_a = 13'h0;
    @(negedge p_ck) {p_cs_n, p_ras_n, p_cas_n, p_we_n} = 4'b0101;
    @(negedge p_ck) {p_cs_n, p_ras_n, p_cas_n, p_we_n} = 4'b0111;
    if (u_probe.errors == probe_at_start) fail("tRCD violation not reported by the model");

    // CKE low for one edge, then the row of the READ above left open
    probe_at_start = u_probe.errors;
    @(negedge p_ck) p_cke = 0;
    @(negedge p_ck) p_cke = 1;
    if (u_probe.errors == probe_at_start) fail("CKE low not reported by the model");
    probe_at_start = u_probe.errors;
    repeat (30) @(negedge p_ck);
    if (u_probe.errors == probe_at_start) fail("row open past tRAS(max) not reported by the model");
    $display("  (model errors above were provoked on purpose)");
    // An SDRAM clock 4 ns late moves the read window past the capture edge.
    // The phase returns by a whole period more, so no edge at the part
    // comes early.
    wait_drain();
    for (int s = 0; s < 4; s++) write_slot(20, s, random_slot());
    wait_drain();
    reads_at_start = read_errors;
    forward_phase = PHASE + 4.0;
    repeat (10) @(posedge sdram_clk);
    for (int i = 0; i < 4; i++) read_bucket(20);
    wait_drain();
    forward_phase = PHASE + 8.0;
    repeat (10) @(posedge sdram_clk);
    if (read_errors == reads_at_start) fail("wrong SDRAM clock phase not detected");
    else begin
      $display("  (read errors above were provoked on purpose)");
      errors = 0;
    end
    end_test(me);
  endtask

  initial begin
    void'($value$plusargs("phase=%f", forward_phase));
    repeat (3) @(posedge sdram_clk);
    sdram_rst = 0;
    repeat (3) @(posedge core_clk);
    core_rst = 0;

    if ($test$plusargs("sweep")) begin
      test_init();
      for (int s = 0; s < 4; s++) write_slot(20, s, random_slot());
      wait_drain();
      for (int p = 0; p < 16; p++) begin
        int errors_at_start, model_at_start;
        errors_at_start = read_errors;
        model_at_start  = u_sdram.errors;
        // a whole period more than the phase shown, so no edge at the part comes early
        forward_phase = 8.0 + 0.5 * p;
        repeat (10) @(posedge sdram_clk);
        read_bucket(20);
        wait_drain();
        $display("phase %0.1f ns: %0d word errors, %0d SDRAM model errors", 0.5 * p,
                 read_errors - errors_at_start, u_sdram.errors - model_at_start);
      end
      $finish;
    end
    test_init();
    test_slots_and_flags();
    test_random(600);
    test_bandwidth();
    test_burst_spacing();
    test_sustained_rate();
    test_core_reset();
    test_sdram_reset();
    test_sdram_reset_cut(CUT_READ);
    test_sdram_reset_cut(CUT_WRITE);
    test_sdram_reset_cut(CUT_ROW);
    test_sdram_reset_cut(CUT_REFRESH);
    test_sdram_reset_phases();
    test_random(300);
    test_checks_fire();

    if (contention != 0) begin
      $display("FAIL DQ contention in %0d half cycles", contention);
      failed++;
    end
    if (off_edge != 0) begin
      $display("FAIL outputs changed between clk_core edges %0d times", off_edge);
      failed++;
    end else begin
      $display("PASS outputs change on clk_core edges only");
      passed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL global time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
