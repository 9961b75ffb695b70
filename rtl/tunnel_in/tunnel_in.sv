// ---------------------------------------------------------------------------
// tunnel_in.sv : inbound VXLAN parse, lookup issue and decapsulation
// ---------------------------------------------------------------------------
module tunnel_in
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

  // received frames from the MACs
  input  logic [3:0]           rx_valid,
  output logic [3:0]           rx_ready,
  input  fword_t [3:0]         rx_word,

  // lookup requests
  output logic                 req_valid,
  input  logic                 req_ready,
  output chan_req_t            req,
  output logic                 req_channel,

  // decisions for ingress 1 to 4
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
  output logic                 host_valid,
  input  logic                 host_ready,
  output fword_t               host_word,

  output logic [14:0]          events
);

  localparam int REGION_W  = 8;
  localparam int TAG_W     = 5;
  localparam int MAX_WORDS = 100;
  localparam int RESERVE   = MAX_WORDS + 3;
  localparam int CAPTURE   = 5;
  localparam int INNER     = 4;

  // =========================================================================
  // Ingress buffers
  // =========================================================================
  // One RAM holds a 256-word ring per port. Each frame occupies the outer
  // source word, the descriptor word, the decision word and its data words.

  logic                wr_en, rd_en;
  logic [REGION_W+1:0] wr_addr, rd_addr;
  logic [143:0]        wr_data, rd_data;

  sdp_ram #(.WIDTH(144), .DEPTH(4 << REGION_W)) u_buffer (
    .wr_clk (clk),
    .wr_en  (wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_clk (clk),
    .rd_en  (rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data)
  );

  logic [REGION_W:0] wr_ptr [4];
  logic [REGION_W:0] head_ptr [4];
  logic [TAG_W:0]    tag_next [4];
  logic [TAG_W:0]    tag_head [4];
  logic [3:0]        room, tags_free;

  always_comb
    for (int p = 0; p < 4; p++) begin
      room[p]      = (wr_ptr[p] - head_ptr[p]) <= (REGION_W+1)'((1 << REGION_W) - RESERVE);
      tags_free[p] = (tag_next[p] - tag_head[p]) < (TAG_W+1)'(1 << TAG_W);
    end

  // =========================================================================
  // Tag tables, indexed by port and tag
  // =========================================================================

  logic [REGION_W-1:0]  slot_of [4 << TAG_W];
  logic [4:0]           job_of  [4 << TAG_W];
  logic [(4<<TAG_W)-1:0] known, awaiting;

  // =========================================================================
  // Decisions
  // =========================================================================

  // A decision is registered, checked against the awaited tags, and written
  // a cycle later. The second stage also blocks a repeat of its own tag.
  logic             dec_in_valid, dec_good, dec_write, dec_bad;
  decision_t        dec_in, dec;
  logic [TAG_W+1:0] dec_in_index, dec_index;
  logic [1:0]       dec_port;

  assign decision_ready = !rst;
  assign dec_in_index   = {2'(dec_in.ingress - 3'd1), dec_in.frame_tag[TAG_W-1:0]};
  assign dec_good       = dec_in.ingress >= 3'd1 && dec_in.ingress <= 3'd4 &&
                          dec_in.frame_tag[7:TAG_W] == '0 && awaiting[dec_in_index] &&
                          !(dec_write && dec_index == dec_in_index);
  assign dec_port       = dec_index[TAG_W+1:TAG_W];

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
    dec_in    <= decision;
    dec       <= dec_in;
    dec_index <= dec_in_index;
  end

  // =========================================================================
  // Frame input, one port at a time
  // =========================================================================

  typedef enum logic {W_IDLE, W_DATA} write_state_t;
  typedef enum logic [2:0] {
    F_IDLE, F_PARSE, F_SETTLE, F_CLASSIFY, F_HASH, F_BUCKET, F_WRITE_SOURCE,
    F_WRITE_DESC
  } fin_state_t;

  write_state_t        write_state;
  fin_state_t          fin_state;
  logic [1:0]          port, last_port, pick;
  logic                pick_valid;
  fword_t              word;
  logic                accept, store, data_write;
  logic [6:0]          words, words_now;
  logic [10:0]         length_now;
  logic [REGION_W-1:0] cur_slot;
  logic [TAG_W-1:0]    cur_tag;
  logic [127:0]        capture [CAPTURE];
  logic [127:0]        inner [INNER];
  logic [127:0]        previous;

  // round-robin over ports with room for a whole frame
  always_comb begin
    pick_valid = 1'b0;
    pick       = last_port;
    for (int i = 1; i <= 4; i++) begin
      logic [1:0] candidate;
      candidate = last_port + 2'(i);
      if (!pick_valid && rx_valid[candidate] && room[candidate] && tags_free[candidate]) begin
        pick_valid = 1'b1;
        pick       = candidate;
      end
    end
  end

  assign word       = rx_word[port];
  assign store      = words < 7'(MAX_WORDS);
  assign words_now  = words == 7'h7F ? words : words + 7'd1;
  assign length_now = {words_now, 4'd0} - 11'(word.empty);

  always_comb begin
    rx_ready = '0;
    if (!rst && write_state == W_DATA && !dec_write)
      rx_ready[port] = 1'b1;
  end

  assign accept     = write_state == W_DATA && rx_valid[port] && rx_ready[port];
  assign data_write = accept && store;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_state <= W_IDLE;
      port        <= '0;
      last_port   <= 2'd3;
      words       <= '0;
      cur_slot    <= '0;
      cur_tag     <= '0;
      for (int p = 0; p < 4; p++) begin
        wr_ptr[p]   <= '0;
        tag_next[p] <= '0;
      end
    end else begin
      case (write_state)
        W_IDLE: if (pick_valid && fin_state == F_IDLE) begin
          port            <= pick;
          last_port       <= pick;
          cur_slot        <= wr_ptr[pick][REGION_W-1:0];
          cur_tag         <= tag_next[pick][TAG_W-1:0];
          wr_ptr[pick]    <= wr_ptr[pick] + (REGION_W+1)'(3);
          tag_next[pick]  <= tag_next[pick] + 1'b1;
          words           <= '0;
          write_state     <= W_DATA;
        end
        W_DATA: if (accept) begin
          if (store) wr_ptr[port] <= wr_ptr[port] + 1'b1;
          words <= words_now;
          if (word.last) write_state <= W_IDLE;
        end
        default: write_state <= W_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk)
    if (write_state == W_IDLE && pick_valid && fin_state == F_IDLE)
      slot_of[{pick, tag_next[pick][TAG_W-1:0]}] <= wr_ptr[pick][REGION_W-1:0];

  // -------------------------------------------------------------------------
  // Header capture and inner realignment
  // -------------------------------------------------------------------------
  // The inner frame starts 50, 54, 70 or 74 bytes in, so its first words
  // are rebuilt from pairs of outer words as they arrive. The offset is
  // known from words 0 and 1, well before the inner frame starts.

  logic        early_vlan, early_ipv6;
  logic [6:0]  early_offset;
  logic [2:0]  skip;
  logic [3:0]  shift;

  assign early_vlan   = capture[0][31:16] == ETH_VLAN;
  assign early_ipv6   = (early_vlan ? capture[1][127:112] : capture[0][31:16]) == ETH_IPV6;
  assign early_offset = (early_vlan ? 7'd18 : 7'd14) + (early_ipv6 ? 7'd40 : 7'd20) + 7'd16;
  assign skip         = early_offset[6:4];
  assign shift        = early_offset[3:0];

  /* verilator lint_off UNUSEDSIGNAL */
  // the bytes left out belong to the outer headers or the next word
  function automatic logic [127:0] realign(logic [127:0] first, logic [127:0] second,
                                           logic [3:0] bytes);
    case (bytes)
      4'd2:    return {first[111:0], second[127:112]};
      4'd6:    return {first[79:0],  second[127:80]};
      default: return {first[47:0],  second[127:48]};
    endcase
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [6:0] inner_index;
  assign inner_index = words - 7'(skip) - 7'd1;

  always_ff @(posedge clk) begin
    if (accept) begin
      previous <= word.data;
      if (words < 7'(CAPTURE)) capture[words[2:0]] <= word.data;
      if (words > 7'(skip) && inner_index < 7'(INNER))
        inner[inner_index[1:0]] <= realign(previous, word.data, shift);
      if (word.last && words >= 7'(skip) && inner_index + 7'd1 < 7'(INNER))
        inner[2'(inner_index + 7'd1)] <= realign(word.data, '0, shift);
    end
  end

  // =========================================================================
  // Finalize: parse, hash, descriptors, request
  // =========================================================================

  logic [10:0]             fin_length;
  logic [6:0]              fin_words;
  logic                    fin_error, fin_long;
  logic [1:0]              fin_port;
  logic [TAG_W-1:0]        fin_tag;
  logic [REGION_W-1:0]     fin_slot;
  key_t                    fin_key;
  frame_kind_t             fin_kind;
  logic [127:0]            fin_source;
  logic [23:0]             fin_vni;
  logic [6:0]              fin_offset;
  logic [31:0]             fin_hash;
  logic [BUCKET_IDX_W-1:0] fin_bucket;
  logic                    fin_channel;
  logic                    req_free, source_write, desc_write;

  // -------------------------------------------------------------------------
  // Outer headers
  // -------------------------------------------------------------------------

  // Field selection is registered at F_PARSE and the comparisons follow in
  // F_CLASSIFY.
  logic [7:0]   octet [16 * CAPTURE];
  logic [7:0]   ip_now [40];
  logic [7:0]   udp_now [16];
  logic [7:0]   ip [40];
  logic [7:0]   udp [16];
  logic         outer_vlan, outer_ipv6, ipv4_ok, ipv6_ok, udp_ok, vxlan_ok;
  logic         mac_ok, outer_v4_type, outer_v6_type;
  logic [15:0]  outer_type;
  logic [6:0]   outer_offset, offset_now;
  logic [127:0] outer_source;
  logic [23:0]  outer_vni;

  always_comb begin
    for (int w = 0; w < CAPTURE; w++)
      for (int b = 0; b < 16; b++)
        octet[16 * w + b] = capture[w][127 - 8 * b -: 8];
  end

  assign outer_vlan = {octet[12], octet[13]} == ETH_VLAN;
  assign outer_type = outer_vlan ? {octet[16], octet[17]} : {octet[12], octet[13]};
  assign outer_ipv6 = outer_type == ETH_IPV6;

  always_comb begin
    for (int i = 0; i < 40; i++)
      ip_now[i] = outer_vlan ? octet[18 + i] : octet[14 + i];
    for (int i = 0; i < 16; i++)
      case ({outer_vlan, outer_ipv6})
        2'b00:   udp_now[i] = octet[34 + i];
        2'b01:   udp_now[i] = octet[54 + i];
        2'b10:   udp_now[i] = octet[38 + i];
        default: udp_now[i] = octet[58 + i];
      endcase
  end

  assign offset_now = (outer_vlan ? 7'd18 : 7'd14) + (outer_ipv6 ? 7'd40 : 7'd20) + 7'd16;

  always_ff @(posedge clk)
    if (fin_state == F_PARSE) begin
      ip            <= ip_now;
      udp           <= udp_now;
      outer_offset  <= offset_now;
      outer_v4_type <= outer_type == ETH_IPV4;
      outer_v6_type <= outer_ipv6;
      mac_ok        <= {octet[0], octet[1], octet[2], octet[3], octet[4], octet[5]} ==
                       port_mac[fin_port];
    end

  assign ipv4_ok = outer_v4_type && ip[0] == 8'h45 && ip[6][5:0] == 6'd0 &&
                   ip[7] == 8'd0 && ip[9] == IP_UDP &&
                   {ip[16], ip[17], ip[18], ip[19]} == underlay_ipv4;

  logic [127:0] ip_field6_src, ip_field6_dst;
  always_comb
    for (int i = 0; i < 16; i++) begin
      ip_field6_src[127 - 8 * i -: 8] = ip[8 + i];
      ip_field6_dst[127 - 8 * i -: 8] = ip[24 + i];
    end

  assign ipv6_ok = outer_v6_type && ip[0][7:4] == 4'd6 && ip[6] == IP_UDP &&
                   ip_field6_dst == underlay_ipv6;

  assign udp_ok = {udp[2], udp[3]} == vxlan_port && udp[8][3];

  assign outer_source = outer_v6_type ? ip_field6_src
                                   : {IPV4_MAPPED, ip[12], ip[13], ip[14], ip[15]};
  assign outer_vni    = {udp[12], udp[13], udp[14]};
  assign vxlan_ok     = mac_ok && (ipv4_ok || ipv6_ok) && udp_ok &&
                        fin_length >= 11'(outer_offset);

  // -------------------------------------------------------------------------
  // Inner headers
  // -------------------------------------------------------------------------

  logic         inner_ok, inner_ipv6;
  logic [127:0] inner_source;
  logic [31:0]  hash_out;

  /* verilator lint_off PINCONNECTEMPTY */
  // only the source address is needed inbound
  tunnel_inner_parse #(.BYTES(16 * INNER)) u_parse (
    .clk        (clk),
    .load       (fin_state == F_PARSE),
    .head       ({inner[0], inner[1], inner[2], inner[3]}),
    .length     (fin_length - 11'(offset_now)),
    .ip_ok      (inner_ok),
    .ipv6       (inner_ipv6),
    .source     (inner_source),
    .destination(),
    .protocol   (),
    .ports      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign hash_out = h3(fin_key);

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  in_desc_t fin_desc;

  always_comb begin
    fin_desc              = '0;
    fin_desc.vni          = fin_vni;
    fin_desc.length       = fin_length;
    fin_desc.words        = fin_words;
    fin_desc.kind         = fin_kind;
    fin_desc.ipv6         = fin_key.ipv6;
    fin_desc.inner_offset = fin_offset;
    fin_desc.port         = fin_port;
  end

  assign req_free     = !req_valid || req_ready;
  assign source_write = fin_state == F_WRITE_SOURCE && !dec_write;
  assign desc_write   = fin_state == F_WRITE_DESC && !dec_write &&
                        (fin_kind != KIND_LOOKUP || req_free);

  logic fin_go;
  assign fin_go = accept && word.last;

  always_ff @(posedge clk) begin
    if (rst) begin
      fin_state <= F_IDLE;
      req_valid <= 1'b0;
    end else begin
      if (req_valid && req_ready) req_valid <= 1'b0;

      case (fin_state)
        F_IDLE: if (fin_go) begin
          fin_state  <= F_PARSE;
          fin_length <= length_now;
          fin_words  <= words_now > 7'(MAX_WORDS) ? 7'(MAX_WORDS) : words_now;
          fin_error  <= word.error;
          fin_long   <= words_now > 7'(MAX_WORDS) || length_now > 11'(OUTER_MAX_BYTES);
          fin_port   <= port;
          fin_tag    <= cur_tag;
          fin_slot   <= cur_slot;
        end

        F_PARSE:  fin_state <= F_SETTLE;
        F_SETTLE: fin_state <= F_CLASSIFY;

        F_CLASSIFY: begin
          fin_key    <= '{vni: outer_vni, ipv6: inner_ipv6, reserved: '0, addr: inner_source};
          fin_source <= outer_source;
          fin_vni    <= vxlan_ok ? outer_vni : 24'd0;
          fin_offset <= outer_offset;
          fin_kind   <= fin_error ? KIND_ERROR : fin_long ? KIND_TOO_LONG :
                        !vxlan_ok ? KIND_NOT_VXLAN : !inner_ok ? KIND_MALFORMED :
                        KIND_LOOKUP;
          fin_state  <= F_HASH;
        end

        F_HASH: begin
          fin_hash  <= hash_out;
          fin_state <= F_BUCKET;
        end

        F_BUCKET: begin
          fin_bucket  <= bucket_of(fin_hash);
          fin_channel <= fin_hash[0];
          fin_state   <= F_WRITE_SOURCE;
        end

        F_WRITE_SOURCE: if (source_write) fin_state <= F_WRITE_DESC;

        F_WRITE_DESC: if (desc_write) begin
          if (fin_kind == KIND_LOOKUP) begin
            req_valid     <= 1'b1;
            req           <= '0;
            req.op        <= OP_LOOKUP;
            req.key       <= fin_key;
            req.bucket    <= fin_bucket;
            req.ingress   <= 3'(fin_port) + 3'd1;
            req.frame_tag <= 8'(fin_tag);
            req_channel   <= fin_channel;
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

  always_comb begin
    wr_en   = 1'b0;
    wr_addr = {port, wr_ptr[port][REGION_W-1:0]};
    wr_data = {16'd0, word.data};
    if (dec_write) begin
      wr_en   = 1'b1;
      wr_addr = {dec_port, slot_of[dec_index] + REGION_W'(2)};
      wr_data = payload_of(dec);
    end else if (source_write) begin
      wr_en   = 1'b1;
      wr_addr = {fin_port, fin_slot};
      wr_data = {16'd0, fin_source};
    end else if (desc_write) begin
      wr_en   = 1'b1;
      wr_addr = {fin_port, fin_slot + REGION_W'(1)};
      wr_data = {16'd0, fin_desc};
    end else if (data_write) begin
      wr_en   = 1'b1;
    end
  end

  // =========================================================================
  // Output setup
  // =========================================================================

  typedef enum logic [3:0] {
    S_IDLE, S_SELECT, S_SOURCE, S_DESC, S_DECISION, S_RELEASE_DESC, S_CHECK,
    S_HEAD, S_START, S_RUN, S_SETTLE
  } setup_state_t;

  setup_state_t     setup;
  logic [2:0]       last_source;
  logic             job_ring;
  logic [1:0]       job_port;
  job_t             job;
  logic             job_overload, job_match;
  logic [127:0]     job_source;
  in_desc_t         job_desc;
  logic [143:0]     job_payload;
  logic [3:0]       head_ready;
  logic [2:0]       choice;
  logic             choice_valid;
  logic             emit_done;
  logic             setup_rd;
  logic [REGION_W+1:0] setup_addr;

  // Head readiness is registered. S_SETTLE after each frame lets it follow
  // the retired tag before S_IDLE looks at it again.
  always_ff @(posedge clk)
    for (int p = 0; p < 4; p++)
      if (rst) head_ready[p] <= 1'b0;
      else     head_ready[p] <= tag_next[p] != tag_head[p] &&
                                known[{2'(p), tag_head[p][TAG_W-1:0]}];

  // round-robin over four port heads and the release stream
  always_comb begin
    choice_valid = 1'b0;
    choice       = last_source;
    for (int i = 1; i <= 5; i++) begin
      logic [3:0] sum;
      logic [2:0] candidate;
      sum       = 4'(last_source) + 4'(i);
      candidate = sum >= 4'd5 ? 3'(sum - 4'd5) : sum[2:0];
      if (!choice_valid &&
          (candidate == 3'd4 ? release_valid : head_ready[candidate[1:0]])) begin
        choice_valid = 1'b1;
        choice       = candidate;
      end
    end
  end

  function automatic job_t release_job(ingress_t ingress, action_t action);
    if (ingress < 3'd1 || ingress > 3'd4) return JOB_BAD;
    case (action)
      ACT_FORWARD: return JOB_FORWARD;
      ACT_NOROUTE: return JOB_NO_ROUTE;
      ACT_DROP:    return JOB_DROP;
      default:     return JOB_BAD;
    endcase
  endfunction

  logic             release_first, release_second;
  logic [TAG_W+1:0] fin_index, head_index;
  assign release_first  = setup == S_IDLE && choice_valid && choice == 3'd4;

  assign release_second = setup == S_RELEASE_DESC && release_valid;

  always_comb begin
    setup_rd   = 1'b0;
    setup_addr = {job_port, head_ptr[job_port][REGION_W-1:0]};
    case (setup)
      S_SELECT: setup_rd = 1'b1;
      S_SOURCE: begin
        setup_rd   = 1'b1;
        setup_addr = {job_port, head_ptr[job_port][REGION_W-1:0] + REGION_W'(1)};
      end
      S_DESC: begin
        setup_rd   = 1'b1;
        setup_addr = {job_port, head_ptr[job_port][REGION_W-1:0] + REGION_W'(2)};
      end
      default: ;
    endcase
  end

  // -------------------------------------------------------------------------
  // Header words and emitter job
  // -------------------------------------------------------------------------

  localparam logic [1:0] DEST_HOST = 2'd0;
  localparam logic [1:0] DEST_HOLD = 2'd1;
  localparam logic [1:0] DEST_PUNT = 2'd2;

  logic [639:0] head_words;
  logic [2:0]   head_count;
  logic [2:0]   drop_words;
  logic         prime;
  logic [3:0]   prime_shift, carry_bytes;
  logic [10:0]  body_bytes;
  logic [10:0]  job_side;

  hdr_inbound_t   inbound_header;
  hdr_exception_t exception_header;
  hdr_request_t   punt_header;
  key_t           punt_key;
  ingress_t       job_ingress;

  assign job_ingress = 3'(job_desc.port) + 3'd1;

  always_comb begin
    inbound_header        = '0;
    inbound_header.kind   = MSG_INBOUND;
    inbound_header.length = 16'(job_desc.length - 11'(job_desc.inner_offset));
    inbound_header.port   = job_desc.port;
    inbound_header.vni    = job_desc.vni;

    exception_header         = '0;
    exception_header.kind    = MSG_EXCEPTION;
    exception_header.length  = 16'(job_desc.length);
    exception_header.ingress = job_ingress;
    exception_header.vni     = job_desc.vni;
    case (job)
      JOB_FORWARD:   exception_header.reason = EXC_SOURCE_CHECK;
      JOB_NOT_VXLAN: exception_header.reason = EXC_NOT_VXLAN;
      JOB_MALFORMED: exception_header.reason = EXC_MALFORMED;
      default:       exception_header.reason = EXC_NO_ROUTE;
    endcase

    punt_key = '{vni: job_desc.vni, ipv6: job_desc.ipv6, reserved: '0,
                 addr: job_payload[143:16]};

    punt_header          = '0;
    punt_header.kind     = MSG_PUNT;
    punt_header.length   = 16'(job_desc.length) + 16'd48;
    punt_header.ingress  = job_ingress;
    punt_header.entry    = job_payload[15:8];
    punt_header.gen      = job_payload[7:0];
    punt_header.overload = job_overload;
  end

  always_ff @(posedge clk) begin
    if (setup == S_HEAD) begin
      head_words  <= {exception_header, 512'd0};
      head_count  <= 3'd1;
      drop_words  <= '0;
      prime       <= 1'b0;
      prime_shift <= '0;
      carry_bytes <= '0;
      body_bytes  <= job_desc.length;
      job_side    <= {DEST_HOST, job_payload[DESC_W-1:0]};
      case (job)
        JOB_FORWARD: if (job_match) begin
          head_words  <= {inbound_header, 512'd0};
          drop_words  <= job_desc.inner_offset[6:4];
          prime       <= 1'b1;
          prime_shift <= job_desc.inner_offset[3:0];
          carry_bytes <= 4'd0 - job_desc.inner_offset[3:0];
          body_bytes  <= job_desc.length - 11'(job_desc.inner_offset);
        end
        JOB_NOT_VXLAN, JOB_MALFORMED, JOB_NO_ROUTE: ;
        JOB_HOLD: begin
          job_side[10:9] <= DEST_HOLD;
          head_words     <= {job_source, job_desc, 384'd0};
          head_count     <= 3'd2;
        end
        JOB_PUNT: begin
          job_side[10:9] <= DEST_PUNT;
          head_words     <= {punt_header, entry_block(punt_key), 128'd0};
          head_count     <= 3'd4;
        end
        default: begin
          head_count <= '0;
          body_bytes <= '0;
        end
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
      setup        <= S_IDLE;
      last_source  <= 3'd4;
      job_ring     <= 1'b0;
      job_port     <= '0;
      job          <= JOB_BAD;
      job_overload <= 1'b0;
      job_match    <= 1'b0;
      job_source   <= '0;
      job_desc     <= '0;
      job_payload  <= '0;
      for (int p = 0; p < 4; p++) begin
        head_ptr[p] <= '0;
        tag_head[p] <= '0;
      end
    end else begin
      case (setup)
        S_IDLE: if (choice_valid) begin
          last_source <= choice;
          if (choice == 3'd4) begin
            job_ring   <= 1'b0;
            job_source <= release_word.data;
            setup      <= S_RELEASE_DESC;
          end else begin
            job_ring <= 1'b1;
            job_port <= choice[1:0];
            setup    <= S_SELECT;
          end
        end
        S_SELECT: begin
          job          <= job_t'(job_of[head_index][3:0]);
          job_overload <= job_of[head_index][4];
          setup        <= S_SOURCE;
        end
        S_SOURCE: begin
          job_source <= rd_data[127:0];
          setup      <= S_DESC;
        end
        S_DESC: begin
          job_desc <= in_desc_t'(rd_data[127:0]);
          setup    <= S_DECISION;
        end
        S_DECISION: begin
          job_payload <= rd_data;
          setup       <= S_CHECK;
        end
        S_RELEASE_DESC: if (release_valid) begin
          job_desc     <= in_desc_t'(release_word.data);
          job          <= release_job(release_decision.ingress, release_decision.action);
          job_overload <= 1'b0;
          job_payload  <= payload_of(release_decision);
          setup        <= S_CHECK;
        end
        S_CHECK: begin
          job_match <= job_payload[143:16] == job_source;
          setup     <= S_HEAD;
        end
        S_HEAD:  setup <= S_START;
        S_START: setup <= S_RUN;
        S_RUN: if (emit_done) begin
          if (job_ring) begin
            head_ptr[job_port] <= head_ptr[job_port] + (REGION_W+1)'(job_desc.words) +
                                  (REGION_W+1)'(3);
            tag_head[job_port] <= tag_head[job_port] + 1'b1;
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

  assign fin_index  = {fin_port, fin_tag};
  assign head_index = {job_port, tag_head[job_port][TAG_W-1:0]};

  always_ff @(posedge clk) begin
    if (dec_write)
      job_of[dec_index] <= {overload_of(dec), job_of_action(dec.action)};
    else if (desc_write && fin_kind != KIND_LOOKUP)
      job_of[fin_index] <= {1'b0, job_of_kind(fin_kind)};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      known    <= '0;
      awaiting <= '0;
    end else begin
      if (dec_write) begin
        known[dec_index]    <= 1'b1;
        awaiting[dec_index] <= 1'b0;
      end
      if (desc_write) begin
        if (fin_kind == KIND_LOOKUP) awaiting[fin_index] <= 1'b1;
        else                         known[fin_index]    <= 1'b1;
      end
      if (retire) known[head_index] <= 1'b0;
    end
  end

  // =========================================================================
  // Emitter and output streams
  // =========================================================================

  logic                pf_rd_en;
  logic [REGION_W-1:0] pf_rd_addr;
  logic                pf_valid, pf_ready;
  logic [127:0]        pf_data;
  logic                src_valid, src_ready;
  logic [127:0]        src_data;
  logic                emit_valid, emit_ready;
  fword_t              emit_word;
  logic [10:0]         emit_side;

  assign rd_en   = setup_rd || pf_rd_en;
  assign rd_addr = pf_rd_en ? {job_port, pf_rd_addr} : setup_addr;

  tunnel_prefetch #(.ADDR_W(REGION_W)) u_prefetch (
    .clk       (clk),
    .rst       (rst),
    .start     (setup == S_START && job_ring),
    .start_addr(head_ptr[job_port][REGION_W-1:0] + REGION_W'(3)),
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
  assign release_ready = !rst && (release_first || release_second ||
                                  (!job_ring && setup == S_RUN && src_ready));

  tunnel_emit #(
    .CARRY_SET(16'h4441),
    .PRIME_SET(16'h0444),
    .SIDE_W   (11)
  ) u_emit (
    .clk         (clk),
    .rst         (rst),
    .start       (setup == S_START),
    .done        (emit_done),
    .head_words  (head_words),
    .head_count  (head_count),
    .carry_init  ('0),
    .carry_bytes (carry_bytes),
    .drop_words  (drop_words),
    .prime       (prime),
    .prime_shift (prime_shift),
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

  assign host_valid = emit_valid && emit_side[10:9] == DEST_HOST;
  assign hold_valid = emit_valid && emit_side[10:9] == DEST_HOLD;
  assign punt_valid = emit_valid && emit_side[10:9] == DEST_PUNT;
  assign host_word  = emit_word;
  assign hold_word  = emit_word;
  assign punt_word  = emit_word;
  assign hold_desc  = emit_side[DESC_W-1:0];

  always_comb
    case (emit_side[10:9])
      DEST_HOLD: emit_ready = hold_ready;
      DEST_PUNT: emit_ready = punt_ready;
      default:   emit_ready = host_ready;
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
      events[2]  <= started && job == JOB_FORWARD && job_match && job_ring;
      events[3]  <= started && job == JOB_FORWARD && job_match && !job_ring;
      events[4]  <= started && job == JOB_FORWARD && !job_match;
      events[5]  <= started && job == JOB_NOT_VXLAN;
      events[6]  <= started && job == JOB_MALFORMED;
      events[7]  <= started && job == JOB_NO_ROUTE;
      events[8]  <= started && job == JOB_HOLD;
      events[9]  <= started && job == JOB_PUNT;
      events[10] <= started && job == JOB_DROP;
      events[11] <= started && job == JOB_ERROR;
      events[12] <= started && job == JOB_TOO_LONG;
      events[13] <= dec_bad;
      events[14] <= started && job == JOB_BAD;
    end
  end

endmodule
