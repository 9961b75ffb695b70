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
  // the held descriptor gives the length, so last and empty go unread, and
  // a released frame needs only the ingress, action, value and next hop
  input  fword_t               release_word,
  input  decision_t            release_decision,
  /* verilator lint_on UNUSEDSIGNAL */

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
  // Each frame occupies a decision word, a descriptor word and its data
  // words, in arrival order. The descriptor leads the data so that a hold
  // copy is read out as one run of words.

  logic              wr_en, rd_en;
  logic [RING_W-1:0] wr_addr, rd_addr;
  logic [143:0]      wr_data, rd_data;

  tunnel_ram #(.WIDTH(144), .DEPTH(RING_WORDS)) u_buffer (
    .clk    (clk),
    .wr_en  (wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_en  (rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data)
  );

  logic [RING_W:0] wr_ptr, head_ptr, used;
  logic [7:0]      tag_next, tag_head, tags_used;

  assign used      = wr_ptr - head_ptr;
  assign tags_used = tag_next - tag_head;

  // Space is judged from the pointers of the previous cycle. A cycle adds at
  // most two words and one tag, so the limits keep that much in reserve.
  logic room_header, room_data, tag_room;

  always_ff @(posedge clk) begin
    room_header <= used <= (RING_W+1)'(RING_WORDS - 4);
    room_data   <= used <= (RING_W+1)'(RING_WORDS - 3);
    tag_room    <= tags_used < 8'(TAGS - 1);
  end

  // =========================================================================
  // Tag tables
  // =========================================================================

  // The tables are block RAM read a cycle ahead, so the collision check is
  // left out, and either read takes a write of the same cycle from a bypass.
  // job_of holds the known flag and the job and is read at the head.
  // tag_check holds the flag again with the frame's slot and is read by the
  // decision check. Both are written with the descriptor and again with the
  // decision.
  (* ram_style = "block", no_rw_check *) logic [5:0]      job_of    [TAGS];
  (* ram_style = "block", no_rw_check *) logic [RING_W:0] tag_check [TAGS];

  // =========================================================================
  // Decisions
  // =========================================================================

  // A decision is registered, checked against the awaited tags, and written
  // a cycle later. A tag is awaited when its descriptor has been written
  // (tag_desc counts them in order) and it is not yet known. The second
  // stage also blocks a repeat of its own tag. The slot of an awaited tag
  // cannot change, so its address is read during the check.
  logic             dec_in_valid, dec_good, dec_write, dec_bad;
  logic [143:0]     dec_in_payload, dec_payload;
  logic [4:0]       dec_in_job, dec_job;
  logic [7:0]       dec_in_frame_tag;
  ingress_t         dec_in_ingress;
  logic [TAG_W-1:0] dec_in_tag, dec_tag;
  logic [RING_W-1:0] dec_addr;
  logic [7:0]       tag_desc;
  logic             awaited, dec_in_known;

  assign decision_ready = !rst;
  assign dec_in_tag     = dec_in_frame_tag[TAG_W-1:0];
  assign awaited        = 8'(TAG_W'(dec_in_tag - tag_head[TAG_W-1:0])) < 8'(tag_desc - tag_head) &&
                          !dec_in_known;
  assign dec_good       = dec_in_ingress == INGRESS_HOST && !dec_in_frame_tag[7] && awaited &&
                          !(dec_write && dec_tag == dec_in_tag);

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
    dec_in_payload   <= payload_of(decision);
    dec_in_job       <= {overload_of(decision), job_of_action(decision.action)};
    dec_in_frame_tag <= decision.frame_tag;
    dec_in_ingress   <= decision.ingress;
    dec_payload      <= dec_in_payload;
    dec_job          <= dec_in_job;
    dec_tag          <= dec_in_tag;
  end

  // =========================================================================
  // Tenant input
  // =========================================================================

  typedef enum logic [1:0] {W_HEADER, W_DATA, W_SKIP} write_state_t;

  // finalize steps, one a cycle after the last word
  typedef enum logic [3:0] {
    F_IDLE, F_PARSE, F_FIELDS, F_CLASSIFY, F_KEY, F_HASH5, F_FLOW, F_HASH7,
    F_HASH8, F_HASH9, F_WRITE
  } fin_state_t;

  write_state_t      write_state;
  fin_state_t        fin_state;
  logic              fin_idle, fin_writing;
  /* verilator lint_off UNUSEDSIGNAL */
  // the length field is not trusted, the frame bus gives the length
  hdr_tenant_t       header;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              accept, store, data_write, desc_write;
  logic              last_ok;
  logic [6:0]        words;
  logic [RING_W-1:0] cur_desc_addr;
  logic [TAG_W-1:0]  cur_tag;
  logic [23:0]       cur_vni;
  logic [127:0]      capture [CAPTURE];
  logic [10:0]       length_now;
  logic [6:0]        words_now;

  assign header     = hdr_tenant_t'(tenant_word.data);
  assign last_ok    = !tenant_word.last || fin_idle;
  assign words_now  = words == 7'h7F ? words : words + 7'd1;
  assign length_now = {words_now, 4'd0} - 11'(tenant_word.empty);

  always_comb begin
    tenant_ready = 1'b0;
    if (!rst)
      case (write_state)
        W_HEADER: tenant_ready = room_header && tag_room && last_ok;
        W_DATA:   tenant_ready = !dec_write && !fin_writing && last_ok &&
                                 (!store || room_data);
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

  // fin_go is the accepted last word of a TENANT message, written out from
  // flip-flops and the input word rather than through tenant_ready.
  assign fin_go = tenant_valid && tenant_word.last && fin_idle &&
                  (write_state == W_DATA ? !dec_write && (!store || room_data)
                                         : write_state == W_HEADER && header.kind == MSG_TENANT &&
                                           room_header && tag_room);

  always_comb begin
    go_length = length_now;
    go_words  = words_now > 7'(MAX_WORDS) ? 7'(MAX_WORDS) : words_now;
    go_error  = tenant_word.error;
    go_long   = words_now > 7'(MAX_WORDS) || length_now > 11'(INNER_MAX_BYTES);
    if (write_state == W_HEADER) begin
      go_length = '0;
      go_words  = '0;
      go_error  = 1'b0;
      go_long   = 1'b0;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && fin_go != (accept && tenant_word.last &&
                           (write_state == W_DATA ||
                            (write_state == W_HEADER && header.kind == MSG_TENANT))))
      $error("tunnel_out: fin_go disagrees with the accepted last word");
`endif

  always_ff @(posedge clk) begin
    if (accept) begin
      case (write_state)
        W_HEADER: begin
          if (header.kind == MSG_TENANT) begin
            cur_desc_addr          <= wr_ptr[RING_W-1:0] + 1'b1;
            cur_tag                <= tag_next[TAG_W-1:0];
            cur_vni                <= header.vni;
            wr_ptr                 <= wr_ptr + (RING_W+1)'(2);
            tag_next               <= tag_next + 8'd1;
            words                  <= '0;
            store                  <= 1'b1;
            if (!tenant_word.last) write_state <= W_DATA;
          end else if (!tenant_word.last) begin
            write_state <= W_SKIP;
          end
        end
        W_DATA: begin
          if (store) wr_ptr <= wr_ptr + 1'b1;
          words <= words_now;
          store <= words_now < 7'(MAX_WORDS);
          if (tenant_word.last) write_state <= W_HEADER;
        end
        default: if (tenant_word.last) write_state <= W_HEADER;
      endcase
    end

    // reset last, so the data fields take no reset
    if (rst) begin
      write_state <= W_HEADER;
      wr_ptr      <= '0;
      tag_next    <= '0;
      words       <= '0;
      store       <= 1'b1;
      cur_tag     <= '0;
      cur_vni     <= '0;
    end
  end

  // an offered word is held until taken, so it is captured when offered
  always_ff @(posedge clk)
    if (tenant_valid && write_state == W_DATA && words < 7'(CAPTURE))
      capture[words[2:0]] <= tenant_word.data;

  // -------------------------------------------------------------------------
  // Inner frame sum for the IPv6 UDP checksum
  // -------------------------------------------------------------------------
  // Each of the eight 16-bit lanes of the bus has its own accumulator, so a
  // word costs one short add. Words are added one cycle after they are
  // taken, and the lanes are added up after the last word.

  logic [22:0]  lane_sum [8];
  logic [127:0] kept;
  logic         kept_valid, lane_clear;

  always_ff @(posedge clk) begin
    kept <= keep_bytes(tenant_word.data, tenant_word.last ? tenant_word.empty : 4'd0);
    if (rst) begin
      kept_valid <= 1'b0;
      lane_clear <= 1'b1;
    end else begin
      kept_valid <= data_write;
      lane_clear <= accept && write_state == W_HEADER;
    end
  end

  // the clear and the word valid go to the flip-flops' reset and enable,
  // which leaves each lane its adder alone
  always_ff @(posedge clk)
    for (int i = 0; i < 8; i++)
      if (lane_clear)      lane_sum[i] <= '0;
      else if (kept_valid) lane_sum[i] <= lane_sum[i] + 23'(kept[16*i +: 16]);

  // =========================================================================
  // Finalize: parse, hash, descriptor, request
  // =========================================================================
  // The capture words stay readable for two cycles after the last word,
  // because the next frame writes word j no earlier than cycle 2 + j. Every
  // read of them is therefore done in F_PARSE and F_FIELDS.

  logic [10:0]       fin_length;
  logic [6:0]        fin_words;
  logic              fin_error, fin_long;
  logic [23:0]       fin_vni;
  logic [TAG_W-1:0]  fin_tag;
  logic [RING_W-1:0] fin_desc_addr;
  frame_kind_t       fin_kind;
  logic              fin_local;
  logic              fin_ipv6;
  logic [31:0]       fin_flow_hash;
  logic [15:0]       fin_csum;

  logic [7:0] octet [16 * CAPTURE];

  always_comb
    for (int w = 0; w < CAPTURE; w++)
      for (int b = 0; b < 16; b++)
        octet[16 * w + b] = capture[w][127 - 8 * b -: 8];

  // -------------------------------------------------------------------------
  // F_PARSE: Ethernet, IP bytes from l3, lane sums to four
  // -------------------------------------------------------------------------
  // IP header bytes 1 to 5 are never used.

  logic        vlan, type4, type6;
  logic [7:0]  ip [40];
  logic [31:0] port6;
  logic [4:0]  port_lane;
  logic [23:0] sum4 [4];
  logic        vlan_now;
  logic [15:0] type_now;
  logic [3:0]  ihl_now;

  assign vlan_now = {octet[12], octet[13]} == ETH_VLAN;
  assign type_now = vlan_now ? {octet[16], octet[17]} : {octet[12], octet[13]};
  assign ihl_now  = vlan_now ? octet[18][3:0] : octet[14][3:0];

  always_ff @(posedge clk)
    if (fin_state == F_PARSE) begin
      vlan      <= vlan_now;
      type4     <= type_now == ETH_IPV4;
      type6     <= type_now == ETH_IPV6;
      for (int i = 0; i < 40; i++)
        ip[i] <= (i >= 1 && i <= 5) ? 8'd0 : vlan_now ? octet[18 + i] : octet[14 + i];
      for (int i = 0; i < 4; i++)
        port6[31 - 8 * i -: 8] <= vlan_now ? octet[58 + i] : octet[54 + i];
      // the IPv4 ports start 4 x (IHL + vlan) bytes after byte 14
      port_lane <= 5'(ihl_now) + 5'(vlan_now);
    end

  // -------------------------------------------------------------------------
  // F_FIELDS: family, port word and port conditions
  // -------------------------------------------------------------------------

  logic        is4, is6, ports4_ok, ports6_ok;
  logic [31:0] port4, port4_now;
  logic [25:0] sum2 [2];
  logic        fragment, l4_proto4, l4_proto6;
  logic [10:0] l4_end4;

  always_comb begin
    port4_now = '0;
    for (int q = 5; q <= 16; q++)
      if (port_lane == 5'(q))
        for (int i = 0; i < 4; i++)
          port4_now[31 - 8 * i -: 8] = octet[14 + 4 * q + i];
  end

  assign fragment  = ip[6][5] || {ip[6][4:0], ip[7]} != 13'd0;
  assign l4_proto4 = ip[9] == IP_TCP || ip[9] == IP_UDP;
  assign l4_proto6 = ip[6] == IP_TCP || ip[6] == IP_UDP;
  assign l4_end4   = {4'd0, port_lane, 2'b00} + 11'd18;

  always_ff @(posedge clk)
    if (fin_state == F_FIELDS) begin
      is4       <= type4 && fin_length >= (vlan ? 11'd38 : 11'd34);
      is6       <= type6 && fin_length >= (vlan ? 11'd58 : 11'd54);
      port4     <= port4_now;
      ports4_ok <= l4_proto4 && !fragment && ip[0][3:0] >= 4'd5 && fin_length >= l4_end4;
      ports6_ok <= l4_proto6 && fin_length >= (vlan ? 11'd62 : 11'd58);
      for (int i = 0; i < 4; i++)
        sum4[i] <= 24'(lane_sum[2 * i]) + 24'(lane_sum[2 * i + 1]);
    end

  // -------------------------------------------------------------------------
  // F_CLASSIFY and F_KEY: flow word, then key, into the hash
  // -------------------------------------------------------------------------
  // One hash pipeline takes the flow word in F_CLASSIFY and the key in F_KEY.
  // The key then stays in hash_in, so the bucket and channel stay valid in
  // F_WRITE however long it waits.

  logic [127:0] source, destination;
  logic [7:0]   protocol;
  logic [31:0]  port_word;
  logic [15:0]  ports;
  logic [159:0] hash_in;
  logic [31:0]  hash_out;
  logic [BUCKET_IDX_W-1:0] bucket_out;
  logic [25:0]  sum_total;
  key_t         key_now;

  always_comb begin
    source      = '0;
    destination = '0;
    if (is6) begin
      for (int i = 0; i < 16; i++) begin
        source[127 - 8 * i -: 8]      = ip[8 + i];
        destination[127 - 8 * i -: 8] = ip[24 + i];
      end
    end else begin
      source[31:0]      = {ip[12], ip[13], ip[14], ip[15]};
      destination[31:0] = {ip[16], ip[17], ip[18], ip[19]};
    end
    protocol  = is6 ? ip[6] : ip[9];
    port_word = is6 ? port6 : port4;
    ports     = (is6 ? ports6_ok : ports4_ok) ? port_word[31:16] ^ port_word[15:0] : 16'd0;
    key_now   = '{vni: fin_vni, ipv6: is6, reserved: '0, addr: destination};
  end

  always_ff @(posedge clk) begin
    if (fin_state == F_CLASSIFY) begin
      hash_in   <= {source ^ destination, ports, protocol, 8'h00};
      fin_ipv6  <= is6;
      fin_kind  <= fin_error ? KIND_ERROR : fin_long ? KIND_TOO_LONG :
                   !(is4 || is6) ? KIND_MALFORMED : KIND_LOOKUP;
      fin_local <= fin_error || fin_long || !(is4 || is6);
      sum2[0]   <= 26'(sum4[0]) + 26'(sum4[1]);
      sum2[1]   <= 26'(sum4[2]) + 26'(sum4[3]);
    end
    if (fin_state == F_KEY) begin
      hash_in   <= key_now;
      sum_total <= sum2[0] + sum2[1];
    end
    if (fin_state == F_HASH5)
      fin_csum <= fold(32'(sum_total));
    if (fin_state == F_FLOW)
      fin_flow_hash <= hash_out;
  end

  tunnel_hash u_hash (
    .clk   (clk),
    .bits  (hash_in),
    .hash  (hash_out),
    .bucket(bucket_out)
  );

  // -------------------------------------------------------------------------
  // Sequence and request
  // -------------------------------------------------------------------------

  assign desc_write = fin_writing && !dec_write && (fin_local || !req_valid);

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

  // The frame's fields are taken in every idle cycle, so the last word only
  // has to move the state.
  always_ff @(posedge clk)
    if (fin_state == F_IDLE) begin
      fin_length    <= go_length;
      fin_words     <= go_words;
      fin_error     <= go_error;
      fin_long      <= go_long;
      fin_vni       <= write_state == W_HEADER ? header.vni : cur_vni;
      fin_tag       <= write_state == W_HEADER ? tag_next[TAG_W-1:0] : cur_tag;
      fin_desc_addr <= write_state == W_HEADER ? wr_ptr[RING_W-1:0] + 1'b1 : cur_desc_addr;
    end

  // fin_idle and fin_writing copy two state decodes into flip-flops for the
  // input ready and the descriptor write, and fin_local copies the kind.
  always_ff @(posedge clk) begin
    if (rst) begin
      fin_state   <= F_IDLE;
      fin_idle    <= 1'b1;
      fin_writing <= 1'b0;
      req_valid   <= 1'b0;
    end else begin
      if (req_valid && req_ready) req_valid <= 1'b0;
      if (fin_state == F_IDLE && fin_go) fin_idle <= 1'b0;
      if (fin_state == F_HASH9)          fin_writing <= 1'b1;
      if (desc_write) begin
        fin_idle    <= 1'b1;
        fin_writing <= 1'b0;
      end

      case (fin_state)
        F_IDLE: if (fin_go) fin_state <= F_PARSE;

        F_WRITE: if (desc_write) begin
          if (fin_kind == KIND_LOOKUP) req_valid <= 1'b1;
          fin_state <= F_IDLE;
        end

        default: fin_state <= fin_state_t'(fin_state + 4'd1);
      endcase
    end
  end

  // The request register follows the finalize fields while it is empty,
  // so that loading it never waits on the descriptor write, and a frame's
  // request waits until the previous one has gone.
  always_ff @(posedge clk)
    if (!req_valid) begin
      req           <= '0;
      req.op        <= OP_LOOKUP;
      req.key       <= key_t'(hash_in);
      req.bucket    <= bucket_out;
      req.ingress   <= INGRESS_HOST;
      req.frame_tag <= {1'b0, fin_tag};
      req.frame_words <= 8'(fin_words) + 8'd1;    // descriptor word and frame
      req_channel   <= hash_out[0];
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && (fin_idle != (fin_state == F_IDLE) || fin_writing != (fin_state == F_WRITE) ||
                 (fin_writing && fin_local != (fin_kind != KIND_LOOKUP))))
      $error("tunnel_out: fin_idle, fin_writing or fin_local disagrees with the finalize state");
`endif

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
      wr_addr = dec_addr;
      wr_data = dec_payload;
    end else if (desc_write) begin
      wr_en   = 1'b1;
      wr_addr = fin_desc_addr;
      wr_data = {16'd0, fin_desc};
    end else if (data_write) begin
      wr_en   = 1'b1;
    end
  end

  // =========================================================================
  // Output setup
  // =========================================================================

  typedef enum logic [3:0] {
    S_IDLE, S_DECISION, S_DESC, S_NEXTHOP, S_PORT, S_SUM, S_CHECK, S_START,
    S_RUN, S_SETTLE
  } setup_state_t;

  setup_state_t   setup;
  logic           job_ring, prefer_release, job_overload;
  job_t           job;
  /* verilator lint_off UNUSEDSIGNAL */
  // the kind and zero fields travel only in the hold copy
  out_desc_t      job_desc;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [143:0]   job_payload;
  logic [1:0]     job_port;
  logic [47:0]    job_mac, job_source_mac;
  logic [TAG_W-1:0] head_tag;
  logic           head_ready;
  logic [4:0]     head_job;
  logic           emit_done;
  logic           setup_rd;
  logic [RING_W-1:0] setup_addr;

  // Head readiness and the head's job are registered. S_SETTLE after each
  // frame lets them follow the retired tag before S_IDLE looks at them again.
  assign head_tag = tag_head[TAG_W-1:0];

  // The head's entry is read at the tag that is the head in the next cycle,
  // and a write to that tag in the same cycle is taken from head_hit and
  // head_value instead.
  logic [5:0]       head_entry;
  logic [TAG_W-1:0] head_plus, set_tag;
  logic [4:0]       set_job;
  logic [RING_W-1:0] set_slot;
  logic             head_hit, head_value, retire;
  logic             set_write, set_value, set_now, set_plus;

  assign set_write = dec_write || desc_write;
  assign set_value = dec_write || fin_local;
  assign set_tag   = dec_write ? dec_tag : fin_tag;
  assign set_job   = dec_write ? dec_job : {1'b0, job_of_kind(fin_kind)};
  assign set_slot  = dec_write ? dec_addr : fin_desc_addr - 1'b1;
  assign set_now   = set_write && set_tag == head_tag;
  assign set_plus  = set_write && set_tag == head_plus;
  assign head_job  = head_entry[4:0];

  always_ff @(posedge clk) begin
    head_entry <= job_of[retire ? head_plus : head_tag];
    head_value <= set_value;
    if (rst) begin
      head_hit   <= 1'b0;
      head_ready <= 1'b0;
    end else begin
      head_hit   <= retire ? set_plus : set_now;
      head_ready <= tag_desc != tag_head && (head_hit ? head_value : head_entry[5]);
    end
  end

  // tag_head + 1, moved with tag_head
  always_ff @(posedge clk)
    if (rst)         head_plus <= TAG_W'(1);
    else if (retire) head_plus <= head_plus + 1'b1;

  always_comb begin
    setup_rd   = 1'b0;
    setup_addr = head_ptr[RING_W-1:0];
    case (setup)
      S_IDLE: setup_rd = head_ready && (!release_valid || !prefer_release);
      S_DECISION: begin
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
  // Four 16-bit terms are added per cycle at most. 0x0831 is the next
  // header (17), the VXLAN flag word (0x0800) and the 16 + 16 bytes that two
  // copies of the UDP length add to 2L. 0xC535 is the sum of the constant
  // IPv4 header words 0x4500, 0x4000 and 0x4011 plus the 36 bytes of the
  // total length.

  logic [127:0] job_value;
  logic         outer_v4;
  logic [15:0]  udp_length, total_length, punt_length, source_port;
  logic [21:0]  group6 [4];
  logic [18:0]  group4 [2];
  logic [23:0]  total6;
  logic [19:0]  total4;
  logic [15:0]  check6, check4, folded6;
  logic [18:0]  source6_half [2];
  logic [19:0]  source6_sum;

  assign job_value   = job_payload[143:16];
  assign source_port = {2'b11, job_desc.flow_hash[13:0]};

  function automatic logic [18:0] sum_of_four(logic [63:0] quad);
    return (19'(quad[63:48]) + 19'(quad[47:32])) + (19'(quad[31:16]) + 19'(quad[15:0]));
  endfunction

  // the underlay address changes only by register writes
  always_ff @(posedge clk) begin
    source6_half[0] <= sum_of_four(underlay_ipv6[127:64]);
    source6_half[1] <= sum_of_four(underlay_ipv6[63:0]);
    source6_sum     <= 20'(source6_half[0]) + 20'(source6_half[1]);
  end

  always_ff @(posedge clk) begin
    if (setup == S_NEXTHOP) begin
      outer_v4     <= job_value[127:32] == IPV4_MAPPED;
      udp_length   <= 16'(job_desc.length) + 16'd16;
      total_length <= 16'(job_desc.length) + 16'd36;
      punt_length  <= 16'(job_desc.length) + 16'd48;
      group6[0]    <= 22'(sum_of_four(job_value[127:64]));
      group6[1]    <= 22'(sum_of_four(job_value[63:0]));
      group6[2]    <= (22'({job_desc.length, 1'b0}) + 22'h00831) +
                      (22'(source_port) + 22'(vxlan_port));
      group6[3]    <= (22'(job_desc.vni[23:8]) + 22'({job_desc.vni[7:0], 8'h00})) +
                      (22'(job_desc.sum) + 22'(source6_sum));
      group4[0]    <= (19'(job_desc.length) + 19'h0C535) +
                      (19'(underlay_ipv4[31:16]) + 19'(underlay_ipv4[15:0]));
      group4[1]    <= 19'(job_value[31:16]) + 19'(job_value[15:0]);
    end
    if (setup == S_PORT) begin
      total6 <= (24'(group6[0]) + 24'(group6[1])) + (24'(group6[2]) + 24'(group6[3]));
      total4 <= 20'(group4[0]) + 20'(group4[1]);
    end
    if (setup == S_SUM) begin
      folded6        <= ~fold(32'(total6));
      check4         <= ~fold(32'(total4));
      job_source_mac <= port_mac[job_port];
    end
    if (setup == S_CHECK)
      check6 <= folded6 == 16'd0 ? 16'hFFFF : folded6;
  end

  // -------------------------------------------------------------------------
  // Header words and emitter job
  // -------------------------------------------------------------------------
  // The emitter asks for header word head_index and this side builds it from
  // registered fields, so no whole header is ever held. The last bytes of
  // the VXLAN header lead the body from the low bytes of carry_init.

  localparam logic [1:0] DEST_EGRESS = 2'd0;
  localparam logic [1:0] DEST_HOLD   = 2'd1;
  localparam logic [1:0] DEST_PUNT   = 2'd2;
  localparam logic [1:0] DEST_HOST   = 2'd3;

  typedef enum logic [2:0] {
    H_OUTER4, H_OUTER6, H_PUNT, H_EXCEPTION
  } head_kind_t;

  head_kind_t   head_kind;
  /* verilator lint_off UNUSEDSIGNAL */
  // at most four header words
  logic [2:0]   head_index;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0] head_data;
  logic [2:0]   head_count;
  logic [127:0] carry_init;
  logic [3:0]   carry_bytes;
  logic [10:0]  body_bytes;
  logic [12:0]  job_side;
  logic [RING_W-1:0] source_first;
  logic [6:0]   source_words;

  hdr_request_t   punt_header;
  hdr_exception_t exception_header;
  key_t           punt_key;
  logic [383:0]   outer4;
  logic [511:0]   outer6;
  logic [511:0]   head_words;

  always_comb begin
    punt_key = '{vni: job_desc.vni, ipv6: job_desc.ipv6, reserved: '0,
                 addr: job_payload[143:16]};

    punt_header          = '0;
    punt_header.kind     = MSG_PUNT;
    punt_header.length   = punt_length;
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

    outer4 = {job_mac, job_source_mac, ETH_IPV4,
              8'h45, 8'h00, total_length, 16'h0000, 16'h4000, 8'd64, IP_UDP, check4,
              underlay_ipv4, job_value[31:0],
              source_port, vxlan_port, udp_length, 16'h0000,
              8'h08, 24'h0, job_desc.vni[23:8]};

    outer6 = {job_mac, job_source_mac, ETH_IPV6,
              4'h6, 8'h00, job_desc.flow_hash[31:12], udp_length, IP_UDP, 8'd64,
              underlay_ipv6, job_value,
              source_port, vxlan_port, udp_length, check6,
              8'h08, 8'h00};

    case (head_kind)
      H_OUTER4: head_words = {outer4, 128'd0};
      H_OUTER6: head_words = outer6;
      H_PUNT:   head_words = {punt_header, entry_block(punt_key)};
      default:  head_words = {exception_header, 384'd0};
    endcase
    head_data = head_words[511 - 128 * head_index[1:0] -: 128];
  end

  always_ff @(posedge clk) begin
    if (setup == S_CHECK) begin
      head_kind    <= H_EXCEPTION;
      head_count   <= 3'd1;
      carry_init   <= '0;
      carry_bytes  <= '0;
      body_bytes   <= job_desc.length;
      source_first <= head_ptr[RING_W-1:0] + RING_W'(2);
      source_words <= job_desc.words;
      job_side    <= {DEST_HOST, job_port, job_payload[DESC_W-1:0]};
      case (job)
        JOB_FORWARD: begin
          job_side[12:11] <= DEST_EGRESS;
          if (outer_v4) begin
            head_kind   <= H_OUTER4;
            head_count  <= 3'd3;
            carry_init  <= {112'd0, job_desc.vni[7:0], 8'h00};
            carry_bytes <= 4'd2;
            body_bytes  <= job_desc.length + 11'd2;
          end else begin
            head_kind   <= H_OUTER6;
            head_count  <= 3'd4;
            carry_init  <= {96'd0, job_desc.vni, 8'h00};
            carry_bytes <= 4'd6;
            body_bytes  <= job_desc.length + 11'd6;
          end
        end
        // the hold copy is the descriptor word and the frame, read as one run
        JOB_HOLD: begin
          job_side[12:11] <= DEST_HOLD;
          head_count      <= '0;
          body_bytes      <= job_desc.length + 11'd16;
          source_first    <= head_ptr[RING_W-1:0] + 1'b1;
          source_words    <= job_desc.words + 7'd1;
        end
        JOB_PUNT: begin
          job_side[12:11] <= DEST_PUNT;
          head_kind       <= H_PUNT;
          head_count      <= 3'd4;
        end
        JOB_NO_ROUTE, JOB_MALFORMED, JOB_TOO_LONG: ;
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

  assign retire = setup == S_RUN && emit_done && job_ring;

  always_ff @(posedge clk) begin
    case (setup)
      S_IDLE: begin
        if (setup_rd) begin
          job_ring       <= 1'b1;
          job            <= job_t'(head_job[3:0]);
          job_overload   <= head_job[4];
          prefer_release <= 1'b1;
          setup          <= S_DECISION;
        end else if (release_take) begin
          job_ring       <= 1'b0;
          job            <= release_job(release_decision.ingress, release_decision.action);
          job_overload   <= 1'b0;
          job_desc       <= out_desc_t'(release_word.data);
          // only FORWARD uses the payload of a released frame
          job_payload    <= {release_decision.value, 6'd0, release_decision.nexthop};
          prefer_release <= 1'b0;
          setup          <= S_NEXTHOP;
        end
      end
      S_DECISION: begin
        job_payload <= rd_data;
        setup       <= S_DESC;
      end
      S_DESC: begin
        job_desc <= out_desc_t'(rd_data[127:0]);
        setup    <= S_NEXTHOP;
      end
      S_NEXTHOP: setup <= S_PORT;
      S_PORT: begin
        job_port <= nexthop_port;
        job_mac  <= nexthop_mac;
        setup    <= S_SUM;
      end
      S_SUM:   setup <= S_CHECK;
      S_CHECK: setup <= S_START;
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

    // the job's descriptor, payload and MAC are loaded before use
    if (rst) begin
      setup          <= S_IDLE;
      job_ring       <= 1'b0;
      prefer_release <= 1'b0;
      job            <= JOB_BAD;
      job_overload   <= 1'b0;
      job_port       <= '0;
      head_ptr       <= '0;
      tag_head       <= '0;
    end
  end

  // -------------------------------------------------------------------------
  // Tag table updates
  // -------------------------------------------------------------------------

  // A tag's known flag is written with its descriptor, before the tag can be
  // awaited or reach the head, and is read only inside that window. The
  // flags therefore need neither a reset nor a clear at retire. A lookup
  // frame's job is written then too and replaced by its decision.
  always_ff @(posedge clk)
    if (set_write) begin
      job_of[set_tag]    <= {set_value, set_job};
      tag_check[set_tag] <= {set_value, set_slot};
    end

  // decision check read, with the write of the same cycle bypassed
  logic [TAG_W-1:0]  check_tag;
  logic [RING_W:0]   check_entry;
  logic [RING_W-1:0] check_slot;
  logic              check_hit, check_value;

  assign check_tag    = decision.frame_tag[TAG_W-1:0];
  assign dec_in_known = check_hit ? check_value : check_entry[RING_W];

  always_ff @(posedge clk) begin
    check_entry <= tag_check[check_tag];
    check_hit   <= set_write && set_tag == check_tag;
    check_value <= set_value;
    check_slot  <= set_slot;
    dec_addr    <= check_hit ? check_slot : check_entry[RING_W-1:0];
  end

`ifndef SYNTHESIS
  // direct model of the flags for the two registered reads, and of the
  // slots as taken at the header
  logic [TAGS-1:0]   known;
  logic              head_ready_direct;
  logic [RING_W-1:0] slot_direct [TAGS];

  always_ff @(posedge clk) begin
    if (set_write) known[set_tag] <= set_value;
    if (accept && write_state == W_HEADER) slot_direct[tag_next[TAG_W-1:0]] <= wr_ptr[RING_W-1:0];
    if (!rst && dec_write && dec_addr != slot_direct[dec_tag])
      $error("tunnel_out: decision slot disagrees with the slot taken at the header");
  end

  always_ff @(posedge clk) begin
    head_ready_direct <= !rst && tag_desc != tag_head && known[head_tag];
    if (!rst && head_ready != head_ready_direct)
      $error("tunnel_out: head_ready disagrees with known[] of the head");
    if (!rst && dec_in_valid && 8'(TAG_W'(dec_in_tag - tag_head[TAG_W-1:0])) < 8'(tag_desc - tag_head) &&
        dec_in_known != known[dec_in_tag])
      $error("tunnel_out: decision check disagrees with known[] of the tag");
  end
`endif

  always_ff @(posedge clk)
    if (rst)             tag_desc <= '0;
    else if (desc_write) tag_desc <= tag_desc + 8'd1;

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
    .start_addr(source_first),
    .count     (source_words),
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
    .head_count  (head_count),
    .head_index  (head_index),
    .head_data   (head_data),
    .carry_init  (carry_init),
    .carry_bytes (carry_bytes),
    .drop_words  (3'd0),
    .prime       (1'b0),
    .source_words(source_words),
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
