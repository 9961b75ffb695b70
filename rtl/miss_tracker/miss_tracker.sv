// ---------------------------------------------------------------------------
// miss_tracker.sv : outstanding misses, hold lists and release
// ---------------------------------------------------------------------------
module miss_tracker
  import vnet_pkg::*;
#(
  parameter int EVENTS = 18,
  parameter int TAG_W  = 16
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  link_up,
  input  logic                  punt_idle,
  input  logic [15:0]           hold_bound_us,

  input  logic                  cpl_a_valid,
  output logic                  cpl_a_ready,
  input  chan_cpl_t             cpl_a,
  input  logic                  cpl_b_valid,
  output logic                  cpl_b_ready,
  input  chan_cpl_t             cpl_b,

  output logic                  dec_valid,
  input  logic                  dec_ready,
  output decision_t             dec,

  input  logic                  hold_out_valid,
  output logic                  hold_out_ready,
  input  fword_t                hold_out_word,
  input  logic [DESC_W-1:0]     hold_out_desc,
  input  logic                  hold_in_valid,
  output logic                  hold_in_ready,
  input  fword_t                hold_in_word,
  input  logic [DESC_W-1:0]     hold_in_desc,

  output logic                  rel_out_valid,
  input  logic                  rel_out_ready,
  output fword_t                rel_out_word,
  output decision_t             rel_out_decision,
  output logic                  rel_in_valid,
  input  logic                  rel_in_ready,
  output fword_t                rel_in_word,
  output decision_t             rel_in_decision,

  output logic                  request_valid,
  input  logic                  request_ready,
  output fword_t                request_word,
  output logic                  query_valid,
  input  logic                  query_ready,
  output fword_t                query_word,
  input  logic                  answer_valid,
  output logic                  answer_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  // only the header fields, the key and the last flag of a PUNT_ANSWER are used
  input  fword_t                answer_word,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                  token_valid,
  output logic                  token_ready,
  input  logic [ENTRY_W-1:0]    token_entry,
  input  logic [GEN_W-1:0]      token_gen,

  input  logic                  punt_sent_valid,
  input  logic [ENTRY_W-1:0]    punt_sent_entry,
  input  logic [GEN_W-1:0]      punt_sent_gen,

  output logic                  mt_req_valid,
  input  logic                  mt_req_ready,
  output key_t                  mt_req_key,
  output logic [TAG_W-1:0]      mt_req_tag,
  input  logic                  mt_rsp_valid,
  output logic                  mt_rsp_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  // one request is outstanding at a time, so the tag is not compared
  input  logic [TAG_W-1:0]      mt_rsp_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  action_t               mt_rsp_action,
  input  value_t                mt_rsp_value,
  input  logic [NEXTHOP_W-1:0]  mt_rsp_nexthop,

  output logic [EVENTS-1:0]     events
);

  // =========================================================================
  // Sizes and formats
  // =========================================================================

  localparam int SETS       = 8;
  localparam int WAYS       = 32;
  localparam int SET_W      = 3;
  localparam int WAY_W      = 5;
  localparam int SIG_W      = 15;
  localparam int WORD_A_W   = 11;          // hold word address
  localparam int LISTS      = 3;           // free word lists
  localparam int DQ_DEPTH   = 12;          // descriptors ready for S3
  localparam int QUEUE_ROOM = 10;          // ops that may push before S3 sees a full queue
  localparam int SWEEP_GAP  = 3;           // cycles between sweep ops, 8.5 us a round
  localparam int ROW_W      = 216;         // entry RAM row, six blocks wide
  localparam int EPOCH_W    = 6;           // hold-bound epoch, in quarters of the bound

  typedef enum logic [2:0] {
    K_CPL, K_TOKEN, K_ANSWER, K_SWEEP, K_RCHK, K_SCAN
  } op_kind_t;

  // one op in the completion pipeline
  typedef struct packed {
    op_kind_t              kind;
    op_t                   op;
    result_t               result;
    key_t                  key;
    value_t                value;
    logic [NEXTHOP_W-1:0]  nexthop;
    ingress_t              ingress;
    frame_tag_t            frame_tag;
    logic [7:0]            words;
    logic                  absent;
    logic                  prefix_flag;
    logic [ENTRY_W-1:0]    entry;
    logic [GEN_W-1:0]      gen;
    logic [DESC_W-1:0]     desc;
    logic                  discard;     // K_RCHK: discard walk, K_ANSWER: bad message
    logic [SET_W-1:0]      set;
    logic [SIG_W-1:0]      sig;
  } pipe_op_t;

  typedef struct packed {
    logic [GEN_W-1:0]    gen;
    logic                punted;
    logic                outbound;
    logic                reply_done;
    logic                token;
    logic                sent;
    logic [1:0]          sent_epoch;
    logic                expired;
    logic                discarding;
    logic                free_at_end;
    logic [DESC_W-1:0]   head;
    logic [10:0]         head_info;     // ingress and frame tag of the head frame
    logic [DESC_W-1:0]   tail;
    logic                empty;
  } entry_state_t;

  typedef struct packed {
    key_t                key;
    ingress_t            ingress;
    logic                overload;
  } entry_key_t;

  typedef struct packed {
    entry_state_t        state;
    entry_key_t          key;
  } entry_row_t;

  typedef struct packed {
    value_t              value;
    logic [NEXTHOP_W-1:0] nexthop;
    logic                absent;
  } entry_value_t;

  typedef struct packed {
    logic                valid;
    logic [SIG_W-1:0]    sig;
  } tag_t;

  typedef struct packed {
    key_t                key;
    ingress_t            ingress;
    logic [ENTRY_W-1:0]  entry;
    logic [GEN_W-1:0]    gen;
    logic                overload;
  } message_t;

  // discard walk of an expired entry's list
  typedef struct packed {
    logic [ENTRY_W-1:0]  entry;
    logic [DESC_W-1:0]   head;
    logic [DESC_W-1:0]   tail;
    logic                punted;
  } discard_t;

  // descriptor link: next descriptor of the list and that frame's ingress and tag
  typedef struct packed {
    logic [DESC_W-1:0]   next;
    logic [10:0]         next_info;
  } desc_link_t;

  // Set and signature come from H3 of the key with its halves swapped, so
  // keys that collide in a lookup channel's bucket spread over the sets.
  /* verilator lint_off UNUSEDSIGNAL */
  // set and signature use hash bits 17:0
  function automatic logic [17:0] tracker_hash(key_t key);
    logic [159:0] bits;
    logic [31:0]  hash;
    bits = key;
    hash = h3({bits[79:0], bits[159:80]});
    return hash[17:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // =========================================================================
  // Reset and initialization
  // =========================================================================
  // After reset the tags are cleared, one set a cycle, and every input stays
  // not-ready until that ends.

  logic               init_busy;
  logic [SET_W-1:0]   init_step;
  logic               up;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      init_step <= '0;
    end else if (init_busy) begin
      init_step <= init_step + 1'b1;
      if (init_step == SET_W'(SETS - 1)) init_busy <= 1'b0;
    end
  end

  assign up = !rst && !init_busy;

  // =========================================================================
  // Hold bound clock
  // =========================================================================
  // The epoch advances every quarter of the bound. Quarters are counted in
  // cycles against the bound in cycles, four steps a cycle, so any four
  // quarters in a row span exactly one bound whatever the bound is modulo 4.
  // An entry expires once five quarters have passed since its stamp, so
  // between 1.0 and 1.25 bounds. The epoch is wide enough that the 48
  // quarters of a 1 us bound that can pass between two sweep visits do not
  // wrap it. A zero bound never advances a usable epoch, so it makes every
  // aging entry due.
  //
  // A lowered bound can leave the count at or above the new bound. The
  // quarter in progress then ends at once and the next starts from zero,
  // because carrying the surplus would end one or more further quarters
  // within a few cycles and age every entry by them.

  logic [22:0]        bound_cycles;
  logic [23:0]        quarter_acc, quarter_next;
  logic [EPOCH_W-1:0] epoch;
  logic               bound_zero;

  // 90 cycles a microsecond
  always_ff @(posedge clk) begin
    bound_cycles <= (23'(hold_bound_us) << 6) + (23'(hold_bound_us) << 4)
                    + (23'(hold_bound_us) << 3) + (23'(hold_bound_us) << 1);
    bound_zero   <= hold_bound_us == '0;
  end

  assign quarter_next = quarter_acc + 24'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      quarter_acc <= '0;
      epoch       <= '0;
    end else if (quarter_acc >= {1'b0, bound_cycles}) begin
      quarter_acc <= '0;
      epoch       <= epoch + 1'b1;
    end else if (quarter_next >= {1'b0, bound_cycles}) begin
      quarter_acc <= quarter_next - {1'b0, bound_cycles};
      epoch       <= epoch + 1'b1;
    end else begin
      quarter_acc <= quarter_next;
    end
  end

  // =========================================================================
  // Link epochs and the link-up scan
  // =========================================================================
  // Every link-up advances the epoch. Once the punt class is idle, every
  // entry is visited, and expired outbound entries whose punt was reported
  // in an earlier epoch are freed.

  logic               link_q;
  logic [1:0]         link_epoch;
  logic               scan_wait, scan_run;
  logic [ENTRY_W-1:0] scan_ptr;
  logic               take_scan;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_q     <= 1'b0;
      link_epoch <= '0;
      scan_wait  <= 1'b0;
      scan_run   <= 1'b0;
      scan_ptr   <= '0;
    end else begin
      link_q <= link_up;
      if (link_up && !link_q) begin
        link_epoch <= link_epoch + 1'b1;
        scan_wait  <= 1'b1;
        scan_run   <= 1'b0;
        scan_ptr   <= '0;
      end else if (!link_up) begin
        scan_wait <= 1'b0;
        scan_run  <= 1'b0;
      end else if (scan_wait && punt_idle) begin
        scan_wait <= 1'b0;
        scan_run  <= 1'b1;
      end else if (take_scan) begin
        scan_ptr <= scan_ptr + 1'b1;
        if (scan_ptr == 8'd255) scan_run <= 1'b0;
      end
    end
  end

  // =========================================================================
  // Storage
  // =========================================================================
  // Row {0, e} of the entry RAM holds entry e's state and key, row {1, e} its
  // value. Collision handling is done in logic (value reads are checked for
  // writes in flight, and S2 never reads a row that S3 writes), so the RAMs
  // need no read-during-write emulation.

  (* no_rw_check *) logic [ROW_W-1:0]   entry_mem [2 * ENTRIES];
  (* no_rw_check *) desc_link_t         desc_link [HOLD_DESC];
  (* no_rw_check *) logic [WORD_A_W-1:0] desc_first [HOLD_DESC];
  (* no_rw_check *) logic [143:0]       hold_mem [HOLD_WORDS];

  // Generations start at zero after configuration and survive a reset.
  initial
    for (int i = 0; i < 2 * ENTRIES; i++) entry_mem[i] = '0;

  logic [HOLD_DESC-1:0] arrived;

  // punt-sent reports, taken up by the sweep
  logic [ENTRIES-1:0] sent_flag;
  (* ram_style = "distributed" *) logic [GEN_W-1:0] sent_gen [ENTRIES];

  // Age stamps are kept in LUT RAM, because the entry rows have no room for
  // a 6-bit epoch. They are read at S2 and written one cycle after S3, like
  // the rows.
  (* ram_style = "distributed" *) logic [EPOCH_W-1:0] stamp_mem [ENTRIES];

  always_ff @(posedge clk)
    if (punt_sent_valid) sent_gen[punt_sent_entry] <= punt_sent_gen;

  // =========================================================================
  // Completion input slots
  // =========================================================================

  logic               slot_a_valid, slot_b_valid;
  chan_cpl_t          slot_a, slot_b;
  logic               take_a, take_b, take_cand;
  logic [17:0]        hash_a, hash_b;
  logic               cand_valid, rr_b;
  /* verilator lint_off UNUSEDSIGNAL */
  // the table-message number is not needed here
  chan_cpl_t          cand;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0]        cand_hash;

  assign cpl_a_ready = up && !slot_a_valid;
  assign cpl_b_ready = up && !slot_b_valid;

  // The two slots take turns to fill the candidate, so the pipeline's op
  // choice never muxes two completions.
  always_comb begin
    take_a = 1'b0;
    take_b = 1'b0;
    if (!cand_valid || take_cand) begin
      if (slot_a_valid && (!rr_b || !slot_b_valid)) take_a = 1'b1;
      else if (slot_b_valid)                        take_b = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_a_valid <= 1'b0;
      slot_b_valid <= 1'b0;
      cand_valid   <= 1'b0;
      rr_b         <= 1'b0;
    end else begin
      if (cpl_a_valid && cpl_a_ready) slot_a_valid <= 1'b1;
      else if (take_a)                slot_a_valid <= 1'b0;
      if (cpl_b_valid && cpl_b_ready) slot_b_valid <= 1'b1;
      else if (take_b)                slot_b_valid <= 1'b0;
      if (take_a || take_b) cand_valid <= 1'b1;
      else if (take_cand)   cand_valid <= 1'b0;
      if (take_a) rr_b <= 1'b1;
      if (take_b) rr_b <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_a_valid && cpl_a_ready) slot_a <= cpl_a;
    if (cpl_b_valid && cpl_b_ready) slot_b <= cpl_b;
    if (take_a || take_b) begin
      cand      <= take_b ? slot_b : slot_a;
      cand_hash <= take_b ? hash_b : hash_a;
    end
  end

  assign hash_a = tracker_hash(slot_a.key);
  assign hash_b = tracker_hash(slot_b.key);

  // =========================================================================
  // Op selection
  // =========================================================================
  // Highest first: link-up scan, sweep, release check, token, answer, then
  // the channels in turn. Only lookups push into the decision and request
  // queues, so only they wait for room and for enough ready descriptors,
  // and S3 never stalls. No op waits for the release engine, which waits
  // for the tunnels' copies, because the task queue has a place for every
  // entry. The sweep never waits for room in the output queues.

  logic               s1_valid, s2_valid, r_valid, f_valid, s3_valid;
  pipe_op_t           s1, s2, r_op, f_op, s3;
  logic               s1_go, s1_load;

  logic               token_pending;
  logic [ENTRY_W-1:0] token_entry_q;
  logic [GEN_W-1:0]   token_gen_q;
  logic               answer_pending;
  logic [2:0]         answer_index;
  logic               answer_bad;
  logic [ENTRY_W-1:0] answer_entry_q;
  logic [GEN_W-1:0]   answer_gen_q;
  key_t               answer_key_q;
  logic               rchk_pending;
  logic [ENTRY_W-1:0] rchk_entry;
  logic [DESC_W-1:0]  rchk_desc;
  logic               rchk_discard;
  logic [1:0]         sweep_div;
  logic [ENTRY_W-1:0] sweep_ptr;
  logic               room, desc_enough, reply_gap, discard_room;

  pipe_op_t           q_op;
  logic               q_valid;
  logic               take_rchk, take_token, take_answer, take_sweep;

  // Direct ops (link-up scan, sweep, release check, token, answer) fill a
  // register of their own, highest first, and take precedence over the
  // completion candidate. Both choices are made from registers alone, and
  // chosen ops wait in a two-entry queue that S1's load only pops.
  logic               dcand_valid;
  pipe_op_t           dcand;
  logic               dcand_fill;
  pipe_op_t           dcand_next;
  logic               cand_ok, take_dcand;

  always_comb begin
    take_scan   = 1'b0;
    take_sweep  = 1'b0;
    take_rchk   = 1'b0;
    take_token  = 1'b0;
    take_answer = 1'b0;
    dcand_next  = '0;
    if (up && (!dcand_valid || take_dcand)) begin
      if (scan_run) begin
        take_scan        = 1'b1;
        dcand_next.kind  = K_SCAN;
        dcand_next.entry = {scan_ptr[2:0], scan_ptr[7:3]};
      end else if (sweep_div == 2'(SWEEP_GAP - 1) && discard_room) begin
        take_sweep       = 1'b1;
        dcand_next.kind  = K_SWEEP;
        dcand_next.entry = {sweep_ptr[2:0], sweep_ptr[7:3]};
      end else if (rchk_pending) begin
        take_rchk          = 1'b1;
        dcand_next.kind    = K_RCHK;
        dcand_next.entry   = rchk_entry;
        dcand_next.desc    = rchk_desc;
        dcand_next.discard = rchk_discard;
      end else if (token_pending) begin
        take_token       = 1'b1;
        dcand_next.kind  = K_TOKEN;
        dcand_next.entry = token_entry_q;
        dcand_next.gen   = token_gen_q;
      end else if (answer_pending) begin
        take_answer        = 1'b1;
        dcand_next.kind    = K_ANSWER;
        dcand_next.entry   = answer_entry_q;
        dcand_next.gen     = answer_gen_q;
        dcand_next.key     = answer_key_q;
        dcand_next.discard = answer_bad;
      end
    end
    dcand_next.set = dcand_next.entry[7:5];
    dcand_fill = take_scan | take_sweep | take_rchk | take_token | take_answer;
  end

  always_ff @(posedge clk) begin
    if (rst)             dcand_valid <= 1'b0;
    else if (dcand_fill) dcand_valid <= 1'b1;
    else if (take_dcand) dcand_valid <= 1'b0;

    // loaded whenever the register is free, so the choice stays off the enable
    if (!dcand_valid || take_dcand) dcand <= dcand_next;
  end

  assign cand_ok = cand_valid && (cand.op != OP_LOOKUP || (room && desc_enough));

  always_comb begin
    q_op           = '0;
    q_op.kind      = K_CPL;
    q_op.op        = cand.op;
    q_op.result    = cand.result;
    q_op.key       = cand.key;
    q_op.value     = cand.value;
    q_op.nexthop   = cand.nexthop;
    q_op.ingress   = cand.ingress;
    q_op.frame_tag = cand.frame_tag;
    q_op.words     = cand.frame_words;
    q_op.absent    = cand.reply.absent;
    q_op.prefix_flag = cand.prefix_flag;
    q_op.entry     = cand.entry;
    q_op.gen       = cand.gen;
    // replies name their entry, lookups and updates hash
    if (cand.op != OP_REFILL) begin
      q_op.set = cand_hash[2:0];
      q_op.sig = cand_hash[17:3];
    end else begin
      q_op.set = cand.entry[7:5];
    end
    if (dcand_valid) q_op = dcand;
  end

  pipe_op_t           q_slot0, q_slot1;
  logic [1:0]         q_count;
  logic               q_rd, q_wr, q_push, q_pop;

  assign q_valid    = dcand_valid || cand_ok;
  assign q_push     = q_valid && q_count != 2'd2;
  assign q_pop      = s1_load && q_count != 2'd0;
  assign take_dcand = q_push && dcand_valid;
  assign take_cand  = q_push && !dcand_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      q_count <= '0;
      q_rd    <= 1'b0;
      q_wr    <= 1'b0;
    end else begin
      q_count <= q_count + 2'(q_push) - 2'(q_pop);
      if (q_push) q_wr <= !q_wr;
      if (q_pop)  q_rd <= !q_rd;
    end
    if (q_push && !q_wr) q_slot0 <= q_op;
    if (q_push && q_wr)  q_slot1 <= q_op;
  end

  // =========================================================================
  // S1: tag read, T: way choice
  // =========================================================================
  // S1 waits while T, S2, R, F, S3 or the tag write holds an op of its own
  // set, because S3 writes the tags and entry rows that S1 and S2 read. No other bypass
  // exists. S1 also holds its op for one cycle behind a reply, whose value
  // row is written in the empty S3 cycle that follows, and while the release
  // engine takes the entry RAM's read port. S1 reads the tags of the set and
  // registers their signature compares into T, which makes the way choice.

  logic [ENTRY_W-1:0] s3_entry;
  logic               tag_we;
  tag_t               tag_wdata;
  tag_t               tag_read [WAYS];
  logic [SET_W-1:0]   tag_raddr;
  logic [SIG_W-1:0]   tag_rsig;
  logic [WAYS-1:0]    t_sig_hit, t_used;
  logic [WAY_W-1:0]   t_hit_way, t_free_way;
  logic               t_hit, t_any_free;
  logic               s3_replay, f_replay, f_may_replay, s1_refill;
  logic               t_direct;
  logic               value_slot;
  logic               t_valid;
  pipe_op_t           t_op;
  logic               tag_write;
  logic [ENTRY_W-1:0] tag_write_entry;
  tag_t               tag_write_data;

  // The tags are written one cycle after S3 (W), from registers, and the set
  // of that op stays busy for the cycle.
  always_ff @(posedge clk) begin
    tag_write       <= !rst && s3_valid && tag_we;
    tag_write_entry <= s3_entry;
    tag_write_data  <= tag_wdata;
  end

  // one tag RAM a way, cleared at initialization and written at S3
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    tag_t way_mem [SETS];

    always_ff @(posedge clk) begin
      if (init_busy) begin
        way_mem[init_step] <= '0;
      end else if (tag_write && tag_write_entry[4:0] == 5'(w)) begin
        way_mem[tag_write_entry[7:5]] <= tag_write_data;
      end
    end

    // S3 of the same cycle never writes this set, because of the interlock
    assign tag_read[w] = way_mem[tag_raddr];
  end

  // A replayed op reads its tags again and skips the ways up to the one
  // whose key it has just compared.
  assign tag_raddr = s3_replay ? s3.set : s1.set;
  assign tag_rsig  = s3_replay ? s3.sig : s1.sig;

  always_ff @(posedge clk)
    for (int w = 0; w < WAYS; w++) begin
      t_used[w]    <= tag_read[w].valid;
      t_sig_hit[w] <= tag_read[w].valid && tag_read[w].sig == tag_rsig
                      && (!s3_replay || WAY_W'(w) > s3_entry[4:0]);
    end

  // lowest set bit, in groups of four to keep the choice shallow
  function automatic logic [WAY_W-1:0] lowest_way(logic [WAYS-1:0] ways);
    logic [7:0] group_any;
    logic [1:0] group_low [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |ways[4*g +: 4];
      group_low[g] = ways[4*g] ? 2'd0 : ways[4*g+1] ? 2'd1 : ways[4*g+2] ? 2'd2 : 2'd3;
    end
    group = '0;
    for (int g = 7; g >= 0; g--)
      if (group_any[g]) group = 3'(g);
    return {group, group_low[group]};
  endfunction

  always_comb begin
    t_direct   = t_op.kind != K_CPL || t_op.op == OP_REFILL;
    t_hit_way  = lowest_way(t_sig_hit);
    t_free_way = lowest_way(~t_used);
    t_any_free = !(&t_used);
    t_hit      = t_direct ? t_used[t_op.entry[4:0]] : |t_sig_hit;
  end

  // sets held by T, S2, R, F, S3 and the tag write, kept one cycle ahead
  logic [SETS-1:0]    set_busy;

  // A replay takes T from S1. A reply waits while F holds an op that may
  // replay, so that no replay fills the empty cycle behind the reply.
  assign s1_refill = s1.kind == K_CPL && s1.op == OP_REFILL;
  assign s1_go     = s1_valid && !value_slot && !reply_gap && !set_busy[s1.set] && !s3_replay
                     && !(f_may_replay && s1_refill);
  assign s1_load   = !s1_valid || s1_go;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && s3_replay && reply_gap)
      $error("miss_tracker: a replay took the empty cycle behind a reply");
`endif

  always_ff @(posedge clk) begin
    if (rst) begin
      set_busy <= '0;
    end else begin
      set_busy <= '0;
      if (s1_go)    set_busy[s1.set]   <= 1'b1;
      if (t_valid)  set_busy[t_op.set] <= 1'b1;
      if (s2_valid) set_busy[s2.set]   <= 1'b1;
      if (r_valid)  set_busy[r_op.set] <= 1'b1;
      if (f_valid)  set_busy[f_op.set] <= 1'b1;
      if (s3_valid || s3_replay) set_busy[s3.set] <= 1'b1;
    end
  end

  logic               s2_hit, s2_any_free;
  logic [WAY_W-1:0]   s2_way;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      t_valid  <= 1'b0;
      s2_valid <= 1'b0;
      r_valid  <= 1'b0;
      f_valid  <= 1'b0;
      s3_valid <= 1'b0;
      s3_replay <= 1'b0;
    end else begin
      if (s1_load) s1_valid <= q_count != 2'd0;
      t_valid  <= s1_go || s3_replay;
      s2_valid <= t_valid;
      r_valid  <= s2_valid;
      f_valid  <= r_valid;
      s3_valid  <= f_valid && !f_replay;
      s3_replay <= f_valid && f_replay;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_load) s1 <= q_rd ? q_slot1 : q_slot0;
    t_op        <= s3_replay ? s3 : s1;
    s2          <= t_op;
    s2_hit      <= t_hit;
    s2_any_free <= t_any_free;
    if (t_direct)   s2_way <= t_op.entry[4:0];
    else if (t_hit) s2_way <= t_hit_way;
    else            s2_way <= t_free_way;
    r_op <= s2;
    f_op <= r_op;
    s3   <= f_op;
  end

  // =========================================================================
  // S2, R and F: entry RAM read
  // =========================================================================
  // S2 addresses the RAM, R is the RAM's own output register, and F copies
  // it into fabric registers, because the RAM's clock-to-output delay
  // (4.26 ns) leaves no room for logic behind it. The key compare and the
  // report match are made in F and registered into S3.

  logic [ENTRY_W-1:0] s2_entry, r_entry, f_entry;
  logic               r_hit, r_any_free, f_hit, f_any_free, s3_hit, s3_any_free;
  logic               r_sent, f_sent;
  logic [GEN_W-1:0]   r_sent_gen, f_sent_gen;
  logic [EPOCH_W-1:0] r_stamp, f_stamp;
  logic [ROW_W-1:0]   ram_q;
  /* verilator lint_off UNUSEDSIGNAL */
  // the top bits of a row are spare
  logic [ROW_W-1:0]   f_row_bits;
  /* verilator lint_on UNUSEDSIGNAL */
  entry_row_t         f_row, s3_row;
  entry_state_t       s3_state;
  entry_key_t         s3_key;
  logic               s3_key_match, s3_gen_match, s3_report, s3_age_due, s3_query_due;
  logic               s3_fit_plus, s3_fit_minus, reserved_last;
  logic [11:0]        avail_plus, avail_minus;
  logic               rel_value_read, rel_row_read;
  logic [ENTRY_W-1:0] rel_value_entry;
  logic [8:0]         entry_raddr;

  assign s2_entry    = {s2.set, s2_way};
  assign entry_raddr = rel_value_read || rel_row_read ? {rel_value_read, rel_value_entry}
                                                      : {1'b0, s2_entry};

  always_ff @(posedge clk)
    ram_q <= entry_mem[entry_raddr];

  assign f_row = entry_row_t'(f_row_bits[$bits(entry_row_t)-1:0]);

  always_ff @(posedge clk) begin
    r_entry    <= s2_entry;
    r_hit      <= s2_hit;
    r_any_free <= s2_any_free;
    r_sent     <= sent_flag[s2_entry];
    r_sent_gen <= sent_gen[s2_entry];
    r_stamp    <= stamp_mem[s2_entry];

    f_row_bits <= ram_q;
    f_entry    <= r_entry;
    f_hit      <= r_hit;
    f_may_replay <= r_valid && r_hit && r_op.kind == K_CPL && r_op.op != OP_REFILL;
    f_any_free <= r_any_free;
    f_sent     <= r_sent;
    f_sent_gen <= r_sent_gen;
    f_stamp    <= r_stamp;

    s3_row       <= f_row;
    s3_entry     <= f_entry;
    s3_hit       <= f_hit;
    s3_any_free  <= f_any_free;
    s3_key_match <= f_row.key.key == f_op.key;
    s3_gen_match <= f_row.state.gen == f_op.gen;
    s3_report    <= f_sent && f_sent_gen == f_row.state.gen;
    s3_age_due   <= bound_zero || EPOCH_W'(epoch - f_stamp) >= EPOCH_W'(5);
    s3_fit_plus  <= avail_plus >= 12'(f_op.words);
    s3_fit_minus <= avail_minus >= 12'(f_op.words);
    s3_query_due <= bound_zero || EPOCH_W'(epoch - f_stamp) >= EPOCH_W'(4);
  end

  assign s3_state = s3_row.state;
  assign s3_key   = s3_row.key;

  // The signature only picks the row to read. A hit on another key's row
  // sends the op through T again (S3 replay) instead of deciding, so a key
  // whose signature clashes still finds its own entry or a free way.
  assign f_replay = f_may_replay && f_row.key.key != f_op.key;

  // =========================================================================
  // S3: decide and write
  // =========================================================================

  logic               dec_push, req_push, query_push, task_push, discard_push, query_fits;
  decision_t          dec_data;
  message_t           msg_data;
  logic [ENTRY_W-1:0] task_data;
  discard_t           discard_data;
  logic               row_we, value_we, value_later, link_we, stamp_we;
  logic [EPOCH_W-1:0] next_stamp;
  entry_row_t         row_wdata;
  entry_value_t       value_wdata;
  logic               desc_pop, reserve, sent_clear;
  logic               rchk_more;
  logic [EVENTS-1:0]  s3_events;
  logic [11:0]        avail_words;
  logic [DESC_W-1:0]  dq_head;
  logic               dq_any;
  logic [4:0]         dec_free, req_free, query_free;
  logic [8:0]         task_free;

  logic               live_match, hold_ok, ready_now, lookup_op, update_op, free_now;
  entry_state_t       next_state;
  logic [10:0]        s3_info;

  assign s3_info = {s3.ingress, s3.frame_tag};

  always_comb begin
    dec_push    = 1'b0;
    req_push    = 1'b0;
    query_push  = 1'b0;
    task_push   = 1'b0;
    discard_push = 1'b0;
    row_we      = 1'b0;
    tag_we      = 1'b0;
    value_we    = 1'b0;
    value_later = 1'b0;
    link_we     = 1'b0;
    stamp_we    = 1'b0;
    next_stamp  = epoch;
    desc_pop    = 1'b0;
    reserve     = 1'b0;
    sent_clear  = 1'b0;
    rchk_more   = 1'b0;
    free_now    = 1'b0;
    ready_now   = 1'b0;
    s3_events   = '0;
    next_state  = s3_state;
    row_wdata   = s3_row;
    tag_wdata   = '0;

    value_wdata         = '0;
    value_wdata.value   = s3.value;
    value_wdata.nexthop = s3.nexthop;

    dec_data           = '0;
    dec_data.ingress   = s3.ingress;
    dec_data.frame_tag = s3.frame_tag;
    dec_data.key       = s3.key;
    dec_data.value     = s3.value;
    dec_data.nexthop   = s3.nexthop;

    msg_data           = '0;
    msg_data.key       = s3.key;
    msg_data.ingress   = s3.ingress;
    msg_data.entry     = s3_entry;

    task_data           = s3_entry;

    discard_data        = '0;
    discard_data.entry  = s3_entry;
    discard_data.head   = s3_state.head;
    discard_data.tail   = s3_state.tail;
    discard_data.punted = s3_state.punted;

    live_match = s3_hit && s3_key_match;
    hold_ok    = dq_any && (reserved_last ? s3_fit_minus : s3_fit_plus);
    lookup_op  = s3.op == OP_LOOKUP;
    update_op  = s3.op == OP_INSERT || s3.op == OP_DELETE;

    if (s3_valid) begin
      unique case (s3.kind)

        // -------------------------------------------------------------------
        // Completions
        // -------------------------------------------------------------------
        K_CPL: begin
          if (lookup_op) begin
            dec_push = 1'b1;
            if (live_match) begin
              if (s3_state.expired || s3_state.discarding) begin
                dec_data.action = ACT_DROP;
                dec_data.reason = DROP_EXPIRED;
                s3_events[6] = 1'b1;
              end else if (!hold_ok) begin
                dec_data.action = ACT_DROP;
                dec_data.reason = DROP_LIST_FULL;
                s3_events[3] = 1'b1;
              end else begin
                dec_data.action  = ACT_HOLD;
                dec_data.desc    = dq_head;
                desc_pop         = 1'b1;
                reserve          = 1'b1;
                row_we           = 1'b1;
                next_state.tail  = dq_head;
                next_state.empty = 1'b0;
                if (s3_state.empty) begin
                  next_state.head      = dq_head;
                  next_state.head_info = s3_info;
                end else begin
                  link_we = 1'b1;
                end
                s3_events[2] = 1'b1;
              end
            end else if (s3.result == RES_HIT) begin
              dec_data.action = ACT_FORWARD;
            end else if (s3.result == RES_PREFIX) begin
              dec_data.action = ACT_PREFIX;
            end else if (!link_up) begin
              dec_data.action = ACT_DROP;
              dec_data.reason = DROP_LINK_DOWN;
              s3_events[5] = 1'b1;
            end else if (!s3_any_free) begin
              dec_data.action = ACT_DROP;
              dec_data.reason = DROP_NO_ENTRY;
              s3_events[4]  = 1'b1;
            end else begin
              // allocation
              tag_we          = 1'b1;
              tag_wdata.valid = 1'b1;
              tag_wdata.sig   = s3.sig;
              row_we          = 1'b1;
              sent_clear      = 1'b1;
              next_state       = '0;
              next_state.gen   = s3_state.gen + 1'b1;
              stamp_we         = 1'b1;
              next_state.empty = 1'b1;
              row_wdata.key.key      = s3.key;
              row_wdata.key.ingress  = s3.ingress;
              row_wdata.key.overload = s3.result == RES_OVERLOAD;
              dec_data.entry  = s3_entry;
              dec_data.gen    = next_state.gen;
              msg_data.gen    = next_state.gen;
              if (s3.result == RES_HOST && hold_ok) begin
                dec_data.action      = ACT_HOLD;
                dec_data.desc        = dq_head;
                desc_pop             = 1'b1;
                reserve              = 1'b1;
                next_state.head      = dq_head;
                next_state.head_info = s3_info;
                next_state.tail      = dq_head;
                next_state.empty     = 1'b0;
                req_push             = 1'b1;
                s3_events[0]         = 1'b1;
              end else begin
                dec_data.action   = ACT_PUNT;
                dec_data.value    = '0;
                dec_data.nexthop  = '0;
                dec_data.overload = s3.result == RES_OVERLOAD;
                next_state.punted   = 1'b1;
                next_state.outbound = s3.ingress == INGRESS_HOST;
                s3_events[1]      = 1'b1;
              end
            end
          end else if (s3.op == OP_REFILL) begin
            if (live_match && s3_gen_match && !s3_state.reply_done
                && !(s3_state.expired && !s3_state.punted)) begin
              row_we      = 1'b1;
              value_later = 1'b1;
              next_state.reply_done = 1'b1;
              value_wdata.absent    = s3.absent || s3.prefix_flag;
              s3_events[7] = 1'b1;
              if (s3_state.expired)
                free_now = !s3_state.outbound || s3_state.token;
              else
                ready_now = !s3_state.punted || !s3_state.outbound || s3_state.token;
            end else begin
              s3_events[8] = 1'b1;
            end
          end else if (update_op && live_match) begin
            // whatever the result, because the host's table holds the change
            value_we = 1'b1;
            value_wdata.absent = s3.op == OP_DELETE || s3.prefix_flag;
            s3_events[14] = 1'b1;
          end
        end

        // -------------------------------------------------------------------
        // Returned punt and punt answer
        // -------------------------------------------------------------------
        K_TOKEN: begin
          if (s3_hit && s3_gen_match && s3_state.punted && s3_state.outbound
              && !s3_state.token) begin
            row_we = 1'b1;
            next_state.token = 1'b1;
            if (s3_state.expired) free_now  = s3_state.reply_done;
            else                  ready_now = s3_state.reply_done;
          end else begin
            s3_events[9] = 1'b1;
          end
        end

        K_ANSWER: begin
          if (s3_hit && s3_gen_match && s3_key_match && s3_state.expired && !s3.discard)
            free_now = 1'b1;
          else
            s3_events[10] = 1'b1;
        end

        // -------------------------------------------------------------------
        // Hold bound
        // -------------------------------------------------------------------
        // An entry that is releasing does not age. A punted entry starts to
        // age when the sweep finds its punt-sent report.
        K_SWEEP: begin
          if (s3_hit && !s3_state.discarding
              && !(s3_state.reply_done && (!s3_state.punted || !s3_state.outbound || s3_state.token))) begin
            if (s3_state.punted && !s3_state.sent) begin
              if (s3_report) begin
                row_we = 1'b1;
                next_state.sent       = 1'b1;
                next_state.sent_epoch = link_epoch;
                stamp_we              = 1'b1;
              end
            end else if (!s3_state.expired && s3_age_due) begin
              row_we = 1'b1;
              next_state.expired = 1'b1;
              stamp_we           = 1'b1;
              // An entry without a punt is freed at once, and the release
              // engine walks its list alone, from head to tail.
              discard_push          = !s3_state.empty;
              next_state.discarding = !s3_state.empty && s3_state.punted;
              free_now              = !s3_state.punted;
              // A query that finds its queue full is owed, and the stamp is
              // set back so that the next visit sends it.
              if (s3_state.punted && query_fits) begin
                query_push = 1'b1;
                s3_events[12] = 1'b1;
              end else if (s3_state.punted) begin
                next_stamp = epoch - EPOCH_W'(4);
              end
            end else if (s3_state.expired && s3_state.punted && s3_query_due && query_fits) begin
              stamp_we = 1'b1;
              query_push = 1'b1;
              s3_events[12] = 1'b1;
            end
          end
          msg_data.key      = s3_key.key;
          msg_data.ingress  = s3_key.ingress;
          msg_data.gen      = s3_state.gen;
          msg_data.overload = s3_key.overload;
        end

        // -------------------------------------------------------------------
        // End of a released or discarded frame
        // -------------------------------------------------------------------
        K_RCHK: begin
          if (s3_state.tail != s3.desc) begin
            rchk_more = 1'b1;
          end else if (!s3.discard || !s3_state.punted || s3_state.free_at_end) begin
            tag_we = 1'b1;
            s3_events[13] = 1'b1;
          end else begin
            row_we = 1'b1;
            next_state.empty      = 1'b1;
            next_state.discarding = 1'b0;
          end
        end

        // -------------------------------------------------------------------
        // Link-up
        // -------------------------------------------------------------------
        K_SCAN: begin
          if (s3_hit && s3_state.expired && s3_state.punted && s3_state.outbound
              && s3_state.sent && s3_state.sent_epoch != link_epoch) begin
            free_now = 1'b1;
            s3_events[17] = 1'b1;
          end
        end

        default: ;
      endcase

      // An expired entry is freed at once, or by its discard walk when that
      // is still running.
      if (free_now) begin
        if (s3_state.discarding) begin
          row_we = 1'b1;
          next_state.free_at_end = 1'b1;
        end else begin
          row_we = 1'b0;
          tag_we = 1'b1;
          s3_events[13] = 1'b1;
        end
      end

      // an entry whose reply and token are in frees or starts its release
      if (ready_now) begin
        if (s3_state.empty) begin
          row_we = 1'b0;
          tag_we = 1'b1;
          s3_events[13] = 1'b1;
        end else begin
          task_push = 1'b1;
        end
      end
    end

    row_wdata.state = next_state;
  end

  // The value row of a reply is written in the empty cycle that follows it.
  logic               vbuf_valid;
  logic [ENTRY_W-1:0] vbuf_entry;
  entry_value_t       vbuf_value;
  logic               value_write;
  logic [ENTRY_W-1:0] value_write_entry;

  always_ff @(posedge clk) begin
    if (rst) vbuf_valid <= 1'b0;
    else     vbuf_valid <= s3_valid && value_later;
    vbuf_entry <= s3_entry;
    vbuf_value <= value_wdata;
  end

  logic               entry_we;
  logic [8:0]         entry_waddr;
  logic [ROW_W-1:0]   entry_wdata;

  always_comb begin
    entry_we    = vbuf_valid || (s3_valid && (value_we || row_we));
    entry_waddr = {1'b0, s3_entry};
    entry_wdata = ROW_W'(row_wdata);
    if (vbuf_valid) begin
      entry_waddr = {1'b1, vbuf_entry};
      entry_wdata = ROW_W'(vbuf_value);
    end else if (value_we) begin
      entry_waddr = {1'b1, s3_entry};
      entry_wdata = ROW_W'(value_wdata);
    end
  end

  // The entry RAM is written one cycle after S3, from registers. The set
  // interlock covers that cycle, and the release engine checks its value
  // reads against these writes.
  logic               entry_write;
  logic [8:0]         entry_write_addr;
  logic [ROW_W-1:0]   entry_write_data;

  always_ff @(posedge clk) begin
    entry_write      <= !rst && entry_we;
    entry_write_addr <= entry_waddr;
    entry_write_data <= entry_wdata;
  end

  always_ff @(posedge clk)
    if (entry_write) entry_mem[entry_write_addr] <= entry_write_data;

  assign value_write       = entry_write && entry_write_addr[8];
  assign value_write_entry = entry_write_addr[7:0];

  // age stamp write
  logic               stamp_write;
  logic [ENTRY_W-1:0] stamp_write_entry;
  logic [EPOCH_W-1:0] stamp_write_data;

  always_ff @(posedge clk) begin
    stamp_write       <= !rst && s3_valid && stamp_we;
    stamp_write_entry <= s3_entry;
    stamp_write_data  <= next_stamp;
  end

  always_ff @(posedge clk)
    if (stamp_write) stamp_mem[stamp_write_entry] <= stamp_write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_flag <= '0;
    end else begin
      if (punt_sent_valid) sent_flag[punt_sent_entry] <= 1'b1;
      if (s3_valid && sent_clear) sent_flag[s3_entry] <= 1'b0;
    end
  end

  // =========================================================================
  // Pending direct ops
  // =========================================================================

  logic               rel_rchk_req;
  logic [ENTRY_W-1:0] rel_entry;
  logic [DESC_W-1:0]  rel_desc;
  logic               rel_discard;
  logic               answer_header_ok;

  assign token_ready  = up && !token_pending;
  assign answer_ready = up && !answer_pending;

  // a PUNT_ANSWER is a header and an entry block of three words
  assign answer_header_ok = answer_word.data[127:120] == MSG_PUNT_ANSWER
                            && answer_word.data[119:104] == 16'd48;

  always_ff @(posedge clk) begin
    if (token_valid && token_ready) begin
      token_pending <= 1'b1;
      token_entry_q <= token_entry;
      token_gen_q   <= token_gen;
    end else if (take_token) begin
      token_pending <= 1'b0;
    end

    // words past the fourth, or a last word before it, spoil the message
    if (answer_valid && answer_ready) begin
      unique case (answer_index)
        3'd0: begin
          answer_entry_q <= answer_word.data[103:96];
          answer_gen_q   <= answer_word.data[95:88];
        end
        3'd1: answer_key_q[159:32] <= answer_word.data;
        3'd2: answer_key_q[31:0]   <= answer_word.data[127:96];
        default: ;
      endcase
      if (answer_index == 3'd0) answer_bad <= !answer_header_ok;
      if (answer_word.last) begin
        answer_pending <= 1'b1;
        answer_index   <= '0;
        if (answer_index != 3'd3) answer_bad <= 1'b1;
      end else if (answer_index != 3'd4) begin
        answer_index <= answer_index + 1'b1;
      end
    end else if (take_answer) begin
      answer_pending <= 1'b0;
    end

    if (rel_rchk_req) begin
      rchk_pending <= 1'b1;
      rchk_entry   <= rel_entry;
      rchk_desc    <= rel_desc;
      rchk_discard <= rel_discard;
    end else if (take_rchk) begin
      rchk_pending <= 1'b0;
    end

    if (take_sweep) begin
      sweep_div <= '0;
      sweep_ptr <= sweep_ptr + 1'b1;
    end else if (up && sweep_div != 2'(SWEEP_GAP - 1)) begin
      sweep_div <= sweep_div + 1'b1;
    end

    // reset last, so the data fields take no reset
    if (rst) begin
      token_pending  <= 1'b0;
      answer_pending <= 1'b0;
      answer_index   <= '0;
      answer_bad     <= 1'b0;
      rchk_pending   <= 1'b0;
      sweep_div      <= '0;
      sweep_ptr      <= '0;
    end
  end

  // =========================================================================
  // Output queues
  // =========================================================================

  logic               dec_any, req_any, query_any, task_any, discard_any;
  message_t           req_head, query_head;
  logic [ENTRY_W-1:0] task_head;
  discard_t           discard_head;
  logic               req_pop, query_pop, task_pop, discard_pop;
  logic [8:0]         discard_free;

  mt_fifo #(.WIDTH($bits(decision_t)), .DEPTH(16)) u_dec_fifo (
    .clk, .rst,
    .push(s3_valid && dec_push), .push_data(dec_data),
    .pop(dec_valid && dec_ready), .not_empty(dec_any), .head(dec),
    .free(dec_free));

  mt_fifo #(.WIDTH($bits(message_t)), .DEPTH(16)) u_req_fifo (
    .clk, .rst,
    .push(s3_valid && req_push), .push_data(msg_data),
    .pop(req_pop), .not_empty(req_any), .head(req_head),
    .free(req_free));

  mt_fifo #(.WIDTH($bits(message_t)), .DEPTH(16)) u_query_fifo (
    .clk, .rst,
    .push(s3_valid && query_push), .push_data(msg_data),
    .pop(query_pop), .not_empty(query_any), .head(query_head),
    .free(query_free));

  // A task names only its entry, and an entry pushes at most one task
  // before its release frees it, so a place per entry never fills. The
  // release engine reads the head and key from the entry row.
  mt_fifo #(.WIDTH(ENTRY_W), .DEPTH(ENTRIES)) u_task_fifo (
    .clk, .rst,
    .push(s3_valid && task_push), .push_data(task_data),
    .pop(task_pop), .not_empty(task_any), .head(task_head),
    .free(task_free));

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && s3_valid && task_push && task_free == '0)
      $error("miss_tracker: a release task found its queue full");
`endif

  // Every discard holds at least one descriptor until its walk, so the queue
  // fills only when more than 246 lists wait for their walk, and only then
  // does the sweep wait. The queue is kept in LUT RAM, because the unit's 24
  // blocks are all used.
  mt_fifo #(.WIDTH($bits(discard_t)), .DEPTH(ENTRIES)) u_discard_fifo (
    .clk, .rst,
    .push(s3_valid && discard_push), .push_data(discard_data),
    .pop(discard_pop), .not_empty(discard_any), .head(discard_head),
    .free(discard_free));

  // Outputs are offered from registers, so they are held off in the first
  // cycle of a reset, before the queues have been cleared.
  assign dec_valid = dec_any && !rst;

  // Room counts every lookup that can still push before S3, so the queues
  // never overflow and S3 never waits. Only the sweep pushes queries, and
  // S3 checks the query queue itself.
  always_ff @(posedge clk)
    if (rst) room <= 1'b0;
    else     room <= dec_free >= 5'(QUEUE_ROOM) && req_free >= 5'(QUEUE_ROOM);

  assign query_fits = query_free != '0;

  always_ff @(posedge clk)
    if (rst) discard_room <= 1'b0;
    else     discard_room <= discard_free >= 9'(QUEUE_ROOM);

  always_ff @(posedge clk)
    if (rst) reply_gap <= 1'b0;
    else     reply_gap <= s1_go && s1.kind == K_CPL && s1.op == OP_REFILL;

  // =========================================================================
  // REQUEST and PUNT_QUERY messages
  // =========================================================================
  // Header word, then the 48-byte entry block with the key only.

  function automatic fword_t message_word(msg_type_t kind, message_t m, logic [1:0] index);
    hdr_request_t header;
    fword_t       word;
    logic [383:0] block;
    header          = '0;
    header.kind     = kind;
    header.length   = 16'd48;
    header.ingress  = m.ingress;
    header.entry    = m.entry;
    header.gen      = m.gen;
    header.overload = m.overload;
    block           = {m.key, 224'd0};
    word            = '0;
    unique case (index)
      2'd0: word.data = header;
      2'd1: word.data = block[383:256];
      2'd2: word.data = block[255:128];
      default: begin
        word.data = block[127:0];
        word.last = 1'b1;
      end
    endcase
    return word;
  endfunction

  logic [1:0]         req_index, query_index;

  assign request_valid = req_any && !rst;
  assign request_word  = message_word(MSG_REQUEST, req_head, req_index);
  assign req_pop       = request_valid && request_ready && req_index == 2'd3;
  assign query_valid   = query_any && !rst;
  assign query_word    = message_word(MSG_PUNT_QUERY, query_head, query_index);
  assign query_pop     = query_valid && query_ready && query_index == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_index   <= '0;
      query_index <= '0;
    end else begin
      if (request_valid && request_ready) req_index <= req_index + 1'b1;
      if (query_valid && query_ready)     query_index <= query_index + 1'b1;
    end
  end

  // =========================================================================
  // Free descriptors
  // =========================================================================
  // Descriptors never used since reset are handed out in order. Freed ones
  // go straight to the ready queue, or onto a list linked through desc_link
  // that is followed one read at a time. S3 takes the queue head.

  logic [DESC_W-1:0]  dq [DQ_DEPTH];
  logic [3:0]         dq_count;
  logic [9:0]         desc_virgin;
  logic [DESC_W-1:0]  dlist_head;
  logic [9:0]         dlist_count;
  logic               chase_busy, chase_wait;
  logic               dfree_valid;
  logic [DESC_W-1:0]  dfree_desc;
  logic               dq_push, dq_pop;
  logic [DESC_W-1:0]  dq_push_data;
  logic               chase_start, dfree_to_queue, dfree_to_list, virgin_push;
  logic               desc_read_release;
  logic [DESC_W-1:0]  desc_raddr;
  desc_link_t         desc_q, desc_f;
  logic [10:0]        dq_outside;

  assign dq_any  = dq_count != 0;
  assign dq_head = dq[0];
  assign dq_pop  = s3_valid && desc_pop;

  // Up to nine admitted ops can still take a descriptor, so a lookup is
  // admitted while ten are ready or every free one is.
  assign dq_outside = 11'(dlist_count) + 11'(10'(HOLD_DESC) - desc_virgin)
                      + 11'(chase_busy) + 11'(dfree_valid);

  always_ff @(posedge clk)
    if (rst) desc_enough <= 1'b0;
    else     desc_enough <= dq_count >= 4'(QUEUE_ROOM) || dq_outside == '0;

  // One push a cycle: a chased descriptor, else a freed one, else an unused
  // one. While a chase is in flight nothing else is pushed, so its result
  // always finds room.
  assign dfree_to_queue = dfree_valid && !chase_busy && dq_count < 4'(DQ_DEPTH);
  assign dfree_to_list  = dfree_valid && !dfree_to_queue && !chase_busy && !(s3_valid && link_we);
  assign virgin_push    = desc_virgin != 10'(HOLD_DESC) && !chase_busy && !dfree_valid
                          && dq_count < 4'(DQ_DEPTH);
  assign chase_start    = !chase_busy && !dfree_valid && !desc_read_release && dlist_count != '0
                          && desc_virgin == 10'(HOLD_DESC) && dq_count < 4'(DQ_DEPTH - 1);

  always_comb begin
    dq_push      = 1'b1;
    dq_push_data = desc_virgin[DESC_W-1:0];
    if (chase_wait)          dq_push_data = dlist_head;
    else if (dfree_to_queue) dq_push_data = dfree_desc;
    else if (!virgin_push)   dq_push      = 1'b0;
  end

  // desc_link read port: the release engine first, then the chase
  assign desc_raddr = desc_read_release ? rel_desc : dlist_head;

  always_ff @(posedge clk)
    desc_q <= desc_link[desc_raddr];

  // one write port: S3 appends, otherwise a freed descriptor joins the list
  always_ff @(posedge clk) begin
    if (s3_valid && link_we)
      desc_link[s3_state.tail] <= '{next: dq_head, next_info: s3_info};
    else if (dfree_to_list)
      desc_link[dfree_desc] <= '{next: dlist_head, next_info: '0};
  end

  always_ff @(posedge clk) begin
    desc_f <= desc_q;
    if (dq_pop) for (int i = 0; i < DQ_DEPTH - 1; i++) dq[i] <= dq[i + 1];
    if (dq_push) dq[dq_count - 4'(dq_pop)] <= dq_push_data;
    dq_count <= dq_count + 4'(dq_push) - 4'(dq_pop);
    if (virgin_push && !chase_wait && !dfree_to_queue) desc_virgin <= desc_virgin + 1'b1;

    // a chase reads the list head, which joins the queue two cycles later
    if (chase_start) chase_busy <= 1'b1;
    chase_wait <= chase_busy && !chase_wait;
    if (chase_wait) begin
      chase_busy  <= 1'b0;
      dlist_head  <= desc_f.next;
      dlist_count <= dlist_count - 1'b1;
    end

    if (dfree_to_list) begin
      dlist_head  <= dfree_desc;
      dlist_count <= dlist_count + 1'b1;
    end

    // reset last, so the data fields take no reset
    if (rst) begin
      dq_count    <= '0;
      desc_virgin <= '0;
      dlist_count <= '0;
      chase_busy  <= 1'b0;
      chase_wait  <= 1'b0;
    end
  end

  // =========================================================================
  // Hold buffer writes
  // =========================================================================
  // A copy is written one word a cycle into free words linked through the
  // spare tag bits: a word that is not the last holds the address of the
  // next word of its frame, and a free word the next word of its free list.
  // Words never used since reset are handed out in order. Freed frames are
  // spliced whole onto one of three free lists. Writing a word on port A
  // returns its old contents (read before write), which holds the next free
  // word of the list it came from, two cycles later. Three lists used in
  // turn keep one list's head known in every cycle. A frame is taken whole
  // from one stream before the other is served.

  logic [WORD_A_W-1:0] list_head [LISTS];
  logic [11:0]        list_count [LISTS];
  logic [LISTS-1:0]   list_known, list_reveal, list_nz;
  logic [1:0]         short_list;
  logic [11:0]        word_virgin;
  logic               virgin_left;

  logic               wr_busy, wr_from_in;
  logic [DESC_W-1:0]  wr_desc;
  logic [WORD_A_W-1:0] wr_first;
  logic               cur_valid, cur_reveal;
  logic [WORD_A_W-1:0] cur;
  logic [1:0]         cur_list;
  logic               wr_sel_in, wr_valid, wr_take;
  fword_t             wr_word;
  logic [DESC_W-1:0]  wr_desc_now;

  logic               pick_ok, pick_virgin;
  logic [1:0]         pick_list;
  logic [WORD_A_W-1:0] pick_addr;

  logic               splice_req, splice_go;
  logic [WORD_A_W-1:0] splice_first, splice_last;
  logic [6:0]         splice_count;
  logic [1:0]         splice_list;
  logic               splice_ok;
  logic               reveal_go;

  logic               a_we;
  logic [WORD_A_W-1:0] a_addr;
  logic [143:0]       a_din;
  /* verilator lint_off UNUSEDSIGNAL */
  // only the link field of the old word is used
  logic [143:0]       a_dout;
  /* verilator lint_on UNUSEDSIGNAL */

  // source for the next word: unused words first, then any known list
  always_comb begin
    pick_ok   = virgin_left;
    pick_list = '0;
    for (int l = LISTS - 1; l >= 0; l--)
      if (!virgin_left && list_known[l] && list_nz[l]) begin
        pick_ok   = 1'b1;
        pick_list = 2'(l);
      end
    pick_virgin = virgin_left;
    pick_addr   = virgin_left ? word_virgin[WORD_A_W-1:0] : list_head[pick_list];
  end

  // splice target: the list that was shortest in the last cycle, if known,
  // else any known list
  always_comb begin
    splice_ok   = list_known[short_list];
    splice_list = short_list;
    for (int l = LISTS - 1; l >= 0; l--)
      if (!list_known[short_list] && list_known[l]) begin
        splice_ok   = 1'b1;
        splice_list = 2'(l);
      end
  end

  always_ff @(posedge clk) begin
    if (list_count[0] <= list_count[1] && list_count[0] <= list_count[2]) short_list <= 2'd0;
    else if (list_count[1] <= list_count[2])                              short_list <= 2'd1;
    else                                                                  short_list <= 2'd2;
  end

  assign splice_go   = up && splice_req && splice_ok;
  assign wr_sel_in   = wr_busy ? wr_from_in : (!hold_out_valid && hold_in_valid);
  assign wr_valid    = wr_sel_in ? hold_in_valid : hold_out_valid;
  assign wr_word     = wr_sel_in ? hold_in_word : hold_out_word;
  assign wr_desc_now = wr_busy ? wr_desc : (wr_sel_in ? hold_in_desc : hold_out_desc);

  // When the only free words are behind the current word's own list, that
  // list's next head is read on port A without a write.
  assign reveal_go = up && !splice_req && wr_valid && cur_valid && !wr_word.last && !pick_ok
                     && cur_reveal && list_nz[cur_list];

  assign wr_take   = up && !splice_req && wr_valid && cur_valid && (wr_word.last || pick_ok);
  assign hold_out_ready = wr_take && !wr_sel_in;
  assign hold_in_ready  = wr_take && wr_sel_in;

  // The data and last bits follow the stream even for a splice, whose word
  // is free and read only for its link, so the enables stay off the data.
  always_comb begin
    a_we         = splice_go || wr_take;
    a_addr       = splice_go ? splice_last : cur;
    a_din        = '0;
    a_din[127:0] = wr_word.data;
    a_din[143]   = wr_word.last;
    if (splice_go)         a_din[128 +: WORD_A_W] = list_head[splice_list];
    else if (wr_word.last) a_din[132:128] = {wr_word.empty, wr_word.error};
    else                   a_din[128 +: WORD_A_W] = pick_addr;
  end

  always_ff @(posedge clk) begin
    if (a_we) hold_mem[a_addr] <= a_din;
    a_dout <= hold_mem[a_addr];
  end

  always_ff @(posedge clk) begin
    list_reveal <= '0;
    for (int l = 0; l < LISTS; l++)
      if (list_reveal[l]) begin
        list_head[l]  <= a_dout[128 +: WORD_A_W];
        list_known[l] <= 1'b1;
      end

    if (splice_go) begin
      list_head[splice_list]  <= splice_first;
      list_count[splice_list] <= list_count[splice_list] + 12'(splice_count);
      list_nz[splice_list]    <= 1'b1;
    end

    if (reveal_go) begin
      list_reveal[cur_list] <= 1'b1;
      cur_reveal            <= 1'b0;
    end

    if (wr_take) begin
      wr_busy <= !wr_word.last;
      if (!wr_busy) begin
        wr_from_in <= wr_sel_in;
        wr_desc    <= wr_desc_now;
        wr_first   <= cur;
      end
      if (cur_reveal) list_reveal[cur_list] <= 1'b1;
      if (wr_word.last) cur_valid <= 1'b0;
    end

    // take the next word's address, ahead of the word when idle
    if ((wr_take && !wr_word.last) || (!cur_valid && !splice_go && pick_ok)) begin
      cur        <= pick_addr;
      cur_valid  <= 1'b1;
      cur_list   <= pick_list;
      cur_reveal <= !pick_virgin;
      if (pick_virgin) begin
        word_virgin <= word_virgin + 1'b1;
        virgin_left <= word_virgin != 12'(HOLD_WORDS - 1);
      end else begin
        list_known[pick_list] <= 1'b0;
        list_count[pick_list] <= list_count[pick_list] - 1'b1;
        list_nz[pick_list]    <= list_count[pick_list] != 12'd1;
      end
    end

    // reset last, so the data fields take no reset
    if (rst) begin
      wr_busy     <= 1'b0;
      cur_valid   <= 1'b0;
      cur_reveal  <= 1'b0;
      word_virgin <= '0;
      virgin_left <= 1'b1;
      list_known  <= '1;
      list_reveal <= '0;
      list_nz     <= '0;
      for (int l = 0; l < LISTS; l++) list_count[l] <= '0;
    end
  end

  // First word and arrival mark of each copy. The mark is cleared when the
  // descriptor joins the ready queue, where no list can name it.
  always_ff @(posedge clk)
    if (wr_take && wr_word.last) desc_first[wr_desc_now] <= wr_busy ? wr_first : cur;

  // The mark is set one cycle after the last word, from registers, which
  // only delays the release engine.
  logic               arrive_now;
  logic [DESC_W-1:0]  arrive_desc;

  always_ff @(posedge clk) begin
    arrive_desc <= wr_desc_now;
    if (rst) begin
      arrived    <= '0;
      arrive_now <= 1'b0;
    end else begin
      arrive_now <= wr_take && wr_word.last;
      if (dq_push) arrived[dq_push_data] <= 1'b0;
      if (arrive_now) arrived[arrive_desc] <= 1'b1;
    end
  end

  // Words free and not reserved. Returns are counted a cycle late. The
  // register takes one of two sums, and F compares the next op's frame_words
  // with both, so S3 only picks the compare that matches its own choice.
  logic [6:0]         return_q;

  assign avail_plus  = avail_words + 12'(return_q);
  assign avail_minus = avail_plus - 12'(s3.words);

  always_ff @(posedge clk) begin
    if (rst) begin
      avail_words   <= 12'(HOLD_WORDS);
      reserved_last <= 1'b0;
      return_q      <= '0;
    end else begin
      avail_words   <= s3_valid && reserve ? avail_minus : avail_plus;
      reserved_last <= s3_valid && reserve;
      return_q      <= splice_go ? splice_count : '0;
    end
  end

  // =========================================================================
  // Release engine
  // =========================================================================
  // One task at a time and one frame at a time. Each word is read on port B,
  // registered, and offered two cycles after the one before it.

  typedef enum logic [4:0] {
    R_IDLE, R_ROW_REQ, R_ROW, R_ARRIVE, R_FIRST, R_VALUE_REQ, R_VALUE, R_PREFIX_REQ,
    R_PREFIX_RSP, R_READ, R_WAIT, R_WORD, R_SPLICE, R_CHECK, R_NEXT, R_LINK, R_FREE
  } rel_state_t;

  rel_state_t         rel_state;
  key_t               rel_key;
  logic               row_stale;
  logic [10:0]        rel_info;
  logic [1:0]         rel_delay;
  logic [WORD_A_W-1:0] rel_addr, b_addr;
  logic [143:0]       b_dout;
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 142:139 of a hold word are spare
  logic [143:0]       rel_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]         rel_count;
  logic               value_stale;
  entry_value_t       f_value;
  decision_t          rel_decision;
  fword_t             rel_word;
  logic               rel_to_in;
  logic               rel_offer, rel_taken;
  logic [WORD_A_W-1:0] first_q, first_f;
  logic [EVENTS-1:0]  rel_events;
  logic               rel_more;
  logic               arrived_q, arrive_settled;
  logic               rel_local;      // discard of an entry already freed
  logic [DESC_W-1:0]  rel_tail;
  desc_link_t         rel_link;

  // releases and discard walks take turns when both wait
  logic               discard_turn;

  assign task_pop    = rel_state == R_IDLE && task_any && (!discard_any || !discard_turn);
  assign discard_pop = rel_state == R_IDLE && discard_any && !task_pop;

  assign rel_word.data  = rel_data[127:0];
  assign rel_word.last  = rel_data[143];
  assign rel_word.empty = rel_data[143] ? rel_data[132:129] : 4'd0;
  assign rel_word.error = rel_data[143] && rel_data[128];

  assign rel_offer        = rel_state == R_WORD && !rel_discard && !rst;
  assign rel_out_valid    = rel_offer && !rel_to_in;
  assign rel_in_valid     = rel_offer && rel_to_in;
  assign rel_out_word     = rel_word;
  assign rel_in_word      = rel_word;
  assign rel_out_decision = rel_decision;
  assign rel_in_decision  = rel_decision;
  assign rel_taken = rel_state == R_WORD
                     && (rel_discard || (rel_to_in ? rel_in_ready : rel_out_ready));

  // port B reads the next word as soon as the current one is registered
  assign b_addr = rel_state == R_WORD ? rel_data[128 +: WORD_A_W] : rel_addr;

  // The arrival mark of rel_desc is registered, and R_ARRIVE trusts it from
  // its second cycle, when it belongs to the current descriptor.
  always_ff @(posedge clk) begin
    arrived_q      <= arrived[rel_desc];
    arrive_settled <= rel_state == R_ARRIVE;
  end

  always_ff @(posedge clk) begin
    b_dout  <= hold_mem[b_addr];
    first_q <= desc_first[rel_desc];
    first_f <= first_q;
  end

  assign f_value = entry_value_t'(f_row_bits[$bits(entry_value_t)-1:0]);

  // entry RAM read port for the task's row and the value row, taken while
  // S2 is empty
  assign value_slot        = rel_state == R_VALUE_REQ || rel_state == R_ROW_REQ;
  assign rel_value_read    = rel_state == R_VALUE_REQ && !s2_valid;
  assign rel_row_read      = rel_state == R_ROW_REQ && !s2_valid;
  assign rel_value_entry   = rel_entry;
  assign desc_read_release = rel_state == R_LINK && rel_delay == 2'd2;

  assign rel_rchk_req = rel_state == R_CHECK && !rchk_pending;
  assign splice_req   = rel_state == R_SPLICE;
  assign splice_first = first_f;
  assign splice_last  = rel_addr;
  assign splice_count = rel_count;

  assign mt_req_valid = rel_state == R_PREFIX_REQ && !rst;
  assign mt_req_key   = rel_key;
  assign mt_req_tag   = '0;
  assign mt_rsp_ready = rel_state == R_PREFIX_RSP;

  always_ff @(posedge clk) begin
    rel_events <= '0;
    if (dfree_to_queue || dfree_to_list) dfree_valid <= 1'b0;

    if (value_write && value_write_entry == rel_entry) value_stale <= 1'b1;

    unique case (rel_state)
      R_IDLE: if (task_pop) begin
        rel_entry    <= task_head;
        rel_discard  <= 1'b0;
        rel_local    <= 1'b0;
        discard_turn <= 1'b1;
        rel_state    <= R_ROW_REQ;
      end else if (discard_pop) begin
        rel_entry      <= discard_head.entry;
        rel_discard    <= 1'b1;
        rel_local      <= !discard_head.punted;
        rel_tail       <= discard_head.tail;
        rel_desc       <= discard_head.head;
        rel_info       <= '0;
        discard_turn   <= 1'b0;
        rel_state      <= R_ARRIVE;
      end

      // Head and key of a task's entry stay fixed until its release
      // frees it. The row is read again when a write to it met the read.
      R_ROW_REQ: if (!s2_valid) begin
        row_stale <= entry_write && entry_write_addr == {1'b0, rel_entry};
        rel_delay <= 2'd1;
        rel_state <= R_ROW;
      end
      R_ROW: begin
        rel_delay <= rel_delay - 1'b1;
        if (rel_delay == 2'd0) begin
          rel_key   <= f_row.key.key;
          rel_desc  <= f_row.state.head;
          rel_info  <= f_row.state.head_info;
          rel_state <= row_stale ? R_ROW_REQ : R_ARRIVE;
        end
      end

      // wait for the copy, then read its first word address
      R_ARRIVE: if (arrived_q && arrive_settled) begin
        rel_delay <= 2'd2;
        rel_state <= R_FIRST;
      end
      R_FIRST: begin
        rel_delay <= rel_delay - 1'b1;
        if (rel_delay == 2'd0) begin
          rel_addr  <= first_f;
          rel_count <= '0;
          rel_to_in <= rel_info[10:8] != INGRESS_HOST;
          rel_state <= rel_discard ? R_READ : R_VALUE_REQ;
        end
      end

      // the value is read when the frame starts and read again when a
      // value write to the entry met the read
      R_VALUE_REQ: if (!s2_valid) begin
        value_stale <= value_write && value_write_entry == rel_entry;
        rel_delay   <= 2'd1;
        rel_state   <= R_VALUE;
      end
      R_VALUE: begin
        rel_delay <= rel_delay - 1'b1;
        if (rel_delay == 2'd0) begin
          rel_decision           <= '0;
          rel_decision.ingress   <= rel_info[10:8];
          rel_decision.frame_tag <= rel_info[7:0];
          rel_decision.key       <= rel_key;
          rel_decision.action    <= ACT_FORWARD;
          rel_decision.value     <= f_value.value;
          rel_decision.nexthop   <= f_value.nexthop;
          rel_decision.entry     <= rel_entry;
          if (value_stale || (value_write && value_write_entry == rel_entry))
            rel_state <= R_VALUE_REQ;
          else
            rel_state <= f_value.absent ? R_PREFIX_REQ : R_READ;
        end
      end
      R_PREFIX_REQ: if (mt_req_ready) rel_state <= R_PREFIX_RSP;
      R_PREFIX_RSP: if (mt_rsp_valid) begin
        rel_decision.action  <= mt_rsp_action;
        rel_decision.value   <= mt_rsp_value;
        rel_decision.nexthop <= mt_rsp_nexthop;
        rel_state <= R_READ;
      end

      // words
      R_READ: rel_state <= R_WAIT;
      R_WAIT: begin
        rel_data  <= b_dout;
        rel_state <= R_WORD;
      end
      R_WORD: if (rel_taken) begin
        rel_count <= rel_count + 1'b1;
        if (rel_word.last) begin
          rel_events[rel_discard ? 11 : 15] <= 1'b1;
          rel_state <= R_SPLICE;
        end else begin
          rel_addr  <= rel_data[128 +: WORD_A_W];
          rel_state <= R_WAIT;
        end
      end

      // return the words, then ask S3 whether the list goes on
      R_SPLICE: if (splice_go && rel_local) begin
        rel_more  <= rel_desc != rel_tail;
        rel_delay <= 2'd2;
        rel_state <= rel_desc != rel_tail ? R_LINK : R_FREE;
      end else if (splice_go) begin
        rel_state <= R_CHECK;
      end
      R_CHECK:  if (!rchk_pending) rel_state <= R_NEXT;
      // A descriptor is freed only after the check, so it cannot join the
      // same list again while the check is pending, and after its link has
      // been read.
      R_NEXT: if (s3_valid && s3.kind == K_RCHK) begin
        rel_more  <= rchk_more;
        rel_delay <= 2'd2;
        rel_state <= rchk_more ? R_LINK : R_FREE;
      end
      R_LINK: begin
        rel_delay <= rel_delay - 1'b1;
        if (rel_delay == 2'd0) begin
          rel_link  <= desc_f;
          rel_state <= R_FREE;
        end
      end
      R_FREE: if (!dfree_valid) begin
        dfree_valid <= 1'b1;
        dfree_desc  <= rel_desc;
        rel_desc    <= rel_link.next;
        rel_info    <= rel_link.next_info;
        rel_state   <= rel_more ? R_ARRIVE : R_IDLE;
      end
      default: rel_state <= R_IDLE;
    endcase

    // reset last, so the data fields take no reset
    if (rst) begin
      rel_state    <= R_IDLE;
      dfree_valid  <= 1'b0;
      discard_turn <= 1'b0;
    end
  end

  // =========================================================================
  // Events
  // =========================================================================

  always_ff @(posedge clk) begin
    if (rst) events <= '0;
    else     events <= (s3_valid ? s3_events : '0) | rel_events | (EVENTS'(s3_replay) << 16);
  end

endmodule
