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
  // the held descriptor gives the length, so last and empty go unread, and
  // a released frame needs only the ingress, action, value and next hop
  input  fword_t               release_word,
  input  decision_t            release_decision,
  /* verilator lint_on UNUSEDSIGNAL */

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
  localparam int CAPTURE   = 8;

  // =========================================================================
  // Ingress buffers
  // =========================================================================
  // One RAM holds a 256-word ring per port. Each frame occupies the decision
  // word, the outer source word, the descriptor word and its data words. The
  // source and descriptor lead the data so that a hold copy is read out as
  // one run of words.

  logic                wr_en, rd_en;
  logic [REGION_W+1:0] wr_addr, rd_addr;
  logic [143:0]        wr_data, rd_data;

  tunnel_ram #(.WIDTH(144), .DEPTH(4 << REGION_W)) u_buffer (
    .clk    (clk),
    .wr_en  (wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_en  (rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data)
  );

  logic [REGION_W:0] wr_ptr [4];
  logic [REGION_W:0] head_ptr [4];
  logic [TAG_W:0]    tag_next [4];
  logic [TAG_W:0]    tag_head [4];
  logic [3:0]        room, tags_free;

  // Space is judged from the pointers of the previous cycle, which can be
  // one data word behind, so one more word is kept in reserve.
  always_ff @(posedge clk)
    for (int p = 0; p < 4; p++) begin
      room[p]      <= (wr_ptr[p] - head_ptr[p]) <= (REGION_W+1)'((1 << REGION_W) - RESERVE - 1);
      tags_free[p] <= (tag_next[p] - tag_head[p]) < (TAG_W+1)'(1 << TAG_W);
    end

  // =========================================================================
  // Tag tables, indexed by port and tag
  // =========================================================================

  // The tables are block RAM read a cycle ahead, so the collision check is
  // left out, and either read takes a write of the same cycle from a bypass.
  // job_of holds the known flag and the job and is read at a head.
  // tag_check holds the flag again with the frame's slot and is read by the
  // decision check. Both are written with the descriptor and again with the
  // decision.
  (* ram_style = "block", no_rw_check *) logic [5:0]        job_of    [4 << TAG_W];
  (* ram_style = "block", no_rw_check *) logic [REGION_W:0] tag_check [4 << TAG_W];

  // =========================================================================
  // Decisions
  // =========================================================================

  // A decision is registered, checked against the awaited tags, and written
  // a cycle later. A tag is awaited when its descriptor has been written
  // (tag_desc counts them in order per port) and it is not yet known. The
  // second stage also blocks a repeat of its own tag. The slot of an awaited
  // tag cannot change, so its address is read during the check.
  logic             dec_in_valid, dec_good, dec_write, dec_bad;
  logic [143:0]     dec_in_payload, dec_payload;
  logic [4:0]       dec_in_job, dec_job;
  logic [7:0]       dec_in_tag;
  ingress_t         dec_in_ingress;
  logic [TAG_W+1:0] dec_in_index, dec_index;
  logic [1:0]       dec_port, dec_in_port;
  logic [REGION_W-1:0] dec_addr;
  logic [TAG_W:0]   tag_desc [4];
  logic [TAG_W:0]   port_head, port_desc;
  logic             awaited, dec_in_known;

  assign decision_ready = !rst;
  assign dec_in_port    = 2'(dec_in_ingress - 3'd1);
  assign dec_in_index   = {dec_in_port, dec_in_tag[TAG_W-1:0]};
  assign port_head      = tag_head[dec_in_port];
  assign port_desc      = tag_desc[dec_in_port];
  assign awaited        = (TAG_W+1)'(TAG_W'(dec_in_tag[TAG_W-1:0] - port_head[TAG_W-1:0])) <
                          port_desc - port_head && !dec_in_known;
  assign dec_good       = dec_in_ingress >= 3'd1 && dec_in_ingress <= 3'd4 &&
                          dec_in_tag[7:TAG_W] == '0 && awaited &&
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
    dec_in_payload <= payload_of(decision);
    dec_in_job     <= {overload_of(decision), job_of_action(decision.action)};
    dec_in_tag     <= decision.frame_tag;
    dec_in_ingress <= decision.ingress;
    dec_payload    <= dec_in_payload;
    dec_job        <= dec_in_job;
    dec_index      <= dec_in_index;
  end

  // =========================================================================
  // Frame input, one port at a time
  // =========================================================================

  typedef enum logic [1:0] {W_IDLE, W_START, W_DATA} write_state_t;

  // finalize steps, one a cycle after the last word
  typedef enum logic [3:0] {
    F_IDLE, F_PARSE, F_FIELDS, F_CLASSIFY, F_LANES, F_HASH5, F_HASH6, F_HASH7,
    F_HASH8, F_HASH9, F_WRITE_DESC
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
  logic [47:0]         cur_mac;
  logic [127:0]        capture [CAPTURE];
  logic                source_pending;
  logic                fin_idle, fin_writing;
  logic                outer_tagged;
  logic [31:0]         tail;
  logic [127:0]        aligned;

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
  assign words_now  = words == 7'h7F ? words : words + 7'd1;
  assign length_now = {words_now, 4'd0} - 11'(word.empty);

  // The last word waits for the finalize sequence of the previous frame,
  // and data waits while a decision or descriptor uses the write port.
  always_comb begin
    rx_ready = '0;
    if (!rst && write_state == W_DATA && !dec_write && !source_pending &&
        !fin_writing && (!word.last || fin_idle))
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
      store       <= 1'b1;
      cur_slot    <= '0;
      cur_tag     <= '0;
      cur_mac     <= '0;
      for (int p = 0; p < 4; p++) begin
        wr_ptr[p]   <= '0;
        tag_next[p] <= '0;
      end
    end else begin
      case (write_state)
        // the pick is registered before the port's pointers move
        W_IDLE: if (pick_valid) begin
          port        <= pick;
          last_port   <= pick;
          write_state <= W_START;
        end
        W_START: begin
          cur_slot        <= wr_ptr[port][REGION_W-1:0];
          cur_tag         <= tag_next[port][TAG_W-1:0];
          cur_mac         <= port_mac[port];
          wr_ptr[port]    <= wr_ptr[port] + (REGION_W+1)'(3);
          tag_next[port]  <= tag_next[port] + 1'b1;
          words           <= '0;
          store           <= 1'b1;
          write_state     <= W_DATA;
        end
        W_DATA: if (accept) begin
          if (store) wr_ptr[port] <= wr_ptr[port] + 1'b1;
          words <= words_now;
          store <= words_now < 7'(MAX_WORDS);
          if (word.last) write_state <= W_IDLE;
        end
        default: write_state <= W_IDLE;
      endcase
    end
  end

  // Words after the first are captured four bytes later in an untagged
  // frame, so every field past byte 15 sits where it would in a frame with
  // an outer 802.1Q tag, and the parse needs no choice on that tag. The last
  // four bytes of such a frame's last word are not captured. No field read
  // below falls in them when its value decides an output, because the inner
  // frame start and inner length checks then put the frame's end past it.
  assign aligned = words == 7'd0 || outer_tagged ? word.data : {tail, word.data[127:32]};

  always_ff @(posedge clk) begin
    // an offered word is held until taken, so it is captured when offered
    if (write_state == W_DATA && rx_valid[port] && words < 7'(CAPTURE))
      capture[words[2:0]] <= aligned;
    if (accept) begin
      tail <= word.data[31:0];
      if (words == 7'd0) outer_tagged <= word.data[31:16] == ETH_VLAN;
    end
  end

  // =========================================================================
  // Finalize: parse, hash, descriptors, request
  // =========================================================================
  // The next frame writes capture word j no earlier than cycle 2 + j after
  // this frame's last word, so F_PARSE and F_FIELDS may read every word,
  // F_CLASSIFY words 1 and up and F_LANES words 2 and up. Past byte 15 the
  // positions below are those of the aligned capture.

  logic [10:0]         fin_length;
  logic [6:0]          fin_words;
  logic                fin_error, fin_long;
  logic [1:0]          fin_port;
  logic [TAG_W-1:0]    fin_tag;
  logic [REGION_W-1:0] fin_source_addr, fin_desc_addr;
  logic [47:0]         fin_mac;
  frame_kind_t         fin_kind;
  logic                fin_ipv6;
  logic [127:0]        fin_source;
  logic [23:0]         fin_vni;
  logic [6:0]          fin_offset;
  logic                source_write, desc_write;

  logic [7:0] octet [16 * CAPTURE];

  always_comb
    for (int w = 0; w < CAPTURE; w++)
      for (int b = 0; b < 16; b++)
        octet[16 * w + b] = capture[w][127 - 8 * b -: 8];

  // -------------------------------------------------------------------------
  // F_PARSE: outer Ethernet, IP bytes from l3
  // -------------------------------------------------------------------------
  // IP header bytes 1 to 5 are never used.

  logic        outer_vlan, outer_type4, outer_type6, mac_ok;
  logic [7:0]  ip [40];
  logic        vlan_now;
  logic [15:0] type_now;

  assign vlan_now = {octet[12], octet[13]} == ETH_VLAN;
  assign type_now = {octet[16], octet[17]};

  always_ff @(posedge clk)
    if (fin_state == F_PARSE) begin
      outer_vlan  <= vlan_now;
      outer_type4 <= type_now == ETH_IPV4;
      outer_type6 <= type_now == ETH_IPV6;
      mac_ok      <= {octet[0], octet[1], octet[2], octet[3], octet[4], octet[5]} == fin_mac;
      for (int i = 0; i < 40; i++)
        ip[i] <= (i >= 1 && i <= 5) ? 8'd0 : octet[18 + i];
    end

  // -------------------------------------------------------------------------
  // F_FIELDS: IP checks, UDP and VXLAN fields, inner EtherType bytes
  // -------------------------------------------------------------------------
  // The inner frame starts at 50, 54, 70 or 74, and at 54 or 74 in the
  // aligned capture.

  logic [6:0]   offset_now;
  logic         ipv4_ok, ipv6_ok;
  logic [15:0]  udp_port;
  /* verilator lint_off UNUSEDSIGNAL */
  // only the I flag is checked
  logic [7:0]   vxlan_flags;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0]  outer_vni;
  logic [15:0]  inner_type_a, inner_type_b;
  logic [10:0]  inner_length;
  logic [127:0] source6, destination6;

  assign offset_now  = (outer_vlan ? 7'd18 : 7'd14) + (outer_type6 ? 7'd40 : 7'd20) + 7'd16;

  always_comb
    for (int i = 0; i < 16; i++) begin
      source6[127 - 8 * i -: 8]      = ip[8 + i];
      destination6[127 - 8 * i -: 8] = ip[24 + i];
    end

  function automatic logic [7:0] at_offset(logic [7:0] bytes [16 * CAPTURE], logic outer6,
                                           int base);
    return outer6 ? bytes[base + 24] : bytes[base + 4];
  endfunction

  always_ff @(posedge clk)
    if (fin_state == F_FIELDS) begin
      ipv4_ok      <= outer_type4 && ip[0] == 8'h45 && ip[6][5:0] == 6'd0 &&
                      ip[7] == 8'd0 && ip[9] == IP_UDP &&
                      {ip[16], ip[17], ip[18], ip[19]} == underlay_ipv4;
      ipv6_ok      <= outer_type6 && ip[0][7:4] == 4'd6 && ip[6] == IP_UDP &&
                      destination6 == underlay_ipv6;
      // UDP destination port, VXLAN flags and VNI from the frame start
      udp_port     <= {at_offset(octet, outer_type6, 36), at_offset(octet, outer_type6, 37)};
      vxlan_flags  <= at_offset(octet, outer_type6, 42);
      outer_vni    <= {at_offset(octet, outer_type6, 46), at_offset(octet, outer_type6, 47),
                       at_offset(octet, outer_type6, 48)};
      inner_type_a <= {at_offset(octet, outer_type6, 62), at_offset(octet, outer_type6, 63)};
      inner_type_b <= {at_offset(octet, outer_type6, 66), at_offset(octet, outer_type6, 67)};
      inner_length <= fin_length - 11'(offset_now);
      fin_offset   <= offset_now;
      fin_source   <= outer_type6 ? source6 : {IPV4_MAPPED, ip[12], ip[13], ip[14], ip[15]};
    end

  // -------------------------------------------------------------------------
  // F_CLASSIFY: VXLAN and inner family
  // -------------------------------------------------------------------------

  logic       inner_vlan, inner_ipv4, inner_ipv6;
  logic       vxlan_ok;
  logic [3:0] lane_hot4, lane_hot6;

  // Inner IP header lane in the aligned capture, by outer family and inner
  // 802.1Q tag
  localparam int LANES = 4;
  localparam int LANE_START [LANES] = '{17, 18, 22, 23};

  assign inner_vlan = inner_type_a == ETH_VLAN;
  assign inner_ipv4 = (inner_vlan ? inner_type_b : inner_type_a) == ETH_IPV4 &&
                      inner_length >= (inner_vlan ? 11'd38 : 11'd34);
  assign inner_ipv6 = (inner_vlan ? inner_type_b : inner_type_a) == ETH_IPV6 &&
                      inner_length >= (inner_vlan ? 11'd58 : 11'd54);
  assign vxlan_ok   = mac_ok && (ipv4_ok || ipv6_ok) && udp_port == vxlan_port &&
                      vxlan_flags[3] && fin_length >= 11'(fin_offset);

  always_ff @(posedge clk)
    if (fin_state == F_CLASSIFY) begin
      fin_ipv6   <= inner_ipv6;
      fin_vni    <= vxlan_ok ? outer_vni : 24'd0;
      fin_kind   <= fin_error ? KIND_ERROR : fin_long ? KIND_TOO_LONG :
                    !vxlan_ok ? KIND_NOT_VXLAN : !(inner_ipv4 || inner_ipv6) ? KIND_MALFORMED :
                    KIND_LOOKUP;
      for (int k = 0; k < LANES; k++) begin
        lane_hot4[k] <= {outer_type6, inner_vlan} == 2'(k) && !inner_ipv6;
        lane_hot6[k] <= {outer_type6, inner_vlan} == 2'(k) && inner_ipv6;
      end
    end

  // -------------------------------------------------------------------------
  // F_LANES: inner source address into the hash
  // -------------------------------------------------------------------------
  // The inner source is four aligned 32-bit lanes, 8 to 23 bytes into the
  // inner IP header (IPv4 uses the second).

  logic [31:0]  lane [4];
  logic [127:0] inner_source;
  logic [159:0] hash_in;
  /* verilator lint_off UNUSEDSIGNAL */
  // only the channel bit of the key hash is used inbound
  logic [31:0]  hash_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BUCKET_IDX_W-1:0] bucket_out;

  // the family is folded into the lane selects, so IPv4 takes lane 1 into
  // the low word and zeros above it
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane[i] = '0;
      for (int k = 0; k < LANES; k++)
        for (int b = 0; b < 4; b++) begin
          lane[i][31 - 8 * b -: 8] |= lane_hot6[k] ? octet[4 * (LANE_START[k] + 2 + i) + b] : 8'd0;
          if (i == 3)
            lane[i][31 - 8 * b -: 8] |= lane_hot4[k] ? octet[4 * (LANE_START[k] + 3) + b] : 8'd0;
        end
    end
    inner_source = {lane[0], lane[1], lane[2], lane[3]};
  end

  always_ff @(posedge clk)
    if (fin_state == F_LANES)
      hash_in <= {outer_vni, fin_ipv6, 7'd0, inner_source};

  tunnel_hash u_hash (
    .clk   (clk),
    .bits  (hash_in),
    .hash  (hash_out),
    .bucket(bucket_out)
  );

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
    fin_desc.ipv6         = fin_ipv6;
    fin_desc.inner_offset = fin_offset;
    fin_desc.port         = fin_port;
  end

  assign source_write = source_pending && !dec_write;
  assign desc_write   = fin_state == F_WRITE_DESC && !dec_write && !source_pending &&
                        (fin_kind != KIND_LOOKUP || !req_valid);

  // fin_go is the accepted last word, written out from flip-flops and the
  // input word rather than through rx_ready.
  logic fin_go;
  assign fin_go = write_state == W_DATA && rx_valid[port] && word.last && fin_idle &&
                  !dec_write && !source_pending;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && fin_go != (accept && word.last))
      $error("tunnel_in: fin_go disagrees with the accepted last word");
`endif

  // The frame's fields are taken in every idle cycle, so the last word only
  // has to move the state.
  always_ff @(posedge clk)
    if (fin_state == F_IDLE) begin
      fin_length <= length_now;
      fin_words  <= words_now > 7'(MAX_WORDS) ? 7'(MAX_WORDS) : words_now;
      fin_error  <= word.error;
      fin_long   <= words_now > 7'(MAX_WORDS) || length_now > 11'(OUTER_MAX_BYTES);
      fin_port   <= port;
      fin_tag    <= cur_tag;
      fin_source_addr <= cur_slot + REGION_W'(1);
      fin_desc_addr   <= cur_slot + REGION_W'(2);
      fin_mac    <= cur_mac;
    end

  // fin_idle and fin_writing copy two state decodes into flip-flops for the
  // input ready.
  always_ff @(posedge clk) begin
    if (rst) begin
      fin_state      <= F_IDLE;
      fin_idle       <= 1'b1;
      fin_writing    <= 1'b0;
      req_valid      <= 1'b0;
      source_pending <= 1'b0;
    end else begin
      if (req_valid && req_ready) req_valid <= 1'b0;
      if (fin_state == F_IDLE && fin_go) fin_idle <= 1'b0;
      if (fin_state == F_HASH9 || (fin_state == F_LANES && fin_kind != KIND_LOOKUP))
        fin_writing <= 1'b1;
      if (desc_write) begin
        fin_idle    <= 1'b1;
        fin_writing <= 1'b0;
      end
      if (fin_state == F_FIELDS) source_pending <= 1'b1;
      else if (source_write)     source_pending <= 1'b0;

      case (fin_state)
        F_IDLE: if (fin_go) fin_state <= F_PARSE;

        // frames without a lookup skip the hash
        F_LANES: fin_state <= fin_kind == KIND_LOOKUP ? F_HASH5 : F_WRITE_DESC;

        F_WRITE_DESC: if (desc_write) begin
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
      req.ingress   <= 3'(fin_port) + 3'd1;
      req.frame_tag <= 8'(fin_tag);
      req.frame_words <= 8'(fin_words) + 8'd2;    // source and descriptor words, frame
      req_channel   <= hash_out[0];
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && (fin_idle != (fin_state == F_IDLE) || fin_writing != (fin_state == F_WRITE_DESC)))
      $error("tunnel_in: fin_idle or fin_writing disagrees with fin_state");
`endif

  // =========================================================================
  // Buffer write port
  // =========================================================================

  always_comb begin
    wr_en   = 1'b0;
    wr_addr = {port, wr_ptr[port][REGION_W-1:0]};
    wr_data = {16'd0, word.data};
    if (dec_write) begin
      wr_en   = 1'b1;
      wr_addr = {dec_port, dec_addr};
      wr_data = dec_payload;
    end else if (source_write) begin
      wr_en   = 1'b1;
      wr_addr = {fin_port, fin_source_addr};
      wr_data = {16'd0, fin_source};
    end else if (desc_write) begin
      wr_en   = 1'b1;
      wr_addr = {fin_port, fin_desc_addr};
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
  logic             job_ring;
  logic [1:0]       job_port;
  job_t             job;
  logic             job_overload, job_match;
  logic [127:0]     job_source;
  /* verilator lint_off UNUSEDSIGNAL */
  // the kind and zero fields travel only in the hold copy
  in_desc_t         job_desc;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [143:0]     job_payload;
  logic [3:0]       head_ready;
  logic [4:0]       head_job;
  logic [2:0]       choice;
  logic             choice_valid;
  logic             emit_done;
  logic             setup_rd;
  logic [REGION_W+1:0] setup_addr;

  // Round-robin over four port heads and the release stream (source 4).
  // later_sources marks the sources after the last one served, which go
  // first.
  logic [4:0] requests, later_sources, first_pick;

  function automatic logic [4:0] lowest(logic [4:0] bits);
    logic [4:0] result;
    result = '0;
    for (int i = 4; i >= 0; i--)
      if (bits[i]) result = 5'(1) << i;
    return result;
  endfunction

  assign requests     = {release_valid, head_ready};
  assign first_pick   = (requests & later_sources) != '0 ? lowest(requests & later_sources)
                                                         : lowest(requests);
  assign choice_valid = requests != '0;

  always_comb begin
    choice = '0;
    for (int i = 0; i < 5; i++)
      if (first_pick[i]) choice = 3'(i);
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
  logic [TAG_W+1:0] fin_index;
  assign release_first  = setup == S_IDLE && choice_valid && choice == 3'd4;

  assign release_second = setup == S_RELEASE_DESC && release_valid;

  always_comb begin
    setup_rd   = 1'b0;
    setup_addr = {job_port, head_ptr[job_port][REGION_W-1:0]};
    case (setup)
      S_SELECT: begin
        setup_rd   = 1'b1;
        setup_addr = {job_port, head_ptr[job_port][REGION_W-1:0] + REGION_W'(1)};
      end
      S_SOURCE: begin
        setup_rd   = 1'b1;
        setup_addr = {job_port, head_ptr[job_port][REGION_W-1:0] + REGION_W'(2)};
      end
      S_DESC: setup_rd = 1'b1;
      default: ;
    endcase
  end

  // -------------------------------------------------------------------------
  // Header words and emitter job
  // -------------------------------------------------------------------------
  // The emitter asks for header word word_index and this side builds it
  // from registered fields, so no whole header is ever held.

  localparam logic [1:0] DEST_HOST = 2'd0;
  localparam logic [1:0] DEST_HOLD = 2'd1;
  localparam logic [1:0] DEST_PUNT = 2'd2;

  typedef enum logic [1:0] {
    H_INBOUND, H_EXCEPTION, H_PUNT
  } head_kind_t;

  head_kind_t   head_kind;
  /* verilator lint_off UNUSEDSIGNAL */
  // at most four header words
  logic [2:0]   word_index;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0] head_data;
  logic [511:0] head_words;
  logic [2:0]   head_count;
  logic [2:0]   drop_words;
  logic         prime;
  logic [3:0]   carry_bytes;
  logic [10:0]  body_bytes;
  logic [10:0]  job_side;
  logic [REGION_W-1:0] source_first;
  logic [6:0]   source_words;
  logic [15:0]  inbound_length, punt_length;
  logic [10:0]  inner_bytes;

  hdr_inbound_t   inbound_header;
  hdr_exception_t exception_header;
  hdr_request_t   punt_header;
  key_t           punt_key;
  ingress_t       job_ingress;

  assign job_ingress = 3'(job_desc.port) + 3'd1;

  always_comb begin
    inbound_header        = '0;
    inbound_header.kind   = MSG_INBOUND;
    inbound_header.length = inbound_length;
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
    punt_header.length   = punt_length;
    punt_header.ingress  = job_ingress;
    punt_header.entry    = job_payload[15:8];
    punt_header.gen      = job_payload[7:0];
    punt_header.overload = job_overload;

    case (head_kind)
      H_INBOUND: head_words = {inbound_header, 384'd0};
      H_PUNT:    head_words = {punt_header, entry_block(punt_key)};
      default:   head_words = {exception_header, 384'd0};
    endcase
    head_data = head_words[511 - 128 * word_index[1:0] -: 128];
  end

  always_ff @(posedge clk) begin
    if (setup == S_CHECK) begin
      inbound_length <= 16'(job_desc.length - 11'(job_desc.inner_offset));
      punt_length    <= 16'(job_desc.length) + 16'd48;
      inner_bytes    <= job_desc.length - 11'(job_desc.inner_offset);
    end
    if (setup == S_HEAD) begin
      head_kind    <= H_EXCEPTION;
      head_count   <= 3'd1;
      drop_words   <= '0;
      prime        <= 1'b0;
      carry_bytes  <= '0;
      body_bytes   <= job_desc.length;
      job_side     <= {DEST_HOST, job_payload[DESC_W-1:0]};
      source_first <= head_ptr[job_port][REGION_W-1:0] + REGION_W'(3);
      source_words <= job_desc.words;
      case (job)
        JOB_FORWARD: if (job_match) begin
          head_kind   <= H_INBOUND;
          drop_words  <= job_desc.inner_offset[6:4];
          prime       <= 1'b1;
          carry_bytes <= 4'd0 - job_desc.inner_offset[3:0];
          body_bytes  <= inner_bytes;
        end
        JOB_NOT_VXLAN, JOB_MALFORMED, JOB_NO_ROUTE: ;
        // the hold copy is the source word, the descriptor word and the
        // frame, read as one run
        JOB_HOLD: begin
          job_side[10:9] <= DEST_HOLD;
          head_count     <= '0;
          body_bytes     <= job_desc.length + 11'd32;
          source_first   <= head_ptr[job_port][REGION_W-1:0] + REGION_W'(1);
          source_words   <= job_desc.words + 7'd2;
        end
        JOB_PUNT: begin
          job_side[10:9] <= DEST_PUNT;
          head_kind      <= H_PUNT;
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

  always_ff @(posedge clk) begin
    case (setup)
      S_IDLE: if (choice_valid) begin
        later_sources <= ~((first_pick << 1) - 5'd1);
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
      S_SELECT: setup <= S_SOURCE;
      S_SOURCE: begin
        job          <= job_t'(head_job[3:0]);
        job_overload <= head_job[4];
        job_source   <= rd_data[127:0];
        setup        <= S_DESC;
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
        // only FORWARD uses the payload of a released frame
        job_payload  <= {release_decision.value, 6'd0, release_decision.nexthop};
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

    // the job's source, descriptor and payload are loaded before use
    if (rst) begin
      setup         <= S_IDLE;
      later_sources <= '0;
      job_ring      <= 1'b0;
      job_port      <= '0;
      job           <= JOB_BAD;
      job_overload  <= 1'b0;
      job_match     <= 1'b0;
      for (int p = 0; p < 4; p++) begin
        head_ptr[p] <= '0;
        tag_head[p] <= '0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Tag table updates
  // -------------------------------------------------------------------------

  assign fin_index  = {fin_port, fin_tag};

  // A tag's known flag is written with its descriptor, before the tag can be
  // awaited or reach its port's head, and is read only inside that window.
  // The flags therefore need neither a reset nor a clear at retire. A lookup
  // frame's job is written then too and replaced by its decision.
  logic [TAG_W+1:0]    set_index;
  logic [4:0]          set_job;
  logic [REGION_W-1:0] set_slot;
  logic             set_write, set_value;

  assign set_write = dec_write || desc_write;
  assign set_value = dec_write || fin_kind != KIND_LOOKUP;
  assign set_index = dec_write ? dec_index : fin_index;
  assign set_job   = dec_write ? dec_job : {1'b0, job_of_kind(fin_kind)};
  assign set_slot  = dec_write ? dec_addr : fin_source_addr - REGION_W'(1);

  always_ff @(posedge clk)
    if (set_write) begin
      job_of[set_index]    <= {set_value, set_job};
      tag_check[set_index] <= {set_value, set_slot};
    end

  // decision check read, with the write of the same cycle bypassed
  logic [TAG_W+1:0] check_index;
  logic [REGION_W:0]   check_entry;
  logic [REGION_W-1:0] check_slot;
  logic                check_hit, check_value;

  assign check_index  = {2'(decision.ingress - 3'd1), decision.frame_tag[TAG_W-1:0]};
  assign dec_in_known = check_hit ? check_value : check_entry[REGION_W];

  always_ff @(posedge clk) begin
    check_entry <= tag_check[check_index];
    check_hit   <= set_write && set_index == check_index;
    check_value <= set_value;
    check_slot  <= set_slot;
    dec_addr    <= check_hit ? check_slot : check_entry[REGION_W-1:0];
  end

  // -------------------------------------------------------------------------
  // Head flags
  // -------------------------------------------------------------------------
  // head_known keeps each port's head flag as it was in the previous cycle.
  // A write that hits a head comes from head_hit, and after a retire the new
  // head's flag comes from the job_of read, which is made at the new head in
  // the retire cycle. head_job serves S_SOURCE from the read in S_SELECT.

  logic             retire;
  logic [TAG_W-1:0] head_next [4];
  logic [5:0]       head_entry;
  logic [3:0]       head_known, head_hit, reload, head_now;
  logic             head_value;

  assign retire   = setup == S_RUN && emit_done && job_ring;
  assign head_job = head_entry[4:0];

  always_comb
    for (int p = 0; p < 4; p++) begin
      head_next[p] = tag_head[p][TAG_W-1:0] + TAG_W'(retire && job_port == 2'(p));
      head_now[p]  = head_hit[p] ? head_value : reload[p] ? head_entry[5] : head_known[p];
    end

  always_ff @(posedge clk) begin
    head_entry <= job_of[{job_port, head_next[job_port]}];
    head_value <= set_value;
    head_known <= head_now;
    for (int p = 0; p < 4; p++) begin
      head_hit[p] <= set_write && set_index == {2'(p), head_next[p]};
      reload[p]   <= retire && job_port == 2'(p);
    end
    for (int p = 0; p < 4; p++)
      if (rst) head_ready[p] <= 1'b0;
      else     head_ready[p] <= tag_desc[p] != tag_head[p] && head_now[p];
  end

`ifndef SYNTHESIS
  // direct model of the flags for the registered reads, and of the slots
  // as taken at the frame start
  logic [(4<<TAG_W)-1:0] known;
  logic [3:0]            head_ready_direct;
  logic [REGION_W-1:0]   slot_direct [4 << TAG_W];

  always_ff @(posedge clk) begin
    if (set_write) known[set_index] <= set_value;
    if (write_state == W_START)
      slot_direct[{port, tag_next[port][TAG_W-1:0]}] <= wr_ptr[port][REGION_W-1:0];
    if (!rst && dec_write && dec_addr != slot_direct[dec_index])
      $error("tunnel_in: decision slot disagrees with the slot taken at the frame start");
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++)
      head_ready_direct[p] <= !rst && tag_desc[p] != tag_head[p] &&
                              known[{2'(p), tag_head[p][TAG_W-1:0]}];
    if (!rst && head_ready != head_ready_direct)
      $error("tunnel_in: head_ready disagrees with known[] of the heads");
    if (!rst && dec_in_valid && dec_in_ingress >= 3'd1 && dec_in_ingress <= 3'd4 &&
        (TAG_W+1)'(TAG_W'(dec_in_tag[TAG_W-1:0] - port_head[TAG_W-1:0])) < port_desc - port_head &&
        dec_in_known != known[dec_in_index])
      $error("tunnel_in: decision check disagrees with known[] of the tag");
  end
`endif

  always_ff @(posedge clk)
    if (rst)
      for (int p = 0; p < 4; p++) tag_desc[p] <= '0;
    else if (desc_write)
      tag_desc[fin_port] <= tag_desc[fin_port] + 1'b1;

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
  assign release_ready = !rst && (release_first || release_second ||
                                  (!job_ring && setup == S_RUN && src_ready));

  tunnel_emit #(
    .CARRY_SET(16'h4441),
    .SIDE_W   (11)
  ) u_emit (
    .clk         (clk),
    .rst         (rst),
    .start       (setup == S_START),
    .done        (emit_done),
    .head_count  (head_count),
    .head_index  (word_index),
    .head_data   (head_data),
    .carry_init  ('0),
    .carry_bytes (carry_bytes),
    .drop_words  (drop_words),
    .prime       (prime),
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
