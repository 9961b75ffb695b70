// ---------------------------------------------------------------------------
// lookup_chan.sv : exact-table channel with bucket cache
// ---------------------------------------------------------------------------
module lookup_chan
  import vnet_pkg::*;
  import sdram_pkg::*;
#(
  parameter int QUEUE_DEPTH    = 32,
  parameter int READ_SLOTS     = 16,
  parameter int HAZARD_ENTRIES = 8,
  parameter int ACK_DEPTH      = 16,
  parameter int EVENTS         = 14
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               upd_valid,
  output logic               upd_ready,
  input  chan_req_t          upd_req,
  output logic [2:0]         upd_row,
  input  logic [SLOT_W/2-1:0] upd_row_data,

  // a lookup's value, metadata, sequence, entry, generation and reply
  // fields are not used, and its completion carries zero in them
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               lko_valid,
  output logic               lko_ready,
  input  chan_req_t          lko_req,

  input  logic               lki_valid,
  output logic               lki_ready,
  input  chan_req_t          lki_req,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic               cpl_valid,
  input  logic               cpl_ready,
  output chan_cpl_t          cpl,

  output logic               ack_valid,
  input  logic               ack_ready,
  output logic [15:0]        ack_seq,
  output result_t            ack_result,

  input  logic               table_reloaded,
  output logic               table_lost,

  output logic               sd_cmd_valid,
  input  logic               sd_cmd_ready,
  output sd_cmd_t            sd_cmd,
  input  logic               sd_rd_valid,
  output logic               sd_rd_ready,
  input  logic [127:0]       sd_rd_data,
  input  logic               sd_rd_last,
  input  logic               sd_wr_done,
  input  logic               sd_ready,
  input  logic               sd_lost,

  output logic [EVENTS-1:0]  events
);

  localparam int Q_W   = $clog2(QUEUE_DEPTH);
  localparam int T_W   = $clog2(READ_SLOTS);
  localparam int H_W   = $clog2(HAZARD_ENTRIES);
  localparam int A_W   = $clog2(ACK_DEPTH);
  localparam int ROW_W = 174;   // one slot row of the cache

  // =========================================================================
  // Event bits
  // =========================================================================

  localparam int EV_LOOKUP    = 0;
  localparam int EV_HIT       = 1;
  localparam int EV_PREFIX    = 2;
  localparam int EV_HOST      = 3;
  localparam int EV_OVERLOAD  = 4;
  localparam int EV_READ      = 5;
  localparam int EV_UPDATE    = 6;
  localparam int EV_FULL      = 7;
  localparam int EV_NOT_FOUND = 8;
  localparam int EV_FILL      = 9;
  localparam int EV_FILL_DROP = 10;
  localparam int EV_HAZARD    = 11;
  localparam int EV_LOSS      = 12;
  localparam int EV_FRAMING   = 13;

  // =========================================================================
  // Types
  // =========================================================================

  typedef enum logic [1:0] {
    K_LOOKUP,     // cache read and compare
    K_RMW,        // bucket read, applied at the queue head
    K_FILL_LINE,  // host bucket image into the cache line at acceptance
    K_NONE        // reply that writes nothing
  } kind_t;

  // metadata bits 31:8; byte 0 belongs to the bucket and is never queued
  typedef struct packed {
    logic        valid;
    logic        prefix_flag;
    logic [11:0] reserved_hi;
    logic [9:0]  nexthop;
  } meta_hi_t;

  // queue entry, control part
  typedef struct packed {
    logic                    miss;
    logic                    has_hazard;
    logic [H_W-1:0]          hazard;
    op_t                     op;
    result_t                 result;
    logic [BUCKET_IDX_W-1:0] bucket;
    ingress_t                ingress;
    reply_flags_t            reply;
  } qctl_t;

  // queue entry, data part (360 bits, ten block RAMs of 36 bits)
  typedef struct packed {
    key_t                    key;
    value_t                  value;
    meta_hi_t                meta;
    frame_tag_t              frame_tag;
    logic [7:0]              frame_words;
    logic [15:0]             update_seq;
    logic [ENTRY_W-1:0]      entry;
    logic [GEN_W-1:0]        gen;
  } qdat_t;

  typedef struct packed {
    logic [15:0] seq;
    result_t     result;
    logic        needs_write;
  } ackent_t;

  // fill_line applies whatever absent says, write_slot only alone
  function automatic kind_t kind_of(op_t op, logic absent, logic fill_line, logic write_slot);
    if (op == OP_LOOKUP)     return K_LOOKUP;
    if (op != OP_REFILL)     return K_RMW;
    if (fill_line)           return K_FILL_LINE;
    if (write_slot && !absent) return K_RMW;
    return K_NONE;
  endfunction

  function automatic logic [SLOTS-1:0] first_of(logic [SLOTS-1:0] bits);
    return bits & ~(bits - 1'b1);
  endfunction

  function automatic logic [1:0] index_of(logic [SLOTS-1:0] onehot);
    logic [1:0] index;
    index = '0;
    for (int s = 0; s < SLOTS; s++)
      if (onehot[s]) index = 2'(s);
    return index;
  endfunction

  // =========================================================================
  // Shared state
  // =========================================================================

  logic [EVENTS-1:0] event_pulse;
  logic              b_locked;        // back end holds the line lock
  logic              lost_any;        // writes lost at an SDRAM loss not yet acknowledged

  logic sd_ready_q;
  logic loss;
  logic ready_rise;

  assign loss       = sd_ready_q & ~sd_ready;
  assign ready_rise = ~sd_ready_q & sd_ready;
  assign table_lost = sd_lost;

  always_ff @(posedge clk or posedge rst)
    if (rst) sd_ready_q <= 1'b0;
    else     sd_ready_q <= sd_ready;

  // =========================================================================
  // Hazard table
  // =========================================================================
  // One entry per update in flight, from acceptance until the queue head has
  // written the cache line and queued the SDRAM write.

  logic [HAZARD_ENTRIES-1:0]    haz_valid;
  logic [BUCKET_IDX_W-1:0]      haz_bucket [HAZARD_ENTRIES];
  logic                         haz_set;
  logic [H_W-1:0]               haz_set_idx;
  logic                         haz_clear;
  logic [H_W-1:0]               haz_clear_idx;
  logic                         haz_free;

  always_comb begin
    haz_free    = 1'b0;
    haz_set_idx = '0;
    for (int i = HAZARD_ENTRIES - 1; i >= 0; i--)
      if (!haz_valid[i]) begin
        haz_free    = 1'b1;
        haz_set_idx = H_W'(i);
      end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      haz_valid <= '0;
    end else begin
      if (haz_clear) haz_valid[haz_clear_idx] <= 1'b0;
      if (haz_set)   haz_valid[haz_set_idx]   <= 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (haz_set) haz_bucket[haz_set_idx] <= upd_req.bucket;

  // =========================================================================
  // Read slots
  // =========================================================================
  // Bucket reads are returned in issue order, so the slots form a ring.

  logic [BUCKET_IDX_W-1:0] trk_bucket  [READ_SLOTS];
  logic [READ_SLOTS-1:0]   trk_nofill;
  logic [READ_SLOTS-1:0]   trk_abandon;
  logic [READ_SLOTS-1:0]   trk_valid;
  logic [T_W-1:0]          trk_wr, trk_rd;
  logic                    trk_full;
  logic                    trk_alloc;
  logic                    trk_free;
  logic [BUCKET_IDX_W-1:0] trk_alloc_bucket;
  logic                    drop_mark;
  logic [BUCKET_IDX_W-1:0] drop_bucket;

  logic [READ_SLOTS-1:0]   drop_match;

  assign trk_full = &trk_valid;

  lookup_bucket_match #(.ENTRIES(READ_SLOTS), .WIDTH(BUCKET_IDX_W)) u_drop_match (
    .bucket (drop_bucket), .table_bucket (trk_bucket), .match (drop_match));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      trk_valid   <= '0;
      trk_nofill  <= '0;
      trk_abandon <= '0;
      trk_wr      <= '0;
      trk_rd      <= '0;
    end else begin
      // fill drop for reads issued before this update
      if (drop_mark)
        for (int i = 0; i < READ_SLOTS; i++)
          if (trk_valid[i] && drop_match[i]) trk_nofill[i] <= 1'b1;

      if (loss) trk_abandon <= trk_abandon | trk_valid;

      if (trk_free) begin
        trk_valid[trk_rd] <= 1'b0;
        trk_rd            <= trk_rd + 1'b1;
      end

      if (trk_alloc) begin
        trk_valid[trk_wr]   <= 1'b1;
        trk_nofill[trk_wr]  <= 1'b0;
        trk_abandon[trk_wr] <= 1'b0;
        trk_wr              <= trk_wr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk)
    if (trk_alloc) trk_bucket[trk_wr] <= trk_alloc_bucket;

  // =========================================================================
  // Bucket cache
  // =========================================================================
  // Four slot RAMs of 512 x 174 bits, one per slot, two rows per line:
  // row 0 holds {overflow, tag, prefix_flag, valid, key}, row 1 {value,
  // metadata}. The overflow bit is slot 0's metadata bit 0, copied into
  // row 0 so that a miss can be decided without row 1.
  // Reads take the same row of all four, writes go to one slot row at a time
  // from a shared bus. A line is rewritten only under the line lock, which
  // the front engine respects, so it is never read half written.

  (* ram_style = "distributed" *) logic line_valid [CACHE_LINES];
  logic                    sweep;
  logic [CACHE_IDX_W-1:0]  sweep_line;
  logic                    finish_valid;
  logic                    finish_write;

  logic                    ram_rd_en;
  logic                    ram_rd_row;
  logic [CACHE_IDX_W-1:0]  ram_rd_line;
  logic [ROW_W-1:0]        ram_rd_data [SLOTS];
  logic [SLOTS-1:0]        ram_wr_en;
  logic                    ram_wr_row;
  logic [CACHE_IDX_W-1:0]  ram_wr_line;
  logic [ROW_W-1:0]        ram_wr_data;

  logic [SLOTS-1:0]        ram_rd_clear;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_ram
    lookup_slot_ram #(.WIDTH(ROW_W), .DEPTH(2 * CACHE_LINES)) u_ram (
      .clk      (clk),
      .wr_en    (ram_wr_en[s]),
      .wr_addr  ({ram_wr_line, ram_wr_row}),
      .wr_data  (ram_wr_data),
      .rd_en    (ram_rd_en),
      .rd_clear (ram_rd_clear[s]),
      .rd_addr  ({ram_rd_line, ram_rd_row}),
      .rd_data  (ram_rd_data[s])
    );
  end

  // =========================================================================
  // Completion queue
  // =========================================================================

  // The data part is a block RAM without bypass logic. The room flag keeps
  // every write off a held entry, and a pop reads only held entries.
  (* ram_style = "distributed" *) qctl_t q_ctl_mem [QUEUE_DEPTH];
  (* ram_style = "block", no_rw_check *) qdat_t q_dat_mem [QUEUE_DEPTH];

  // An entry is written in the cycle after its commit, from the front
  // registers, which hold until the next request is taken. Space is
  // registered and counted conservatively, one entry short, because the
  // front engine never commits in two cycles running.
  logic [Q_W:0]   q_wr, q_rd;
  logic           q_push, q_write, q_pop;
  logic           q_space, q_any;
  qctl_t          q_in;
  qdat_t          q_in_data;

  assign q_any = q_wr != q_rd;

  always_ff @(posedge clk)
    if (q_write) begin
      q_ctl_mem[q_wr[Q_W-1:0]] <= q_in;
      q_dat_mem[q_wr[Q_W-1:0]] <= q_in_data;
    end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      q_wr    <= '0;
      q_rd    <= '0;
      q_write <= 1'b0;
      q_space <= 1'b0;
    end else begin
      q_write <= q_push;
      q_space <= (q_wr - q_rd) < (Q_W + 1)'(QUEUE_DEPTH - 1);
      if (q_write) q_wr <= q_wr + 1'b1;
      if (q_pop)   q_rd <= q_rd + 1'b1;
    end
  end

  // =========================================================================
  // SDRAM command port
  // =========================================================================
  // The queue head writes, the front engine reads and a reload notice goes
  // last. Writes therefore leave in channel order. The data field is only
  // meaningful for writes and always carries the back end's slot register.

  logic                    back_cmd_req,  back_cmd_grant;
  logic                    front_cmd_req, front_cmd_grant;
  logic                    clear_pending, clear_grant;
  sd_kind_t                back_kind;
  logic [1:0]              back_slot;
  logic [BUCKET_IDX_W-1:0] back_bucket;
  logic [BUCKET_IDX_W-1:0] front_bucket;
  slot_t                   stage;

  assign back_cmd_grant  = back_cmd_req & sd_cmd_ready;
  assign front_cmd_grant = front_cmd_req & ~back_cmd_req & sd_cmd_ready;
  assign clear_grant     = clear_pending & ~back_cmd_req & ~front_cmd_req & sd_cmd_ready;

  always_comb begin
    sd_cmd_valid = back_cmd_req | front_cmd_req | clear_pending;
    sd_cmd.data  = stage;
    if (back_cmd_req) begin
      sd_cmd.kind   = back_kind;
      sd_cmd.bucket = back_bucket;
      sd_cmd.slot   = back_slot;
    end else begin
      sd_cmd.kind   = front_cmd_req ? SD_READ_BUCKET : SD_CLEAR_LOST;
      sd_cmd.bucket = front_bucket;
      sd_cmd.slot   = '0;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                 clear_pending <= 1'b0;
    else if (loss)           clear_pending <= 1'b0;
    else if (table_reloaded) clear_pending <= 1'b1;
    else if (clear_grant)    clear_pending <= 1'b0;
  end

  // =========================================================================
  // Arbiter
  // =========================================================================
  // Updates and replies go first. A request whose bucket has an update in
  // flight waits, and the other lookup stream may pass it.
  //
  // The hazard check of each stream head is registered, so a head is taken
  // no earlier than its second cycle. A new hazard entry cannot be missed,
  // because the front engine is busy in the cycle after it is set.
  //
  // A fill_line reply is started by upd_go but accepted (upd_ready) only
  // once its image is in the cache line, because the image is read from
  // reg_block one row a cycle while the reply is offered.

  kind_t     upd_kind;
  logic      front_idle;
  logic      upd_blocked, lko_blocked, lki_blocked;
  logic      upd_go, lko_go, lki_go;
  logic      any_go;
  logic      lki_last;
  logic      upd_takes_hazard;
  logic      fill_accept;

  assign upd_kind         = kind_of(upd_req.op, upd_req.reply.absent,
                                    upd_req.reply.fill_line, upd_req.reply.write_slot);
  assign upd_takes_hazard = upd_kind == K_RMW;

  logic upd_held, lko_held, lki_held;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      upd_held <= 1'b0;
      lko_held <= 1'b0;
      lki_held <= 1'b0;
    end else begin
      upd_held <= upd_valid && !upd_ready;
      lko_held <= lko_valid && !lko_go;
      lki_held <= lki_valid && !lki_go;
    end
  end

  logic [HAZARD_ENTRIES-1:0] upd_match, lko_match, lki_match;

  lookup_bucket_match #(.ENTRIES(HAZARD_ENTRIES), .WIDTH(BUCKET_IDX_W)) u_upd_match (
    .bucket (upd_req.bucket), .table_bucket (haz_bucket), .match (upd_match));
  lookup_bucket_match #(.ENTRIES(HAZARD_ENTRIES), .WIDTH(BUCKET_IDX_W)) u_lko_match (
    .bucket (lko_req.bucket), .table_bucket (haz_bucket), .match (lko_match));
  lookup_bucket_match #(.ENTRIES(HAZARD_ENTRIES), .WIDTH(BUCKET_IDX_W)) u_lki_match (
    .bucket (lki_req.bucket), .table_bucket (haz_bucket), .match (lki_match));

  always_ff @(posedge clk) begin
    upd_blocked <= |(upd_match & haz_valid);
    lko_blocked <= |(lko_match & haz_valid);
    lki_blocked <= |(lki_match & haz_valid);
  end

  logic upd_offer, lko_offer, lki_offer;

  assign upd_offer = upd_valid && upd_held;
  assign lko_offer = lko_valid && lko_held;
  assign lki_offer = lki_valid && lki_held;

  always_comb begin
    upd_go = 1'b0;
    lko_go = 1'b0;
    lki_go = 1'b0;
    if (front_idle) begin
      if (upd_offer && !upd_blocked && (!upd_takes_hazard || haz_free))
        upd_go = 1'b1;
      else if (lko_offer && !lko_blocked && (!lki_offer || lki_blocked || lki_last))
        lko_go = 1'b1;
      else if (lki_offer && !lki_blocked)
        lki_go = 1'b1;
    end
  end

  assign any_go    = upd_go | lko_go | lki_go;
  assign upd_ready = (upd_go && upd_kind != K_FILL_LINE) || fill_accept;
  assign lko_ready = lko_go;
  assign lki_ready = lki_go;

  assign haz_set   = upd_go && upd_takes_hazard;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)         lki_last <= 1'b0;
    else if (lki_go) lki_last <= 1'b1;
    else if (lko_go) lki_last <= 1'b0;
  end

  // Read slots of the update's bucket are marked one cycle after it is
  // taken, from the registered request. No read can be issued in between,
  // because the front engine is busy with the update.
  always_ff @(posedge clk or posedge rst)
    if (rst) drop_mark <= 1'b0;
    else     drop_mark <= upd_go && (upd_takes_hazard || upd_kind == K_FILL_LINE);

  // =========================================================================
  // Front engine
  // =========================================================================
  // A lookup reads row 0 of its line, compares the tag and the four keys in
  // two registered stages, then reads row 1 and keeps only the picked slot.
  // A fill_line reply writes its image into the line, one slot row a cycle.

  typedef enum logic [3:0] {
    F_IDLE, F_READ, F_ROW0, F_CMP1, F_CMP2, F_READ1, F_ROW1, F_COMMIT,
    F_FWAIT, F_FILL
  } fstate_t;

  fstate_t                 fstate;
  op_t                     f_op;
  kind_t                   f_kind;
  key_t                    f_key;
  logic [BUCKET_IDX_W-1:0] f_bucket;
  ingress_t                f_ingress;
  frame_tag_t              f_frame_tag;
  logic [7:0]              f_frame_words;
  value_t                  f_value;       // request's, or the picked slot's for a lookup
  meta_hi_t                f_meta;
  logic [15:0]             f_update_seq;
  logic [ENTRY_W-1:0]      f_entry;
  logic [GEN_W-1:0]        f_gen;
  reply_flags_t            f_reply;
  logic                    f_hazard_taken;
  logic [H_W-1:0]          f_hazard;

  logic                    line_locked;
  logic                    f_grant;
  logic                    f_line_valid;
  logic [19:0]             f_diff [SLOTS];
  logic [SLOTS-1:0]        f_valid1, f_prefix1;
  logic                    f_tag_eq;
  logic [SLOTS-1:0]        f_pick;
  logic                    f_any;
  logic                    f_tag_hit;
  logic                    f_pick_prefix;
  logic                    f_overflow;

  assign front_idle   = (fstate == F_IDLE) && !rst;
  assign front_bucket = f_bucket;
  assign f_grant      = (fstate == F_READ) && !line_locked;

  // fill_line sequence
  logic             fill_start, fill_skip, fill_last;
  logic             fill_lead;
  logic [7:0]       fill_step;          // one-hot step being written
  logic [7:0]       fill_next;
  logic             fill_row1_next;
  logic [2:0]       fetch_step;
  // the metadata view is used for its flags only
  /* verilator lint_off UNUSEDSIGNAL */
  meta_t            fetched_meta;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ROW_W-1:0] fill_row;

  // The back end starts no line sequence while the front engine fills, so
  // waiting for its lock to drop gives the fill the write port and the line.
  assign fill_skip   = (fstate == F_FWAIT) && !sd_ready;
  assign fill_start  = (fstate == F_FWAIT) && sd_ready && !b_locked && !sweep;
  assign fill_last   = (fstate == F_FILL) && fill_step[7];
  assign fill_accept = fill_skip || fill_last;

  // Step 2s writes row 1 of slot s and step 2s + 1 its row 0, so the flags
  // of a key row are taken from the metadata written one step before. As in
  // the back end, each slot's row 0 gets its own overflow bit, and only slot
  // 0's is ever read. Image row k ^ 1 is asked for in the cycle before it is
  // registered, and the first one is asked for while idle, so the first
  // step is written two cycles after the start.
  assign fill_next      = fill_lead ? 8'd1 : {fill_step[6:0], 1'b0};
  assign fill_row1_next = |(fill_next & 8'b0101_0101);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fill_lead  <= 1'b0;
      fill_step  <= '0;
      fetch_step <= '0;
    end else begin
      fill_lead  <= fill_start;
      fill_step  <= fill_next;
      fetch_step <= (fill_start || fetch_step != '0) ? fetch_step + 1'b1 : '0;
    end
  end

  assign upd_row      = {fetch_step[2:1], ~fetch_step[0]};
  assign fetched_meta = meta_t'(fill_row[META_W-1:0]);

  // the row written next cycle
  always_ff @(posedge clk)
    if (fill_row1_next)
      fill_row <= {14'd0, upd_row_data};
    else
      fill_row <= {fetched_meta.overflow, f_bucket[BUCKET_IDX_W-1:CACHE_IDX_W],
                   fetched_meta.prefix_flag, fetched_meta.valid, upd_row_data};

  // row 1 is read for the picked slot only, the others read as zero
  assign ram_rd_en    = f_grant || (fstate == F_READ1);
  assign ram_rd_row   = (fstate == F_READ1);
  assign ram_rd_line  = f_bucket[CACHE_IDX_W-1:0];

  always_comb
    for (int s = 0; s < SLOTS; s++) ram_rd_clear[s] = (fstate == F_READ1) && !f_pick[s];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fstate <= F_IDLE;
    end else begin
      case (fstate)
        F_IDLE:   if (any_go)
                    fstate <= !upd_go                  ? F_READ  :
                              upd_kind == K_FILL_LINE  ? F_FWAIT : F_COMMIT;
        F_FWAIT:  if (fill_skip) fstate <= F_COMMIT;
                  else if (fill_start) fstate <= F_FILL;
        F_FILL:   if (fill_last) fstate <= F_COMMIT;
        F_READ:   if (f_grant) fstate <= F_ROW0;
        F_ROW0:   fstate <= F_CMP1;
        F_CMP1:   fstate <= F_CMP2;
        F_CMP2:   fstate <= F_READ1;
        F_READ1:  fstate <= F_ROW1;
        F_ROW1:   fstate <= F_COMMIT;
        F_COMMIT: if (q_push) fstate <= F_IDLE;
        default:  fstate <= F_IDLE;
      endcase
    end
  end

  // request register; fields that only updates carry read zero for lookups
  always_ff @(posedge clk) begin
    if (any_go) begin
      if (upd_go) begin
        f_op          <= upd_req.op;
        f_key         <= upd_req.key;
        f_bucket      <= upd_req.bucket;
        f_ingress     <= upd_req.ingress;
        f_frame_tag   <= upd_req.frame_tag;
        f_frame_words <= upd_req.frame_words;
      end else if (lko_go) begin
        f_op          <= lko_req.op;
        f_key         <= lko_req.key;
        f_bucket      <= lko_req.bucket;
        f_ingress     <= lko_req.ingress;
        f_frame_tag   <= lko_req.frame_tag;
        f_frame_words <= lko_req.frame_words;
      end else begin
        f_op          <= lki_req.op;
        f_key         <= lki_req.key;
        f_bucket      <= lki_req.bucket;
        f_ingress     <= lki_req.ingress;
        f_frame_tag   <= lki_req.frame_tag;
        f_frame_words <= lki_req.frame_words;
      end

      f_kind         <= upd_go ? upd_kind : K_LOOKUP;
      f_hazard_taken <= upd_go && upd_takes_hazard;
      f_hazard       <= haz_set_idx;

      if (upd_go) begin
        f_update_seq <= upd_req.update_seq;
        f_entry      <= upd_req.entry;
        f_gen        <= upd_req.gen;
        f_reply      <= upd_req.reply;
      end else begin
        f_update_seq <= '0;
        f_entry      <= '0;
        f_gen        <= '0;
        f_reply      <= '0;
      end
    end
  end

  assign drop_bucket = f_bucket;

  // row 0, compare stage 1
  logic [19:0] f_diff_next [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_front_diff
    lookup_byte_diff #(.BYTES(20)) u_diff (
      .left (ram_rd_data[s][159:0]), .right (f_key), .diff (f_diff_next[s]));
  end

  always_ff @(posedge clk) begin
    // The line cannot change while the front engine holds it, except by a
    // clear of every line, and a clear comes with sd_ready or sd_lost
    // forcing HOST. Its valid bit can therefore be read a cycle late.
    if (fstate == F_ROW0) f_line_valid <= line_valid[ram_rd_line] && !sweep;

    // Row 0 is compared straight from the block RAM outputs, which hold it
    // until the row 1 read. The path is two LUTs deep after a 4.3 ns
    // clock-to-output delay.
    if (fstate == F_CMP1) begin
      for (int s = 0; s < SLOTS; s++) begin
        f_diff[s]    <= f_diff_next[s];
        f_valid1[s]  <= ram_rd_data[s][160];
        f_prefix1[s] <= ram_rd_data[s][161];
      end
      f_tag_eq   <= ram_rd_data[0][172:162] == f_bucket[BUCKET_IDX_W-1:CACHE_IDX_W];
      f_overflow <= ram_rd_data[0][173];
    end
  end

  // compare stage 2, then row 1 of the picked slot only
  logic [SLOTS-1:0] f_match;
  logic [151:0]     row1_picked;

  // value and metadata bits 31:8, the unpicked slots read as zero
  always_comb begin
    row1_picked = '0;
    for (int s = 0; s < SLOTS; s++) row1_picked = row1_picked | ram_rd_data[s][159:8];
  end

  always_comb
    for (int s = 0; s < SLOTS; s++) f_match[s] = f_valid1[s] && f_diff[s] == '0;

  always_ff @(posedge clk) begin
    if (fstate == F_CMP2) begin
      f_pick        <= first_of(f_match);
      f_any         <= |f_match;
      f_pick_prefix <= |(first_of(f_match) & f_prefix1);
      f_tag_hit     <= f_line_valid && f_tag_eq;
    end

    if (any_go)                {f_value, f_meta} <= {upd_req.value, upd_req.meta[31:8]};
    else if (fstate == F_ROW1) {f_value, f_meta} <= row1_picked;
  end

  // lookup result
  result_t  f_result;
  logic     f_miss;
  logic     f_offline;

  assign f_offline = sd_lost || !sd_ready;

  // The cache part of the decision is registered in F_ROW1. The read slots
  // can only be freed meanwhile, so an OVERLOAD taken from the registered
  // count is still a permitted outcome. The SDRAM status is used live.
  result_t f_cached_result;
  logic    f_cached_miss;

  always_ff @(posedge clk)
    if (fstate == F_ROW1) begin
      f_cached_miss   <= 1'b0;
      f_cached_result <= RES_PREFIX;
      if (f_tag_hit && f_any)  f_cached_result <= f_pick_prefix ? RES_PREFIX : RES_HIT;
      else if (f_tag_hit)      f_cached_result <= f_overflow ? RES_HOST : RES_PREFIX;
      else if (trk_full)       f_cached_result <= RES_OVERLOAD;
      else                     f_cached_miss   <= 1'b1;
    end

  assign f_miss   = !f_offline && f_cached_miss;
  assign f_result = f_offline ? RES_HOST : f_cached_result;

  // commit conditions
  logic front_commit;
  logic f_needs_read;

  // An update that finds the SDRAM initializing completes at once as HOST.
  always_comb begin
    f_needs_read = 1'b0;
    case (f_kind)
      K_LOOKUP: f_needs_read = f_miss;
      K_RMW:    f_needs_read = sd_ready;
      default:  f_needs_read = 1'b0;
    endcase
  end

  assign front_cmd_req = (fstate == F_COMMIT) && f_needs_read && q_space && !trk_full;

  assign front_commit = (fstate == F_COMMIT) && q_space &&
                        (f_needs_read ? front_cmd_grant : 1'b1);

  assign trk_alloc        = front_commit && f_needs_read;
  assign trk_alloc_bucket = f_bucket;

  // =========================================================================
  // Queue input
  // =========================================================================

  assign q_push = front_commit;

  result_t c_result;
  logic    c_miss;

  always_ff @(posedge clk)
    if (front_commit) begin
      c_result <= (f_kind == K_LOOKUP)           ? f_result :
                  (f_kind == K_RMW && !sd_ready) ? RES_HOST : RES_DONE;
      c_miss   <= f_needs_read;
    end

  always_comb begin
    q_in.op                = f_op;
    q_in.bucket            = f_bucket;
    q_in.ingress           = f_ingress;
    q_in.reply             = f_reply;
    q_in.has_hazard        = f_hazard_taken;
    q_in.hazard            = f_hazard;
    q_in.miss              = c_miss;
    q_in.result            = c_result;

    q_in_data.key          = f_key;
    q_in_data.frame_tag    = f_frame_tag;
    q_in_data.frame_words  = f_frame_words;
    q_in_data.update_seq   = f_update_seq;
    q_in_data.entry        = f_entry;
    q_in_data.gen          = f_gen;
    q_in_data.value        = f_value;
    q_in_data.meta         = f_meta;
  end

  // =========================================================================
  // Back end
  // =========================================================================
  // Works on the queue head in channel order. A fetched bucket streams
  // through a two-word gearbox into the slot register one slot at a time.
  // Each slot is compared with the head's key and written into the cache
  // line as it passes, and an update then rewrites its target slot and
  // queues the SDRAM write.

  typedef enum logic [3:0] {
    B_LOAD, B_START, B_STREAM, B_TAIL, B_DECIDE, B_PATCH0, B_PATCH1,
    B_FINISH, B_COMMAND, B_EMIT
  } bstate_t;

  bstate_t          bstate;
  qctl_t            hd;
  qdat_t            hd_data;
  result_t          b_result;
  logic             b_aborted;
  logic             b_needs_write;
  logic             b_cmd_sent;
  logic [3:0]       b_word;
  logic [1:0]       b_tail;
  logic [127:0]     gear1, gear0;    // the two previous words
  logic [1:0]       stage_slot;
  logic             stage_fresh;     // slot register loaded last cycle
  logic [SLOTS-1:0] b_match, b_empty;
  logic             b_found;
  logic [7:0]       b_byte0 [SLOTS];
  logic             b_overflow;
  value_t           b_value;
  logic [9:0]       b_nexthop;
  logic             b_prefix;
  logic [1:0]       b_target;

  logic             head_nofill, head_abandoned;
  logic             head_lookup;
  logic             head_flags;
  logic             front_near;
  logic             start_writes;
  logic             start_resolved;
  logic             start_abandon;
  logic             start_stream;
  logic             take;
  logic             slot_done;
  logic             slot_odd;
  logic [1:0]       slot_index;
  logic [1:0]       next_slot;
  logic             patch_go;
  slot_t            extract;
  slot_t            new_slot;
  logic             patch_load;
  logic [SLOTS-1:0] d_match_pick, d_empty_pick;
  result_t          d_result;
  logic [1:0]       d_target;
  logic             emit_go;
  logic             ack_space;
  logic             cpl_load;
  logic             head_acks;
  logic             head_writes;

  assign head_nofill    = trk_nofill[trk_rd];
  assign head_abandoned = trk_abandon[trk_rd];
  assign head_lookup    = hd.op == OP_LOOKUP;
  assign head_flags     = hd.op == OP_SET_OVF || hd.op == OP_CLEAR_OVF;

  // the line lock, seen from both engines
  assign line_locked = b_locked && hd.bucket[CACHE_IDX_W-1:0] == f_bucket[CACHE_IDX_W-1:0];
  assign front_near  = ((fstate == F_READ || fstate == F_ROW0 || fstate == F_CMP1 ||
                         fstate == F_CMP2 || fstate == F_READ1) &&
                        hd.bucket[CACHE_IDX_W-1:0] == f_bucket[CACHE_IDX_W-1:0]) ||
                       fstate == F_FWAIT || fstate == F_FILL;
  assign start_writes   = !(head_lookup && head_nofill);
  assign start_resolved = !hd.miss;
  assign start_abandon  = hd.miss && (head_abandoned || loss);
  assign start_stream   = !start_resolved && !start_abandon && sd_rd_valid &&
                          !(start_writes && front_near);

  // gearbox; bucket word j holds bytes 16j to 16j+15
  assign sd_rd_ready = (bstate == B_STREAM) && !loss;
  assign take        = (bstate == B_STREAM) && sd_rd_valid && !loss;

  // slots end in words 2, 4, 7 and 9, at alternating byte offsets
  assign slot_done = take && (b_word == 4'd2 || b_word == 4'd4 || b_word == 4'd7 || b_word == 4'd9);
  assign slot_odd  = b_word == 4'd4 || b_word == 4'd9;
  assign extract   = slot_odd ? {gear1[63:0], gear0, sd_rd_data}
                              : {gear1, gear0, sd_rd_data[127:64]};

  always_ff @(posedge clk)
    if (take) begin
      gear1 <= gear0;
      gear0 <= sd_rd_data;
    end

  // new content of the target slot, and the SDRAM write data
  always_comb begin
    new_slot = '0;
    case (hd.op)
      OP_INSERT, OP_REFILL: begin
        new_slot.key              = hd_data.key;
        new_slot.value            = hd_data.value;
        new_slot.meta.valid       = 1'b1;
        new_slot.meta.prefix_flag = hd_data.meta.prefix_flag;
        new_slot.meta.nexthop     = hd_data.meta.nexthop;
        new_slot.meta[7:0]        = b_byte0[d_target];
      end
      OP_DELETE:
        new_slot.meta[7:0] = b_byte0[d_target];
      default:
        new_slot.meta[7:0] = {7'd0, hd.op == OP_SET_OVF};
    endcase
  end

  assign slot_index = b_word == 4'd2 ? 2'd0 : b_word == 4'd4 ? 2'd1 : b_word == 4'd7 ? 2'd2 : 2'd3;

  always_ff @(posedge clk) begin
    if (slot_done)       stage <= extract;
    else if (patch_load) stage <= new_slot;
    stage_slot <= next_slot;
  end

  // back-end compare, two registered stages behind the slot register
  logic [19:0] b_diff, b_diff_next;
  logic        b_valid1;
  logic [1:0]  b_slot1;
  logic        b_stage2;
  logic        b_match_now;

  assign b_match_now = b_valid1 && b_diff == '0;

  lookup_byte_diff #(.BYTES(20)) u_back_diff (
    .left (stage.key), .right (hd_data.key), .diff (b_diff_next));

  always_ff @(posedge clk) begin
    if (stage_fresh) begin
      b_diff       <= b_diff_next;
      b_valid1     <= stage.meta.valid;
      b_slot1      <= stage_slot;
      b_byte0[stage_slot] <= stage.meta[7:0];
      if (stage_slot == 2'd0) b_overflow <= stage.meta.overflow;
    end

    // The slot register still holds the compared slot here, because slots
    // end at least two words apart.
    if (b_stage2 && b_match_now && !b_found) begin
      b_value   <= stage.value;
      b_nexthop <= stage.meta.nexthop;
      b_prefix  <= stage.meta.prefix_flag;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage_fresh  <= 1'b0;
      b_stage2     <= 1'b0;
      b_found      <= 1'b0;
      b_match      <= '0;
      b_empty      <= '0;
    end else begin
      stage_fresh  <= slot_done;
      b_stage2     <= stage_fresh;
      if (bstate == B_START) begin
        b_found <= 1'b0;
        b_match <= '0;
        b_empty <= '0;
      end else if (b_stage2) begin
        b_found          <= b_found | b_match_now;
        b_match[b_slot1] <= b_match_now;
        b_empty[b_slot1] <= !b_valid1;
      end
    end
  end

  // Cache writes: each streamed slot in the two cycles after it is loaded,
  // then the target slot of an update. The write port controls are
  // registered from next-state values, because they reach all 20 block
  // RAMs of the cache and missed timing when decoded from the state.
  logic             patch_row0;
  logic             next_row0, next_row1;
  logic             wr_fill, wr_row;
  logic [SLOTS-1:0] wr_en;
  logic [7:0]       write_byte0;

  assign patch_row0 = bstate == B_PATCH0;
  assign next_row0  = (bstate == B_DECIDE && patch_go) || (b_locked && slot_done);
  assign next_row1  = patch_row0 || (b_locked && stage_fresh);

  always_comb begin
    next_slot = stage_slot;
    if (slot_done)       next_slot = slot_index;
    else if (patch_load) next_slot = d_target;
  end

  // a fill_line image has the port alone, because the back end holds no lock
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wr_fill <= 1'b0;
      wr_row  <= 1'b0;
      wr_en   <= '0;
    end else if (fill_next != '0) begin
      wr_fill <= 1'b1;
      wr_row  <= fill_row1_next;
      for (int s = 0; s < SLOTS; s++) wr_en[s] <= |fill_next[2 * s +: 2];
    end else begin
      wr_fill <= 1'b0;
      wr_row  <= next_row1;
      for (int s = 0; s < SLOTS; s++) wr_en[s] <= (next_row0 || next_row1) && next_slot == 2'(s);
    end
  end

  // SET_OVF and CLEAR_OVF change byte 0 of slot 0 as it streams past
  assign write_byte0 = (head_flags && stage_slot == 2'd0) ? {7'd0, hd.op == OP_SET_OVF}
                                                          : stage.meta[7:0];

  assign ram_wr_en   = wr_en;
  assign ram_wr_row  = wr_row;
  assign ram_wr_line = wr_fill ? f_bucket[CACHE_IDX_W-1:0] : hd.bucket[CACHE_IDX_W-1:0];
  assign ram_wr_data = wr_fill ? fill_row
                     : wr_row  ? {14'd0, stage.value, stage.meta[31:8], write_byte0}
                               : {write_byte0[0], hd.bucket[BUCKET_IDX_W-1:CACHE_IDX_W],
                                  stage.meta.prefix_flag, stage.meta.valid, stage.key};

  // update rules at the end of the stream
  always_comb begin
    d_match_pick = first_of(b_match);
    d_empty_pick = first_of(b_empty);
    d_target     = '0;
    d_result     = RES_DONE;
    case (hd.op)
      OP_LOOKUP:
        d_result = b_found ? (b_prefix ? RES_PREFIX : RES_HIT)
                           : (b_overflow ? RES_HOST : RES_PREFIX);
      OP_INSERT: begin
        d_target = index_of(|b_match ? d_match_pick : d_empty_pick);
        d_result = (|b_match || |b_empty) ? RES_DONE : RES_FULL;
      end
      OP_DELETE: begin
        d_target = index_of(d_match_pick);
        d_result = |b_match ? RES_DONE : RES_NOT_FOUND;
      end
      OP_REFILL: d_target = hd.reply.slot;
      default: ;
    endcase
  end

  assign patch_load = bstate == B_DECIDE && !head_lookup;
  assign patch_go   = !head_lookup && !head_flags && d_result == RES_DONE;

  // state machine
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bstate        <= B_LOAD;
      b_result      <= RES_DONE;
      b_locked      <= 1'b0;
      b_aborted     <= 1'b0;
      b_needs_write <= 1'b0;
      b_cmd_sent    <= 1'b0;
      b_word        <= '0;
      b_tail        <= '0;
      b_target      <= '0;
    end else begin
      case (bstate)
        B_LOAD:
          if (q_any) bstate <= B_START;

        B_START: begin
          // a read abandoned at an SDRAM loss ends in HOST, updates included
          b_result      <= hd.miss ? RES_HOST : hd.result;
          b_needs_write <= 1'b0;
          b_cmd_sent    <= 1'b0;
          b_aborted     <= 1'b0;
          b_word        <= '0;
          if (start_resolved || start_abandon) begin
            bstate <= B_EMIT;
          end else if (start_stream) begin
            bstate   <= B_STREAM;
            b_locked <= start_writes;
          end
        end

        B_STREAM:
          if (loss) begin
            b_aborted <= 1'b1;
            b_result  <= RES_HOST;
            bstate    <= B_FINISH;
          end else if (take) begin
            b_word <= b_word + 1'b1;
            if (b_word == 4'd9) begin
              b_tail <= 2'd2;
              bstate <= B_TAIL;
            end
          end

        B_TAIL:
          if (b_tail == '0) bstate <= B_DECIDE;
          else              b_tail <= b_tail - 1'b1;

        B_DECIDE: begin
          b_target <= d_target;
          b_result <= d_result;
          if (!head_lookup && d_result == RES_DONE) begin
            b_needs_write <= 1'b1;
            bstate        <= patch_go ? B_PATCH0 : B_FINISH;
          end else begin
            bstate        <= B_FINISH;
          end
        end

        B_PATCH0: bstate <= B_PATCH1;
        B_PATCH1: bstate <= B_FINISH;

        B_FINISH:
          if (!(b_locked && sweep)) begin
            b_locked <= 1'b0;
            bstate   <= B_COMMAND;
          end

        B_COMMAND:
          // a write that the SDRAM loss prevents is reported as HOST
          if (!b_needs_write || !sd_ready) begin
            if (b_needs_write) b_result <= RES_HOST;
            b_needs_write <= 1'b0;
            bstate        <= B_EMIT;
          end else if (back_cmd_grant) begin
            b_cmd_sent <= 1'b1;
            bstate     <= B_EMIT;
          end

        B_EMIT:
          if (emit_go) bstate <= B_LOAD;

        default: bstate <= B_LOAD;
      endcase
    end
  end

  // head register, loaded as the entry leaves the queue memory
  assign q_pop = bstate == B_LOAD && q_any;

  // The data part is read straight into the block RAM output, which holds
  // it until the next pop. Its users are all one or two LUTs deep, because
  // the output is valid only 4.3 ns after the clock.
  always_ff @(posedge clk)
    if (q_pop) begin
      hd      <= q_ctl_mem[q_rd[Q_W-1:0]];
      hd_data <= q_dat_mem[q_rd[Q_W-1:0]];
    end

  // Line valid bits are kept in distributed RAM. A reset, an SDRAM loss,
  // its recovery and CLEAR_LOST start a sweep that clears every line in 256
  // cycles, during which every line reads invalid and no sequence finishes.
  // A line is marked at the end of its sequence, valid or not, because the
  // front engine does not read it while locked. A fill_line image marks its
  // line with its last row. The back end holds no lock then, so the two
  // never write in one cycle.
  logic fill_mark;

  assign finish_valid = !b_aborted && !(head_lookup && head_nofill);
  assign finish_write = bstate == B_FINISH && b_locked && !sweep;
  assign fill_mark    = fill_last && sd_ready && !sweep;

  always_ff @(posedge clk)
    if (sweep)             line_valid[sweep_line] <= 1'b0;
    else if (finish_write) line_valid[hd.bucket[CACHE_IDX_W-1:0]] <= finish_valid;
    else if (fill_mark)    line_valid[f_bucket[CACHE_IDX_W-1:0]] <= 1'b1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sweep      <= 1'b1;
      sweep_line <= '0;
    end else if (loss || ready_rise || clear_grant) begin
      sweep      <= 1'b1;
      sweep_line <= '0;
    end else if (sweep) begin
      sweep_line <= sweep_line + 1'b1;
      if (sweep_line == '1) sweep <= 1'b0;
    end
  end

  assign back_cmd_req = (bstate == B_COMMAND) && b_needs_write && !b_cmd_sent && sd_ready &&
                        !lost_any;
  assign back_kind    = head_flags ? SD_WRITE_FLAGS : SD_WRITE_SLOT;
  assign back_slot    = head_flags ? 2'd0 : b_target;
  assign back_bucket  = hd.bucket;

  // emit

  // Every update and reply is acknowledged, a lookup never.
  assign head_acks   = !head_lookup;
  assign head_writes = b_needs_write;

  assign cpl_load  = !cpl_valid || cpl_ready;
  assign emit_go   = (bstate == B_EMIT) && cpl_load && (!head_acks || ack_space);

  assign trk_free      = emit_go && hd.miss;
  assign haz_clear     = emit_go && hd.has_hazard;
  assign haz_clear_idx = hd.hazard;

  logic cpl_acks, cpl_writes;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cpl_valid <= 1'b0;
    end else if (emit_go) begin
      cpl_valid <= 1'b1;
    end else if (cpl_ready) begin
      cpl_valid <= 1'b0;
    end
  end

  // A lookup that leaves while the table is lost completes as HOST like
  // every lookup in that state, even when its bucket was read just before
  // the loss.
  always_ff @(posedge clk) begin
    if (emit_go) begin
      cpl_acks        <= head_acks;
      cpl_writes      <= head_writes;
      cpl.op          <= hd.op;
      cpl.result      <= (head_lookup && sd_lost) ? RES_HOST : b_result;
      cpl.key         <= hd_data.key;
      cpl.ingress     <= hd.ingress;
      cpl.frame_tag   <= hd_data.frame_tag;
      cpl.frame_words <= hd_data.frame_words;
      cpl.update_seq  <= hd_data.update_seq;
      cpl.entry       <= hd_data.entry;
      cpl.gen         <= hd_data.gen;
      cpl.reply       <= hd.reply;
      cpl.prefix_flag <= !head_lookup && hd_data.meta.prefix_flag;
      if (head_lookup && hd.miss) begin
        cpl.value   <= b_value;
        cpl.nexthop <= b_nexthop;
      end else begin
        cpl.value   <= hd_data.value;
        cpl.nexthop <= hd_data.meta.nexthop;
      end
    end else if (cpl_valid && cpl.op == OP_LOOKUP && sd_lost) begin
      cpl.result <= RES_HOST;
    end
  end

  // =========================================================================
  // Acknowledgements
  // =========================================================================
  // An entry joins the queue when the miss_tracker takes its completion, so
  // a live entry already holds the new value when the host learns of it.
  // Entries leave in channel order through an output register. One that
  // wrote SDRAM first takes the oldest write outcome: a reported done, or a
  // write that an SDRAM loss left unfinished, which is acknowledged as HOST.
  // New writes wait while unfinished ones are still counted, so no later
  // done can overtake them.

  (* ram_style = "distributed" *) ackent_t ack_mem [ACK_DEPTH];
  logic [A_W:0]    ack_wr, ack_rd;
  logic [5:0]      credit_done, credit_lost;
  logic [5:0]      writes_out;
  ackent_t         ack_head;
  logic            ack_push, ack_any, ack_move, ack_retire;
  logic            done_any;
  logic            use_done, use_lost;
  logic            done_in;
  logic            loss_seen;
  logic            out_valid, out_host;
  logic [15:0]     out_seq;
  result_t         out_result;

  // Room is registered from the count of the cycle before, so it keeps one
  // entry for that cycle's push and one for the completion register.
  always_ff @(posedge clk or posedge rst)
    if (rst) ack_space <= 1'b0;
    else     ack_space <= (ack_wr - ack_rd) < (A_W + 1)'(ACK_DEPTH - 2);
  assign ack_push  = cpl_valid && cpl_ready && cpl_acks;
  assign ack_any   = ack_wr != ack_rd;
  assign ack_head  = ack_mem[ack_rd[A_W-1:0]];
  assign done_any  = credit_done != '0;
  assign lost_any  = credit_lost != '0;
  assign ack_move  = ack_any && !out_valid && (!ack_head.needs_write || done_any || lost_any);
  assign use_done  = ack_move && ack_head.needs_write && done_any;
  assign use_lost  = ack_move && ack_head.needs_write && !done_any;

  // A HOST acknowledgement waits until sd_lost has been high for a cycle,
  // so reg_block has seen the loss and sends its STATUS first.
  assign ack_valid  = out_valid && (!out_host || loss_seen);
  assign ack_seq    = out_seq;
  assign ack_result = out_result;
  assign ack_retire = ack_valid && ack_ready;

  always_ff @(posedge clk)
    if (ack_push)
      ack_mem[ack_wr[A_W-1:0]] <= '{seq: cpl.update_seq, result: cpl.result,
                                    needs_write: cpl_writes};

  always_ff @(posedge clk)
    if (ack_move) begin
      out_seq    <= ack_head.seq;
      out_result <= use_lost ? RES_HOST : ack_head.result;
      out_host   <= use_lost || ack_head.result == RES_HOST;
    end

  // a done reported in the cycle of a loss is counted with the lost writes
  assign done_in = sd_wr_done && !loss;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ack_wr      <= '0;
      ack_rd      <= '0;
      out_valid   <= 1'b0;
      credit_done <= '0;
      credit_lost <= '0;
      writes_out  <= '0;
      loss_seen   <= 1'b0;
    end else begin
      if (ack_push) ack_wr <= ack_wr + 1'b1;
      if (ack_move) ack_rd <= ack_rd + 1'b1;

      if (ack_move)        out_valid <= 1'b1;
      else if (ack_retire) out_valid <= 1'b0;

      if (loss)         loss_seen <= 1'b0;
      else if (sd_lost) loss_seen <= 1'b1;

      case ({done_in, use_done})
        2'b10:   credit_done <= credit_done + 1'b1;
        2'b01:   credit_done <= credit_done - 1'b1;
        default: ;
      endcase

      // No write is queued while lost_any, so a second loss finds none out.
      if (loss && !lost_any) credit_lost <= writes_out;
      else if (use_lost)     credit_lost <= credit_lost - 1'b1;

      if (loss)
        writes_out <= '0;
      else
        case ({back_cmd_grant, sd_wr_done})
          2'b10:   writes_out <= writes_out + 1'b1;
          2'b01:   writes_out <= writes_out - 1'b1;
          default: ;
        endcase
    end
  end

  // =========================================================================
  // Events
  // =========================================================================

  logic [3:0] rd_word;

  always_ff @(posedge clk or posedge rst)
    if (rst)                         rd_word <= '0;
    else if (loss)                   rd_word <= '0;
    else if (sd_rd_valid && sd_rd_ready) rd_word <= sd_rd_last ? 4'd0 : rd_word + 1'b1;

  always_comb begin
    event_pulse               = '0;
    event_pulse[EV_LOOKUP]    = lko_go | lki_go;
    event_pulse[EV_UPDATE]    = upd_valid && upd_ready;
    event_pulse[EV_READ]      = trk_alloc;
    event_pulse[EV_HIT]       = emit_go && head_lookup && b_result == RES_HIT;
    event_pulse[EV_PREFIX]    = emit_go && head_lookup && b_result == RES_PREFIX;
    event_pulse[EV_HOST]      = emit_go && head_lookup && b_result == RES_HOST;
    event_pulse[EV_OVERLOAD]  = emit_go && head_lookup && b_result == RES_OVERLOAD;
    event_pulse[EV_FULL]      = emit_go && b_result == RES_FULL;
    event_pulse[EV_NOT_FOUND] = emit_go && b_result == RES_NOT_FOUND;
    event_pulse[EV_FILL]      = bstate == B_FINISH && head_lookup && b_locked && finish_valid;
    event_pulse[EV_FILL_DROP] = bstate == B_FINISH && head_lookup && !b_aborted && head_nofill;
    event_pulse[EV_HAZARD]    = front_idle && ((upd_offer && upd_blocked) ||
                                               (lko_offer && lko_blocked) ||
                                               (lki_offer && lki_blocked));
    event_pulse[EV_LOSS]      = loss;
    event_pulse[EV_FRAMING]   = sd_rd_valid && sd_rd_ready &&
                                (sd_rd_last != (rd_word == 4'd9));
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) events <= '0;
    else     events <= event_pulse;

endmodule
