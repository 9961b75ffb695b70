// ---------------------------------------------------------------------------
// tunnel_pkg.sv : shared tunnel constants, jobs and checksum helpers
// ---------------------------------------------------------------------------
package tunnel_pkg;

  import vnet_pkg::*;

  // =========================================================================
  // Protocol constants
  // =========================================================================

  // Each unit uses only some of them.
  /* verilator lint_off UNUSEDPARAM */

  localparam logic [15:0] ETH_VLAN = 16'h8100;
  localparam logic [15:0] ETH_IPV4 = 16'h0800;
  localparam logic [15:0] ETH_IPV6 = 16'h86DD;
  localparam logic [7:0]  IP_TCP   = 8'd6;
  localparam logic [7:0]  IP_UDP   = 8'd17;

  localparam logic [95:0] IPV4_MAPPED = {80'h0, 16'hFFFF};
  /* verilator lint_on UNUSEDPARAM */

  // =========================================================================
  // Frame classes and jobs
  // =========================================================================

  // kind written into a frame's descriptor once it is complete
  typedef enum logic [2:0] {
    KIND_LOOKUP    = 3'd0,
    KIND_MALFORMED = 3'd1,
    KIND_TOO_LONG  = 3'd2,
    KIND_ERROR     = 3'd3,
    KIND_NOT_VXLAN = 3'd4
  } frame_kind_t;

  // what the output side does with a frame
  typedef enum logic [3:0] {
    JOB_FORWARD   = 4'd0,
    JOB_HOLD      = 4'd1,
    JOB_PUNT      = 4'd2,
    JOB_DROP      = 4'd3,
    JOB_NO_ROUTE  = 4'd4,
    JOB_MALFORMED = 4'd5,
    JOB_TOO_LONG  = 4'd6,
    JOB_ERROR     = 4'd7,
    JOB_NOT_VXLAN = 4'd8,
    JOB_BAD       = 4'd9
  } job_t;

  // descriptor of an outbound frame, first word of its buffer slot and of
  // its held copy
  typedef struct packed {
    logic [23:0] vni;
    logic [10:0] length;
    logic [6:0]  words;
    frame_kind_t kind;
    logic        ipv6;
    logic [31:0] flow_hash;
    logic [15:0] sum;
    logic [33:0] zero;
  } out_desc_t;

  // descriptor of an inbound frame, second word of its buffer slot and of
  // its held copy (the first is the outer source in value form)
  typedef struct packed {
    logic [23:0] vni;
    logic [10:0] length;
    logic [6:0]  words;
    frame_kind_t kind;
    logic        ipv6;
    logic [6:0]  inner_offset;
    logic [1:0]  port;
    logic [72:0] zero;
  } in_desc_t;

  function automatic job_t job_of_action(action_t action);
    case (action)
      ACT_FORWARD: return JOB_FORWARD;
      ACT_HOLD:    return JOB_HOLD;
      ACT_PUNT:    return JOB_PUNT;
      ACT_DROP:    return JOB_DROP;
      ACT_NOROUTE: return JOB_NO_ROUTE;
      default:     return JOB_BAD;
    endcase
  endfunction

  function automatic job_t job_of_kind(frame_kind_t kind);
    case (kind)
      KIND_MALFORMED: return JOB_MALFORMED;
      KIND_TOO_LONG:  return JOB_TOO_LONG;
      KIND_NOT_VXLAN: return JOB_NOT_VXLAN;
      default:         return JOB_ERROR;
    endcase
  endfunction

  // Decision payload as kept beside the frame (144 bits). FORWARD keeps
  // value and next hop, PUNT the key address, entry and generation, HOLD
  // the hold descriptor.
  /* verilator lint_off UNUSEDSIGNAL */
  // the tag, ingress and reason travel elsewhere
  function automatic logic [143:0] payload_of(decision_t decision);
    case (decision.action)
      ACT_FORWARD: return {decision.value, 6'd0, decision.nexthop};
      ACT_PUNT:    return {decision.key.addr, decision.entry, decision.gen};
      ACT_HOLD:    return {135'd0, decision.desc};
      default:     return '0;
    endcase
  endfunction

  // The request header has an overload flag but decision_t does not, so
  // a PUNT decision carries it in value bit 0, which PUNT leaves unused.
  function automatic logic overload_of(decision_t decision);
    return decision.action == ACT_PUNT && decision.overload;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // =========================================================================
  // Checksums
  // =========================================================================

  // sum of the eight big-endian 16-bit words of a bus word, as a tree
  function automatic logic [18:0] word_sum(logic [127:0] data);
    logic [16:0] pair [4];
    logic [17:0] quad [2];
    for (int i = 0; i < 4; i++)
      pair[i] = 17'(data[32*i +: 16]) + 17'(data[32*i+16 +: 16]);
    quad[0] = 18'(pair[0]) + 18'(pair[1]);
    quad[1] = 18'(pair[2]) + 18'(pair[3]);
    return 19'(quad[0]) + 19'(quad[1]);
  endfunction

  // one's complement fold; the second carry cannot overflow
  function automatic logic [15:0] fold(logic [31:0] sum);
    logic [16:0] once;
    once = 17'(sum[31:16]) + 17'(sum[15:0]);
    return once[15:0] + 16'(once[16]);
  endfunction

  // keeps the first (16 - empty) bytes of a last word
  function automatic logic [127:0] keep_bytes(logic [127:0] data, logic [3:0] empty);
    logic [127:0] kept;
    for (int b = 0; b < 16; b++)
      kept[127 - 8 * b -: 8] = 4'(15 - b) >= empty ? data[127 - 8 * b -: 8] : 8'd0;
    return kept;
  endfunction

  // =========================================================================
  // Entry block of a punt (key only)
  // =========================================================================

  function automatic logic [383:0] entry_block(key_t key);
    return {key, 128'd0, 32'd0, 64'd0};
  endfunction

endpackage
