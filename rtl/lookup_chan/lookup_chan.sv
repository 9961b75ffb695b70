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
  input  bucket_t            upd_image,

  input  logic               lko_valid,
  output logic               lko_ready,
  input  chan_req_t          lko_req,

  input  logic               lki_valid,
  output logic               lki_ready,
  input  chan_req_t          lki_req,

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
  localparam int ROW_W = 720;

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
    K_FILL_LINE,  // host bucket image into the cache line
    K_NONE        // reply that writes nothing
  } kind_t;

  typedef struct packed {
    logic                    miss;
    logic                    fill_line;
    logic                    has_hazard;
    logic [H_W-1:0]          hazard;
    op_t                     op;
    result_t                 result;
    key_t                    key;
    value_t                  value;
    meta_t                   meta;
    logic [BUCKET_IDX_W-1:0] bucket;
    ingress_t                ingress;
    frame_tag_t              frame_tag;
    logic [15:0]             update_seq;
    logic [ENTRY_W-1:0]      entry;
    logic [GEN_W-1:0]        gen;
    reply_flags_t            reply;
  } qent_t;

  typedef struct packed {
    logic [15:0] seq;
    result_t     result;
    logic        emit;
    logic        needs_write;
  } ackent_t;

  // an absent reply wins over fill_line, and fill_line over write_slot
  function automatic kind_t kind_of(op_t op, logic absent, logic fill_line, logic write_slot);
    if (op == OP_LOOKUP)     return K_LOOKUP;
    if (op != OP_REFILL)     return K_RMW;
    if (absent)              return K_NONE;
    if (fill_line)           return K_FILL_LINE;
    if (write_slot)          return K_RMW;
    return K_NONE;
  endfunction

  // cache row layout: row 0 keys and flags, row 1 values and metadata
  function automatic logic [ROW_W-1:0] row0_of(bucket_t image, logic [CACHE_TAG_W-1:0] tag);
    logic [ROW_W-1:0] row;
    row = '0;
    for (int s = 0; s < SLOTS; s++) begin
      row[640 - 160*s - 1 -: 160] = image[s].key;
      row[640 + s]                = image[s].meta.valid;
      row[644 + s]                = image[s].meta.prefix_flag;
    end
    row[648 +: CACHE_TAG_W] = tag;
    return row;
  endfunction

  function automatic logic [ROW_W-1:0] row1_of(bucket_t image);
    logic [ROW_W-1:0] row;
    row = '0;
    for (int s = 0; s < SLOTS; s++) begin
      row[640 - 128*s - 1 -: 128] = image[s].value;
      row[128 - 32*s - 1 -: 32]   = image[s].meta;
    end
    return row;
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

  function automatic logic hazard_hit(logic [BUCKET_IDX_W-1:0] bucket,
                                      logic [HAZARD_ENTRIES-1:0] valid,
                                      logic [BUCKET_IDX_W-1:0] table_bucket [HAZARD_ENTRIES]);
    logic hit;
    hit = 1'b0;
    for (int i = 0; i < HAZARD_ENTRIES; i++)
      if (valid[i] && table_bucket[i] == bucket) hit = 1'b1;
    return hit;
  endfunction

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

  assign trk_full = &trk_valid;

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
          if (trk_valid[i] && trk_bucket[i] == upd_req.bucket) trk_nofill[i] <= 1'b1;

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
  // 256 lines of two 720-bit rows in one 512 x 720 RAM. The port runs one
  // read pair or one write pair at a time, so a row pair is never torn.

  logic [CACHE_LINES-1:0]  line_valid;

  logic                    port_rd_req, port_wr_req;
  logic                    port_rd_grant, port_wr_grant;
  logic                    port_second;
  logic                    port_second_write;
  logic                    port_wr_done;

  logic [CACHE_IDX_W-1:0]  front_line;
  logic [CACHE_IDX_W-1:0]  back_line;
  logic [CACHE_TAG_W-1:0]  back_tag;
  bucket_t                 back_image;

  logic                    ram_wr_en, ram_rd_en;
  logic [8:0]              ram_wr_addr, ram_rd_addr;
  logic [ROW_W-1:0]        ram_wr_data, ram_rd_data;

  assign port_wr_grant = !port_second && port_wr_req;
  assign port_rd_grant = !port_second && !port_wr_req && port_rd_req;
  assign port_wr_done  = port_second && port_second_write;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      port_second       <= 1'b0;
      port_second_write <= 1'b0;
    end else begin
      port_second       <= port_wr_grant | port_rd_grant;
      port_second_write <= port_wr_grant;
    end
  end

  always_comb begin
    ram_wr_en   = port_wr_grant | port_wr_done;
    ram_wr_addr = {back_line, port_wr_done};
    ram_wr_data = port_wr_done ? row1_of(back_image) : row0_of(back_image, back_tag);
    ram_rd_en   = port_rd_grant | (port_second & ~port_second_write);
    ram_rd_addr = {front_line, port_second};
  end

  sdp_ram #(.WIDTH(ROW_W), .DEPTH(2 * CACHE_LINES)) u_cache (
    .wr_clk  (clk),
    .wr_en   (ram_wr_en),
    .wr_addr (ram_wr_addr),
    .wr_data (ram_wr_data),
    .rd_clk  (clk),
    .rd_en   (ram_rd_en),
    .rd_addr (ram_rd_addr),
    .rd_data (ram_rd_data)
  );

  // line valid bits live in flops so that a reset or an SDRAM loss clears
  // every line in one cycle
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      line_valid <= '0;
    end else if (loss || ready_rise) begin
      line_valid <= '0;
    end else if (port_wr_done) begin
      line_valid[back_line] <= 1'b1;
    end
  end

  // =========================================================================
  // Completion queue
  // =========================================================================

  (* ram_style = "distributed" *) qent_t q_mem [QUEUE_DEPTH];

  logic [Q_W:0]   q_wr, q_rd;
  logic           q_push, q_pop;
  logic           q_space, q_any;
  qent_t          q_in, q_head;

  assign q_space = (q_wr - q_rd) != (Q_W + 1)'(QUEUE_DEPTH);
  assign q_any   = q_wr != q_rd;
  assign q_head  = q_mem[q_rd[Q_W-1:0]];

  always_ff @(posedge clk)
    if (q_push) q_mem[q_wr[Q_W-1:0]] <= q_in;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      q_wr <= '0;
      q_rd <= '0;
    end else begin
      if (q_push) q_wr <= q_wr + 1'b1;
      if (q_pop)  q_rd <= q_rd + 1'b1;
    end
  end

  // =========================================================================
  // SDRAM command port
  // =========================================================================
  // The queue head writes, the front engine reads and a reload notice goes
  // last. Writes therefore leave in channel order.

  logic    back_cmd_req,  back_cmd_grant;
  logic    front_cmd_req, front_cmd_grant;
  logic    clear_pending, clear_grant;
  sd_cmd_t back_cmd, front_cmd;

  assign back_cmd_grant  = back_cmd_req & sd_cmd_ready;
  assign front_cmd_grant = front_cmd_req & ~back_cmd_req & sd_cmd_ready;
  assign clear_grant     = clear_pending & ~back_cmd_req & ~front_cmd_req & sd_cmd_ready;

  always_comb begin
    sd_cmd_valid = back_cmd_req | front_cmd_req | clear_pending;
    if (back_cmd_req)       sd_cmd = back_cmd;
    else if (front_cmd_req) sd_cmd = front_cmd;
    else                    sd_cmd = '{kind: SD_CLEAR_LOST, default: '0};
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

  kind_t     upd_kind;
  logic      front_idle;
  logic      fill_busy;
  logic      upd_blocked, lko_blocked, lki_blocked;
  logic      upd_go, lko_go, lki_go;
  logic      lki_last;
  logic      upd_takes_hazard;

  assign upd_kind         = kind_of(upd_req.op, upd_req.reply.absent,
                                    upd_req.reply.fill_line, upd_req.reply.write_slot);
  assign upd_takes_hazard = (upd_kind == K_RMW) || (upd_kind == K_FILL_LINE);

  assign upd_blocked = hazard_hit(upd_req.bucket, haz_valid, haz_bucket);
  assign lko_blocked = hazard_hit(lko_req.bucket, haz_valid, haz_bucket);
  assign lki_blocked = hazard_hit(lki_req.bucket, haz_valid, haz_bucket);

  always_comb begin
    upd_go = 1'b0;
    lko_go = 1'b0;
    lki_go = 1'b0;
    if (front_idle) begin
      if (upd_valid && !upd_blocked &&
          (!upd_takes_hazard || haz_free) &&
          !(upd_kind == K_FILL_LINE && fill_busy))
        upd_go = 1'b1;
      else if (lko_valid && !lko_blocked && (!lki_valid || lki_blocked || lki_last))
        lko_go = 1'b1;
      else if (lki_valid && !lki_blocked)
        lki_go = 1'b1;
    end
  end

  assign upd_ready = upd_go;
  assign lko_ready = lko_go;
  assign lki_ready = lki_go;

  assign haz_set   = upd_go && upd_takes_hazard;
  assign drop_mark = haz_set;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)         lki_last <= 1'b0;
    else if (lki_go) lki_last <= 1'b1;
    else if (lko_go) lki_last <= 1'b0;
  end

  // fill_line image, one in flight
  bucket_t fill_image;
  logic    fill_done;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                                     fill_busy <= 1'b0;
    else if (upd_go && upd_kind == K_FILL_LINE)  fill_busy <= 1'b1;
    else if (fill_done)                          fill_busy <= 1'b0;
  end

  always_ff @(posedge clk)
    if (upd_go && upd_kind == K_FILL_LINE) fill_image <= upd_image;

  // =========================================================================
  // Front engine
  // =========================================================================

  typedef enum logic [2:0] {
    F_IDLE, F_READ, F_ROW0, F_ROW1, F_COMPARE, F_COMMIT
  } fstate_t;

  fstate_t                 fstate;
  chan_req_t               f_req;
  kind_t                   f_kind;
  logic                    f_hazard_taken;
  logic [H_W-1:0]          f_hazard;
  logic [ROW_W-1:0]        row0_q, row1_q;
  logic                    f_line_valid;
  logic                    f_tag_hit;
  logic [SLOTS-1:0]        f_match;

  assign front_idle  = (fstate == F_IDLE) && !rst;
  assign front_line  = f_req.bucket[CACHE_IDX_W-1:0];
  assign port_rd_req = (fstate == F_READ);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fstate <= F_IDLE;
    end else begin
      case (fstate)
        F_IDLE:    if (upd_go || lko_go || lki_go)
                     fstate <= (upd_go && upd_kind != K_LOOKUP) ? F_COMMIT : F_READ;
        F_READ:    if (port_rd_grant) fstate <= F_ROW0;
        F_ROW0:    fstate <= F_ROW1;
        F_ROW1:    fstate <= F_COMPARE;
        F_COMPARE: fstate <= F_COMMIT;
        F_COMMIT:  if (q_push) fstate <= F_IDLE;
        default:   fstate <= F_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (upd_go) begin
      f_req          <= upd_req;
      f_kind         <= upd_kind;
      f_hazard_taken <= upd_takes_hazard;
      f_hazard       <= haz_set_idx;
    end else if (lko_go || lki_go) begin
      f_req          <= lko_go ? lko_req : lki_req;
      f_kind         <= K_LOOKUP;
      f_hazard_taken <= 1'b0;
      f_hazard       <= '0;
    end

    if (port_rd_grant) f_line_valid <= line_valid[front_line];
    if (fstate == F_ROW0) row0_q <= ram_rd_data;
    if (fstate == F_ROW1) row1_q <= ram_rd_data;

    // tag and key compare
    if (fstate == F_COMPARE) begin
      f_tag_hit <= f_line_valid &&
                   row0_q[648 +: CACHE_TAG_W] == f_req.bucket[BUCKET_IDX_W-1:CACHE_IDX_W];
      for (int s = 0; s < SLOTS; s++)
        f_match[s] <= row0_q[640 + s] && row0_q[640 - 160*s - 1 -: 160] == f_req.key;
    end
  end

  // lookup result
  logic [SLOTS-1:0] f_pick;
  value_t           f_value;
  meta_t            f_meta;
  logic             f_overflow;
  result_t          f_result;
  logic             f_miss;
  logic             f_offline;

  assign f_offline = sd_lost || !sd_ready;
  assign f_pick    = first_of(f_match);
  assign f_overflow = row1_q[96];   // slot 0 metadata bit 0

  always_comb begin
    f_value = '0;
    f_meta  = '0;
    for (int s = 0; s < SLOTS; s++)
      if (f_pick[s]) begin
        f_value = row1_q[640 - 128*s - 1 -: 128];
        f_meta  = row1_q[128 - 32*s - 1 -: 32];
      end
  end

  always_comb begin
    f_miss   = 1'b0;
    f_result = RES_PREFIX;
    if (f_offline)                    f_result = RES_HOST;
    else if (f_tag_hit && |f_match)   f_result = f_meta.prefix_flag ? RES_PREFIX : RES_HIT;
    else if (f_tag_hit)               f_result = f_overflow ? RES_HOST : RES_PREFIX;
    else if (trk_full)                f_result = RES_OVERLOAD;
    else                              f_miss   = 1'b1;
  end

  // commit conditions
  logic front_commit;
  logic f_needs_read;

  always_comb begin
    f_needs_read = 1'b0;
    case (f_kind)
      K_LOOKUP: f_needs_read = f_miss;
      K_RMW:    f_needs_read = 1'b1;
      default:  f_needs_read = 1'b0;
    endcase
  end

  assign front_cmd_req = (fstate == F_COMMIT) && f_needs_read && q_space && !trk_full && sd_ready;
  assign front_cmd     = '{kind: SD_READ_BUCKET, bucket: f_req.bucket, default: '0};

  assign front_commit = (fstate == F_COMMIT) && q_space &&
                        (f_needs_read ? front_cmd_grant : 1'b1);

  assign trk_alloc        = front_commit && f_needs_read;
  assign trk_alloc_bucket = f_req.bucket;

  // =========================================================================
  // Back end
  // =========================================================================
  // Works on the queue head in channel order: emits resolved entries, and
  // for a bucket read compares, applies the update, writes the cache line
  // and queues the SDRAM write.

  typedef enum logic [2:0] {
    B_IDLE, B_COMPARE, B_APPLY, B_WRITE, B_EMIT
  } bstate_t;

  bstate_t          bstate;

  // bucket assembly
  logic [BUCKET_W-1:0] asm_flat;
  bucket_t          asm_image;
  logic [3:0]       asm_count;
  logic             asm_full;
  logic             asm_release;

  assign sd_rd_ready = !asm_full && !rst;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      asm_count <= '0;
      asm_full  <= 1'b0;
    end else if (loss) begin
      asm_count <= '0;
      asm_full  <= 1'b0;
    end else begin
      if (asm_release) asm_full <= 1'b0;
      if (sd_rd_valid && sd_rd_ready) begin
        if (sd_rd_last) begin
          asm_full  <= 1'b1;
          asm_count <= '0;
        end else begin
          asm_count <= asm_count + 1'b1;
        end
      end
    end
  end

  // word 0 carries bucket bytes 0 to 15
  always_ff @(posedge clk)
    for (int w = 0; w < 10; w++)
      if (sd_rd_valid && sd_rd_ready && asm_count == 4'(w))
        asm_flat[(BUCKET_W - 1) - 128 * w -: 128] <= sd_rd_data;

  assign asm_image = asm_flat;

  // head decisions
  logic             head_nofill;
  logic             head_abandoned;
  logic [SLOTS-1:0] b_match, b_empty;
  logic [SLOTS-1:0] b_pick;
  result_t          b_result;
  value_t           b_value;
  logic             b_prefix_flag;
  logic [NEXTHOP_W-1:0] b_nexthop;
  logic             b_write_line;
  logic             b_write_cmd;
  logic             b_cmd_sent;
  logic             b_line_sent;
  logic             b_needs_write;
  logic             b_fill_line;
  sd_cmd_t          b_cmd;

  assign head_nofill    = trk_nofill[trk_rd];
  assign head_abandoned = trk_abandon[trk_rd];

  // update application
  logic [SLOTS-1:0] a_match_pick, a_empty_pick, a_target;
  logic             a_replace;
  logic             a_flags;
  slot_t            a_slot;
  result_t          a_result;
  bucket_t          a_image;

  always_comb begin
    a_match_pick = first_of(b_match);
    a_empty_pick = first_of(b_empty);
    a_target     = '0;
    a_replace    = 1'b0;
    a_flags      = 1'b0;
    a_result     = RES_DONE;
    a_slot       = '0;

    case (q_head.op)
      OP_INSERT: begin
        a_target  = |b_match ? a_match_pick : a_empty_pick;
        a_replace = |b_match || |b_empty;
        a_result  = a_replace ? RES_DONE : RES_FULL;
        a_slot    = '{key: q_head.key, value: q_head.value, meta: q_head.meta};
      end
      OP_DELETE: begin
        a_target  = a_match_pick;
        a_replace = |b_match;
        a_result  = a_replace ? RES_DONE : RES_NOT_FOUND;
      end
      OP_REFILL: begin
        a_target  = 4'b0001 << q_head.reply.slot;
        a_replace = 1'b1;
        a_slot    = '{key: q_head.key, value: q_head.value, meta: q_head.meta};
      end
      OP_SET_OVF, OP_CLEAR_OVF: a_flags = 1'b1;
      default: ;
    endcase

    a_slot.meta.valid = (q_head.op != OP_DELETE);

    // byte 0 of the metadata belongs to the bucket and is never replaced
    a_image = asm_image;
    for (int s = 0; s < SLOTS; s++)
      if (a_replace && a_target[s]) begin
        a_image[s]              = a_slot;
        a_image[s].meta[7:0]    = asm_image[s].meta[7:0];
      end
    if (a_flags)
      a_image[0].meta[7:0] = {7'd0, q_head.op == OP_SET_OVF};
  end

  // lookup result from the fetched bucket
  always_comb begin
    b_pick        = first_of(b_match);
    b_value       = '0;
    b_prefix_flag = 1'b0;
    b_nexthop     = '0;
    for (int s = 0; s < SLOTS; s++)
      if (b_pick[s]) begin
        b_value       = asm_image[s].value;
        b_prefix_flag = asm_image[s].meta.prefix_flag;
        b_nexthop     = asm_image[s].meta.nexthop;
      end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bstate <= B_IDLE;
    end else begin
      case (bstate)
        B_IDLE:
          if (q_any) begin
            if (q_head.fill_line || !q_head.miss)                     bstate <= B_WRITE;
            else if (head_abandoned || loss)                          bstate <= B_EMIT;
            else if (asm_full)                                        bstate <= B_COMPARE;
          end
        B_COMPARE: bstate <= B_APPLY;
        B_APPLY:   bstate <= B_WRITE;
        B_WRITE:   if ((b_line_sent || !b_write_line) && (b_cmd_sent || !b_write_cmd))
                     bstate <= B_EMIT;
        B_EMIT:    if (q_pop) bstate <= B_IDLE;
        default:   bstate <= B_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (bstate == B_COMPARE)
      for (int s = 0; s < SLOTS; s++) begin
        b_match[s] <= asm_image[s].meta.valid && asm_image[s].key == q_head.key;
        b_empty[s] <= !asm_image[s].meta.valid;
      end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      b_write_line  <= 1'b0;
      b_write_cmd   <= 1'b0;
      b_line_sent   <= 1'b0;
      b_cmd_sent    <= 1'b0;
      b_needs_write <= 1'b0;
      b_fill_line   <= 1'b0;
      b_result      <= RES_DONE;
    end else begin
      case (bstate)
        B_IDLE:
          if (q_any) begin
            b_line_sent   <= 1'b0;
            b_cmd_sent    <= 1'b0;
            b_needs_write <= 1'b0;
            b_fill_line   <= q_head.fill_line;
            b_write_line  <= q_head.fill_line;
            b_write_cmd   <= 1'b0;
            b_result      <= q_head.miss ? (q_head.op == OP_LOOKUP ? RES_HOST : RES_DONE)
                                         : q_head.result;
          end
        B_APPLY:
          if (q_head.op == OP_LOOKUP) begin
            b_result     <= |b_match ? (b_prefix_flag ? RES_PREFIX : RES_HIT)
                                     : (asm_image[0].meta.overflow ? RES_HOST : RES_PREFIX);
            b_write_line <= !head_nofill;
          end else begin
            b_result      <= a_result;
            b_write_line  <= 1'b1;
            b_write_cmd   <= a_result == RES_DONE;
            b_needs_write <= a_result == RES_DONE;
          end
        B_WRITE: begin
          if (port_wr_grant) b_line_sent <= 1'b1;
          if (back_cmd_grant) b_cmd_sent <= 1'b1;
          // an SDRAM loss voids the write, the table is reloaded anyway
          if (!sd_ready) begin
            b_write_cmd   <= 1'b0;
            b_needs_write <= 1'b0;
          end
        end
        default: ;
      endcase
    end
  end

  // write image and command, captured for the write pair
  always_ff @(posedge clk) begin
    if (bstate == B_IDLE && q_any && q_head.fill_line) begin
      back_image <= fill_image;
    end else if (bstate == B_APPLY) begin
      back_image <= a_image;
      b_cmd.bucket <= q_head.bucket;
      if (a_flags) begin
        b_cmd.kind <= SD_WRITE_FLAGS;
        b_cmd.slot <= 2'd0;
        b_cmd.data <= {312'd0, a_image[0].meta[7:0]};
      end else begin
        b_cmd.kind <= SD_WRITE_SLOT;
        b_cmd.slot <= index_of(a_target);
        b_cmd.data <= a_slot;
      end
    end
    if (bstate == B_IDLE && q_any) begin
      back_line <= q_head.bucket[CACHE_IDX_W-1:0];
      back_tag  <= q_head.bucket[BUCKET_IDX_W-1:CACHE_IDX_W];
    end
  end

  assign port_wr_req  = (bstate == B_WRITE) && b_write_line && !b_line_sent && !port_second;
  assign back_cmd_req = (bstate == B_WRITE) && b_write_cmd && !b_cmd_sent && sd_ready;
  assign back_cmd     = b_cmd;

  // emit
  logic    emit_go;
  logic    ack_space;
  logic    cpl_load;
  logic    head_acks;
  logic    head_writes;

  assign head_acks      = (q_head.op == OP_INSERT) || (q_head.op == OP_DELETE) ||
                          (q_head.op == OP_SET_OVF) || (q_head.op == OP_CLEAR_OVF);
  assign head_writes    = b_needs_write;

  assign cpl_load = !cpl_valid || cpl_ready;
  assign emit_go  = (bstate == B_EMIT) && cpl_load &&
                    (!(head_acks || head_writes) || ack_space);
  assign q_pop    = emit_go;

  assign trk_free    = emit_go && q_head.miss;
  assign asm_release = emit_go && q_head.miss && !head_abandoned && asm_full;
  assign fill_done   = emit_go && q_head.fill_line;
  assign haz_clear   = emit_go && q_head.has_hazard;
  assign haz_clear_idx = q_head.hazard;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cpl_valid <= 1'b0;
    end else if (emit_go) begin
      cpl_valid <= 1'b1;
    end else if (cpl_ready) begin
      cpl_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_go) begin
      cpl.op         <= q_head.op;
      cpl.result     <= b_result;
      cpl.key        <= q_head.key;
      cpl.ingress    <= q_head.ingress;
      cpl.frame_tag  <= q_head.frame_tag;
      cpl.update_seq <= q_head.update_seq;
      cpl.entry      <= q_head.entry;
      cpl.gen        <= q_head.gen;
      cpl.reply      <= q_head.reply;
      if (q_head.op == OP_LOOKUP && q_head.miss) begin
        cpl.value   <= b_value;
        cpl.nexthop <= b_nexthop;
      end else begin
        cpl.value   <= q_head.value;
        cpl.nexthop <= q_head.meta.nexthop;
      end
    end
  end

  // =========================================================================
  // Queue input
  // =========================================================================

  assign q_push = front_commit;

  always_comb begin
    q_in            = '0;
    q_in.op         = f_req.op;
    q_in.key        = f_req.key;
    q_in.bucket     = f_req.bucket;
    q_in.ingress    = f_req.ingress;
    q_in.frame_tag  = f_req.frame_tag;
    q_in.update_seq = f_req.update_seq;
    q_in.entry      = f_req.entry;
    q_in.gen        = f_req.gen;
    q_in.reply      = f_req.reply;
    q_in.has_hazard = f_hazard_taken;
    q_in.hazard     = f_hazard;
    q_in.fill_line  = (f_kind == K_FILL_LINE);
    q_in.miss       = f_needs_read;
    q_in.result     = (f_kind == K_LOOKUP) ? f_result : RES_DONE;
    if (f_kind == K_LOOKUP) begin
      q_in.value = f_value;
      q_in.meta  = f_meta;
    end else begin
      q_in.value = f_req.value;
      q_in.meta  = f_req.meta;
    end
  end

  // =========================================================================
  // Acknowledgements
  // =========================================================================
  // Entries leave in channel order. One that wrote SDRAM waits for its
  // write-done, which the controller reports in the same order.

  ackent_t         ack_mem [ACK_DEPTH];
  logic [A_W:0]    ack_wr, ack_rd;
  logic [5:0]      done_credit;
  logic [5:0]      writes_out;
  ackent_t         ack_head;
  logic            ack_any, ack_head_ready, ack_retire;

  assign ack_space      = (ack_wr - ack_rd) != (A_W + 1)'(ACK_DEPTH);
  assign ack_any        = ack_wr != ack_rd;
  assign ack_head       = ack_mem[ack_rd[A_W-1:0]];
  assign ack_head_ready = ack_any && (!ack_head.needs_write || done_credit != '0);
  assign ack_valid      = ack_head_ready && ack_head.emit;
  assign ack_seq        = ack_head.seq;
  assign ack_result     = ack_head.result;
  assign ack_retire     = ack_head_ready && (!ack_head.emit || ack_ready);

  always_ff @(posedge clk)
    if (emit_go && (head_acks || head_writes))
      ack_mem[ack_wr[A_W-1:0]] <= '{seq: q_head.update_seq, result: b_result,
                                    emit: head_acks, needs_write: head_writes};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ack_wr      <= '0;
      ack_rd      <= '0;
      done_credit <= '0;
      writes_out  <= '0;
    end else begin
      if (emit_go && (head_acks || head_writes)) ack_wr <= ack_wr + 1'b1;
      if (ack_retire) ack_rd <= ack_rd + 1'b1;

      // writes lost with the SDRAM count as done
      if (loss) begin
        done_credit <= done_credit + writes_out + 6'(sd_wr_done)
                       - 6'(ack_retire && ack_head.needs_write);
        writes_out  <= '0;
      end else begin
        done_credit <= done_credit + 6'(sd_wr_done)
                       - 6'(ack_retire && ack_head.needs_write);
        writes_out  <= writes_out + 6'(back_cmd_grant) - 6'(sd_wr_done);
      end
    end
  end

  // =========================================================================
  // Events
  // =========================================================================

  always_comb begin
    event_pulse               = '0;
    event_pulse[EV_LOOKUP]    = lko_go | lki_go;
    event_pulse[EV_UPDATE]    = upd_go;
    event_pulse[EV_READ]      = trk_alloc;
    event_pulse[EV_HIT]       = emit_go && q_head.op == OP_LOOKUP && b_result == RES_HIT;
    event_pulse[EV_PREFIX]    = emit_go && q_head.op == OP_LOOKUP && b_result == RES_PREFIX;
    event_pulse[EV_HOST]      = emit_go && q_head.op == OP_LOOKUP && b_result == RES_HOST;
    event_pulse[EV_OVERLOAD]  = emit_go && q_head.op == OP_LOOKUP && b_result == RES_OVERLOAD;
    event_pulse[EV_FULL]      = emit_go && b_result == RES_FULL;
    event_pulse[EV_NOT_FOUND] = emit_go && b_result == RES_NOT_FOUND;
    event_pulse[EV_FILL]      = port_wr_grant && !b_fill_line && q_head.op == OP_LOOKUP;
    event_pulse[EV_FILL_DROP] = bstate == B_APPLY && q_head.op == OP_LOOKUP && head_nofill;
    event_pulse[EV_HAZARD]    = front_idle && ((upd_valid && upd_blocked) ||
                                               (lko_valid && lko_blocked) ||
                                               (lki_valid && lki_blocked));
    event_pulse[EV_LOSS]      = loss;
    event_pulse[EV_FRAMING]   = sd_rd_valid && sd_rd_ready &&
                                (sd_rd_last != (asm_count == 4'd9));
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) events <= '0;
    else     events <= event_pulse;

endmodule
