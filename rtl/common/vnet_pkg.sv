// ---------------------------------------------------------------------------
// vnet_pkg.sv : shared formats of the mapping engine
// ---------------------------------------------------------------------------
package vnet_pkg;

  // Every unit uses only some of the shared constants.
  /* verilator lint_off UNUSEDPARAM */

  // =========================================================================
  // Table formats
  // =========================================================================

  localparam int KEY_W    = 160;
  localparam int VALUE_W  = 128;
  localparam int META_W   = 32;
  localparam int SLOT_W   = KEY_W + VALUE_W + META_W;  // 320 bits, 40 bytes
  localparam int SLOTS    = 4;
  localparam int BUCKET_W = SLOTS * SLOT_W;             // 1280 bits, 160 bytes

  localparam int BUCKETS_PER_CHAN = 419_430;
  localparam int BUCKET_IDX_W     = 19;
  localparam int CACHE_LINES      = 256;
  localparam int CACHE_IDX_W      = 8;
  localparam int CACHE_TAG_W      = BUCKET_IDX_W - CACHE_IDX_W;

  localparam int NEXTHOP_W       = 10;
  localparam int NEXTHOP_ENTRIES = 1024;

  // key: VNI, family, reserved, address (IPv4 in the low 32 bits)
  typedef struct packed {
    logic [23:0]  vni;
    logic         ipv6;
    logic [6:0]   reserved;
    logic [127:0] addr;
  } key_t;

  // slot metadata; byte 0 belongs to the bucket and only slot 0's is used
  typedef struct packed {
    logic                 valid;
    logic                 prefix_flag;
    logic [11:0]          reserved_hi;
    logic [NEXTHOP_W-1:0] nexthop;
    logic [6:0]           reserved_lo;
    logic                 overflow;
  } meta_t;

  typedef logic [VALUE_W-1:0] value_t;

  // Slot and bucket images are big-endian throughout: SDRAM word 0 of a
  // slot is key[159:128], word 9 is the metadata, and slot 0 comes first.
  typedef struct packed {
    key_t   key;
    value_t value;
    meta_t  meta;
  } slot_t;

  /* verilator lint_off ASCRANGE */
  typedef slot_t [0:SLOTS-1] bucket_t;
  /* verilator lint_on ASCRANGE */

  // SDRAM geometry (per channel, 32-bit words)
  localparam int SDRAM_WORD_ADDR_W = 24;   // 16 Mwords = 64 MB
  localparam int BUCKET_WORDS      = 40;
  localparam int SLOT_WORDS        = 10;
  localparam int SDRAM_COL_W       = 9;    // 512 words, one 2 KB row
  localparam int SDRAM_BANK_W      = 2;
  localparam int SDRAM_ROW_W       = 13;

  // =========================================================================
  // Frame bus (clk_core, 128 bits, first byte in data[127:120])
  // =========================================================================

  localparam int WORD_BYTES = 16;

  typedef struct packed {
    logic [127:0] data;
    logic         last;
    logic [3:0]   empty;   // unused low-order bytes of the last word
    logic         error;   // set on the last word of a damaged frame
  } fword_t;

  // maximum sizes without FCS
  localparam int INNER_MAX_BYTES = 1522;
  localparam int OUTER_MAX_BYTES = INNER_MAX_BYTES + 70;
  localparam int MIN_FRAME_BYTES = 60;

  // =========================================================================
  // Flows and ingress buffers
  // =========================================================================

  // ingress: 0 = host (outbound), 1 to 4 = ports 0 to 3 (inbound)
  typedef logic [2:0] ingress_t;
  localparam ingress_t INGRESS_HOST = 3'd0;

  localparam int FRAME_TAG_W = 8;
  typedef logic [FRAME_TAG_W-1:0] frame_tag_t;

  // =========================================================================
  // Miss entries
  // =========================================================================

  localparam int ENTRIES   = 256;
  localparam int ENTRY_W   = 8;
  localparam int GEN_W     = 8;
  localparam int HOLD_DESC = 512;
  localparam int DESC_W    = 9;
  localparam int HOLD_WORDS = 2048;

  // =========================================================================
  // Channel requests and completions
  // =========================================================================

  typedef enum logic [2:0] {
    OP_LOOKUP    = 3'd0,
    OP_INSERT    = 3'd1,
    OP_DELETE    = 3'd2,
    OP_REFILL    = 3'd3,   // host reply for a HOST or OVERLOAD miss
    OP_SET_OVF   = 3'd4,
    OP_CLEAR_OVF = 3'd5
  } op_t;

  typedef enum logic [2:0] {
    RES_HIT       = 3'd0,
    RES_PREFIX    = 3'd1,
    RES_HOST      = 3'd2,
    RES_OVERLOAD  = 3'd3,
    RES_DONE      = 3'd4,   // update written
    RES_FULL      = 3'd5,   // INSERT found no free slot
    RES_NOT_FOUND = 3'd6    // DELETE matched no slot
  } result_t;

  // reply flags (OP_REFILL)
  typedef struct packed {
    logic       absent;      // host holds no entry; prefix engine decides
    logic       write_slot;  // write slot `slot` in cache and SDRAM
    logic       fill_line;   // bucket image follows; fills the cache line only
    logic [1:0] slot;
  } reply_flags_t;

  // request to a lookup channel (hash already reduced)
  typedef struct packed {
    op_t                     op;
    key_t                    key;
    logic [BUCKET_IDX_W-1:0] bucket;
    value_t                  value;       // updates and replies
    meta_t                   meta;        // updates and replies
    ingress_t                ingress;     // lookups
    frame_tag_t              frame_tag;   // lookups
    logic [7:0]              frame_words; // lookups, hold-buffer words of the frame
    logic [15:0]             update_seq;  // updates and replies, echoed in the ack
    logic [ENTRY_W-1:0]      entry;       // replies
    logic [GEN_W-1:0]        gen;         // replies
    reply_flags_t            reply;       // replies
  } chan_req_t;

  // completion from a lookup channel to the miss_tracker, in channel order
  typedef struct packed {
    op_t                  op;
    result_t              result;
    key_t                 key;
    value_t               value;
    logic [NEXTHOP_W-1:0] nexthop;
    logic                 prefix_flag; // updates and replies, from the request's metadata
    ingress_t             ingress;
    frame_tag_t           frame_tag;
    logic [7:0]           frame_words;
    logic [15:0]          update_seq;
    logic [ENTRY_W-1:0]   entry;
    logic [GEN_W-1:0]     gen;
    reply_flags_t         reply;
  } chan_cpl_t;

  // =========================================================================
  // Frame decisions (miss_tracker and prefix_engine to the tunnels)
  // =========================================================================

  typedef enum logic [2:0] {
    ACT_FORWARD = 3'd0,   // send with value and next hop
    ACT_PREFIX  = 3'd1,   // prefix_engine replaces with FORWARD or NO_ROUTE
    ACT_HOLD    = 3'd2,   // copy into hold buffer at descriptor
    ACT_PUNT    = 3'd3,   // send to host with the miss request
    ACT_DROP    = 3'd4,   // drop and count (reason given)
    ACT_NOROUTE = 3'd5    // no exact or prefix entry
  } action_t;

  typedef enum logic [2:0] {
    DROP_NONE       = 3'd0,
    DROP_LIST_FULL  = 3'd1,   // hold list or hold buffer cannot grow
    DROP_NO_ENTRY   = 3'd2,   // all entries live
    DROP_LINK_DOWN  = 3'd3,
    DROP_EXPIRED    = 3'd4,   // key blocked after the hold bound
    DROP_RESET      = 3'd5
  } drop_reason_t;

  typedef struct packed {
    ingress_t             ingress;
    frame_tag_t           frame_tag;
    action_t              action;
    drop_reason_t         reason;
    key_t                 key;
    value_t               value;
    logic [NEXTHOP_W-1:0] nexthop;
    logic [DESC_W-1:0]    desc;    // ACT_HOLD
    logic [ENTRY_W-1:0]   entry;   // ACT_PUNT and ACT_HOLD
    logic [GEN_W-1:0]     gen;     // ACT_PUNT and ACT_HOLD
    logic                 overload; // ACT_PUNT: the request asks for a line fill
  } decision_t;

  // =========================================================================
  // Host-link messages (clk_core side)
  // =========================================================================

  // Every message is a header word followed by payload words on the frame
  // bus. header[127:120] is the type, header[119:104] the payload length in
  // bytes, and header[103:0] the type's own fields.
  typedef enum logic [7:0] {
    // host to engine
    MSG_TENANT     = 8'h01,   // outbound tenant frame
    MSG_DIRECT     = 8'h02,   // frame to a port, returned punt
    MSG_UPDATE     = 8'h03,   // INSERT, DELETE, SET_OVF, CLEAR_OVF
    MSG_REPLY      = 8'h04,   // miss reply
    MSG_REG_WRITE  = 8'h05,
    MSG_REG_READ   = 8'h06,
    MSG_PUNT_ANSWER = 8'h07,  // answer to a punt query
    // engine to host
    MSG_INBOUND    = 8'h81,   // decapsulated frame from a port
    MSG_EXCEPTION  = 8'h82,   // frame the engine does not forward
    MSG_PUNT       = 8'h83,   // frame with its miss request
    MSG_REQUEST    = 8'h84,   // miss request
    MSG_UPDATE_ACK = 8'h85,
    MSG_REG_DATA   = 8'h86,
    MSG_STATUS     = 8'h87,
    MSG_PUNT_QUERY = 8'h88    // entry past the hold bound with a punt out
  } msg_type_t;

  // credit classes of the host link
  localparam logic [1:0] CLASS_CONTROL = 2'd0;
  localparam logic [1:0] CLASS_FRAME   = 2'd1;
  localparam logic [1:0] CLASS_PUNT    = 2'd2;

  // Inbound punts stay in the frame class, behind the flow's earlier frames.
  function automatic logic [1:0] msg_class(msg_type_t kind, ingress_t ingress);
    case (kind)
      MSG_TENANT, MSG_INBOUND, MSG_EXCEPTION:        return CLASS_FRAME;
      MSG_PUNT:      return (ingress == INGRESS_HOST) ? CLASS_PUNT : CLASS_FRAME;
      MSG_DIRECT, MSG_PUNT_ANSWER, MSG_PUNT_QUERY:   return CLASS_PUNT;
      default:                                       return CLASS_CONTROL;
    endcase
  endfunction

  // Message headers. An entry block is 48 bytes: key, value, metadata and
  // 8 zero bytes, big-endian. A bucket image is 160 bytes, slots 0 to 3.
  typedef struct packed {
    msg_type_t   kind;
    logic [15:0] length;
    logic [23:0] vni;
    logic [79:0] zero;
  } hdr_tenant_t;            // payload: inner frame

  typedef struct packed {
    msg_type_t          kind;
    logic [15:0]        length;
    logic [1:0]         port;
    logic               returned;  // frame is a returned punt of entry, gen
    logic [ENTRY_W-1:0] entry;
    logic [GEN_W-1:0]   gen;
    logic [84:0]        zero;
  } hdr_direct_t;            // payload: complete frame without FCS

  typedef struct packed {
    msg_type_t   kind;
    logic [15:0] length;
    op_t         op;
    logic [15:0] seq;
    logic [84:0] zero;
  } hdr_update_t;            // payload: entry block

  typedef struct packed {
    msg_type_t          kind;
    logic [15:0]        length;
    logic [ENTRY_W-1:0] entry;
    logic [GEN_W-1:0]   gen;
    reply_flags_t       flags;
    logic [15:0]        seq;       // table-message number, shared with UPDATE
    logic [66:0]        zero;
  } hdr_reply_t;             // payload: entry block, then bucket image with fill_line

  typedef struct packed {
    msg_type_t   kind;
    logic [15:0] length;
    logic [15:0] addr;
    logic [31:0] data;
    logic [15:0] tag;
    logic [39:0] zero;
  } hdr_reg_t;               // REG_WRITE, REG_READ and REG_DATA

  typedef struct packed {
    msg_type_t          kind;
    logic [15:0]        length;
    logic [ENTRY_W-1:0] entry;
    logic [GEN_W-1:0]   gen;
    logic               returned;  // the punted frame was sent back before this answer
    logic [86:0]        zero;
  } hdr_punt_answer_t;

  typedef struct packed {
    msg_type_t   kind;
    logic [15:0] length;
    logic [1:0]  port;
    logic [23:0] vni;
    logic [77:0] zero;
  } hdr_inbound_t;           // payload: inner frame

  typedef enum logic [3:0] {
    EXC_NOT_VXLAN    = 4'd1,   // inbound frame is not VXLAN to this engine
    EXC_SOURCE_CHECK = 4'd2,   // outer source differs from the mapping
    EXC_NO_ROUTE     = 4'd3,   // no exact entry and no prefix
    EXC_MALFORMED    = 4'd4,   // headers cut short or bad lengths
    EXC_TOO_LONG     = 4'd5
  } exception_t;

  typedef struct packed {
    msg_type_t   kind;
    logic [15:0] length;
    ingress_t    ingress;
    exception_t  reason;
    logic [23:0] vni;
    logic [72:0] zero;
  } hdr_exception_t;         // payload: frame as received (inner frame outbound)

  typedef struct packed {
    msg_type_t          kind;
    logic [15:0]        length;
    ingress_t           ingress;
    logic [ENTRY_W-1:0] entry;
    logic [GEN_W-1:0]   gen;
    logic               overload;  // OVERLOAD, so the reply should fill the line
    logic [83:0]        zero;
  } hdr_request_t;           // REQUEST, PUNT and PUNT_QUERY: payload entry block (key only), PUNT then the frame

  typedef struct packed {
    msg_type_t   kind;
    logic [15:0] length;
    logic [15:0] seq;
    result_t     result;
    logic [84:0] zero;
  } hdr_ack_t;

  typedef struct packed {
    msg_type_t   kind;
    logic [15:0] length;
    logic [15:0] zero_hi;
    logic [15:0] status;   // status word of the register map
    logic [71:0] zero_lo;
  } hdr_status_t;

  // =========================================================================
  // H3 hash and range reduction
  // =========================================================================

  function automatic logic [31:0] h3(key_t key);
    logic [159:0] bits;
    logic [31:0]  hash;
    bits = key;
    hash = '0;
    for (int i = 0; i < 160; i++)
      if (bits[i]) hash ^= h3_pkg::H3_ROW[i];
    return hash;
  endfunction

  // bit 0 picks the channel, bits 31:1 are scaled to 0 .. 419,429
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [BUCKET_IDX_W-1:0] bucket_of(logic [31:0] hash);
    logic [49:0] product;
    product = {19'd0, hash[31:1]} * 50'(BUCKETS_PER_CHAN);
    return product[49:31];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  /* verilator lint_on UNUSEDPARAM */

endpackage
