// ---------------------------------------------------------------------------
// reg_block.sv : registers, table updates, counters and flash
// ---------------------------------------------------------------------------
module reg_block
  import vnet_pkg::*;
#(
  parameter int          EVENT_COUNT    = 64,
  parameter int          PREFIX_ADDR_W  = 12,
  parameter int          PREFIX_DATA_W  = 64,
  parameter int          RESET_DOMAINS  = 9,
  parameter logic [23:0] SHIPPED_OFFSET = 24'h40_0000,
  parameter int          SPI_DIVIDER    = 2
) (
  input  logic                       clk,
  input  logic                       rst,

  // control-class messages
  input  fword_t                     ctl_rx_data,
  input  logic                       ctl_rx_valid,
  output logic                       ctl_rx_ready,
  output fword_t                     ctl_tx_data,
  output logic                       ctl_tx_valid,
  input  logic                       ctl_tx_ready,

  // channel updates and acknowledgements
  output logic [1:0]                 upd_valid,
  input  logic [1:0]                 upd_ready,
  output chan_req_t [1:0]            upd_req,
  input  logic [1:0][2:0]            upd_row,
  output logic [1:0][SLOT_W/2-1:0]   upd_row_data,
  input  logic [1:0]                 ack_valid,
  output logic [1:0]                 ack_ready,
  input  logic [1:0][15:0]           ack_seq,
  input  result_t [1:0]              ack_result,

  // next-hop table read port
  input  logic                       nh_rd_en,
  input  logic [NEXTHOP_W-1:0]       nh_rd_addr,
  output logic [1:0]                 nh_rd_port,
  output logic [47:0]                nh_rd_mac,

  // prefix table write port
  output logic                       pfx_wr_valid,
  input  logic                       pfx_wr_ready,
  output logic [PREFIX_ADDR_W-1:0]   pfx_wr_addr,
  output logic [PREFIX_DATA_W-1:0]   pfx_wr_data,

  // configuration
  output logic [3:0][47:0]           port_mac,
  output logic [31:0]                underlay_ipv4,
  output logic [127:0]               underlay_ipv6,
  output logic [15:0]                vxlan_port,
  output logic [15:0]                hold_bound_us,
  output logic [1:0]                 table_loaded,
  output logic [1:0]                 table_reloaded,

  // state
  input  logic                       link_up,
  input  logic [1:0]                 sdram_ready,
  input  logic [1:0]                 sdram_lost,
  input  logic [7:0]                 board_status,

  // resets and board
  output logic [RESET_DOMAINS-1:0]   reset_request,
  output logic [3:0]                 phy_reset,
  output logic                       led_user,
  output logic                       mdc,
  output logic                       mdio_out,
  output logic                       mdio_oe,
  input  logic                       mdio_in,

  // SPI flash
  output logic                       flash_sck,
  output logic                       flash_cs_n,
  output logic                       flash_mosi,
  input  logic                       flash_miso,

  // event counters
  input  logic [EVENT_COUNT-1:0]     count_events,
  output logic [5:0]                 events
);

  // =========================================================================
  // Register map
  // =========================================================================

  localparam logic [15:0] A_ID             = 16'h0000;
  localparam logic [15:0] A_SCRATCH        = 16'h0001;
  localparam logic [15:0] A_STATUS         = 16'h0002;
  localparam logic [15:0] A_TABLE_LOADED   = 16'h0003;
  localparam logic [15:0] A_RESET_REQUEST  = 16'h0004;
  localparam logic [15:0] A_BOARD_CONTROL  = 16'h0005;
  localparam logic [15:0] A_MDIO           = 16'h0006;
  localparam logic [15:0] A_HOLD_BOUND     = 16'h0007;
  localparam logic [15:0] A_VXLAN_PORT     = 16'h0008;
  localparam logic [15:0] A_UNDERLAY_IPV4  = 16'h0009;
  localparam logic [15:0] A_TABLE_SEQ      = 16'h000A;
  localparam logic [15:0] A_UNDERLAY_IPV6  = 16'h000C;   // 4 words
  localparam logic [15:0] A_PORT_MAC       = 16'h0010;   // 2 words a port
  localparam logic [15:0] A_NH_INDEX       = 16'h0020;
  localparam logic [15:0] A_NH_ENTRY_HI    = 16'h0021;
  localparam logic [15:0] A_NH_ENTRY_LO    = 16'h0022;
  localparam logic [15:0] A_NH_COMMAND     = 16'h0023;
  localparam logic [15:0] A_PREFIX_ADDR    = 16'h0028;
  localparam logic [15:0] A_PREFIX_COMMAND = 16'h0029;
  localparam logic [15:0] A_PREFIX_DATA    = 16'h0030;   // 16 words
  localparam logic [15:0] A_FLASH_ADDR     = 16'h0040;
  localparam logic [15:0] A_FLASH_LENGTH   = 16'h0041;
  localparam logic [15:0] A_FLASH_COMMAND  = 16'h0042;
  localparam logic [15:0] A_FLASH_STATUS   = 16'h0043;
  localparam logic [15:0] A_COUNTER_CLEAR  = 16'h0050;
  localparam logic [15:0] A_FLASH_BUFFER   = 16'h0100;   // 64 words
  localparam logic [15:0] A_COUNTER        = 16'h0400;   // 512 words

  localparam logic [31:0] ID_VALUE = 32'h564E_0100;

  localparam int PREFIX_WORDS = (PREFIX_DATA_W + 31) / 32;

  if (PREFIX_WORDS > 16) begin : g_prefix_check
    $error("prefix data wider than the 16 staging words");
  end
  if (EVENT_COUNT > 512) begin : g_event_check
    $error("more events than counter addresses");
  end

  // =========================================================================
  // Control receive
  // =========================================================================

  typedef enum logic [4:0] {
    R_HEADER,
    R_ENTRY,
    R_DRAIN,
    R_HASH,
    R_BUCKET,
    R_IMAGE_WAIT,
    R_IMAGE,
    R_SORT,
    R_SETTLE,
    R_MARK_READ,
    R_MARK_LATE,
    R_MARKED,
    R_REG_WAIT,
    R_WRITE,
    R_READ,
    R_READ_WAIT,
    R_REPLY
  } rx_state_t;

  rx_state_t               rx_state;
  logic [127:0]            header;
  logic [3:0]              received;
  logic [383:0]            entry_block;
  logic [31:0]             hash;
  logic [BUCKET_IDX_W-1:0] bucket;
  logic                    channel;
  logic                    malformed;
  logic                    fill_line;
  logic [15:0]             table_seq;
  logic [15:0]             number;
  logic                    sort_next;
  logic                    sort_apply;
  logic                    fast_ok;
  logic                    marks_owed;
  logic                    gap_seen;
  logic                    repeat_seen;

  msg_type_t         header_kind;
  // header views use only their own fields
  /* verilator lint_off UNUSEDSIGNAL */
  hdr_update_t       update_header;
  hdr_reply_t        reply_header;
  hdr_reg_t          reg_header;
  hdr_update_t       rx_update;
  hdr_reply_t        rx_reply;
  hdr_reg_t          rx_reg;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              rx_take;

  assign header_kind   = msg_type_t'(header[127:120]);
  assign update_header = hdr_update_t'(header);
  assign reply_header  = hdr_reply_t'(header);
  assign reg_header    = hdr_reg_t'(header);
  assign rx_update     = hdr_update_t'(ctl_rx_data.data);
  assign rx_reply      = hdr_reply_t'(ctl_rx_data.data);
  assign rx_reg        = hdr_reg_t'(ctl_rx_data.data);

  assign ctl_rx_ready = !rst && (rx_state == R_HEADER || rx_state == R_ENTRY ||
                                 rx_state == R_IMAGE  || rx_state == R_DRAIN);
  assign rx_take      = ctl_rx_valid && ctl_rx_ready;

  // header checks
  logic        header_ok;
  logic        header_table;
  logic        header_fill;
  logic [15:0] header_number;
  logic [15:0] distance;

  always_comb begin
    header_ok     = 1'b0;
    header_table  = 1'b0;
    header_fill   = 1'b0;
    header_number = rx_update.seq;
    case (msg_type_t'(ctl_rx_data.data[127:120]))
      MSG_UPDATE: begin
        header_table = 1'b1;
        header_ok    = !ctl_rx_data.last && rx_update.length == 16'd48 &&
                       (rx_update.op == OP_INSERT || rx_update.op == OP_DELETE ||
                        rx_update.op == OP_SET_OVF || rx_update.op == OP_CLEAR_OVF);
      end
      MSG_REPLY: begin
        header_table  = 1'b1;
        header_fill   = rx_reply.flags.fill_line;
        header_number = rx_reply.seq;
        header_ok     = !ctl_rx_data.last &&
                        rx_reply.length == (rx_reply.flags.fill_line ? 16'd208 : 16'd48);
      end
      MSG_REG_WRITE, MSG_REG_READ: begin
        header_ok = ctl_rx_data.last && !ctl_rx_data.error && rx_reg.length == 16'd0;
      end
      default: header_ok = 1'b0;
    endcase
  end

  // next, gap or repeat against TABLE_SEQ
  assign distance = header_number - table_seq;

  // one request register a channel
  logic [1:0]  pending_valid;
  logic        table_busy;
  logic        load_pending;
  logic [9:0]  in_flight;
  logic        ack_taken;

  assign table_busy   = pending_valid != 2'b00;
  // applied marks of the result RAM
  logic        mark_late;
  logic        repeat_mark;
  logic        entry_marked;
  logic        fast_next;

  assign fast_next    = sort_next && fast_ok && !mark_late;
  assign load_pending = ((rx_state == R_SORT) && fast_next && !pending_valid[channel]) ||
                        ((rx_state == R_MARKED) && !repeat_mark);

  // register access stage
  logic        write_strobe;
  logic        read_done;
  logic [31:0] read_value;
  logic        reply_sent;
  logic        write_hold;
  logic        repeat_sent;
  logic [15:0] write_addr;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    malformed   <= 1'b0;
    gap_seen    <= 1'b0;
    repeat_seen <= 1'b0;

    // After a write of TABLE_SEQ, a number taken as next may still be in
    // flight from before the write, so its mark is not yet in the RAM.
    // Such messages take the slow path until every acknowledgement owed
    // at the write has been taken.
    if (write_strobe && write_addr == A_TABLE_SEQ) begin
      table_seq  <= write_data[15:0];
      marks_owed <= 1'b1;
    end else if (in_flight == '0) begin
      marks_owed <= 1'b0;
    end

    case (rx_state)
      R_HEADER: if (rx_take) begin
        header      <= ctl_rx_data.data;
        number      <= header_number;
        fill_line   <= header_fill;
        sort_next   <= header_table && distance == 16'd0;
        sort_apply  <= header_table && (distance == 16'd0 || distance[15]);
        fast_ok     <= !marks_owed;
        received    <= '0;
        if (!header_ok) begin
          malformed <= 1'b1;
          rx_state  <= ctl_rx_data.last ? R_HEADER : R_DRAIN;
        end else if (header_table) begin
          rx_state <= R_ENTRY;
        end else begin
          rx_state <= R_REG_WAIT;
        end
      end

      // Entry block. A fill_line image follows only after the channel is
      // known, because it is written straight into that channel's image RAM.
      R_ENTRY: if (rx_take) begin
        entry_block <= {entry_block[255:0], ctl_rx_data.data};
        received    <= received + 1'b1;
        if (received == 4'd2) begin
          if (fill_line == ctl_rx_data.last) begin
            malformed <= 1'b1;
            rx_state  <= ctl_rx_data.last ? R_HEADER : R_DRAIN;
          end else if (ctl_rx_data.last &&
                       (ctl_rx_data.error || ctl_rx_data.empty != '0)) begin
            malformed <= 1'b1;
            rx_state  <= R_HEADER;
          end else begin
            rx_state <= R_HASH;
          end
        end else if (ctl_rx_data.last) begin
          malformed <= 1'b1;
          rx_state  <= R_HEADER;
        end
      end

      R_DRAIN: if (rx_take && ctl_rx_data.last) rx_state <= R_HEADER;

      // channel and bucket of the key
      R_HASH: begin
        hash     <= h3(key_t'(entry_block[383:224]));
        received <= '0;
        rx_state <= R_BUCKET;
      end

      R_BUCKET: begin
        bucket  <= bucket_of(hash);
        channel <= hash[0];
        if (!fill_line)
          rx_state <= R_SORT;
        else if (sort_apply && pending_valid[hash[0]])
          rx_state <= R_IMAGE_WAIT;
        else
          rx_state <= R_IMAGE;
      end

      R_IMAGE_WAIT: if (!(sort_apply && pending_valid[channel])) rx_state <= R_IMAGE;

      R_IMAGE: if (rx_take) begin
        received <= received + 1'b1;
        if (received == 4'd9) begin
          if (!ctl_rx_data.last) begin
            malformed <= 1'b1;
            rx_state  <= R_DRAIN;
          end else if (ctl_rx_data.error || ctl_rx_data.empty != '0) begin
            malformed <= 1'b1;
            rx_state  <= R_HEADER;
          end else begin
            rx_state <= R_SORT;
          end
        end else if (ctl_rx_data.last) begin
          malformed <= 1'b1;
          rx_state  <= R_HEADER;
        end
      end

      R_SORT: begin
        if (!sort_apply) begin
          gap_seen <= 1'b1;
          rx_state <= R_HEADER;
        end else if (fast_next) begin
          if (!pending_valid[channel]) begin
            table_seq <= table_seq + 1'b1;
            rx_state  <= R_HEADER;
          end
        end else begin
          rx_state <= R_SETTLE;
        end
      end

      // An earlier number, or a next one whose mark may be set, is decided
      // once every table message taken before it has been acknowledged, so
      // the RAM holds the mark and result of its first copy.
      R_SETTLE: if (!table_busy && in_flight == '0) rx_state <= R_MARK_READ;

      R_MARK_READ: rx_state <= R_MARK_LATE;

      R_MARK_LATE: begin
        repeat_seen <= entry_marked;
        rx_state    <= R_MARKED;
      end

      R_MARKED: if (!repeat_mark || repeat_sent) begin
        if (sort_next) table_seq <= table_seq + 1'b1;
        rx_state <= R_HEADER;
      end

      // register messages keep their place behind table messages
      R_REG_WAIT: if (!table_busy)
        rx_state <= (header_kind == MSG_REG_WRITE) ? R_WRITE : R_READ;

      R_WRITE: if (!write_hold) rx_state <= R_HEADER;

      R_READ: rx_state <= R_READ_WAIT;

      R_READ_WAIT: if (read_done) rx_state <= R_REPLY;

      R_REPLY: if (reply_sent) rx_state <= R_HEADER;

      default: rx_state <= R_HEADER;
    endcase

    // reset last, so the data fields take no reset
    if (rst) begin
      rx_state    <= R_HEADER;
      malformed   <= 1'b0;
      gap_seen    <= 1'b0;
      repeat_seen <= 1'b0;
      received    <= '0;
      channel     <= 1'b0;
      fill_line   <= 1'b0;
      sort_next   <= 1'b0;
      sort_apply  <= 1'b0;
      fast_ok     <= 1'b0;
      marks_owed  <= 1'b0;
      table_seq   <= '0;
    end
  end

  // =========================================================================
  // Channel requests
  // =========================================================================

  logic      is_reply;
  chan_req_t request;

  assign is_reply = (header_kind == MSG_REPLY);

  always_comb begin
    request            = '0;
    request.op         = is_reply ? OP_REFILL : update_header.op;
    request.key        = key_t'(entry_block[383:224]);
    request.bucket     = bucket;
    request.value      = entry_block[223:96];
    request.meta       = meta_t'(entry_block[95:64]);
    request.ingress    = INGRESS_HOST;
    request.update_seq = number;
    if (is_reply) begin
      request.entry = reply_header.entry;
      request.gen   = reply_header.gen;
      request.reply = reply_header.flags;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 2'b00;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (load_pending && channel == 1'(c)) pending_valid[c] <= 1'b1;
        else if (upd_ready[c])                pending_valid[c] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk)
    for (int c = 0; c < 2; c++)
      if (load_pending && channel == 1'(c)) upd_req[c] <= request;

  assign upd_valid = pending_valid;

  // -------------------------------------------------------------------------
  // fill_line images
  // -------------------------------------------------------------------------
  // Each channel's image is kept as eight rows of 20 bytes in distributed
  // RAM, and its channel reads one row a cycle. Row r holds image bytes 20r
  // to 20r + 19, so it ends in word 1, 2, 3, 4, 6, 7, 8 or 9 and starts
  // 4 x (r mod 4) bytes into the word before.

  localparam int ROW_BITS = SLOT_W / 2;

  logic [127:0]        image_last;
  logic [255:0]        image_window;
  logic [ROW_BITS-1:0] image_cut;
  logic [2:0]          cut_row;
  logic                cut_write;

  assign image_window = {image_last, ctl_rx_data.data};
  assign cut_row      = (received <= 4'd4) ? 3'(received - 4'd1) : 3'(received - 4'd2);
  assign cut_write    = rx_state == R_IMAGE && rx_take && sort_apply &&
                        received != 4'd0 && received != 4'd5;

  always_comb begin
    case (cut_row[1:0])
      2'd0:    image_cut = image_window[255 -: ROW_BITS];
      2'd1:    image_cut = image_window[223 -: ROW_BITS];
      2'd2:    image_cut = image_window[191 -: ROW_BITS];
      default: image_cut = image_window[159 -: ROW_BITS];
    endcase
  end

  always_ff @(posedge clk)
    if (rx_state == R_IMAGE && rx_take) image_last <= ctl_rx_data.data;

  for (genvar c = 0; c < 2; c++) begin : g_image
    (* ram_style = "distributed" *)
    logic [ROW_BITS-1:0] image_mem [8];

    always_ff @(posedge clk) begin
      if (cut_write && channel == 1'(c)) image_mem[cut_row] <= image_cut;
      upd_row_data[c] <= image_mem[upd_row[c]];
    end
  end

  // table messages taken and not yet acknowledged
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      case ({load_pending, ack_taken})
        2'b10:   in_flight <= in_flight + 1'b1;
        2'b01:   in_flight <= in_flight - 1'b1;
        default: ;
      endcase
    end
  end

  // =========================================================================
  // Next-hop table
  // =========================================================================
  // Port A serves register writes and read-back, port B the tunnel_out
  // lookup with one cycle of latency. Read data is undefined when port B
  // reads the entry that port A writes in the same cycle, so no_rw_check
  // drops the bypass logic and the host never rewrites an entry in use.

  logic [NEXTHOP_W-1:0] nh_index;
  logic [49:0]          nh_entry;
  logic                 nh_write;
  logic                 nh_capture;
  logic [49:0]          nh_port_a_data;
  logic [49:0]          nh_port_b_data;
  (* no_rw_check *)
  logic [49:0]          nh_mem [NEXTHOP_ENTRIES];

  always_ff @(posedge clk) begin
    if (nh_write) nh_mem[nh_index] <= nh_entry;
    nh_port_a_data <= nh_mem[nh_index];
  end

  always_ff @(posedge clk)
    if (nh_rd_en) nh_port_b_data <= nh_mem[nh_rd_addr];

  assign nh_rd_port = nh_port_b_data[49:48];
  assign nh_rd_mac  = nh_port_b_data[47:0];

  // =========================================================================
  // Event counters and flash master
  // =========================================================================

  localparam int COUNTER_INDEX_W = (EVENT_COUNT > 1) ? $clog2(EVENT_COUNT) : 1;

  logic        counter_clear;
  logic        counter_read;
  logic        counter_valid;
  logic [31:0] counter_data;
  logic [COUNTER_INDEX_W-1:0] counter_index;
  logic        counter_in_range;
  logic        in_flash_buffer;
  logic        at_flash_command;
  logic [1:0]  flash_code;
  logic        at_prefix_command;
  logic        at_prefix_staging;
  logic        at_counter_clear;

  // The address is decoded in the cycle after the header, which a register
  // message always spends in R_REG_WAIT, to keep the range compares off the
  // write and flash command paths.
  always_ff @(posedge clk) begin
    counter_index     <= COUNTER_INDEX_W'(reg_header.addr - A_COUNTER);
    counter_in_range  <= reg_header.addr >= A_COUNTER &&
                         reg_header.addr - A_COUNTER < 16'(EVENT_COUNT);
    in_flash_buffer   <= reg_header.addr >= A_FLASH_BUFFER &&
                         reg_header.addr < A_FLASH_BUFFER + 16'd64;
    at_flash_command  <= reg_header.addr == A_FLASH_COMMAND;
    // a code above 3 goes to the master as 0, which it refuses
    flash_code        <= (reg_header.data[31:2] == '0) ? reg_header.data[1:0] : 2'd0;
    at_prefix_command <= reg_header.addr == A_PREFIX_COMMAND;
    at_prefix_staging <= reg_header.addr == A_PREFIX_ADDR ||
                         reg_header.addr[15:4] == A_PREFIX_DATA[15:4];
    at_counter_clear  <= reg_header.addr == A_COUNTER_CLEAR;
  end

  reg_counters #(.COUNT(EVENT_COUNT)) u_counters (
    .clk        (clk),
    .rst        (rst),
    .events     (count_events),
    .clear      (counter_clear),
    .read_req   (counter_read),
    .read_index (counter_index),
    .read_valid (counter_valid),
    .read_data  (counter_data)
  );

  logic        flash_command;
  logic [23:0] flash_addr;
  logic [8:0]  flash_length;
  logic        flash_busy;
  logic        flash_done;
  logic        flash_refused;
  logic        flash_refused_pulse;
  logic [7:0]  flash_status_byte;
  logic        flash_buffer_write;
  logic [31:0] flash_buffer_data;

  reg_flash #(
    .SHIPPED_OFFSET (SHIPPED_OFFSET),
    .DIVIDER        (SPI_DIVIDER)
  ) u_flash (
    .clk           (clk),
    .rst           (rst),
    .cmd_valid     (flash_command),
    .cmd_op        (flash_code),
    .cmd_addr      (flash_addr),
    .cmd_length    (flash_length),
    .busy          (flash_busy),
    .done          (flash_done),
    .refused       (flash_refused),
    .refused_pulse (flash_refused_pulse),
    .status_byte   (flash_status_byte),
    .host_write    (flash_buffer_write),
    .host_addr     (reg_header.addr[5:0]),
    .host_wdata    (reg_header.data),
    .host_rdata    (flash_buffer_data),
    .sck           (flash_sck),
    .cs_n          (flash_cs_n),
    .mosi          (flash_mosi),
    .miso          (flash_miso)
  );

  // =========================================================================
  // Registers
  // =========================================================================

  logic [31:0]              scratch;
  logic [1:0]               contents_lost;
  logic [1:0]               lost_seen;
  logic [2:0]               lost_settle;
  logic [3:0]               reset_hold;
  logic [PREFIX_ADDR_W-1:0] prefix_addr;
  logic [PREFIX_DATA_W-1:0] prefix_data;
  logic [15:0]              status_word;
  logic                     mdio_sync;

  sync_bit u_mdio_sync (.clk(clk), .rst(1'b0), .d(mdio_in), .q(mdio_sync));

  assign write_addr   = reg_header.addr;
  assign write_data   = reg_header.data;
  assign write_strobe = (rx_state == R_WRITE) && !write_hold;

  // The write port is driven from the staging registers, so a command or a
  // staging write waits until the previous prefix write has been taken.
  assign write_hold  = (at_prefix_command || at_prefix_staging) && pfx_wr_valid;
  assign pfx_wr_addr = prefix_addr;
  assign pfx_wr_data = prefix_data;

  assign flash_command      = write_strobe && at_flash_command;
  assign flash_buffer_write = write_strobe && in_flash_buffer;
  assign counter_clear      = write_strobe && at_counter_clear && write_data[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch       <= '0;
      table_loaded  <= '0;
      table_reloaded <= '0;
      contents_lost <= '0;
      lost_seen     <= '0;
      lost_settle   <= 3'd7;
      reset_request <= '0;
      reset_hold    <= '0;
      phy_reset     <= '0;
      led_user      <= 1'b0;
      mdc           <= 1'b0;
      mdio_out      <= 1'b1;
      mdio_oe       <= 1'b0;
      hold_bound_us <= 16'd200;
      vxlan_port    <= 16'd4789;
      underlay_ipv4 <= '0;
      underlay_ipv6 <= '0;
      port_mac      <= '0;
      nh_index      <= '0;
      nh_entry      <= '0;
      nh_write      <= 1'b0;
      nh_capture    <= 1'b0;
      pfx_wr_valid  <= 1'b0;
      prefix_addr   <= '0;
      prefix_data   <= '0;
      flash_addr    <= '0;
      flash_length  <= 9'd256;
    end else begin
      nh_write       <= 1'b0;
      nh_capture     <= 1'b0;
      table_reloaded <= 2'b00;

      // request pulses last 16 cycles so the reference-clock domain sees them
      if (reset_hold != '0) reset_hold <= reset_hold - 1'b1;
      else                  reset_request <= '0;

      if (pfx_wr_ready) pfx_wr_valid <= 1'b0;

      if (nh_capture) nh_entry <= nh_port_a_data;

      if (write_strobe) begin
        case (write_addr)
          A_SCRATCH:       scratch <= write_data;
          A_TABLE_LOADED: begin
            table_loaded   <= write_data[1:0];
            table_reloaded <= write_data[1:0];
            contents_lost <= contents_lost & ~write_data[1:0];
          end
          A_RESET_REQUEST: if (write_data[RESET_DOMAINS-1:0] != '0) begin
            reset_request <= write_data[RESET_DOMAINS-1:0];
            reset_hold    <= 4'd15;
          end
          A_BOARD_CONTROL: begin
            phy_reset <= write_data[3:0];
            led_user  <= write_data[4];
          end
          A_MDIO: begin
            mdc      <= write_data[0];
            mdio_out <= write_data[1];
            mdio_oe  <= write_data[2];
          end
          A_HOLD_BOUND:    hold_bound_us <= write_data[15:0];
          A_VXLAN_PORT:    vxlan_port    <= write_data[15:0];
          A_UNDERLAY_IPV4: underlay_ipv4 <= write_data;
          A_NH_INDEX:      nh_index      <= write_data[NEXTHOP_W-1:0];
          A_NH_ENTRY_HI:   nh_entry[49:32] <= write_data[17:0];
          A_NH_ENTRY_LO:   nh_entry[31:0]  <= write_data;
          A_NH_COMMAND: begin
            nh_write   <= write_data == 32'd1;
            nh_capture <= write_data == 32'd2;
          end
          A_PREFIX_ADDR:    prefix_addr  <= write_data[PREFIX_ADDR_W-1:0];
          A_PREFIX_COMMAND: if (write_data[0]) pfx_wr_valid <= 1'b1;
          A_FLASH_ADDR:     flash_addr   <= write_data[23:0];
          A_FLASH_LENGTH:   flash_length <= write_data[8:0];
          default: ;
        endcase

        for (int i = 0; i < 4; i++) begin
          if (write_addr == A_UNDERLAY_IPV6 + 16'(i))
            underlay_ipv6[127 - 32 * i -: 32] <= write_data;
          if (write_addr == A_PORT_MAC + 16'(2 * i))
            port_mac[i][47:32] <= write_data[15:0];
          if (write_addr == A_PORT_MAC + 16'(2 * i + 1))
            port_mac[i][31:0] <= write_data;
        end
        for (int i = 0; i < PREFIX_WORDS; i++) begin
          if (write_addr == A_PREFIX_DATA + 16'(i))
            for (int b = 0; b < 32; b++)
              if (32 * i + b < PREFIX_DATA_W) prefix_data[32 * i + b] <= write_data[b];
        end
      end

      // Loss of the SDRAM contents overrides the host. Only the rising edge
      // counts, because the lost status clears only after the channel has
      // seen table_loaded. The lost inputs read 1 for a few cycles after a
      // clk_core reset, so they are ignored until they have settled, and a
      // level still high then counts as a loss.
      if (lost_settle != '0) begin
        lost_settle <= lost_settle - 1'b1;
      end else begin
        lost_seen <= sdram_lost;
        for (int c = 0; c < 2; c++) begin
          if (sdram_lost[c] && !lost_seen[c]) begin
            table_loaded[c]  <= 1'b0;
            contents_lost[c] <= 1'b1;
          end
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Register read
  // -------------------------------------------------------------------------

  logic [31:0] plain_value;
  logic [31:0] plain_late;
  logic [31:0] page_value [5];
  logic [31:0] prefix_word [16];
  logic [3:0]  word;

  assign status_word = {board_status, 1'b0, contents_lost, table_loaded,
                        sdram_ready, link_up};
  assign word        = reg_header.addr[3:0];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      prefix_word[i] = '0;
      for (int b = 0; b < 32; b++)
        if (32 * i + b < PREFIX_DATA_W) prefix_word[i][b] = prefix_data[32 * i + b];
    end
  end

  // Each page of 16 addresses is one case on the low address bits, and the
  // pages are chosen by the high bits, so the multiplexer stays shallow for
  // the widest prefix data.
  always_comb begin
    page_value[0] = '0;
    case (word)
      A_ID[3:0]:            page_value[0] = ID_VALUE;
      A_SCRATCH[3:0]:       page_value[0] = scratch;
      A_STATUS[3:0]:        page_value[0] = {15'd0, flash_busy, status_word};
      A_TABLE_LOADED[3:0]:  page_value[0] = {28'd0, contents_lost, table_loaded};
      A_BOARD_CONTROL[3:0]: page_value[0] = {27'd0, led_user, phy_reset};
      A_MDIO[3:0]:          page_value[0] = {23'd0, mdio_sync, 5'd0, mdio_oe, mdio_out, mdc};
      A_HOLD_BOUND[3:0]:    page_value[0] = {16'd0, hold_bound_us};
      A_VXLAN_PORT[3:0]:    page_value[0] = {16'd0, vxlan_port};
      A_UNDERLAY_IPV4[3:0]: page_value[0] = underlay_ipv4;
      A_TABLE_SEQ[3:0]:     page_value[0] = {16'd0, table_seq};
      4'hC, 4'hD, 4'hE, 4'hF:
        page_value[0] = underlay_ipv6[127 - 32 * (int'(word) - 12) -: 32];
      default:              page_value[0] = '0;
    endcase

    page_value[1] = '0;
    if (!word[3])
      page_value[1] = word[0] ? port_mac[word[2:1]][31:0] : {16'd0, port_mac[word[2:1]][47:32]};

    page_value[2] = '0;
    case (word)
      A_NH_INDEX[3:0]:       page_value[2] = 32'(nh_index);
      A_NH_ENTRY_HI[3:0]:    page_value[2] = {14'd0, nh_entry[49:32]};
      A_NH_ENTRY_LO[3:0]:    page_value[2] = nh_entry[31:0];
      A_PREFIX_ADDR[3:0]:    page_value[2] = 32'(prefix_addr);
      A_PREFIX_COMMAND[3:0]: page_value[2] = {31'd0, pfx_wr_valid};
      default:               page_value[2] = '0;
    endcase

    page_value[3] = prefix_word[word];

    page_value[4] = '0;
    case (word)
      A_FLASH_ADDR[3:0]:   page_value[4] = {8'd0, flash_addr};
      A_FLASH_LENGTH[3:0]: page_value[4] = {23'd0, flash_length};
      A_FLASH_STATUS[3:0]: page_value[4] = {16'd0, flash_status_byte, 5'd0,
                                             flash_refused, flash_done, flash_busy};
      default:             page_value[4] = '0;
    endcase

    if (reg_header.addr[15:7] == '0 && reg_header.addr[6:4] <= 3'd4)
      plain_value = page_value[reg_header.addr[6:4]];
    else
      plain_value = '0;
  end

  // Registered once more to keep the read multiplexer in a cycle of its own.
  // A read is answered at least two cycles after its header is taken, so
  // the value includes every earlier write.
  always_ff @(posedge clk) plain_late <= plain_value;

  // Counters take up to one sweep. The flash buffer output is registered
  // once more, because the block RAM's clock-to-output delay leaves too
  // little of the cycle for the read multiplexer.
  assign counter_read = (rx_state == R_READ) && counter_in_range;

  logic       buffer_wait;
  logic [31:0] buffer_late;

  always_ff @(posedge clk) begin
    buffer_wait <= (rx_state == R_READ);
    buffer_late <= flash_buffer_data;
  end

  always_comb begin
    if (counter_in_range)     read_done = counter_valid;
    else if (in_flash_buffer) read_done = !buffer_wait;
    else                      read_done = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rx_state == R_READ_WAIT && read_done) begin
      if (counter_in_range)     read_value <= counter_data;
      else if (in_flash_buffer) read_value <= buffer_late;
      else                      read_value <= plain_late;
    end
  end

  // =========================================================================
  // Result RAM
  // =========================================================================
  // Each entry holds bit 12 of the number and the result of its last
  // application, indexed by bits 11:0. A nonzero result is the applied
  // mark. An entry whose bit 12 differs belongs to the number 4,096 below,
  // so it reads as unmarked and is overwritten when this number is
  // acknowledged. The slow path reads only while nothing is in flight and
  // acknowledgements are held off, and the fast path reads a number that is
  // not in flight, so no_rw_check drops bypass logic that is never used.

  logic        ack_pick;
  logic [12:0] ack_number;
  logic [3:0]  result_read;
  result_t     repeat_result;
  logic        repeat_reading;

  (* no_rw_check *)
  logic [3:0]  result_mem [4096];

  // zero at configuration, so no number starts marked
  initial result_mem = '{default: '0};

  assign ack_number   = ack_seq[ack_pick][12:0];
  assign entry_marked = result_read[2:0] != 3'd0 && result_read[3] == number[12];

  always_ff @(posedge clk) begin
    if (ack_taken) result_mem[ack_number[11:0]] <= {ack_number[12], ack_result[ack_pick]};
    result_read <= result_mem[number[11:0]];
    mark_late   <= entry_marked;
    if (rx_state == R_MARK_LATE) begin
      repeat_result <= result_t'(result_read[2:0]);
      repeat_mark   <= entry_marked;
    end
  end

  assign repeat_reading = (rx_state == R_MARK_READ || rx_state == R_MARK_LATE);

  // =========================================================================
  // Control transmit
  // =========================================================================

  logic        tx_free;
  logic        ack_last;
  logic        ack_open;
  logic        settling;
  logic        chan_host;
  logic        take_ack;
  logic        send_reply;
  logic        send_status;
  logic        send_repeat;
  logic        load_ack;
  logic        load_repeat;
  logic        status_due;
  logic [1:0]  lost_rise;
  logic [1:0]  loss_unreported;
  logic [15:0] status_sent;
  hdr_reg_t    reply_word;
  hdr_ack_t    ack_word;
  hdr_ack_t    repeat_word;
  logic [127:0] status_message;

  // A STATUS goes ahead of every acknowledgement, and a loss makes one due
  // from the cycle it is seen until it has been sent, so the STATUS that
  // reports a loss always leaves before an acknowledgement of result HOST.
  // While the link is down acknowledgements still flow, so the channels
  // never stall, but one of result HOST is dropped here rather than left in
  // the transmit register, where it could leave ahead of the STATUS at
  // link-up.
  assign lost_rise   = (lost_settle == '0) ? (sdram_lost & ~lost_seen) : 2'b00;
  assign settling    = (lost_settle != '0);
  assign status_due  = link_up && (status_word != status_sent || lost_rise != '0 ||
                                   loss_unreported != '0);
  assign tx_free     = !rst && (!ctl_tx_valid || ctl_tx_ready);
  assign ack_open    = tx_free && !send_reply && !status_due;
  assign ack_pick    = ack_valid[~ack_last] ? ~ack_last : ack_last;
  assign chan_host   = (ack_result[ack_pick] == RES_HOST);

  assign send_reply  = tx_free && rx_state == R_REPLY;
  assign send_status = tx_free && !send_reply && status_due && lost_rise == '0;
  assign send_repeat = ack_open && rx_state == R_MARKED && repeat_mark &&
                       !(repeat_result == RES_HOST && settling);
  assign take_ack    = ack_open && !send_repeat && !repeat_reading && ack_valid[ack_pick] &&
                       !(chan_host && settling);
  assign load_repeat = send_repeat && (link_up || repeat_result != RES_HOST);
  assign load_ack    = take_ack && (link_up || !chan_host);
  assign reply_sent  = send_reply;
  assign repeat_sent = send_repeat;
  assign ack_taken   = take_ack;
  assign ack_ready   = take_ack ? (ack_pick ? 2'b10 : 2'b01) : 2'b00;

  always_comb begin
    reply_word         = '0;
    reply_word.kind    = MSG_REG_DATA;
    reply_word.addr    = reg_header.addr;
    reply_word.data    = read_value;
    reply_word.tag     = reg_header.tag;
    ack_word           = '0;
    ack_word.kind      = MSG_UPDATE_ACK;
    ack_word.seq       = ack_seq[ack_pick];
    ack_word.result    = ack_result[ack_pick];
    repeat_word        = '0;
    repeat_word.kind   = MSG_UPDATE_ACK;
    repeat_word.seq    = number;
    repeat_word.result = repeat_result;
    status_message     = {MSG_STATUS, 16'd0, 16'd0, status_word, 72'd0};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_tx_valid    <= 1'b0;
      ctl_tx_data     <= '0;
      ack_last        <= 1'b1;
      status_sent     <= '0;
      loss_unreported <= '0;
    end else begin
      if (tx_free) ctl_tx_valid <= send_reply || send_status || load_repeat || load_ack;

      if (send_reply || send_status || load_repeat || load_ack) begin
        ctl_tx_data.last  <= 1'b1;
        ctl_tx_data.empty <= '0;
        ctl_tx_data.error <= 1'b0;
      end
      if (send_reply)       ctl_tx_data.data <= reply_word;
      else if (send_status) ctl_tx_data.data <= status_message;
      else if (load_repeat) ctl_tx_data.data <= repeat_word;
      else if (load_ack)    ctl_tx_data.data <= ack_word;

      if (take_ack) ack_last <= ack_pick;

      // One STATUS carries every change since the last one. The sent copy
      // forgets the link while it is down, so every link-up sends one.
      if (!link_up)         status_sent <= '0;
      else if (send_status) status_sent <= status_word;

      for (int c = 0; c < 2; c++) begin
        if (lost_rise[c])     loss_unreported[c] <= 1'b1;
        else if (send_status) loss_unreported[c] <= 1'b0;
      end
    end
  end

  // =========================================================================
  // Events
  // =========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else begin
      events[0] <= load_pending && !is_reply;
      events[1] <= load_pending && is_reply;
      events[2] <= malformed;
      events[3] <= flash_refused_pulse;
      events[4] <= gap_seen;
      events[5] <= repeat_seen;
    end
  end

endmodule
