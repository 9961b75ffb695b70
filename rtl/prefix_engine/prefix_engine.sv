// ---------------------------------------------------------------------------
// prefix_engine.sv : per-network longest-prefix route lookup
// ---------------------------------------------------------------------------
module prefix_engine
  import vnet_pkg::*;
#(
  parameter int TAG_W = 16
) (
  input  logic                  clk,
  input  logic                  rst,

  // decision stream
  input  logic                  dec_in_valid,
  output logic                  dec_in_ready,
  input  decision_t             dec_in,
  output logic                  dec_out_valid,
  input  logic                  dec_out_ready,
  output decision_t             dec_out,

  // miss_tracker lookups
  input  logic                  mt_req_valid,
  output logic                  mt_req_ready,
  input  key_t                  mt_req_key,
  input  logic [TAG_W-1:0]      mt_req_tag,
  output logic                  mt_rsp_valid,
  input  logic                  mt_rsp_ready,
  output logic [TAG_W-1:0]      mt_rsp_tag,
  output action_t               mt_rsp_action,
  output value_t                mt_rsp_value,
  output logic [NEXTHOP_W-1:0]  mt_rsp_nexthop,

  // table writes
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [11:0]           wr_addr,
  input  logic [287:0]          wr_data,

  output logic [4:0]            events
);

  // =========================================================================
  // Formats
  // =========================================================================

  localparam int ROW_W     = 288;
  localparam int PASSES    = 6;
  localparam int V4_SLOTS  = 6;
  localparam int V4_SLOT_W = 43;
  localparam int V6_SLOTS  = 2;
  localparam int V6_SLOT_W = 139;
  localparam int TARGET_W  = VALUE_W + NEXTHOP_W;

  // route code: bit 9 set for a route, 8:0 its target
  typedef logic [9:0] code_t;

  typedef struct packed {
    logic [9:0] rows;
    logic [9:0] base;
    logic [2:0] first;
    logic [2:0] last;
    code_t      fallback;
  } root_t;

  typedef struct packed {
    logic         mt;
    logic         ipv6;
    logic [127:0] addr;
    root_t        root;
  } start_t;

  typedef struct packed {
    logic         valid;
    logic         mt;
    logic         ipv6;
    logic [127:0] addr;
    root_t        root;
    code_t        code;
    logic [9:0]   index;
    logic [9:0]   row;       // base + index, the row read in stage 0
    logic [2:0]   pass;
    logic         searching;
  } context_t;

  typedef struct packed {
    logic                 found;
    value_t               value;
    logic [NEXTHOP_W-1:0] nexthop;
  } answer_t;

  // =========================================================================
  // Admission
  // =========================================================================

  logic       order_full;
  logic [4:0] inflight;        // lookups started and not yet completed
  logic [4:0] mt_outstanding;  // miss_tracker requests not yet answered
  logic       mt_turn;
  logic       completion;

  logic main_lookup, mt_lookup, main_wants, mt_wants, lookup_room;
  logic root_write_held;

  // No lookup starts while a root or directory write is held, so every
  // lookup taken after that write was taken sees it.
  assign lookup_room = inflight != 5'd16 && !root_write_held;
  assign main_wants  = dec_in_valid && dec_in.action == ACT_PREFIX && !order_full && lookup_room;
  assign mt_wants    = mt_req_valid && mt_outstanding != 5'd16 && lookup_room;
  assign mt_lookup   = !rst && mt_wants && (!main_wants || mt_turn);
  assign main_lookup = !rst && main_wants && !mt_lookup;

  assign dec_in_ready = !rst && !order_full && (dec_in.action != ACT_PREFIX || main_lookup);
  assign mt_req_ready = mt_lookup;

  logic order_push, lookup_start;
  assign order_push   = dec_in_valid && dec_in_ready;
  assign lookup_start = main_lookup || mt_lookup;

  always_ff @(posedge clk)
    if (rst) begin
      mt_turn        <= 1'b0;
      inflight       <= '0;
      mt_outstanding <= '0;
    end else begin
      if (main_wants && mt_wants) mt_turn <= !mt_turn;
      inflight       <= inflight + 5'(lookup_start) - 5'(completion);
      mt_outstanding <= mt_outstanding + 5'(mt_lookup) - 5'(mt_rsp_valid && mt_rsp_ready);
    end

  // =========================================================================
  // Directory and network roots
  // =========================================================================

  // key path through the directory: p1 reads both ways, p3 compares and
  // reads the root, p5 selects the family's root. Both ports' keys are
  // registered as they come and chosen in p1, to keep the arbitration off
  // the hash.
  logic         pre_valid [1:5];
  logic         pre_mt    [1:5];
  logic         pre_ipv6  [2:5];
  logic [127:0] pre_addr  [2:5];
  logic [23:0]  pre_vni   [2:3];
  logic         pre_hit   [4:5];
  key_t         main_key, mt_key;
  /* verilator lint_off UNUSEDSIGNAL */
  key_t         pre_key;   // reserved bits unused
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    pre_valid[1] <= !rst && lookup_start;
    for (int s = 2; s <= 5; s++) pre_valid[s] <= !rst && pre_valid[s-1];
    pre_mt[1] <= mt_lookup;
    for (int s = 2; s <= 5; s++) pre_mt[s] <= pre_mt[s-1];
    main_key <= dec_in.key;
    mt_key   <= mt_req_key;

    pre_ipv6[2] <= pre_key.ipv6;
    pre_addr[2] <= pre_key.addr;
    pre_vni[2]  <= pre_key.vni;
    for (int s = 3; s <= 5; s++) begin
      pre_ipv6[s] <= pre_ipv6[s-1];
      pre_addr[s] <= pre_addr[s-1];
    end
    pre_vni[3] <= pre_vni[2];
  end

  assign pre_key = pre_mt[1] ? mt_key : main_key;

  // directory ways; way A takes hash bits 8:0 and way B bits 17:9
  logic [17:0] vni_hash;
  logic [8:0]  way_a_addr, way_b_addr;
  logic [33:0] way_a_data, way_b_data, way_a_q, way_b_q;

  always_comb begin
    key_t probe;
    probe     = '0;
    probe.vni = pre_key.vni;
    vni_hash  = 18'(h3(probe));
  end
  assign way_a_addr = vni_hash[8:0];
  assign way_b_addr = vni_hash[17:9];

  // root entry
  logic [8:0]  network;
  logic        network_hit;
  logic [71:0] roots_data, roots_q;

  always_comb begin
    network_hit = 1'b0;
    network     = way_b_q[8:0];
    if (way_b_q[33] && way_b_q[32:9] == pre_vni[3]) network_hit = 1'b1;
    if (way_a_q[33] && way_a_q[32:9] == pre_vni[3]) begin
      network_hit = 1'b1;
      network     = way_a_q[8:0];
    end
  end

  always_ff @(posedge clk) begin
    way_a_q    <= way_a_data;
    way_b_q    <= way_b_data;
    roots_q    <= roots_data;
    pre_hit[4] <= network_hit;
    pre_hit[5] <= pre_hit[4];
  end

  start_t start_entry;
  always_comb begin
    start_entry.mt   = pre_mt[5];
    start_entry.ipv6 = pre_ipv6[5];
    start_entry.addr = pre_addr[5];
    start_entry.root = pre_ipv6[5] ? root_t'(roots_q[71:36]) : root_t'(roots_q[35:0]);
    if (!pre_hit[5]) start_entry.root = '0;
  end

  // start queue
  logic   start_pop, start_empty;
  start_t start_head;

  // queue limits that admission already guarantees
  /* verilator lint_off UNUSEDSIGNAL */
  logic start_full, main_result_full, mt_tag_empty, mt_tag_full, mt_result_full;
  /* verilator lint_on UNUSEDSIGNAL */

  prefix_fifo #(.WIDTH($bits(start_t))) u_start_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (pre_valid[5]),
    .push_data (start_entry),
    .pop       (start_pop),
    .head      (start_head),
    .empty     (start_empty),
    .full      (start_full)
  );

  // =========================================================================
  // Search ring
  // =========================================================================

  // Four contexts circulate: stage 0 reads a node row, stage 1 waits for the
  // RAM, stage 2 compares the keys, stage 3 branches. Each context makes
  // exactly PASSES rounds, so contexts leave in the order they entered.
  context_t ring [4];

  logic [9:0]       node_rd_addr;
  logic             node_rd_en;
  logic [ROW_W-1:0] node_data, node_q;

  assign node_rd_en   = ring[0].valid && ring[0].searching;
  assign node_rd_addr = ring[0].row;

  always_ff @(posedge clk) node_q <= node_data;

  // key compare
  logic [V4_SLOTS-1:0] below, below_q;
  code_t               codes   [V4_SLOTS];
  code_t               codes_q [V4_SLOTS];

  always_comb begin
    below = '0;
    for (int s = 0; s < V4_SLOTS; s++) codes[s] = '0;
    if (ring[2].ipv6) begin
      for (int s = 0; s < V6_SLOTS; s++) begin
        codes[s] = node_q[s*V6_SLOT_W +: 10];
        below[s] = node_q[s*V6_SLOT_W + 138] && node_q[s*V6_SLOT_W + 10 +: 128] <= ring[2].addr
                   && 3'(s) >= ring[2].root.first && 3'(s) <= ring[2].root.last;
      end
    end else begin
      for (int s = 0; s < V4_SLOTS; s++) begin
        codes[s] = node_q[s*V4_SLOT_W +: 10];
        below[s] = node_q[s*V4_SLOT_W + 42] && node_q[s*V4_SLOT_W + 10 +: 32] <= ring[2].addr[31:0]
                   && 3'(s) >= ring[2].root.first && 3'(s) <= ring[2].root.last;
      end
    end
    if (!ring[2].searching) below = '0;
  end

  // first child row, taken a stage early to keep the branch stage short;
  // child row = index x fanout + branch + 1, fanout 3 (IPv6) or 7 (IPv4)
  logic [12:0] child;
  logic [9:0]  child_q;
  logic [9:0]  child_row_q;
  logic [13:0] room_q;      // rows - child, negative when past the table

  always_comb begin
    if (ring[2].ipv6) child = {2'd0, ring[2].index, 1'b0} + {3'd0, ring[2].index} + 13'd1;
    else              child = {ring[2].index, 3'd0} - {3'd0, ring[2].index} + 13'd1;
  end

  always_ff @(posedge clk) begin
    below_q     <= below;
    codes_q     <= codes;
    child_q     <= child[9:0];
    child_row_q <= ring[2].root.base + child[9:0];
    room_q      <= {4'd0, ring[2].root.rows} - {1'b0, child};
  end

  // branch
  context_t advanced;
  logic     leaving;

  always_comb begin
    logic [2:0] highest;
    logic       any;
    logic [2:0] branch;
    advanced = ring[3];
    highest  = '0;
    any      = 1'b0;
    for (int s = 0; s < V4_SLOTS; s++)
      if (below_q[s]) begin
        highest = 3'(s);
        any     = 1'b1;
      end
    if (any) advanced.code = codes_q[highest];
    branch             = any ? highest + 3'd1 : 3'd0;
    advanced.index     = child_q + 10'(branch);
    advanced.row       = child_row_q + 10'(branch);
    advanced.searching = ring[3].searching && !room_q[13] && room_q[12:0] > 13'(branch);
    advanced.pass      = ring[3].pass + 3'd1;
  end

  assign leaving   = ring[3].valid && ring[3].pass == 3'(PASSES - 1);
  assign start_pop = !start_empty && (!ring[3].valid || leaving);

  always_ff @(posedge clk)
    if (rst) begin
      for (int s = 0; s < 4; s++) ring[s] <= '0;
    end else begin
      ring[1] <= ring[0];
      ring[2] <= ring[1];
      ring[3] <= ring[2];
      if (start_pop) begin
        ring[0].valid     <= 1'b1;
        ring[0].mt        <= start_head.mt;
        ring[0].ipv6      <= start_head.ipv6;
        ring[0].addr      <= start_head.addr;
        ring[0].root      <= start_head.root;
        ring[0].code      <= start_head.root.fallback;
        ring[0].index     <= '0;
        ring[0].row       <= start_head.root.base;
        ring[0].pass      <= '0;
        ring[0].searching <= start_head.root.rows != '0;
      end else if (ring[3].valid && !leaving) begin
        ring[0] <= advanced;
      end else begin
        ring[0] <= '0;
      end
    end

  // =========================================================================
  // Route targets
  // =========================================================================

  logic                exit_valid [1:3];
  logic                exit_mt    [1:3];
  logic                exit_found [1:3];
  logic [8:0]          exit_target;
  logic [TARGET_W-1:0] target_data, target_q;

  always_ff @(posedge clk) begin
    exit_valid[1] <= !rst && leaving;
    exit_valid[2] <= !rst && exit_valid[1];
    exit_valid[3] <= !rst && exit_valid[2];
    exit_mt[1]    <= ring[3].mt;
    exit_mt[2]    <= exit_mt[1];
    exit_mt[3]    <= exit_mt[2];
    exit_found[1] <= advanced.code[9];
    exit_found[2] <= exit_found[1];
    exit_found[3] <= exit_found[2];
    exit_target   <= advanced.code[8:0];
    target_q      <= target_data;
  end

  answer_t result;
  assign result.found   = exit_found[3];
  assign result.value   = exit_found[3] ? target_q[VALUE_W-1:0] : '0;
  assign result.nexthop = exit_found[3] ? target_q[TARGET_W-1:VALUE_W] : '0;
  assign completion     = exit_valid[3];

  // =========================================================================
  // Decision order
  // =========================================================================

  logic      order_pop, order_empty;
  decision_t order_head;

  prefix_fifo #(.WIDTH($bits(decision_t))) u_order_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (order_push),
    .push_data (dec_in),
    .pop       (order_pop),
    .head      (order_head),
    .empty     (order_empty),
    .full      (order_full)
  );

  logic     main_result_pop, main_result_empty;
  answer_t main_result;

  prefix_fifo #(.WIDTH($bits(answer_t))) u_main_results (
    .clk       (clk),
    .rst       (rst),
    .push      (completion && !exit_mt[3]),
    .push_data (result),
    .pop       (main_result_pop),
    .head      (main_result),
    .empty     (main_result_empty),
    .full      (main_result_full)
  );

  logic head_prefix, head_ready;
  assign head_prefix     = order_head.action == ACT_PREFIX;
  assign head_ready      = !order_empty && (!head_prefix || !main_result_empty);
  assign order_pop       = head_ready && (!dec_out_valid || dec_out_ready);
  assign main_result_pop = order_pop && head_prefix;

  always_ff @(posedge clk) begin
    if (!dec_out_valid || dec_out_ready) begin
      dec_out_valid <= head_ready;
      if (head_ready) begin
        dec_out <= order_head;
        if (head_prefix) begin
          dec_out.action  <= main_result.found ? ACT_FORWARD : ACT_NOROUTE;
          dec_out.value   <= main_result.found ? main_result.value : order_head.value;
          dec_out.nexthop <= main_result.found ? main_result.nexthop : order_head.nexthop;
        end
      end
    end

    // reset last, so the data fields take no reset
    if (rst) begin
      dec_out_valid <= 1'b0;
    end
  end

  // =========================================================================
  // miss_tracker answers
  // =========================================================================

  logic             mt_pop, mt_result_empty;
  answer_t         mt_result;
  logic [TAG_W-1:0] mt_tag_head;

  prefix_fifo #(.WIDTH(TAG_W)) u_mt_tags (
    .clk       (clk),
    .rst       (rst),
    .push      (mt_lookup),
    .push_data (mt_req_tag),
    .pop       (mt_pop),
    .head      (mt_tag_head),
    .empty     (mt_tag_empty),
    .full      (mt_tag_full)
  );

  prefix_fifo #(.WIDTH($bits(answer_t))) u_mt_results (
    .clk       (clk),
    .rst       (rst),
    .push      (completion && exit_mt[3]),
    .push_data (result),
    .pop       (mt_pop),
    .head      (mt_result),
    .empty     (mt_result_empty),
    .full      (mt_result_full)
  );

  assign mt_pop = !mt_result_empty && (!mt_rsp_valid || mt_rsp_ready);

  always_ff @(posedge clk) begin
    if (!mt_rsp_valid || mt_rsp_ready) begin
      mt_rsp_valid <= !mt_result_empty;
      if (!mt_result_empty) begin
        mt_rsp_tag     <= mt_tag_head;
        mt_rsp_action  <= mt_result.found ? ACT_FORWARD : ACT_NOROUTE;
        mt_rsp_value   <= mt_result.value;
        mt_rsp_nexthop <= mt_result.nexthop;
      end
    end

    // reset last, so the data fields take no reset
    if (rst) begin
      mt_rsp_valid <= 1'b0;
    end
  end

  // =========================================================================
  // Table writes
  // =========================================================================

  // One write is held here until its table's read port is elsewhere and
  // every lookup that may have used an older root or directory entry has
  // completed.
  logic         write_held;
  logic [11:0]  write_addr;
  logic [287:0] write_data;
  logic [4:0]   fence;
  logic         write_now;

  logic [4:0] region;    // node, target, root, way A, way B
  logic       collision;
  always_comb begin
    region    = '0;
    collision = 1'b0;
    case (write_addr[11:9])
      3'd0, 3'd1: begin
        region[0] = 1'b1;
        collision = node_rd_en && node_rd_addr == write_addr[9:0];
      end
      3'd2: begin
        region[1] = 1'b1;
        collision = exit_valid[1] && exit_found[1] && exit_target == write_addr[8:0];
      end
      // no lookup starts while these are held, so waiting for any read
      // of the table to pass costs at most three cycles
      3'd3: begin
        region[2] = 1'b1;
        collision = pre_valid[3];
      end
      3'd4: begin
        region[3] = 1'b1;
        collision = pre_valid[1];
      end
      3'd5: begin
        region[4] = 1'b1;
        collision = pre_valid[1];
      end
      default: ;
    endcase
  end

  assign write_now       = write_held && !collision && fence == '0;
  assign root_write_held = write_held && |region[4:2];
  assign wr_ready  = !rst && !write_held;

  always_ff @(posedge clk) begin
    if (wr_valid && wr_ready) begin
      write_held <= 1'b1;
      write_addr <= wr_addr;
      write_data <= wr_data;
    end else if (write_now) begin
      write_held <= 1'b0;
    end

    // lookups started before a root or directory write must finish
    // before any later write may reuse what they read
    if (write_now && |region[4:2])        fence <= inflight - 5'(completion);
    else if (fence != '0 && completion)   fence <= fence - 5'd1;

    // reset last, so the data fields take no reset
    if (rst) begin
      write_held <= 1'b0;
      fence      <= '0;
    end
  end

  // =========================================================================
  // Tables
  // =========================================================================

  prefix_ram #(.WIDTH(ROW_W), .DEPTH(1024)) u_nodes (
    .clk     (clk),
    .wr_en   (write_now && region[0]),
    .wr_addr (write_addr[9:0]),
    .wr_data (write_data),
    .rd_en   (node_rd_en),
    .rd_addr (node_rd_addr),
    .rd_data (node_data)
  );

  prefix_ram #(.WIDTH(TARGET_W), .DEPTH(512)) u_targets (
    .clk     (clk),
    .wr_en   (write_now && region[1]),
    .wr_addr (write_addr[8:0]),
    .wr_data (write_data[TARGET_W-1:0]),
    .rd_en   (exit_valid[1] && exit_found[1]),
    .rd_addr (exit_target),
    .rd_data (target_data)
  );

  prefix_ram #(.WIDTH(72), .DEPTH(512)) u_roots (
    .clk     (clk),
    .wr_en   (write_now && region[2]),
    .wr_addr (write_addr[8:0]),
    .wr_data (write_data[71:0]),
    .rd_en   (pre_valid[3]),
    .rd_addr (network),
    .rd_data (roots_data)
  );

  prefix_ram #(.WIDTH(34), .DEPTH(512)) u_way_a (
    .clk     (clk),
    .wr_en   (write_now && region[3]),
    .wr_addr (write_addr[8:0]),
    .wr_data (write_data[33:0]),
    .rd_en   (pre_valid[1]),
    .rd_addr (way_a_addr),
    .rd_data (way_a_data)
  );

  prefix_ram #(.WIDTH(34), .DEPTH(512)) u_way_b (
    .clk     (clk),
    .wr_en   (write_now && region[4]),
    .wr_addr (write_addr[8:0]),
    .wr_data (write_data[33:0]),
    .rd_en   (pre_valid[1]),
    .rd_addr (way_b_addr),
    .rd_data (way_b_data)
  );

  // =========================================================================
  // Events
  // =========================================================================

  always_comb begin
    events    = '0;
    events[0] = completion && exit_found[3];
    events[1] = completion && !exit_found[3];
    events[2] = pre_valid[5] && !pre_hit[5];
    events[3] = mt_lookup;
    events[4] = write_now;
  end

endmodule
