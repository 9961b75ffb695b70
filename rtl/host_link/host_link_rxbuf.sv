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

  localparam int WORD_W = 144;

  typedef logic [PTR_W-1:0] ptr_t;

  // Region base plus the pointer modulo the region size, written out to
  // avoid an adder for the frame region (512 words from word 256).
  function automatic logic [RXBUF_ADDR_W-1:0] address(int cls, logic [8:0] ptr);
    case (cls)
      0:       return {2'b00, ptr[7:0]};
      1:       return {ptr[8], !ptr[8], ptr[7:0]};
      default: return {2'b11, ptr[7:0]};
    endcase
  endfunction

  // RAM word: data, last, empty, error, cell end
  function automatic logic [WORD_W-1:0] pack(logic [127:0] data, logic last, logic [3:0] empty,
                                            logic error, logic cell_end);
    return {9'd0, cell_end, error, empty, last, data};
  endfunction

  // returned totals of a header, by class
  function automatic logic [CLASSES-1:0][7:0] returned_of(logic [7:0] control, logic [7:0] frame,
                                                          logic [7:0] punt);
    logic [CLASSES-1:0][7:0] totals;
    totals[CLASS_CONTROL] = control;
    totals[CLASS_FRAME]   = frame;
    totals[CLASS_PUNT]    = punt;
    return totals;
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
  // Entry stage
  // =========================================================================
  // Entries that crossed before a retrain belong to the old credit epoch and
  // are dropped on entry. One still in this stage at the flush is undone by
  // the flush itself, which resets every pointer and total it could touch.

  // the class field travels as in_mask
  /* verilator lint_off UNUSEDSIGNAL */
  rx_entry_t          in;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               in_valid, accept;
  logic [CLASSES-1:0] in_mask;
  logic               entry_valid, cell_entry;

  // in_mask marks the class of a cell entry and is empty for an idle cell
  assign accept = entry_in_valid && enable && !flush;

  always_ff @(posedge clk) begin
    in <= entry;
    if (rst) begin
      in_valid <= 1'b0;
      in_mask  <= '0;
    end else begin
      in_valid <= accept;
      for (int c = 0; c < CLASSES; c++)
        in_mask[c] <= accept && (entry.has_word || entry.cell_end) && entry.cls == 2'(c);
    end
  end

  assign entry_valid = in_valid;
  assign cell_entry  = entry_valid && (in.has_word || in.cell_end);

  // =========================================================================
  // Writer
  // =========================================================================

  ptr_t [CLASSES-1:0]       write_ptr, commit_ptr, read_ptr;
  ptr_t [CLASSES-1:0]       write_plus, commit_plus;
  logic [CLASSES-1:0]       in_message, discarding, overflowed;
  logic [CLASSES-1:0][4:0]  message_cells;
  logic [CLASSES-1:0][7:0]  expected;
  logic [CLASSES-1:0]       room_one, room_two, wrote, wrote_next;

  ptr_t [CLASSES-1:0]       write_next, commit_next;
  logic [CLASSES-1:0]       in_message_next, discarding_next, overflowed_next;
  logic [CLASSES-1:0][4:0]  message_cells_next;
  logic [CLASSES-1:0][7:0]  expected_next;
  logic [CLASSES-1:0][7:0]  partner_next;
  logic [CLASSES-1:0][4:0]  return_cells, cells_q;
  logic [CLASSES-1:0][7:0]  return_lost, lost_q, return_q;
  logic [CLASSES-1:0]       return_one, one_q;
  logic                     crc_next, framing_next, lost_next, dropped_next;

  for (genvar c = 0; c < CLASSES; c++) begin : g_pointers
    assign write_plus[c]  = write_ptr[c] + 1'b1;
    assign commit_plus[c] = commit_ptr[c] + 1'b1;
  end

  // Every class works out its own next state, so no class state passes
  // through a multiplexer. Only the class of the entry can change.
  always_comb begin
    write_next         = write_ptr;
    commit_next        = commit_ptr;
    in_message_next    = in_message;
    discarding_next    = discarding;
    overflowed_next    = overflowed;
    message_cells_next = message_cells;
    expected_next      = expected;
    partner_next       = partner_returned;
    return_cells       = '0;
    return_lost        = '0;
    return_one         = '0;
    crc_next           = cell_entry && in.cell_end && !in.good;
    framing_next       = entry_valid && in.framing;
    lost_next          = 1'b0;
    dropped_next       = 1'b0;
    wrote_next         = '0;
    ram_waddr          = '0;
    ram_wdata          = pack(in.data, in.cell_end && in.last,
                              in.cell_end ? 4'(4'd0 - in.bytes[3:0]) : 4'd0,
                              in.cell_end && in.last && in.error, in.cell_end);

    if (cell_entry && in.cell_end && in.good)
      partner_next = returned_of(in.ret_control, in.ret_frame, in.ret_punt);

    for (int c = 0; c < CLASSES; c++) begin
      logic       restart, space, gap, broken;
      logic [4:0] cells_so_far;
      ptr_t       base_plus;

      // Room is judged from the pointers of the cycle before, less one word
      // if that cycle wrote the class. Reads and drops since then only free
      // words, and a partner within its credit never needs them that soon,
      // because a credit leaves only after the core has taken the word.
      restart = 1'b0;
      broken  = 1'b0;
      space   = wrote[c] ? room_two[c] : room_one[c];
      gap     = in.count != expected[c];

      // a new message ends any unfinished one
      if (in_mask[c] && in.cell_start) begin
        overflowed_next[c] = 1'b0;
        if (in.first) begin
          restart               = in_message[c];
          in_message_next[c]    = 1'b1;
          message_cells_next[c] = '0;
          discarding_next[c]    = 1'b0;
        end else begin
          discarding_next[c] = !in_message[c];
        end
      end

      // Credit returns leave as terms that are summed over the next two
      // cycles. A restart leaves the new message without cells, so the two
      // cell terms can be merged with OR.
      base_plus    = restart ? commit_plus[c] : write_plus[c];
      cells_so_far = message_cells_next[c];
      if (in_mask[c])
        ram_waddr |= address(c, restart ? commit_ptr[c][8:0] : write_ptr[c][8:0]);

      if (in_mask[c]) begin
        if (restart) begin
          write_next[c]   = commit_ptr[c];
          return_cells[c] = message_cells[c];
          dropped_next    = 1'b1;
        end

        // words before the last are written as they come
        if (!in.cell_end && in.has_word && !discarding_next[c]) begin
          if (space) begin
            wrote_next[c] = 1'b1;
            write_next[c] = base_plus;
          end else begin
            overflowed_next[c] = 1'b1;
          end
        end

        if (in.cell_end && !in.good) begin
          if (!discarding_next[c] && in_message_next[c]) begin
            write_next[c]      = commit_ptr[c];
            return_cells[c]    = return_cells[c] | cells_so_far;
            in_message_next[c] = 1'b0;
            dropped_next       = 1'b1;
          end
        end else if (in.cell_end) begin
          // cells missing from the count return their credit now
          expected_next[c] = in.count + 1'b1;
          lost_next        = gap;
          return_lost[c]   = in.count - expected[c];

          broken = overflowed_next[c] || !in.has_word || !space || (gap && !in.first) ||
                   (!in.last && in.bytes != 8'(CELL_BYTES_MAX)) ||
                   (!in.last && cells_so_far == 5'(MESSAGE_CELLS_MAX - 1));

          if (discarding_next[c]) begin
            return_one[c] = 1'b1;
          end else if (broken) begin
            write_next[c]      = commit_ptr[c];
            return_cells[c]    = return_cells[c] | cells_so_far;
            return_one[c]      = 1'b1;
            in_message_next[c] = 1'b0;
            dropped_next       = 1'b1;
          end else begin
            wrote_next[c]         = 1'b1;
            write_next[c]         = base_plus;
            message_cells_next[c] = cells_so_far + 1'b1;
            if (in.last) begin
              commit_next[c]        = base_plus;
              in_message_next[c]    = 1'b0;
              message_cells_next[c] = '0;
            end
          end
        end
      end
    end
  end

  assign ram_we = |wrote_next;

  // =========================================================================
  // Reader
  // =========================================================================

  localparam int SKID = 4;

  typedef struct packed {
    fword_t word;
    logic   cell_end;
    logic   epoch;
  } skid_t;

  skid_t                         skid_in;
  logic  [CLASSES-1:0][2:0]      skid_wp, skid_rp, reserved;
  logic  [CLASSES-1:0]           flush_pending, mid_message, issuable;
  ptr_t  [CLASSES-1:0]           flush_to;
  logic                          epoch;
  logic                          issue;
  logic  [CLASSES-1:0]           issue_mask, inflight_mask;
  logic                          issue_epoch, inflight_epoch;
  logic  [RXBUF_ADDR_W-1:0]      issue_address;
  logic  [1:0]                   last_read;
  logic                          pick;
  logic  [1:0]                   pick_class;
  logic  [CLASSES-1:0]           pick_mask;
  logic  [RXBUF_ADDR_W-1:0]      pick_address;
  logic  [CLASSES-1:0]           available, pending_q, pending_two_q, picked_q, skipped_q;

  // Committed words are judged from the pointers of the cycle before. Commits
  // only add words, a pick of that cycle takes one, and a skip makes the
  // class wait a cycle.
  for (genvar c = 0; c < CLASSES; c++) begin : g_available
    assign available[c] = !skipped_q[c] && (picked_q[c] ? pending_two_q[c] : pending_q[c]);
  end
  logic  [CLASSES-1:0]           taken;

  assign skid_in = '{word: '{data:  ram_rdata[127:0], last: ram_rdata[128], empty: ram_rdata[132:129],
                             error: ram_rdata[133]},
                     cell_end: ram_rdata[134], epoch: inflight_epoch};

  // Each output queue is a LUT RAM, since a register file with its read
  // multiplexer cost about 1,200 LUTs. A queue's words, with the reads of
  // the class in flight, are counted in reserved.
  for (genvar c = 0; c < CLASSES; c++) begin : g_reader
    skid_t      queue [SKID];
    skid_t      head;

    always_ff @(posedge clk)
      if (inflight_mask[c]) queue[skid_wp[c][1:0]] <= skid_in;

    assign head = queue[skid_rp[c][1:0]];
    assign issuable[c] = available[c] && reserved[c] < 3'(SKID) &&
                         !(flush_pending[c] && (issue_mask[c] || inflight_mask[c] || !mid_message[c]));

    assign out_valid[c] = skid_wp[c] != skid_rp[c];
    assign out_word[c]  = head.word;
    assign taken[c]     = out_valid[c] && out_ready[c] && head.cell_end && head.epoch == epoch;
  end

  // The choice is registered and the RAM read follows a cycle later, so up
  // to two reads are in flight before a word reaches its queue.
  always_comb begin
    logic [1:0] order [CLASSES];
    case (last_read)
      2'd0:    order = '{2'd1, 2'd2, 2'd0};
      2'd1:    order = '{2'd2, 2'd0, 2'd1};
      default: order = '{2'd0, 2'd1, 2'd2};
    endcase
    pick       = 1'b0;
    pick_class = '0;
    for (int step = 0; step < CLASSES; step++)
      if (!pick && issuable[order[step]]) begin
        pick       = 1'b1;
        pick_class = order[step];
      end
  end

  always_comb begin
    pick_mask    = '0;
    pick_address = '0;
    for (int c = 0; c < CLASSES; c++) begin
      pick_mask[c] = pick && pick_class == 2'(c);
      if (pick_mask[c]) pick_address |= address(c, read_ptr[c][8:0]);
    end
  end

  assign ram_re    = issue;
  assign ram_raddr = issue_address;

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
      cells_q          <= '0;
      lost_q           <= '0;
      one_q            <= '0;
      return_q         <= '0;
      room_one         <= '1;
      room_two         <= '1;
      wrote            <= '0;
      skid_wp          <= '0;
      skid_rp          <= '0;
      flush_pending    <= '0;
      flush_to         <= '0;
      mid_message      <= '0;
      epoch            <= 1'b0;
      pending_q        <= '0;
      pending_two_q    <= '0;
      picked_q         <= '0;
      skipped_q        <= '0;
      issue            <= 1'b0;
      issue_mask       <= '0;
      inflight_mask    <= '0;
      reserved         <= '0;
      issue_epoch      <= 1'b0;
      issue_address    <= '0;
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
      for (int c = 0; c < CLASSES; c++) begin
        pending_q[c]     <= read_ptr[c] != commit_ptr[c];
        pending_two_q[c] <= read_ptr[c] != commit_ptr[c] && read_ptr[c] + 1'b1 != commit_ptr[c];
        picked_q[c]      <= pick && pick_class == 2'(c);
        skipped_q[c]     <= 1'b0;
      end
      issue          <= pick;
      issue_mask     <= pick_mask;
      inflight_mask  <= issue_mask;
      issue_address  <= pick_address;
      // the rest of a message cut by a retrain still belongs to the old epoch
      issue_epoch    <= flush_pending[pick_class] ? !epoch : epoch;
      inflight_epoch <= issue_epoch;
      if (pick) last_read <= pick_class;
      for (int c = 0; c < CLASSES; c++) begin
        if (pick_mask[c]) read_ptr[c] <= read_ptr[c] + 1'b1;
        reserved[c] <= reserved[c] + 3'(pick_mask[c]) - 3'(out_valid[c] && out_ready[c]);
      end

      for (int c = 0; c < CLASSES; c++)
        if (inflight_mask[c]) begin
          skid_wp[c]     <= skid_wp[c] + 1'b1;
          mid_message[c] <= !ram_rdata[128];
        end

      for (int c = 0; c < CLASSES; c++) begin
        if (out_valid[c] && out_ready[c]) skid_rp[c] <= skid_rp[c] + 1'b1;
        returned[c] <= returned[c] + return_q[c] + 8'(taken[c]);

        // skip what was committed before the link went down
        if (flush_pending[c] && !mid_message[c] && !inflight_mask[c] && !issue_mask[c]) begin
          read_ptr[c]      <= flush_to[c];
          skipped_q[c]     <= 1'b1;
          flush_pending[c] <= 1'b0;
        end
      end

      // writes
      cells_q       <= return_cells;
      lost_q        <= return_lost;
      one_q         <= return_one;
      for (int c = 0; c < CLASSES; c++)
        return_q[c] <= 8'(cells_q[c]) + lost_q[c] + 8'(one_q[c]);
      for (int c = 0; c < CLASSES; c++) begin
        room_one[c] <= (write_ptr[c] - read_ptr[c]) < ptr_t'(region_size(c));
        room_two[c] <= (write_ptr[c] - read_ptr[c]) < ptr_t'(region_size(c) - 1);
      end
      wrote         <= wrote_next;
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
        cells_q          <= '0;
        lost_q           <= '0;
        one_q            <= '0;
        return_q         <= '0;
        flush_pending    <= '1;
        flush_to         <= commit_ptr;
      end
    end
  end

endmodule
