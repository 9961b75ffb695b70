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
  output chan_req_t                  upd_req,
  output bucket_t                    upd_bucket,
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
  output logic [3:0]                 events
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

  typedef enum logic [3:0] {
    R_HEADER,
    R_PAYLOAD,
    R_DRAIN,
    R_HASH,
    R_BUCKET,
    R_DISPATCH,
    R_WRITE,
    R_READ,
    R_READ_WAIT,
    R_REPLY
  } rx_state_t;

  rx_state_t         rx_state;
  logic [127:0]      header;
  logic [3:0]        expected;
  logic [3:0]        received;
  logic [383:0]      entry_block;
  logic [BUCKET_W-1:0] image;
  logic [31:0]       hash;
  logic [BUCKET_IDX_W-1:0] bucket;
  logic              channel;
  logic              malformed;
  logic              dispatched;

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

  assign ctl_rx_ready = !rst && (rx_state == R_HEADER || rx_state == R_PAYLOAD ||
                                 rx_state == R_DRAIN);
  assign rx_take      = ctl_rx_valid && ctl_rx_ready;

  // header checks
  logic       header_ok;
  logic [3:0] header_words;

  always_comb begin
    header_ok    = 1'b0;
    header_words = 4'd0;
    case (msg_type_t'(ctl_rx_data.data[127:120]))
      MSG_UPDATE: begin
        header_words = 4'd3;
        header_ok    = !ctl_rx_data.last && rx_update.length == 16'd48 &&
                       (rx_update.op == OP_INSERT || rx_update.op == OP_DELETE ||
                        rx_update.op == OP_SET_OVF || rx_update.op == OP_CLEAR_OVF);
      end
      MSG_REPLY: begin
        header_words = rx_reply.flags.fill_line ? 4'd13 : 4'd3;
        header_ok    = !ctl_rx_data.last &&
                       rx_reply.length == (rx_reply.flags.fill_line ? 16'd208 : 16'd48);
      end
      MSG_REG_WRITE, MSG_REG_READ: begin
        header_ok = ctl_rx_data.last && !ctl_rx_data.error && rx_reg.length == 16'd0;
      end
      default: header_ok = 1'b0;
    endcase
  end

  // register access stage
  logic        write_strobe;
  logic        read_done;
  logic [31:0] read_value;
  logic        reply_sent;
  logic        write_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_state   <= R_HEADER;
      malformed  <= 1'b0;
      dispatched <= 1'b0;
      received   <= '0;
      expected   <= '0;
      channel    <= 1'b0;
    end else begin
      malformed  <= 1'b0;
      dispatched <= 1'b0;

      case (rx_state)
        R_HEADER: if (rx_take) begin
          header   <= ctl_rx_data.data;
          expected <= header_words;
          received <= '0;
          if (!header_ok) begin
            malformed <= 1'b1;
            rx_state  <= ctl_rx_data.last ? R_HEADER : R_DRAIN;
          end else if (msg_type_t'(ctl_rx_data.data[127:120]) == MSG_REG_WRITE) begin
            rx_state <= R_WRITE;
          end else if (msg_type_t'(ctl_rx_data.data[127:120]) == MSG_REG_READ) begin
            rx_state <= R_READ;
          end else begin
            rx_state <= R_PAYLOAD;
          end
        end

        // entry block, then the bucket image of a fill_line reply
        R_PAYLOAD: if (rx_take) begin
          if (received < 4'd3) entry_block <= {entry_block[255:0], ctl_rx_data.data};
          else                 image       <= {image[BUCKET_W-129:0], ctl_rx_data.data};
          received <= received + 1'b1;
          if (ctl_rx_data.last) begin
            if (received + 1'b1 == expected && !ctl_rx_data.error &&
                ctl_rx_data.empty == '0) begin
              rx_state <= R_HASH;
            end else begin
              malformed <= 1'b1;
              rx_state  <= R_HEADER;
            end
          end else if (received + 1'b1 == expected) begin
            malformed <= 1'b1;
            rx_state  <= R_DRAIN;
          end
        end

        R_DRAIN: if (rx_take && ctl_rx_data.last) rx_state <= R_HEADER;

        // channel and bucket of the key
        R_HASH: begin
          hash     <= h3(key_t'(entry_block[383:224]));
          rx_state <= R_BUCKET;
        end

        R_BUCKET: begin
          bucket   <= bucket_of(hash);
          channel  <= hash[0];
          rx_state <= R_DISPATCH;
        end

        R_DISPATCH: if (upd_ready[channel]) begin
          dispatched <= 1'b1;
          rx_state   <= R_HEADER;
        end

        R_WRITE: if (!write_hold) rx_state <= R_HEADER;

        R_READ: rx_state <= R_READ_WAIT;

        R_READ_WAIT: if (read_done) rx_state <= R_REPLY;

        R_REPLY: if (reply_sent) rx_state <= R_HEADER;

        default: rx_state <= R_HEADER;
      endcase
    end
  end

  // =========================================================================
  // Channel update request
  // =========================================================================

  logic is_reply;
  assign is_reply = (header_kind == MSG_REPLY);

  assign upd_valid = (rx_state == R_DISPATCH) ? (channel ? 2'b10 : 2'b01) : 2'b00;

  always_comb begin
    upd_req            = '0;
    upd_req.op         = is_reply ? OP_REFILL : update_header.op;
    upd_req.key        = key_t'(entry_block[383:224]);
    upd_req.bucket     = bucket;
    upd_req.value      = entry_block[223:96];
    upd_req.meta       = meta_t'(entry_block[95:64]);
    upd_req.ingress    = INGRESS_HOST;
    upd_req.update_seq = is_reply ? 16'd0 : update_header.seq;
    if (is_reply) begin
      upd_req.entry = reply_header.entry;
      upd_req.gen   = reply_header.gen;
      upd_req.reply = reply_header.flags;
    end
  end

  assign upd_bucket = bucket_t'(image);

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
  logic [15:0] counter_offset;
  logic        counter_in_range;

  assign counter_offset   = reg_header.addr - A_COUNTER;
  assign counter_in_range = reg_header.addr >= A_COUNTER &&
                            counter_offset < 16'(EVENT_COUNT);

  reg_counters #(.COUNT(EVENT_COUNT)) u_counters (
    .clk        (clk),
    .rst        (rst),
    .events     (count_events),
    .clear      (counter_clear),
    .read_req   (counter_read),
    .read_index (COUNTER_INDEX_W'(counter_offset)),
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
    .cmd_op        (reg_header.data[1:0]),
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

  logic        in_flash_buffer;
  logic [15:0] write_addr;
  logic [31:0] write_data;

  assign write_addr      = reg_header.addr;
  assign write_data      = reg_header.data;
  assign write_strobe    = (rx_state == R_WRITE) && !write_hold;
  assign in_flash_buffer = reg_header.addr >= A_FLASH_BUFFER &&
                           reg_header.addr < A_FLASH_BUFFER + 16'd64;

  // a prefix write waits until the previous one is taken
  assign write_hold = (write_addr == A_PREFIX_COMMAND) && pfx_wr_valid;

  assign flash_command      = write_strobe && write_addr == A_FLASH_COMMAND;
  assign flash_buffer_write = write_strobe && in_flash_buffer;
  assign counter_clear      = write_strobe && write_addr == A_COUNTER_CLEAR && write_data[0];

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
      pfx_wr_addr   <= '0;
      pfx_wr_data   <= '0;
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
            nh_write   <= write_data[1:0] == 2'd1;
            nh_capture <= write_data[1:0] == 2'd2;
          end
          A_PREFIX_ADDR:    prefix_addr  <= write_data[PREFIX_ADDR_W-1:0];
          A_PREFIX_COMMAND: if (write_data[0]) begin
            pfx_wr_valid <= 1'b1;
            pfx_wr_addr  <= prefix_addr;
            pfx_wr_data  <= prefix_data;
          end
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

  assign status_word = {board_status, 1'b0, contents_lost, table_loaded,
                        sdram_ready, link_up};

  always_comb begin
    plain_value = '0;
    case (reg_header.addr)
      A_ID:             plain_value = ID_VALUE;
      A_SCRATCH:        plain_value = scratch;
      A_STATUS:         plain_value = {15'd0, flash_busy, status_word};
      A_TABLE_LOADED:   plain_value = {28'd0, contents_lost, table_loaded};
      A_BOARD_CONTROL:  plain_value = {27'd0, led_user, phy_reset};
      A_MDIO:           plain_value = {23'd0, mdio_sync, 5'd0, mdio_oe, mdio_out, mdc};
      A_HOLD_BOUND:     plain_value = {16'd0, hold_bound_us};
      A_VXLAN_PORT:     plain_value = {16'd0, vxlan_port};
      A_UNDERLAY_IPV4:  plain_value = underlay_ipv4;
      A_NH_INDEX:       plain_value = 32'(nh_index);
      A_NH_ENTRY_HI:    plain_value = {14'd0, nh_entry[49:32]};
      A_NH_ENTRY_LO:    plain_value = nh_entry[31:0];
      A_PREFIX_ADDR:    plain_value = 32'(prefix_addr);
      A_PREFIX_COMMAND: plain_value = {31'd0, pfx_wr_valid};
      A_FLASH_ADDR:     plain_value = {8'd0, flash_addr};
      A_FLASH_LENGTH:   plain_value = {23'd0, flash_length};
      A_FLASH_STATUS:   plain_value = {16'd0, flash_status_byte, 5'd0,
                                       flash_refused, flash_done, flash_busy};
      default:          plain_value = '0;
    endcase
    for (int i = 0; i < 4; i++) begin
      if (reg_header.addr == A_UNDERLAY_IPV6 + 16'(i))
        plain_value = underlay_ipv6[127 - 32 * i -: 32];
      if (reg_header.addr == A_PORT_MAC + 16'(2 * i))
        plain_value = {16'd0, port_mac[i][47:32]};
      if (reg_header.addr == A_PORT_MAC + 16'(2 * i + 1))
        plain_value = port_mac[i][31:0];
    end
    for (int i = 0; i < PREFIX_WORDS; i++) begin
      if (reg_header.addr == A_PREFIX_DATA + 16'(i))
        for (int b = 0; b < 32; b++)
          if (32 * i + b < PREFIX_DATA_W) plain_value[b] = prefix_data[32 * i + b];
    end
  end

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
      else                      read_value <= plain_value;
    end
  end

  // =========================================================================
  // Control transmit
  // =========================================================================

  logic        tx_free;
  logic        ack_pick;
  logic        ack_last;
  logic        send_reply;
  logic        send_ack;
  logic        send_status;
  logic        status_due;
  logic [1:0]  lost_rise;
  logic [15:0] status_sent;
  hdr_reg_t    reply_word;
  hdr_ack_t    ack_word;
  logic [127:0] status_message;

  // A STATUS goes ahead of acknowledgements, so a table loss is reported
  // before any update acknowledged as HOST. While the link is down the
  // acknowledgements still flow, so the channels never stall.
  assign lost_rise   = (lost_settle == '0) ? (sdram_lost & ~lost_seen) : 2'b00;
  assign status_due  = link_up && (status_word != status_sent || lost_rise != '0);
  assign tx_free     = !rst && (!ctl_tx_valid || ctl_tx_ready);
  assign ack_pick    = ack_valid[~ack_last] ? ~ack_last : ack_last;
  assign send_reply  = tx_free && rx_state == R_REPLY;
  assign send_status = tx_free && !send_reply && status_due && lost_rise == '0;
  assign send_ack    = tx_free && !send_reply && !status_due && ack_valid[ack_pick];
  assign reply_sent  = send_reply;
  assign ack_ready   = send_ack ? (ack_pick ? 2'b10 : 2'b01) : 2'b00;

  always_comb begin
    reply_word        = '0;
    reply_word.kind   = MSG_REG_DATA;
    reply_word.addr   = reg_header.addr;
    reply_word.data   = read_value;
    reply_word.tag    = reg_header.tag;
    ack_word          = '0;
    ack_word.kind     = MSG_UPDATE_ACK;
    ack_word.seq      = ack_seq[ack_pick];
    ack_word.result   = ack_result[ack_pick];
    status_message    = {MSG_STATUS, 16'd0, 16'd0, status_word, 72'd0};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_tx_valid   <= 1'b0;
      ctl_tx_data    <= '0;
      ack_last       <= 1'b1;
      status_sent    <= '0;
    end else begin
      if (tx_free) ctl_tx_valid <= send_reply || send_ack || send_status;

      if (send_reply || send_ack || send_status) begin
        ctl_tx_data.last  <= 1'b1;
        ctl_tx_data.empty <= '0;
        ctl_tx_data.error <= 1'b0;
      end
      if (send_reply)       ctl_tx_data.data <= reply_word;
      else if (send_ack)    ctl_tx_data.data <= ack_word;
      else if (send_status) ctl_tx_data.data <= status_message;

      if (send_ack) ack_last <= ack_pick;

      // One STATUS carries every change since the last one. The sent copy
      // forgets the link while it is down, so every link-up sends one.
      if (!link_up)         status_sent <= '0;
      else if (send_status) status_sent <= status_word;
    end
  end

  // =========================================================================
  // Events
  // =========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else begin
      events[0] <= dispatched && !is_reply;
      events[1] <= dispatched && is_reply;
      events[2] <= malformed;
      events[3] <= flash_refused_pulse;
    end
  end

endmodule
