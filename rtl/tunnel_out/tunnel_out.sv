// ---------------------------------------------------------------------------
// tunnel_out.sv : outbound parse, lookup issue and VXLAN encapsulation
// ---------------------------------------------------------------------------
module tunnel_out
  import vnet_pkg::*;
  import tunnel_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // configuration
  input  logic [3:0][47:0]     port_mac,
  input  logic [31:0]          underlay_ipv4,
  input  logic [127:0]         underlay_ipv6,
  input  logic [15:0]          vxlan_port,

  // TENANT messages
  input  logic                 tenant_valid,
  output logic                 tenant_ready,
  input  fword_t               tenant_word,

  // lookup requests
  output logic                 req_valid,
  input  logic                 req_ready,
  output chan_req_t            req,
  output logic                 req_channel,

  // decisions for ingress 0
  input  logic                 decision_valid,
  output logic                 decision_ready,
  input  decision_t            decision,

  // released frames
  input  logic                 release_valid,
  output logic                 release_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  // the held descriptor gives the length, so last and empty go unread
  input  fword_t               release_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  decision_t            release_decision,

  // next-hop table
  output logic                 nexthop_read,
  output logic [NEXTHOP_W-1:0] nexthop_index,
  input  logic [1:0]           nexthop_port,
  input  logic [47:0]          nexthop_mac,

  // encapsulated frames
  output logic                 egress_valid,
  input  logic                 egress_ready,
  output fword_t               egress_word,
  output logic [1:0]           egress_port,

  // hold write stream
  output logic                 hold_valid,
  input  logic                 hold_ready,
  output fword_t               hold_word,
  output logic [DESC_W-1:0]    hold_desc,

  // punt class messages
  output logic                 punt_valid,
  input  logic                 punt_ready,
  output fword_t               punt_word,

  // frame class messages
  output logic                 exception_valid,
  input  logic                 exception_ready,
  output fword_t               exception_word,

  output logic [13:0]          events
);

  localparam int RING_W     = 9;
  localparam int RING_WORDS = 1 << RING_W;
  localparam int TAG_W      = 7;
  localparam int TAGS       = 1 << TAG_W;
  localparam int MAX_WORDS  = 96;
  localparam int CAPTURE    = 6;

  // =========================================================================
  // Ingress buffer
  // =========================================================================
  // Each frame occupies a descriptor word, a decision word and its data
  // words, in arrival order.

  logic              wr_en, rd_en;
  logic [RING_W-1:0] wr_addr, rd_addr;
  logic [143:0]      wr_data, rd_data;

  sdp_ram #(.WIDTH(144), .DEPTH(RING_WORDS)) u_buffer (
    .wr_clk (clk),
    .wr_en  (wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_clk (clk),
    .rd_en  (rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data)
  );

  logic [RING_W:0] wr_ptr, head_ptr, used;
  logic [7:0]      tag_next, tag_head, tags_used;

  assign used      = wr_ptr - head_ptr;
  assign tags_used = tag_next - tag_head;

  // =========================================================================
  // Tag tables
  // =========================================================================

  (* ram_style = "distributed" *) logic [RING_W-1:0] slot_of [TAGS];
  logic [4:0]        job_of  [TAGS];
  logic [TAGS-1:0]   known, awaiting;

  // =========================================================================
  // Decisions
  // =========================================================================

  // A decision is registered, checked against the awaited tags, and written
  // a cycle later. The second stage also blocks a repeat of its own tag.
  logic             dec_in_valid, dec_good, dec_write, dec_bad;
  decision_t        dec_in, dec;
  logic [TAG_W-1:0] dec_in_tag;

  assign decision_ready = !rst;
  assign dec_in_tag     = dec_in.frame_tag[TAG_W-1:0];
  assign dec_good       = dec_in.ingress == INGRESS_HOST && !dec_in.frame_tag[7] &&
                          awaiting[dec_in_tag] && !(dec_write && dec.frame_tag[TAG_W-1:0] == dec_in_tag);

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_in_valid <= 1'b0;
      dec_write    <= 1'b0;
      dec_bad      <= 1'b0;
    end else begin
      dec_in_valid <= decision_valid;
      dec_write    <= dec_in_valid && dec_good;
      dec_bad      <= dec_in_valid && !dec_good;
    end
    dec_in <= decision;
    dec    <= dec_in;
  end

  // =========================================================================
  // Tenant input
  // =========================================================================

  typedef enum logic [1:0] {W_HEADER, W_DATA, W_SKIP} write_state_t;
  typedef enum logic [2:0] {
    F_IDLE, F_PARSE, F_SETTLE, F_CLASSIFY, F_HASH_KEY, F_HASH_FLOW, F_WRITE
  } fin_state_t;

  write_state_t      write_state;
  fin_state_t        fin_state;
  /* verilator lint_off UNUSEDSIGNAL */
  // the length field is not trusted, the frame bus gives the length
  hdr_tenant_t       header;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              accept, store, data_write, desc_write;
  logic              last_ok;
  logic [6:0]        words;
  logic [RING_W-1:0] cur_slot;
  logic [TAG_W-1:0]  cur_tag;
  logic [23:0]       cur_vni;
  logic [127:0]      capture [CAPTURE];
  logic [10:0]       length_now;
  logic [6:0]        words_now;

  assign header     = hdr_tenant_t'(tenant_word.data);
  assign last_ok    = !tenant_word.last || fin_state == F_IDLE;
  assign store      = words < 7'(MAX_WORDS);
  assign words_now  = words == 7'h7F ? words : words + 7'd1;
  assign length_now = {words_now, 4'd0} - 11'(tenant_word.empty);

  always_comb begin
    tenant_ready = 1'b0;
    if (!rst)
      case (write_state)
        W_HEADER: tenant_ready = used <= (RING_W+1)'(RING_WORDS - 2) &&
                                 tags_used < 8'(TAGS) && last_ok;
        W_DATA:   tenant_ready = !dec_write && fin_state != F_WRITE && last_ok &&
                                 (!store || used != (RING_W+1)'(RING_WORDS));
        default:  tenant_ready = 1'b1;
      endcase
  end

  assign accept     = tenant_valid && tenant_ready;
  assign data_write = accept && write_state == W_DATA && store;

  // frame start and last word hand-over
  logic              fin_go;
  logic [10:0]       go_length;
  logic [6:0]        go_words;
  logic              go_error, go_long;

  always_comb begin
    fin_go    = 1'b0;
    go_length = length_now;
    go_words  = words_now > 7'(MAX_WORDS) ? 7'(MAX_WORDS) : words_now;
    go_error  = tenant_word.error;
    go_long   = words_now > 7'(MAX_WORDS) || length_now > 11'(INNER_MAX_BYTES);
    if (accept && tenant_word.last) begin
      if (write_state == W_DATA) fin_go = 1'b1;
      if (write_state == W_HEADER && header.kind == MSG_TENANT) begin
        fin_go    = 1'b1;
        go_length = '0;
        go_words  = '0;
        go_error  = 1'b0;
        go_long   = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_state <= W_HEADER;
      wr_ptr      <= '0;
      tag_next    <= '0;
      words       <= '0;
      cur_slot    <= '0;
      cur_tag     <= '0;
      cur_vni     <= '0;
    end else if (accept) begin
      case (write_state)
        W_HEADER: begin
          if (header.kind == MSG_TENANT) begin
            cur_slot               <= wr_ptr[RING_W-1:0];
            cur_tag                <= tag_next[TAG_W-1:0];
            cur_vni                <= header.vni;
            wr_ptr                 <= wr_ptr + (RING_W+1)'(2);
            tag_next               <= tag_next + 8'd1;
            words                  <= '0;
            if (!tenant_word.last) write_state <= W_DATA;
          end else if (!tenant_word.last) begin
            write_state <= W_SKIP;
          end
        end
        W_DATA: begin
          if (store) wr_ptr <= wr_ptr + 1'b1;
          words <= words_now;
          if (tenant_word.last) write_state <= W_HEADER;
        end
        default: if (tenant_word.last) write_state <= W_HEADER;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept && write_state == W_HEADER)
      slot_of[tag_next[TAG_W-1:0]] <= wr_ptr[RING_W-1:0];
    if (accept && write_state == W_DATA && words < 7'(CAPTURE))
      capture[words[2:0]] <= tenant_word.data;
  end

  // -------------------------------------------------------------------------
  // Inner frame sum for the IPv6 UDP checksum
  // -------------------------------------------------------------------------

  logic        part_valid;
  logic [18:0] part_sum;
  logic [31:0] sum_acc;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
      sum_acc    <= '0;
    end else begin
      part_valid <= data_write;
      if (accept && write_state == W_HEADER)
        sum_acc <= '0;
      else if (part_valid)
        sum_acc <= sum_acc + 32'(part_sum);
    end
    part_sum <= word_sum(keep_bytes(tenant_word.data,
                                    tenant_word.last ? tenant_word.empty : 4'd0));
  end

  // =========================================================================
  // Finalize: parse, hash, descriptor, request
  // =========================================================================

  logic [10:0]             fin_length;
  logic [6:0]              fin_words;
  logic                    fin_error, fin_long;
  logic [23:0]             fin_vni;
  logic [TAG_W-1:0]        fin_tag;
  logic [RING_W-1:0]       fin_slot;
  key_t                    fin_key;
  logic [159:0]            fin_flow;
  frame_kind_t             fin_kind;
  logic                    fin_ipv6;
  logic [31:0]             fin_sum, fin_hash, fin_flow_hash;
  logic [15:0]             fin_csum;
  logic [BUCKET_IDX_W-1:0] fin_bucket;
  logic                    fin_channel;
  logic                    req_free;

  logic         parse_ok, parse_ipv6;
  logic [127:0] parse_source, parse_destination;
  logic [7:0]   parse_protocol;
  logic [15:0]  parse_ports;
  logic [31:0]  hash_out;

  tunnel_inner_parse #(.BYTES(16 * CAPTURE)) u_parse (
    .clk        (clk),
    .load       (fin_state == F_PARSE),
    .head       ({capture[0], capture[1], capture[2], capture[3], capture[4], capture[5]}),
    .length     (fin_length),
    .ip_ok      (parse_ok),
    .ipv6       (parse_ipv6),
    .source     (parse_source),
    .destination(parse_destination),
    .protocol   (parse_protocol),
    .ports      (parse_ports)
  );

  // one H3 tree serves the key and then the flow word
  assign hash_out = h3(fin_state == F_HASH_KEY ? fin_key : key_t'(fin_flow));

  assign req_free   = !req_valid || req_ready;
  assign desc_write = fin_state == F_WRITE && !dec_write &&
                      (fin_kind != KIND_LOOKUP || req_free);

  out_desc_t fin_desc;

  always_comb begin
    fin_desc           = '0;
    fin_desc.vni       = fin_vni;
    fin_desc.length    = fin_kind == KIND_TOO_LONG ? 11'(INNER_MAX_BYTES) : fin_length;
    fin_desc.words     = fin_words;
    fin_desc.kind      = fin_kind;
    fin_desc.ipv6      = fin_ipv6;
    fin_desc.flow_hash = fin_flow_hash;
    fin_desc.sum       = fin_csum;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fin_state <= F_IDLE;
      req_valid <= 1'b0;
    end else begin
      if (req_valid && req_ready) req_valid <= 1'b0;

      case (fin_state)
        F_IDLE: if (fin_go) begin
          fin_state  <= F_PARSE;
          fin_length <= go_length;
          fin_words  <= go_words;
          fin_error  <= go_error;
          fin_long   <= go_long;
          fin_vni    <= write_state == W_HEADER ? header.vni : cur_vni;
          fin_tag    <= write_state == W_HEADER ? tag_next[TAG_W-1:0] : cur_tag;
          fin_slot   <= write_state == W_HEADER ? wr_ptr[RING_W-1:0] : cur_slot;
        end

        F_PARSE: begin
          fin_sum   <= sum_acc + (part_valid ? 32'(part_sum) : 32'd0);
          fin_state <= F_SETTLE;
        end

        F_SETTLE: fin_state <= F_CLASSIFY;

        F_CLASSIFY: begin
          fin_key   <= '{vni: fin_vni, ipv6: parse_ipv6, reserved: '0, addr: parse_destination};
          fin_flow  <= {parse_source ^ parse_destination, parse_ports, parse_protocol, 8'h00};
          fin_ipv6  <= parse_ipv6;
          fin_csum  <= fold(fin_sum);
          fin_kind  <= fin_error ? KIND_ERROR : fin_long ? KIND_TOO_LONG :
                       !parse_ok ? KIND_MALFORMED : KIND_LOOKUP;
          fin_state <= F_HASH_KEY;
        end

        F_HASH_KEY: begin
          fin_hash  <= hash_out;
          fin_state <= F_HASH_FLOW;
        end

        F_HASH_FLOW: begin
          fin_flow_hash <= hash_out;
          fin_bucket    <= bucket_of(fin_hash);
          fin_channel   <= fin_hash[0];
          fin_state     <= F_WRITE;
        end

        F_WRITE: if (desc_write) begin
          if (fin_kind == KIND_LOOKUP) begin
            req_valid   <= 1'b1;
            req         <= '0;
            req.op      <= OP_LOOKUP;
            req.key     <= fin_key;
            req.bucket  <= fin_bucket;
            req.ingress <= INGRESS_HOST;
            req.frame_tag <= {1'b0, fin_tag};
            req_channel <= fin_channel;
          end
          fin_state <= F_IDLE;
        end

        default: fin_state <= F_IDLE;
      endcase
    end
  end

  // =========================================================================
  // Buffer write port
  // =========================================================================
  // Decisions win the port, then descriptors, then frame data. The data
  // input is held off whenever one of the first two is pending.

  always_comb begin
    wr_en   = 1'b0;
    wr_addr = wr_ptr[RING_W-1:0];
    wr_data = {16'd0, tenant_word.data};
    if (dec_write) begin
      wr_en   = 1'b1;
      wr_addr = slot_of[dec.frame_tag[TAG_W-1:0]] + 1'b1;
      wr_data = payload_of(dec);
    end else if (desc_write) begin
      wr_en   = 1'b1;
      wr_addr = fin_slot;
      wr_data = {16'd0, fin_desc};
    end else if (data_write) begin
      wr_en   = 1'b1;
    end
  end

  // =========================================================================
  // Output setup
  // =========================================================================

  typedef enum logic [3:0] {
    S_IDLE, S_DESC, S_DECISION, S_NEXTHOP, S_PORT, S_SUM, S_TOTAL, S_CHECK,
    S_HEAD, S_START, S_RUN, S_SETTLE
  } setup_state_t;

  setup_state_t   setup;
  logic           job_ring, prefer_release, job_overload;
  job_t           job;
  out_desc_t      job_desc;
  logic [143:0]   job_payload;
  logic [1:0]     job_port;
  logic [47:0]    job_mac;
  logic [TAG_W-1:0] head_tag;
  logic           head_ready;
  logic [4:0]     head_job;
  logic           emit_done;
  logic           setup_rd;
  logic [RING_W-1:0] setup_addr;

  // Head readiness is registered. S_SETTLE after each frame lets it follow
  // the retired tag before S_IDLE looks at it again.
  assign head_tag = tag_head[TAG_W-1:0];
  assign head_job = job_of[head_tag];

  always_ff @(posedge clk)
    if (rst) head_ready <= 1'b0;
    else     head_ready <= tags_used != 8'd0 && known[head_tag];

  always_comb begin
    setup_rd   = 1'b0;
    setup_addr = head_ptr[RING_W-1:0];
    case (setup)
      S_IDLE: setup_rd = head_ready && (!release_valid || !prefer_release);
      S_DESC: begin
        setup_rd   = 1'b1;
        setup_addr = head_ptr[RING_W-1:0] + 1'b1;
      end
      default: ;
    endcase
  end

  function automatic job_t release_job(ingress_t ingress, action_t action);
    if (ingress != INGRESS_HOST) return JOB_BAD;
    case (action)
      ACT_FORWARD: return JOB_FORWARD;
      ACT_NOROUTE: return JOB_NO_ROUTE;
      ACT_DROP:    return JOB_DROP;
      default:     return JOB_BAD;
    endcase
  endfunction

  logic release_take;
  assign release_take = setup == S_IDLE && !setup_rd && release_valid;

  assign nexthop_read  = setup == S_NEXTHOP && job == JOB_FORWARD;
  assign nexthop_index = job_payload[NEXTHOP_W-1:0];

  // -------------------------------------------------------------------------
  // Outer header arithmetic
  // -------------------------------------------------------------------------

  logic [127:0] job_value;
  logic         outer_v4;
  logic [15:0]  udp_length, total_length, source_port;
  logic [19:0]  sum_source6, sum_dest6, sum_misc, sum_v4;
  logic [15:0]  check6, check4;
  logic [15:0]  folded6;
  logic [21:0]  total6;

  assign job_value    = job_payload[143:16];
  assign outer_v4     = job_value[127:32] == IPV4_MAPPED;
  assign udp_length   = 16'(job_desc.length) + 16'd16;
  assign total_length = 16'(job_desc.length) + 16'd36;
  assign source_port  = {2'b11, job_desc.flow_hash[13:0]};
  assign folded6      = ~fold(32'(total6));

  always_ff @(posedge clk) begin
    // 0x0811 is protocol 17 plus the VXLAN flag word, 0xC511 the sum of the
    // constant IPv4 header words 0x4500, 0x4000 and 0x4011
    if (setup == S_SUM) begin
      sum_source6 <= 20'(word_sum(underlay_ipv6));
      sum_dest6   <= 20'(word_sum(job_value));
      sum_misc    <= ((20'({udp_length, 1'b0}) + 20'h00811) +
                      (20'(source_port) + 20'(vxlan_port))) +
                     ((20'(job_desc.vni[23:8]) + 20'({job_desc.vni[7:0], 8'h00})) +
                      20'(job_desc.sum));
      sum_v4      <= ((20'(total_length) + 20'h0C511) +
                      (20'(underlay_ipv4[31:16]) + 20'(underlay_ipv4[15:0]))) +
                     (20'(job_value[31:16]) + 20'(job_value[15:0]));
    end
    if (setup == S_TOTAL) begin
      total6 <= 22'(sum_source6) + 22'(sum_dest6) + 22'(sum_misc);
      check4 <= ~fold(32'(sum_v4));
    end
    if (setup == S_CHECK)
      check6 <= folded6 == 16'd0 ? 16'hFFFF : folded6;
  end

  // -------------------------------------------------------------------------
  // Header words and emitter job
  // -------------------------------------------------------------------------

  localparam logic [1:0] DEST_EGRESS = 2'd0;
  localparam logic [1:0] DEST_HOLD   = 2'd1;
  localparam logic [1:0] DEST_PUNT   = 2'd2;
  localparam logic [1:0] DEST_HOST   = 2'd3;

  logic [639:0] head_words;
  logic [2:0]   head_count;
  logic [127:0] carry_init;
  logic [3:0]   carry_bytes;
  logic [10:0]  body_bytes;
  logic [12:0]  job_side;

  hdr_request_t   punt_header;
  hdr_exception_t exception_header;
  key_t           punt_key;
  logic [399:0]   outer4;
  logic [559:0]   outer6;

  always_comb begin
    punt_key = '{vni: job_desc.vni, ipv6: job_desc.ipv6, reserved: '0,
                 addr: job_payload[143:16]};

    punt_header          = '0;
    punt_header.kind     = MSG_PUNT;
    punt_header.length   = 16'(job_desc.length) + 16'd48;
    punt_header.ingress  = INGRESS_HOST;
    punt_header.entry    = job_payload[15:8];
    punt_header.gen      = job_payload[7:0];
    punt_header.overload = job_overload;

    exception_header         = '0;
    exception_header.kind    = MSG_EXCEPTION;
    exception_header.length  = 16'(job_desc.length);
    exception_header.ingress = INGRESS_HOST;
    exception_header.vni     = job_desc.vni;
    case (job)
      JOB_MALFORMED: exception_header.reason = EXC_MALFORMED;
      JOB_TOO_LONG:  exception_header.reason = EXC_TOO_LONG;
      default:       exception_header.reason = EXC_NO_ROUTE;
    endcase

    outer4 = {job_mac, port_mac[job_port], ETH_IPV4,
              8'h45, 8'h00, total_length, 16'h0000, 16'h4000, 8'd64, IP_UDP, check4,
              underlay_ipv4, job_value[31:0],
              source_port, vxlan_port, udp_length, 16'h0000,
              8'h08, 24'h0, job_desc.vni, 8'h00};

    outer6 = {job_mac, port_mac[job_port], ETH_IPV6,
              4'h6, 8'h00, job_desc.flow_hash[31:12], udp_length, IP_UDP, 8'd64,
              underlay_ipv6, job_value,
              source_port, vxlan_port, udp_length, check6,
              8'h08, 24'h0, job_desc.vni, 8'h00};
  end

  always_ff @(posedge clk) begin
    if (setup == S_HEAD) begin
      head_words  <= '0;
      head_count  <= '0;
      carry_init  <= '0;
      carry_bytes <= '0;
      body_bytes  <= job_desc.length;
      job_side    <= {DEST_HOST, job_port, job_payload[DESC_W-1:0]};
      case (job)
        JOB_FORWARD: begin
          job_side[12:11] <= DEST_EGRESS;
          if (outer_v4) begin
            head_words  <= {outer4, 240'd0};
            head_count  <= 3'd3;
            carry_init  <= {outer4[15:0], 112'd0};
            carry_bytes <= 4'd2;
            body_bytes  <= job_desc.length + 11'd2;
          end else begin
            head_words  <= {outer6, 80'd0};
            head_count  <= 3'd4;
            carry_init  <= {outer6[47:0], 80'd0};
            carry_bytes <= 4'd6;
            body_bytes  <= job_desc.length + 11'd6;
          end
        end
        JOB_HOLD: begin
          job_side[12:11] <= DEST_HOLD;
          head_words      <= {job_desc, 512'd0};
          head_count      <= 3'd1;
        end
        JOB_PUNT: begin
          job_side[12:11] <= DEST_PUNT;
          head_words      <= {punt_header, entry_block(punt_key), 128'd0};
          head_count      <= 3'd4;
        end
        JOB_NO_ROUTE, JOB_MALFORMED, JOB_TOO_LONG: begin
          head_words <= {exception_header, 512'd0};
          head_count <= 3'd1;
        end
        default: body_bytes <= '0;
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Setup sequence
  // -------------------------------------------------------------------------

  logic retire;
  assign retire = setup == S_RUN && emit_done && job_ring;

  always_ff @(posedge clk) begin
    if (rst) begin
      setup          <= S_IDLE;
      job_ring       <= 1'b0;
      prefer_release <= 1'b0;
      job            <= JOB_BAD;
      job_overload   <= 1'b0;
      job_desc       <= '0;
      job_payload    <= '0;
      job_port       <= '0;
      job_mac        <= '0;
      head_ptr       <= '0;
      tag_head       <= '0;
    end else begin
      case (setup)
        S_IDLE: begin
          if (setup_rd) begin
            job_ring       <= 1'b1;
            job            <= job_t'(head_job[3:0]);
            job_overload   <= head_job[4];
            prefer_release <= 1'b1;
            setup          <= S_DESC;
          end else if (release_take) begin
            job_ring       <= 1'b0;
            job            <= release_job(release_decision.ingress, release_decision.action);
            job_overload   <= 1'b0;
            job_desc       <= out_desc_t'(release_word.data);
            job_payload    <= payload_of(release_decision);
            prefer_release <= 1'b0;
            setup          <= S_NEXTHOP;
          end
        end
        S_DESC: begin
          job_desc <= out_desc_t'(rd_data[127:0]);
          setup    <= S_DECISION;
        end
        S_DECISION: begin
          job_payload <= rd_data;
          setup       <= S_NEXTHOP;
        end
        S_NEXTHOP: setup <= S_PORT;
        S_PORT: begin
          job_port <= nexthop_port;
          job_mac  <= nexthop_mac;
          setup    <= S_SUM;
        end
        S_SUM:   setup <= S_TOTAL;
        S_TOTAL: setup <= S_CHECK;
        S_CHECK: setup <= S_HEAD;
        S_HEAD:  setup <= S_START;
        S_START: setup <= S_RUN;
        S_RUN: if (emit_done) begin
          if (job_ring) begin
            head_ptr <= head_ptr + (RING_W+1)'(job_desc.words) + (RING_W+1)'(2);
            tag_head <= tag_head + 8'd1;
          end
          setup <= S_SETTLE;
        end
        S_SETTLE: setup <= S_IDLE;
        default: setup <= S_IDLE;
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Tag table updates
  // -------------------------------------------------------------------------

  logic local_done;
  assign local_done = desc_write && fin_kind != KIND_LOOKUP;

  always_ff @(posedge clk) begin
    if (dec_write)
      job_of[dec.frame_tag[TAG_W-1:0]] <= {overload_of(dec), job_of_action(dec.action)};
    else if (local_done)
      job_of[fin_tag] <= {1'b0, job_of_kind(fin_kind)};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      known    <= '0;
      awaiting <= '0;
    end else begin
      if (dec_write) begin
        known[dec.frame_tag[TAG_W-1:0]]    <= 1'b1;
        awaiting[dec.frame_tag[TAG_W-1:0]] <= 1'b0;
      end
      if (desc_write) begin
        if (fin_kind == KIND_LOOKUP) awaiting[fin_tag] <= 1'b1;
        else                         known[fin_tag]    <= 1'b1;
      end
      if (retire) known[head_tag] <= 1'b0;
    end
  end

  // =========================================================================
  // Emitter and output streams
  // =========================================================================

  logic         pf_rd_en;
  logic [RING_W-1:0] pf_rd_addr;
  logic         pf_valid, pf_ready;
  logic [127:0] pf_data;
  logic         src_valid, src_ready;
  logic [127:0] src_data;
  logic         emit_valid, emit_ready;
  fword_t       emit_word;
  logic [12:0]  emit_side;

  assign rd_en   = setup_rd || pf_rd_en;
  assign rd_addr = pf_rd_en ? pf_rd_addr : setup_addr;

  tunnel_prefetch #(.ADDR_W(RING_W)) u_prefetch (
    .clk       (clk),
    .rst       (rst),
    .start     (setup == S_START && job_ring),
    .start_addr(head_ptr[RING_W-1:0] + RING_W'(2)),
    .count     (job_desc.words),
    .rd_en     (pf_rd_en),
    .rd_addr   (pf_rd_addr),
    .rd_data   (rd_data[127:0]),
    .src_valid (pf_valid),
    .src_ready (pf_ready),
    .src_data  (pf_data)
  );

  assign src_valid     = job_ring ? pf_valid : release_valid;
  assign src_data      = job_ring ? pf_data  : release_word.data;
  assign pf_ready      = job_ring && src_ready;
  assign release_ready = !rst && (release_take ||
                                  (!job_ring && setup == S_RUN && src_ready));

  tunnel_emit #(
    .CARRY_SET(16'h0045),
    .SIDE_W   (13)
  ) u_emit (
    .clk         (clk),
    .rst         (rst),
    .start       (setup == S_START),
    .done        (emit_done),
    .head_words  (head_words),
    .head_count  (head_count),
    .carry_init  (carry_init),
    .carry_bytes (carry_bytes),
    .drop_words  (3'd0),
    .prime       (1'b0),
    .prime_shift (4'd0),
    .source_words(job_desc.words),
    .body_bytes  (body_bytes),
    .side        (job_side),
    .src_valid   (src_valid),
    .src_ready   (src_ready),
    .src_data    (src_data),
    .out_valid   (emit_valid),
    .out_ready   (emit_ready),
    .out_word    (emit_word),
    .out_side    (emit_side)
  );

  assign egress_valid    = emit_valid && emit_side[12:11] == DEST_EGRESS;
  assign hold_valid      = emit_valid && emit_side[12:11] == DEST_HOLD;
  assign punt_valid      = emit_valid && emit_side[12:11] == DEST_PUNT;
  assign exception_valid = emit_valid && emit_side[12:11] == DEST_HOST;

  assign egress_word    = emit_word;
  assign hold_word      = emit_word;
  assign punt_word      = emit_word;
  assign exception_word = emit_word;
  assign egress_port    = emit_side[10:9];
  assign hold_desc      = emit_side[DESC_W-1:0];

  always_comb
    case (emit_side[12:11])
      DEST_EGRESS: emit_ready = egress_ready;
      DEST_HOLD:   emit_ready = hold_ready;
      DEST_PUNT:   emit_ready = punt_ready;
      default:     emit_ready = exception_ready;
    endcase

  // =========================================================================
  // Events
  // =========================================================================

  logic started;
  assign started = setup == S_START;

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else begin
      events     <= '0;
      events[0]  <= desc_write;
      events[1]  <= req_valid && req_ready;
      events[2]  <= started && job == JOB_FORWARD && job_ring;
      events[3]  <= started && job == JOB_FORWARD && !job_ring;
      events[4]  <= started && job == JOB_HOLD;
      events[5]  <= started && job == JOB_PUNT;
      events[6]  <= started && job == JOB_NO_ROUTE;
      events[7]  <= started && job == JOB_MALFORMED;
      events[8]  <= started && job == JOB_TOO_LONG;
      events[9]  <= started && job == JOB_DROP;
      events[10] <= started && job == JOB_ERROR;
      events[11] <= dec_bad;
      events[12] <= started && job == JOB_BAD;
      events[13] <= accept && write_state == W_HEADER && header.kind != MSG_TENANT;
    end
  end

endmodule
