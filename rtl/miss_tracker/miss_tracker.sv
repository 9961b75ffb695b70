// ---------------------------------------------------------------------------
// miss_tracker.sv : outstanding misses, hold lists and release
// ---------------------------------------------------------------------------
module miss_tracker
  import vnet_pkg::*;
#(
  parameter int EVENTS = 17,
  parameter int TAG_W  = 16
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  link_up,
  /* verilator lint_off UNUSEDSIGNAL */
  // the bound is used in quarters, its two low bits are below resolution
  input  logic [15:0]           hold_bound_us,
  /* verilator lint_on UNUSEDSIGNAL */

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
  // only the header fields and the last flag of a PUNT_ANSWER are used
  input  fword_t                answer_word,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                  token_valid,
  output logic                  token_ready,
  input  logic [ENTRY_W-1:0]    token_entry,
  input  logic [GEN_W-1:0]      token_gen,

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

  localparam int SETS       = 32;
  localparam int WAYS       = 8;
  localparam int SIG_W      = 16;
  localparam int BLOCKS     = 256;
  localparam int BLOCK_W    = 8;
  localparam int FRAME_BLOCKS = 13;     // 97 words of the largest hold copy
  localparam int INIT_STEPS = HOLD_DESC;

  typedef enum logic [2:0] {
    K_CPL, K_TOKEN, K_ANSWER, K_SWEEP, K_RCHK
  } op_kind_t;

  typedef struct packed {
    op_kind_t            kind;
    chan_cpl_t           cpl;
    logic [4:0]          set;
    logic [SIG_W-1:0]    sig;
    logic [ENTRY_W-1:0]  entry;
    logic [GEN_W-1:0]    gen;
    logic [DESC_W-1:0]   desc;
    logic                discard;
  } op_t;

  typedef struct packed {
    logic [GEN_W-1:0]    gen;
    logic                punted;
    logic                outbound;
    logic                reply_done;
    logic                token;
    logic                expired;
    logic                discarding;
    logic [DESC_W-1:0]   head;
    logic [DESC_W-1:0]   tail;
    logic                empty;
    logic [2:0]          stamp;
  } entry_state_t;

  typedef struct packed {
    key_t                key;
    ingress_t            ingress;
    logic                overload;
  } entry_key_t;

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

  typedef struct packed {
    logic [ENTRY_W-1:0]  entry;
    logic [DESC_W-1:0]   head;
    key_t                key;
    logic                discard;
  } task_t;

  // Set and signature come from H3 of the key with its halves swapped, so
  // keys that collide in a lookup channel's bucket spread over the sets.
  function automatic logic [31:0] tracker_hash(key_t key);
    logic [159:0] bits;
    bits = key;
    return h3({bits[79:0], bits[159:80]});
  endfunction

  // =========================================================================
  // Reset and initialization
  // =========================================================================
  // After reset the free lists are filled and the tags cleared, one step a
  // cycle, and every input stays not-ready until that ends.

  logic               init_busy;
  logic [9:0]         init_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      init_step <= '0;
    end else if (init_busy) begin
      init_step <= init_step + 1'b1;
      if (init_step == 10'(INIT_STEPS - 1)) init_busy <= 1'b0;
    end
  end

  // =========================================================================
  // Hold bound clock
  // =========================================================================
  // The bound is kept in quarters. An entry expires once five quarters have
  // passed since its stamp, so between 1.0 and 1.25 bounds.

  logic [6:0]         us_div;
  logic [13:0]        quarter_us;
  logic [2:0]         epoch;

  always_ff @(posedge clk) begin
    if (rst) begin
      us_div     <= '0;
      quarter_us <= '0;
      epoch      <= '0;
    end else if (us_div == 7'd89) begin
      us_div <= '0;
      if (quarter_us >= hold_bound_us[15:2] - 14'd1 || hold_bound_us[15:2] == '0) begin
        quarter_us <= '0;
        epoch      <= epoch + 1'b1;
      end else begin
        quarter_us <= quarter_us + 1'b1;
      end
    end else begin
      us_div <= us_div + 1'b1;
    end
  end

  // =========================================================================
  // Storage
  // =========================================================================

  entry_state_t       state_mem [ENTRIES];

  // Generations start at zero after configuration and survive a reset.
  initial
    for (int i = 0; i < ENTRIES; i++) state_mem[i] = '0;
  entry_key_t         key_mem [ENTRIES];
  entry_value_t       value_mem [ENTRIES];
  logic [DESC_W-1:0]  desc_next [HOLD_DESC];
  logic [10:0]        desc_info [HOLD_DESC];
  logic [BLOCK_W-1:0] desc_first [HOLD_DESC];
  logic [HOLD_DESC-1:0] arrived;
  logic [BLOCK_W-1:0] block_next [BLOCKS];
  logic [143:0]       hold_mem [HOLD_WORDS];

  // =========================================================================
  // Op selection
  // =========================================================================

  logic               s1_valid, s2_valid, r_valid, s3_valid;
  op_t                s1, s2, r_op;
  /* verilator lint_off UNUSEDSIGNAL */
  // S3 takes its entry number from the S2 address, not from the op
  op_t                s3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               stall;
  logic               s1_go, s1_load;

  logic               token_pending;
  logic [ENTRY_W-1:0] token_entry_q;
  logic [GEN_W-1:0]   token_gen_q;
  logic               answer_pending, answer_in_msg;
  logic [ENTRY_W-1:0] answer_entry_q;
  logic [GEN_W-1:0]   answer_gen_q;
  logic               rchk_pending;
  logic [ENTRY_W-1:0] rchk_entry;
  logic [DESC_W-1:0]  rchk_desc;
  logic               rchk_discard;
  logic [1:0]         sweep_div;
  logic [ENTRY_W-1:0] sweep_ptr;
  logic               rr_b;

  op_t                q_op;
  logic               q_valid;
  logic               take_rchk, take_token, take_answer, take_sweep, take_a, take_b;
  chan_cpl_t          cpl_pick;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]        hash_a, hash_b, pick_hash;   // set and signature use bits 20:0
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    take_rchk   = 1'b0;
    take_token  = 1'b0;
    take_answer = 1'b0;
    take_sweep  = 1'b0;
    take_a      = 1'b0;
    take_b      = 1'b0;
    if (s1_load && !init_busy && !rst) begin
      if (rchk_pending)                     take_rchk   = 1'b1;
      else if (token_pending)               take_token  = 1'b1;
      else if (answer_pending)              take_answer = 1'b1;
      else if (sweep_div == 2'd3)           take_sweep  = 1'b1;
      else if (cpl_a_valid && (!rr_b || !cpl_b_valid)) take_a = 1'b1;
      else if (cpl_b_valid)                 take_b      = 1'b1;
    end
  end

  assign cpl_a_ready = take_a;
  assign cpl_b_ready = take_b;
  assign cpl_pick    = take_b ? cpl_b : cpl_a;
  assign hash_a      = tracker_hash(cpl_a.key);
  assign hash_b      = tracker_hash(cpl_b.key);
  assign pick_hash   = take_b ? hash_b : hash_a;

  always_comb begin
    q_op         = '0;
    q_op.cpl     = cpl_pick;
    q_valid      = take_rchk | take_token | take_answer | take_sweep | take_a | take_b;
    if (take_rchk) begin
      q_op.kind    = K_RCHK;
      q_op.entry   = rchk_entry;
      q_op.desc    = rchk_desc;
      q_op.discard = rchk_discard;
    end else if (take_token) begin
      q_op.kind  = K_TOKEN;
      q_op.entry = token_entry_q;
      q_op.gen   = token_gen_q;
    end else if (take_answer) begin
      q_op.kind  = K_ANSWER;
      q_op.entry = answer_entry_q;
      q_op.gen   = answer_gen_q;
    end else if (take_sweep) begin
      q_op.kind  = K_SWEEP;
      q_op.entry = sweep_ptr;
    end else begin
      q_op.kind  = K_CPL;
      q_op.entry = cpl_pick.entry;
      q_op.gen   = cpl_pick.gen;
    end

    // replies and direct ops name their entry, lookups and updates hash
    if (q_op.kind == K_CPL && cpl_pick.op != OP_REFILL) begin
      q_op.set = pick_hash[4:0];
      q_op.sig = pick_hash[20:5];
    end else begin
      q_op.set = q_op.entry[7:3];
    end
  end

  // =========================================================================
  // S1: tag read and way choice
  // =========================================================================
  // S1 waits while S2, R or S3 holds an op of its own set, because S3 writes
  // the tags and entry state that S1 and S2 read. No other bypass exists.

  tag_t               s1_tag [WAYS];
  logic [ENTRY_W-1:0] s3_entry;
  logic               s3_fire, tag_we;
  tag_t               tag_wdata;
  logic [WAYS-1:0]    s1_sig_hit, s1_free;
  logic [2:0]         s1_hit_way, s1_free_way;
  logic               s1_hit, s1_any_free;
  logic               s1_direct;

  // one tag RAM a way, cleared at initialization and written at S3
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    tag_t way_mem [SETS];

    always_ff @(posedge clk) begin
      if (init_busy) begin
        if (init_step < 10'(SETS)) way_mem[init_step[4:0]] <= '0;
      end else if (s3_fire && tag_we && s3_entry[2:0] == 3'(w)) begin
        way_mem[s3_entry[7:3]] <= tag_wdata;
      end
    end

    assign s1_tag[w] = way_mem[s1.set];
  end

  always_comb begin
    s1_hit_way  = '0;
    s1_free_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      s1_sig_hit[w] = s1_tag[w].valid && s1_tag[w].sig == s1.sig;
      s1_free[w]    = !s1_tag[w].valid;
      if (s1_sig_hit[w]) s1_hit_way  = 3'(w);
      if (s1_free[w])    s1_free_way = 3'(w);
    end
    s1_direct   = s1.kind != K_CPL || s1.cpl.op == OP_REFILL;
    s1_any_free = |s1_free;
    s1_hit      = s1_direct ? s1_tag[s1.entry[2:0]].valid : |s1_sig_hit;
  end

  assign s1_go   = s1_valid && !stall
                   && !(s2_valid && s2.set == s1.set)
                   && !(r_valid && r_op.set == s1.set)
                   && !(s3_valid && s3.set == s1.set);
  assign s1_load = !stall && (!s1_valid || s1_go);

  // S2 side information
  logic               s2_hit, s2_any_free;
  logic [2:0]         s2_way;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      r_valid  <= 1'b0;
      s3_valid <= 1'b0;
    end else if (!stall) begin
      if (s1_load) s1_valid <= q_valid;
      s2_valid <= s1_go;
      r_valid  <= s2_valid;
      s3_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (s1_load) s1 <= q_op;
      if (s1_go) begin
        s2          <= s1;
        s2_hit      <= s1_hit;
        s2_any_free <= s1_any_free;
        if (s1_direct)   s2_way <= s1.entry[2:0];
        else if (s1_hit) s2_way <= s1_hit_way;
        else             s2_way <= s1_free_way;
      end
      r_op <= s2;
      s3   <= r_op;
    end
  end

  // =========================================================================
  // S2: entry RAM reads
  // =========================================================================

  logic [ENTRY_W-1:0] s2_entry;
  entry_state_t       r_state, s3_state;
  entry_key_t         r_key, s3_key;
  logic               r_hit, r_any_free, s3_hit, s3_any_free;
  logic [ENTRY_W-1:0] r_entry;
  logic               s3_key_match;

  assign s2_entry = {s2.set, s2_way};

  // R holds the block RAM outputs, and the key compare is registered into
  // S3, because the RAM's clock-to-output delay leaves no room for it in S3.
  always_ff @(posedge clk) begin
    if (!stall) begin
      r_state      <= state_mem[s2_entry];
      r_key        <= key_mem[s2_entry];
      r_hit        <= s2_hit;
      r_any_free   <= s2_any_free;
      r_entry      <= s2_entry;
      s3_state     <= r_state;
      s3_key       <= r_key;
      s3_hit       <= r_hit;
      s3_any_free  <= r_any_free;
      s3_entry     <= r_entry;
      s3_key_match <= r_key.key == r_op.cpl.key;
    end
  end

  // =========================================================================
  // S3: decide and write
  // =========================================================================

  logic               dec_push, req_push, query_push, task_push;
  decision_t          dec_data;
  message_t           msg_data;
  task_t              task_data;
  logic               state_we, key_we, value_we, next_we, info_we;
  entry_state_t       state_wdata;
  entry_key_t         key_wdata;
  entry_value_t       value_wdata;
  logic               desc_pop;
  logic [DESC_W-1:0]  desc_free_head;
  logic               desc_free_any;
  logic               reserve;
  logic               rchk_done, rchk_more;
  logic [EVENTS-1:0]  s3_events;
  logic               room;
  logic [8:0]         avail_blocks;
  logic [3:0]         dec_free, req_free, query_free, task_free;

  logic               key_match, live_match, clash, hold_ok, ready_now, lookup_op, update_op;
  logic [GEN_W-1:0]   new_gen;
  logic [2:0]         age;

  // Room is registered with a margin of one, because S3 pushes at most one
  // entry a cycle into each queue.
  always_ff @(posedge clk)
    if (rst) room <= 1'b0;
    else     room <= dec_free > 4'd1 && req_free > 4'd1 && query_free > 4'd1 && task_free > 4'd1;

  assign stall   = s3_valid && !room;
  assign s3_fire = s3_valid && room;

  always_comb begin
    dec_push    = 1'b0;
    req_push    = 1'b0;
    query_push  = 1'b0;
    task_push   = 1'b0;
    state_we    = 1'b0;
    tag_we      = 1'b0;
    key_we      = 1'b0;
    value_we    = 1'b0;
    next_we     = 1'b0;
    info_we     = 1'b0;
    desc_pop    = 1'b0;
    reserve     = 1'b0;
    rchk_done   = 1'b0;
    rchk_more   = 1'b0;
    s3_events   = '0;
    state_wdata = s3_state;
    tag_wdata   = '0;
    key_wdata   = '0;
    value_wdata = '0;

    dec_data           = '0;
    dec_data.ingress   = s3.cpl.ingress;
    dec_data.frame_tag = s3.cpl.frame_tag;
    dec_data.key       = s3.cpl.key;
    dec_data.value     = s3.cpl.value;
    dec_data.nexthop   = s3.cpl.nexthop;

    msg_data           = '0;
    msg_data.key       = s3.cpl.key;
    msg_data.ingress   = s3.cpl.ingress;
    msg_data.entry     = s3_entry;

    task_data          = '0;
    task_data.entry    = s3_entry;
    task_data.head     = s3_state.head;
    task_data.key      = s3_key.key;

    key_match  = s3_key_match;
    live_match = s3_hit && key_match;
    clash      = s3_hit && !key_match;
    hold_ok    = desc_free_any && avail_blocks >= 9'(FRAME_BLOCKS);
    lookup_op  = s3.cpl.op == OP_LOOKUP;
    update_op  = s3.cpl.op == OP_INSERT || s3.cpl.op == OP_DELETE;
    new_gen    = s3_state.gen + 1'b1;
    age        = epoch - s3_state.stamp;
    ready_now  = 1'b0;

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
                dec_data.action = ACT_HOLD;
                dec_data.desc   = desc_free_head;
                desc_pop        = 1'b1;
                reserve         = 1'b1;
                info_we         = 1'b1;
                state_we        = 1'b1;
                state_wdata.tail  = desc_free_head;
                state_wdata.empty = 1'b0;
                if (s3_state.empty) state_wdata.head = desc_free_head;
                else                next_we = 1'b1;
                s3_events[2] = 1'b1;
              end
            end else if (s3.cpl.result == RES_HIT) begin
              dec_data.action = ACT_FORWARD;
            end else if (s3.cpl.result == RES_PREFIX) begin
              dec_data.action = ACT_PREFIX;
            end else if (!link_up) begin
              dec_data.action = ACT_DROP;
              dec_data.reason = DROP_LINK_DOWN;
              s3_events[5] = 1'b1;
            end else if (clash || !s3_any_free) begin
              dec_data.action = ACT_DROP;
              dec_data.reason = DROP_NO_ENTRY;
              s3_events[4]  = 1'b1;
              s3_events[16] = clash;
            end else begin
              // allocation
              tag_we          = 1'b1;
              tag_wdata.valid = 1'b1;
              tag_wdata.sig   = s3.sig;
              key_we          = 1'b1;
              key_wdata.key      = s3.cpl.key;
              key_wdata.ingress  = s3.cpl.ingress;
              key_wdata.overload = s3.cpl.result == RES_OVERLOAD;
              value_we        = 1'b1;
              state_we        = 1'b1;
              state_wdata     = '0;
              state_wdata.gen   = new_gen;
              state_wdata.stamp = epoch;
              state_wdata.empty = 1'b1;
              dec_data.entry  = s3_entry;
              dec_data.gen    = new_gen;
              msg_data.gen    = new_gen;
              if (s3.cpl.result == RES_HOST && hold_ok) begin
                dec_data.action = ACT_HOLD;
                dec_data.desc   = desc_free_head;
                desc_pop        = 1'b1;
                reserve         = 1'b1;
                info_we         = 1'b1;
                state_wdata.head  = desc_free_head;
                state_wdata.tail  = desc_free_head;
                state_wdata.empty = 1'b0;
                req_push        = 1'b1;
                s3_events[0]    = 1'b1;
              end else begin
                // The tunnel takes the overload flag of a punt from value[0].
                dec_data.action   = ACT_PUNT;
                dec_data.value    = '0;
                dec_data.value[0] = s3.cpl.result == RES_OVERLOAD;
                dec_data.nexthop  = '0;
                state_wdata.punted   = 1'b1;
                state_wdata.outbound = s3.cpl.ingress == INGRESS_HOST;
                s3_events[1]    = 1'b1;
              end
            end
          end else if (s3.cpl.op == OP_REFILL) begin
            if (s3_hit && key_match && s3_state.gen == s3.gen && !s3_state.reply_done) begin
              state_we = 1'b1;
              state_wdata.reply_done = 1'b1;
              value_we = 1'b1;
              value_wdata.value   = s3.cpl.value;
              value_wdata.nexthop = s3.cpl.nexthop;
              value_wdata.absent  = s3.cpl.reply.absent;
              ready_now = !s3_state.punted || !s3_state.outbound || s3_state.token;
              s3_events[7] = 1'b1;
            end else begin
              s3_events[8] = 1'b1;
            end
          end else if (update_op && s3.cpl.result == RES_DONE && live_match) begin
            value_we = 1'b1;
            value_wdata.value   = s3.cpl.value;
            value_wdata.nexthop = s3.cpl.nexthop;
            value_wdata.absent  = s3.cpl.op == OP_DELETE;
            s3_events[14] = 1'b1;
          end
        end

        // -------------------------------------------------------------------
        // Returned punt and punt answer
        // -------------------------------------------------------------------
        K_TOKEN: begin
          if (s3_hit && s3_state.gen == s3.gen && s3_state.punted
              && s3_state.outbound && !s3_state.token) begin
            state_we = 1'b1;
            state_wdata.token = 1'b1;
            ready_now = s3_state.reply_done;
          end else begin
            s3_events[9] = 1'b1;
          end
        end

        K_ANSWER: begin
          if (s3_hit && s3_state.gen == s3.gen && s3_state.expired) begin
            if (s3_state.discarding) begin
              // freed by the discard walk when it ends
              state_we = 1'b1;
              state_wdata.reply_done = 1'b1;
              state_wdata.token      = 1'b1;
            end else begin
              tag_we = 1'b1;
              s3_events[13] = 1'b1;
            end
          end else begin
            s3_events[10] = 1'b1;
          end
        end

        // -------------------------------------------------------------------
        // Hold bound
        // -------------------------------------------------------------------
        K_SWEEP: begin
          if (s3_hit && !s3_state.discarding
              && !(s3_state.reply_done && (!s3_state.punted || !s3_state.outbound || s3_state.token))) begin
            if (!s3_state.expired && age >= 3'd5) begin
              state_we = 1'b1;
              state_wdata.expired = 1'b1;
              state_wdata.stamp   = epoch;
              if (!s3_state.empty) begin
                task_push         = 1'b1;
                task_data.discard = 1'b1;
                state_wdata.discarding = 1'b1;
              end else if (!s3_state.punted) begin
                state_we = 1'b0;
                tag_we   = 1'b1;
                s3_events[13] = 1'b1;
              end
              if (s3_state.punted) begin
                query_push = 1'b1;
                s3_events[12] = 1'b1;
              end
            end else if (s3_state.expired && s3_state.punted && age >= 3'd4) begin
              state_we = 1'b1;
              state_wdata.stamp = epoch;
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
          rchk_done = 1'b1;
          if (s3_state.tail != s3.desc) begin
            rchk_more = 1'b1;
          end else if (!s3.discard
                       || !s3_state.punted
                       || (s3_state.reply_done && (!s3_state.outbound || s3_state.token))) begin
            tag_we = 1'b1;
            s3_events[13] = 1'b1;
          end else begin
            state_we = 1'b1;
            state_wdata.empty      = 1'b1;
            state_wdata.discarding = 1'b0;
          end
        end

        default: ;
      endcase

      // an entry whose reply and token are in frees or starts its release
      if (ready_now) begin
        if (s3_state.discarding) begin
          // the discard walk frees it
        end else if (s3_state.empty) begin
          state_we = 1'b0;
          tag_we   = 1'b1;
          s3_events[13] = 1'b1;
        end else begin
          task_push = 1'b1;
        end
      end
    end
  end


  always_ff @(posedge clk) begin
    if (s3_fire && state_we) state_mem[s3_entry] <= state_wdata;
    if (s3_fire && key_we)   key_mem[s3_entry]   <= key_wdata;
    if (s3_fire && value_we) value_mem[s3_entry] <= value_wdata;
    if (s3_fire && next_we)  desc_next[s3_state.tail] <= desc_free_head;
    if (s3_fire && info_we)  desc_info[desc_free_head] <= {s3.cpl.ingress, s3.cpl.frame_tag};
  end

  // =========================================================================
  // Pending direct ops
  // =========================================================================

  logic               rel_rchk_req;
  logic [ENTRY_W-1:0] rel_entry;
  logic [DESC_W-1:0]  rel_desc;
  logic               rel_discard;

  assign token_ready  = !token_pending && !init_busy && !rst;
  assign answer_ready = !answer_pending && !init_busy && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      token_pending  <= 1'b0;
      answer_pending <= 1'b0;
      answer_in_msg  <= 1'b0;
      rchk_pending   <= 1'b0;
      sweep_div      <= '0;
      sweep_ptr      <= '0;
      rr_b           <= 1'b0;
    end else begin
      if (token_valid && token_ready) begin
        token_pending <= 1'b1;
        token_entry_q <= token_entry;
        token_gen_q   <= token_gen;
      end else if (take_token) begin
        token_pending <= 1'b0;
      end

      // the header word of each PUNT_ANSWER names the entry
      if (answer_valid && answer_ready) begin
        answer_in_msg <= !answer_word.last;
        if (!answer_in_msg) begin
          answer_pending <= 1'b1;
          answer_entry_q <= answer_word.data[103:96];
          answer_gen_q   <= answer_word.data[95:88];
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

      if (!init_busy) begin
        if (take_sweep) begin
          sweep_div <= '0;
          sweep_ptr <= sweep_ptr + 1'b1;
        end else if (sweep_div != 2'd3) begin
          sweep_div <= sweep_div + 1'b1;
        end
      end

      if (take_a) rr_b <= 1'b1;
      if (take_b) rr_b <= 1'b0;
    end
  end

  // =========================================================================
  // Output queues
  // =========================================================================

  logic               dec_any;
  logic               req_any, query_any, task_any;
  message_t           req_head, query_head;
  task_t              task_head;
  logic               req_pop, query_pop, task_pop;

  mt_fifo #(.WIDTH($bits(decision_t)), .DEPTH(8)) u_dec_fifo (
    .clk, .rst,
    .push(s3_fire && dec_push), .push_data(dec_data),
    .pop(dec_valid && dec_ready), .not_empty(dec_any), .head(dec),
    .free(dec_free));

  assign dec_valid = dec_any;

  mt_fifo #(.WIDTH($bits(message_t)), .DEPTH(8)) u_req_fifo (
    .clk, .rst,
    .push(s3_fire && req_push), .push_data(msg_data),
    .pop(req_pop), .not_empty(req_any), .head(req_head),
    .free(req_free));

  mt_fifo #(.WIDTH($bits(message_t)), .DEPTH(8)) u_query_fifo (
    .clk, .rst,
    .push(s3_fire && query_push), .push_data(msg_data),
    .pop(query_pop), .not_empty(query_any), .head(query_head),
    .free(query_free));

  mt_fifo #(.WIDTH($bits(task_t)), .DEPTH(8)) u_task_fifo (
    .clk, .rst,
    .push(s3_fire && task_push), .push_data(task_data),
    .pop(task_pop), .not_empty(task_any), .head(task_head),
    .free(task_free));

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

  assign request_valid = req_any;
  assign request_word  = message_word(MSG_REQUEST, req_head, req_index);
  assign req_pop       = request_valid && request_ready && req_index == 2'd3;
  assign query_valid   = query_any;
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
  // Free lists
  // =========================================================================

  logic               desc_push;
  logic [DESC_W-1:0]  desc_push_data;
  logic               block_pop, block_push;
  logic [BLOCK_W-1:0] block_head, block_push_data;
  logic               block_any;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]         desc_list_free;
  logic [8:0]         block_list_free;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               rel_desc_free, rel_block_free;
  logic [BLOCK_W-1:0] rel_block;

  assign desc_push      = init_busy || rel_desc_free;
  assign desc_push_data = init_busy ? init_step[8:0] : rel_desc;
  assign block_push     = (init_busy && init_step < 10'(BLOCKS)) || (!init_busy && rel_block_free);
  assign block_push_data = init_busy ? init_step[7:0] : rel_block;

  mt_fifo #(.WIDTH(DESC_W), .DEPTH(HOLD_DESC)) u_desc_free (
    .clk, .rst,
    .push(desc_push), .push_data(desc_push_data),
    .pop(s3_fire && desc_pop), .not_empty(desc_free_any), .head(desc_free_head),
    .free(desc_list_free));

  mt_fifo #(.WIDTH(BLOCK_W), .DEPTH(BLOCKS)) u_block_free (
    .clk, .rst,
    .push(block_push), .push_data(block_push_data),
    .pop(block_pop), .not_empty(block_any), .head(block_head),
    .free(block_list_free));

  // =========================================================================
  // Hold writes
  // =========================================================================
  // A frame is taken whole from one stream before the other is served.
  // Each block of eight words is taken from the free list at its first word.

  logic               wr_busy, wr_from_in;
  logic [DESC_W-1:0]  wr_desc;
  logic [BLOCK_W-1:0] wr_block, wr_first;
  logic [2:0]         wr_index;
  logic [3:0]         wr_blocks;
  logic               wr_take;
  fword_t             wr_word;
  logic               wr_sel_in;
  logic               wr_valid;
  logic [BLOCK_W-1:0] wr_block_now;
  logic [3:0]         wr_blocks_now;
  logic               refund;
  logic [3:0]         refund_blocks;

  assign wr_sel_in = wr_busy ? wr_from_in : (!hold_out_valid && hold_in_valid);
  assign wr_valid  = wr_sel_in ? hold_in_valid : hold_out_valid;
  assign wr_word   = wr_sel_in ? hold_in_word : hold_out_word;
  assign wr_take   = wr_valid && !init_busy && !rst && (wr_index != 3'd0 || block_any);
  assign hold_out_ready = wr_take && !wr_sel_in;
  assign hold_in_ready  = wr_take && wr_sel_in;
  assign block_pop      = wr_take && wr_index == 3'd0;
  assign wr_block_now   = wr_index == 3'd0 ? block_head : wr_block;
  assign wr_blocks_now  = wr_index == 3'd0 ? (wr_busy ? wr_blocks : 4'd0) + 4'd1 : wr_blocks;
  assign refund         = wr_take && wr_word.last;
  assign refund_blocks  = 4'(FRAME_BLOCKS) - wr_blocks_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_busy  <= 1'b0;
      wr_index <= '0;
    end else if (wr_take) begin
      wr_busy  <= !wr_word.last;
      wr_index <= wr_word.last ? 3'd0 : wr_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_take) begin
      hold_mem[{wr_block_now, wr_index}] <= {10'd0, wr_word.last, wr_word.empty, wr_word.error, wr_word.data};
      wr_block  <= wr_block_now;
      wr_blocks <= wr_blocks_now;
      if (!wr_busy) begin
        wr_from_in <= wr_sel_in;
        wr_desc    <= wr_sel_in ? hold_in_desc : hold_out_desc;
        wr_first   <= block_head;
      end
      if (wr_index == 3'd0 && wr_busy) block_next[wr_block] <= block_head;
      if (wr_word.last)
        desc_first[wr_busy ? wr_desc : (wr_sel_in ? hold_in_desc : hold_out_desc)]
          <= wr_busy ? wr_first : block_head;
    end
  end

  // arrival marks, cleared when a descriptor is handed out
  logic [DESC_W-1:0]  wr_desc_now;
  assign wr_desc_now = wr_busy ? wr_desc : (wr_sel_in ? hold_in_desc : hold_out_desc);

  always_ff @(posedge clk) begin
    if (rst) begin
      arrived <= '0;
    end else begin
      if (s3_fire && desc_pop) arrived[desc_free_head] <= 1'b0;
      if (refund) arrived[wr_desc_now] <= 1'b1;
    end
  end

  // Blocks free and not reserved. Returns are counted a cycle late, and the
  // reservation only picks one of two sums, to keep S3's path short.
  logic [3:0]         refund_q;
  logic               block_free_q;
  logic [8:0]         avail_plus, avail_minus;

  assign avail_plus  = avail_blocks + 9'(refund_q) + 9'(block_free_q);
  assign avail_minus = avail_plus - 9'(FRAME_BLOCKS);

  always_ff @(posedge clk) begin
    if (rst || init_busy) begin
      avail_blocks <= 9'(BLOCKS);
      refund_q     <= '0;
      block_free_q <= 1'b0;
    end else begin
      avail_blocks <= s3_fire && reserve ? avail_minus : avail_plus;
      refund_q     <= refund ? refund_blocks : 4'd0;
      block_free_q <= rel_block_free;
    end
  end

  // =========================================================================
  // Release engine
  // =========================================================================
  // One task at a time, one frame at a time, one word every two cycles.

  typedef enum logic [3:0] {
    R_IDLE, R_ARRIVE, R_INFO, R_VALUE, R_PREFIX_REQ, R_PREFIX_RSP,
    R_READ, R_WORD, R_CHECK, R_NEXT
  } rel_state_t;

  rel_state_t         rel_state;
  /* verilator lint_off UNUSEDSIGNAL */
  task_t              rel_task;       // head is taken from the queue head
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BLOCK_W-1:0] rel_block_q;
  logic [2:0]         rel_index;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [143:0]       rel_data;       // bits 143:134 are spare tag bits
  /* verilator lint_on UNUSEDSIGNAL */
  entry_value_t       rel_value;
  logic [10:0]        rel_info;
  decision_t          rel_decision;
  fword_t             rel_word;
  logic               rel_to_in;      // registered from the RAM output for timing
  logic               rel_taken;
  logic               rel_collide;
  logic [EVENTS-1:0]  rel_events;

  assign rel_entry     = rel_task.entry;
  assign rel_discard   = rel_task.discard;
  assign task_pop      = rel_state == R_IDLE && task_any;

  assign rel_word.data  = rel_data[127:0];
  assign rel_word.error = rel_data[128];
  assign rel_word.empty = rel_data[132:129];
  assign rel_word.last  = rel_data[133];

  assign rel_out_valid    = rel_state == R_WORD && !rel_task.discard && !rel_to_in;
  assign rel_in_valid     = rel_state == R_WORD && !rel_task.discard && rel_to_in;
  assign rel_out_word     = rel_word;
  assign rel_in_word      = rel_word;
  assign rel_out_decision = rel_decision;
  assign rel_in_decision  = rel_decision;
  assign rel_taken = rel_state == R_WORD
                     && (rel_task.discard || (rel_to_in ? rel_in_ready : rel_out_ready));

  assign rel_block_free = rel_taken && (rel_word.last || rel_index == 3'd7);
  assign rel_block      = rel_block_q;
  assign rel_desc_free  = rel_state == R_NEXT && s3_fire && rchk_done;
  assign rel_rchk_req   = rel_state == R_CHECK && !rchk_pending;

  assign mt_req_valid = rel_state == R_PREFIX_REQ;
  assign mt_req_key   = rel_task.key;
  assign mt_req_tag   = '0;
  assign mt_rsp_ready = rel_state == R_PREFIX_RSP;

  // a value read that meets an S3 write of the same entry is repeated
  assign rel_collide = s3_fire && value_we && s3_entry == rel_task.entry;

  always_ff @(posedge clk) begin
    rel_events <= '0;
    if (rst) begin
      rel_state <= R_IDLE;
    end else begin
      unique case (rel_state)
        R_IDLE: if (task_any) begin
          rel_task  <= task_head;
          rel_desc  <= task_head.head;
          rel_state <= R_ARRIVE;
        end
        R_ARRIVE: if (arrived[rel_desc]) begin
          rel_info    <= desc_info[rel_desc];
          rel_block_q <= desc_first[rel_desc];
          rel_index   <= '0;
          rel_state   <= R_INFO;
        end
        R_INFO: begin
          rel_to_in <= rel_info[10:8] != INGRESS_HOST;
          rel_value <= value_mem[rel_task.entry];
          if (!rel_collide) rel_state <= rel_task.discard ? R_READ : R_VALUE;
        end
        R_VALUE: begin
          begin
            rel_decision           <= '0;
            rel_decision.ingress   <= rel_info[10:8];
            rel_decision.frame_tag <= rel_info[7:0];
            rel_decision.key       <= rel_task.key;
            rel_decision.action    <= ACT_FORWARD;
            rel_decision.value     <= rel_value.value;
            rel_decision.nexthop   <= rel_value.nexthop;
            rel_decision.entry     <= rel_task.entry;
            rel_state <= rel_value.absent ? R_PREFIX_REQ : R_READ;
          end
        end
        R_PREFIX_REQ: if (mt_req_ready) rel_state <= R_PREFIX_RSP;
        R_PREFIX_RSP: if (mt_rsp_valid) begin
          rel_decision.action  <= mt_rsp_action;
          rel_decision.value   <= mt_rsp_value;
          rel_decision.nexthop <= mt_rsp_nexthop;
          rel_state <= R_READ;
        end
        R_READ: begin
          rel_data  <= hold_mem[{rel_block_q, rel_index}];
          rel_state <= R_WORD;
        end
        R_WORD: if (rel_taken) begin
          rel_events[rel_task.discard ? 11 : 15] <= rel_word.last;
          if (rel_word.last) begin
            rel_state <= R_CHECK;
          end else begin
            if (rel_index == 3'd7) rel_block_q <= block_next[rel_block_q];
            rel_index <= rel_index + 1'b1;
            rel_state <= R_READ;
          end
        end
        R_CHECK: if (!rchk_pending) rel_state <= R_NEXT;
        R_NEXT: if (s3_fire && rchk_done) begin
          if (rchk_more) begin
            rel_desc  <= desc_next[rel_desc];
            rel_state <= R_ARRIVE;
          end else begin
            rel_state <= R_IDLE;
          end
        end
        default: rel_state <= R_IDLE;
      endcase
    end
  end

  // =========================================================================
  // Events
  // =========================================================================

  always_ff @(posedge clk) begin
    if (rst) events <= '0;
    else     events <= (s3_fire ? s3_events : '0) | rel_events;
  end

endmodule
