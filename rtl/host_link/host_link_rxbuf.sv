// ---------------------------------------------------------------------------
// host_link_rxbuf.sv : receive buffer, reassembly and credit returns
// ---------------------------------------------------------------------------
module host_link_rxbuf
  import vnet_pkg::*;
  import host_link_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      flush,
  input  logic                      enable,

  input  rx_entry_t                 entry,
  input  logic                      entry_in_valid,

  output logic   [CLASSES-1:0]      out_valid,
  input  logic   [CLASSES-1:0]      out_ready,
  output fword_t [CLASSES-1:0]      out_word,

  output logic   [CLASSES-1:0][7:0] partner_returned,
  output logic   [CLASSES-1:0][7:0] returned,

  output logic                      ev_crc,
  output logic                      ev_framing,
  output logic                      ev_lost,
  output logic                      ev_dropped
);

  localparam int PTR_W  = 11;

  // entries that crossed before a retrain belong to the old credit epoch
  logic entry_valid, cell_entry;
  assign entry_valid = entry_in_valid && enable && !flush;
  assign cell_entry  = entry_valid && (entry.has_word || entry.cell_end);
  localparam int WORD_W = 144;

  typedef logic [PTR_W-1:0] ptr_t;

  function automatic logic [RXBUF_ADDR_W-1:0] address(int cls, logic [RXBUF_ADDR_W-1:0] ptr);
    return RXBUF_ADDR_W'(region_base(cls)) + (ptr & RXBUF_ADDR_W'(region_size(cls) - 1));
  endfunction

  // RAM word: data, last, empty, error, cell end
  function automatic logic [WORD_W-1:0] pack(logic [127:0] data, logic last, logic [3:0] empty,
                                            logic error, logic cell_end);
    return {9'd0, cell_end, error, empty, last, data};
  endfunction

  // =========================================================================
  // Receive buffer RAM (8 DP16KD)
  // =========================================================================

  logic                    ram_we, ram_re;
  logic [RXBUF_ADDR_W-1:0] ram_waddr, ram_raddr;
  logic [WORD_W-1:0]       ram_wdata;
  // the top nine bits are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_W-1:0]       ram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  sdp_ram #(.WIDTH(WORD_W), .DEPTH(RXBUF_WORDS)) u_ram (
    .wr_clk(clk), .wr_en(ram_we), .wr_addr(ram_waddr), .wr_data(ram_wdata),
    .rd_clk(clk), .rd_en(ram_re), .rd_addr(ram_raddr), .rd_data(ram_rdata));

  // =========================================================================
  // Writer
  // =========================================================================

  ptr_t [CLASSES-1:0]       write_ptr, commit_ptr, read_ptr;
  logic [CLASSES-1:0]       in_message, discarding, overflowed;
  logic [CLASSES-1:0][4:0]  message_cells;
  logic [CLASSES-1:0][7:0]  expected;

  ptr_t [CLASSES-1:0]       write_next, commit_next;
  logic [CLASSES-1:0]       in_message_next, discarding_next, overflowed_next;
  logic [CLASSES-1:0][4:0]  message_cells_next;
  logic [CLASSES-1:0][7:0]  expected_next;
  logic [CLASSES-1:0][7:0]  partner_next;
  logic [CLASSES-1:0][7:0]  return_now;
  logic                     crc_next, framing_next, lost_next, dropped_next;
  logic [1:0]               cls;
  logic                     space, broken;
  logic [7:0]               lost;

  always_comb begin
    cls                  = entry.cls;
    space              = 1'b0;
    broken             = 1'b0;
    lost               = '0;
    write_next         = write_ptr;
    commit_next        = commit_ptr;
    in_message_next    = in_message;
    discarding_next    = discarding;
    overflowed_next    = overflowed;
    message_cells_next = message_cells;
    expected_next      = expected;
    partner_next       = partner_returned;
    return_now         = '0;
    crc_next           = 1'b0;
    framing_next       = 1'b0;
    lost_next          = 1'b0;
    dropped_next       = 1'b0;
    ram_we             = 1'b0;
    ram_waddr          = '0;
    ram_wdata          = '0;

    framing_next = entry_valid && entry.framing;

    if (cell_entry && entry.cls == CLASS_IDLE) begin
      if (entry.cell_end && entry.good)
        partner_next = {entry.ret_control, entry.ret_frame, entry.ret_punt};
      else if (entry.cell_end)
        crc_next = 1'b1;
    end else if (cell_entry) begin
      // a new message ends any unfinished one
      if (entry.cell_start) begin
        overflowed_next[cls] = 1'b0;
        if (entry.first) begin
          if (in_message[cls]) begin
            write_next[cls]   = commit_ptr[cls];
            return_now[cls]   = 8'(message_cells[cls]);
            dropped_next    = 1'b1;
          end
          in_message_next[cls]    = 1'b1;
          message_cells_next[cls] = '0;
          discarding_next[cls]    = 1'b0;
        end else begin
          discarding_next[cls] = !in_message[cls];
        end
      end

      space = (write_next[cls] - read_ptr[cls]) < ptr_t'(region_size(int'(cls)));

      // words before the last are written as they come
      if (!entry.cell_end && entry.has_word && !discarding_next[cls]) begin
        if (space) begin
          ram_we        = 1'b1;
          ram_waddr     = address(int'(cls), write_next[cls][RXBUF_ADDR_W-1:0]);
          ram_wdata     = pack(entry.data, 1'b0, 4'd0, 1'b0, 1'b0);
          write_next[cls] = write_next[cls] + 1'b1;
        end else begin
          overflowed_next[cls] = 1'b1;
        end
      end

      if (entry.cell_end && !entry.good) begin
        crc_next = 1'b1;
        if (!discarding_next[cls] && in_message_next[cls]) begin
          write_next[cls]      = commit_ptr[cls];
          return_now[cls]      = return_now[cls] + 8'(message_cells_next[cls]);
          in_message_next[cls] = 1'b0;
          dropped_next       = 1'b1;
        end
      end else if (entry.cell_end) begin
        partner_next = {entry.ret_control, entry.ret_frame, entry.ret_punt};

        // cells missing from the count return their credit now
        lost             = entry.count - expected[cls];
        expected_next[cls] = entry.count + 1'b1;
        if (lost != 8'd0) lost_next = 1'b1;
        return_now[cls] = return_now[cls] + lost;

        broken = overflowed_next[cls] || !entry.has_word || !space ||
                 (lost != 8'd0 && !entry.first) ||
                 (!entry.last && entry.bytes != 8'(CELL_BYTES_MAX)) ||
                 (!entry.last && message_cells_next[cls] == 5'(MESSAGE_CELLS_MAX - 1));

        if (discarding_next[cls]) begin
          return_now[cls] = return_now[cls] + 8'd1;
        end else if (broken) begin
          write_next[cls]      = commit_ptr[cls];
          return_now[cls]      = return_now[cls] + 8'(message_cells_next[cls]) + 8'd1;
          in_message_next[cls] = 1'b0;
          dropped_next       = 1'b1;
        end else begin
          ram_we                = 1'b1;
          ram_waddr             = address(int'(cls), write_next[cls][RXBUF_ADDR_W-1:0]);
          ram_wdata             = pack(entry.data, entry.last, 4'(4'd0 - entry.bytes[3:0]),
                                       entry.last && entry.error, 1'b1);
          write_next[cls]         = write_next[cls] + 1'b1;
          message_cells_next[cls] = message_cells_next[cls] + 1'b1;
          if (entry.last) begin
            commit_next[cls]        = write_next[cls];
            in_message_next[cls]    = 1'b0;
            message_cells_next[cls] = '0;
          end
        end
      end
    end
  end

  // =========================================================================
  // Reader
  // =========================================================================

  localparam int SKID = 4;

  typedef struct packed {
    fword_t word;
    logic   cell_end;
    logic   epoch;
  } skid_t;

  skid_t [CLASSES-1:0][SKID-1:0] skid;
  logic  [CLASSES-1:0][2:0]      skid_wp, skid_rp;
  logic  [CLASSES-1:0]           flush_pending, mid_message, issuable;
  ptr_t  [CLASSES-1:0]           flush_to;
  logic                          epoch;
  logic                          inflight;
  logic  [1:0]                   inflight_class;
  logic                          inflight_epoch;
  logic  [1:0]                   last_read;
  logic  [1:0]                   read_class;
  logic  [CLASSES-1:0]           taken;

  for (genvar c = 0; c < CLASSES; c++) begin : g_reader
    logic [2:0] held;
    logic       busy;
    assign held = skid_wp[c] - skid_rp[c] + 3'(inflight && inflight_class == 2'(c));
    assign busy = inflight && inflight_class == 2'(c);
    assign issuable[c] = read_ptr[c] != commit_ptr[c] && held < 3'(SKID) &&
                         !(flush_pending[c] && (busy || !mid_message[c]));

    assign out_valid[c] = skid_wp[c] != skid_rp[c];
    assign out_word[c]  = skid[c][skid_rp[c][1:0]].word;
    assign taken[c]     = out_valid[c] && out_ready[c] &&
                          skid[c][skid_rp[c][1:0]].cell_end &&
                          skid[c][skid_rp[c][1:0]].epoch == epoch;
  end

  always_comb begin
    ram_re     = 1'b0;
    read_class = '0;
    for (int step = 1; step <= CLASSES; step++) begin
      logic [1:0] candidate;
      candidate = 2'((int'(last_read) + step) % CLASSES);
      if (!ram_re && issuable[candidate]) begin
        ram_re     = 1'b1;
        read_class = candidate;
      end
    end
    ram_raddr = address(int'(read_class), read_ptr[read_class][RXBUF_ADDR_W-1:0]);
  end

  // =========================================================================
  // State
  // =========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr        <= '0;
      commit_ptr       <= '0;
      read_ptr         <= '0;
      in_message       <= '0;
      discarding       <= '0;
      overflowed       <= '0;
      message_cells    <= '0;
      expected         <= '0;
      partner_returned <= '0;
      returned         <= '0;
      skid_wp          <= '0;
      skid_rp          <= '0;
      flush_pending    <= '0;
      flush_to         <= '0;
      mid_message      <= '0;
      epoch            <= 1'b0;
      inflight         <= 1'b0;
      inflight_class   <= '0;
      inflight_epoch   <= 1'b0;
      last_read        <= '0;
      ev_crc           <= 1'b0;
      ev_framing       <= 1'b0;
      ev_lost          <= 1'b0;
      ev_dropped       <= 1'b0;
    end else begin
      ev_crc     <= crc_next;
      ev_framing <= framing_next;
      ev_lost    <= lost_next;
      ev_dropped <= dropped_next;

      // reads
      inflight       <= ram_re;
      inflight_class <= read_class;
      // the rest of a message cut by a retrain still belongs to the old epoch
      inflight_epoch <= flush_pending[read_class] ? !epoch : epoch;
      if (ram_re) begin
        read_ptr[read_class] <= read_ptr[read_class] + 1'b1;
        last_read            <= read_class;
      end

      if (inflight) begin
        skid[inflight_class][skid_wp[inflight_class][1:0]] <=
          '{word: '{data:  ram_rdata[127:0], last: ram_rdata[128], empty: ram_rdata[132:129],
                    error: ram_rdata[133]},
            cell_end: ram_rdata[134], epoch: inflight_epoch};
        skid_wp[inflight_class]     <= skid_wp[inflight_class] + 1'b1;
        mid_message[inflight_class] <= !ram_rdata[128];
      end

      for (int c = 0; c < CLASSES; c++) begin
        if (out_valid[c] && out_ready[c]) skid_rp[c] <= skid_rp[c] + 1'b1;
        returned[c] <= returned[c] + return_now[c] + 8'(taken[c]);

        // skip what was committed before the link went down
        if (flush_pending[c] && !mid_message[c] && !(inflight && inflight_class == 2'(c))) begin
          read_ptr[c]      <= flush_to[c];
          flush_pending[c] <= 1'b0;
        end
      end

      // writes
      write_ptr     <= write_next;
      commit_ptr    <= commit_next;
      in_message    <= in_message_next;
      discarding    <= discarding_next;
      overflowed    <= overflowed_next;
      message_cells <= message_cells_next;
      expected      <= expected_next;
      partner_returned <= partner_next;

      // new credit epoch
      if (flush) begin
        epoch            <= !epoch;
        write_ptr        <= commit_ptr;
        commit_ptr       <= commit_ptr;
        in_message       <= '0;
        discarding       <= '0;
        overflowed       <= '0;
        message_cells    <= '0;
        expected         <= '0;
        partner_returned <= '0;
        returned         <= '0;
        flush_pending    <= '1;
        flush_to         <= commit_ptr;
      end
    end
  end

endmodule
