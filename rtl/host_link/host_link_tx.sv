// ---------------------------------------------------------------------------
// host_link_tx.sv : transmit training blocks, cells and idle fill
// ---------------------------------------------------------------------------
module host_link_tx
  import vnet_pkg::*;
  import host_link_pkg::*;
#(
  parameter int READY_BLOCKS = 8
) (
  input  logic              clk,
  input  logic              rst,

  input  tx_word_t          word,
  input  logic              word_valid,
  output logic              word_ready,

  input  logic [23:0]       returned,
  input  logic              returned_valid,

  input  logic              rx_aligned,
  input  logic              partner_ready,

  output logic [BEAT_W-1:0] beat,
  output logic              cells
);

  // =========================================================================
  // Cell buffer
  // =========================================================================
  // Cells are started only when whole, because a cell cannot pause once its
  // header has gone out.

  localparam int BUF_DEPTH = 16;

  tx_word_t   buffer [BUF_DEPTH];
  logic [4:0] write_ptr, read_ptr;
  logic [4:0] whole_cells;
  logic       buffer_full;
  logic       take;
  logic       pop;
  logic       start_cell;
  // the cell markers of the head word are not needed once it is buffered
  /* verilator lint_off UNUSEDSIGNAL */
  tx_word_t   head;
  /* verilator lint_on UNUSEDSIGNAL */

  // Ready is registered from the fill of the cycle before, which can have
  // grown by one word since, so it falls at 15 words.
  always_ff @(posedge clk)
    if (rst) buffer_full <= 1'b0;
    else     buffer_full <= write_ptr - read_ptr >= 5'(BUF_DEPTH - 1);

  assign word_ready  = !buffer_full;
  assign take        = word_valid && word_ready;
  assign head        = buffer[read_ptr[3:0]];

  always_ff @(posedge clk)
    if (take) buffer[write_ptr[3:0]] <= word;

  always_ff @(posedge clk)
    if (rst) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      whole_cells <= '0;
    end else begin
      if (take) write_ptr <= write_ptr + 1'b1;
      if (pop)  read_ptr  <= read_ptr + 1'b1;
      if (take && word.cell_end && !start_cell)      whole_cells <= whole_cells + 1'b1;
      else if (start_cell && !(take && word.cell_end)) whole_cells <= whole_cells - 1'b1;
    end

  // =========================================================================
  // Returned credit totals
  // =========================================================================

  logic [23:0] returned_q;

  always_ff @(posedge clk)
    if (rst)                 returned_q <= '0;
    else if (returned_valid) returned_q <= returned;

  // =========================================================================
  // Training blocks and the switch to cells
  // =========================================================================

  logic [3:0] block_beat;
  logic [3:0] ready_sent;
  logic [3:0] status;

  assign status = rx_aligned ? TRAIN_READY : TRAIN_FILL;

  always_ff @(posedge clk)
    if (rst) begin
      block_beat <= '0;
      ready_sent <= '0;
      cells      <= 1'b0;
    end else if (!cells) begin
      block_beat <= block_beat + 1'b1;
      if (block_beat == 4'd15) begin
        if (!rx_aligned || !partner_ready) begin
          ready_sent <= '0;
        end else if (ready_sent == 4'(READY_BLOCKS)) begin
          cells <= 1'b1;
        end else begin
          ready_sent <= ready_sent + 1'b1;
        end
      end
    end

  function automatic logic [BEAT_W-1:0] training_beat(logic [3:0] index, logic [3:0] state);
    case (index)
      4'd0:                  return spread(TRAIN_MARK_HI);
      4'd1:                  return spread(TRAIN_MARK_LO);
      4'(TRAIN_STATUS_BEAT): return spread(state);
      default:               return spread(TRAIN_FILL);
    endcase
  endfunction

  // =========================================================================
  // Cell sequencer
  // =========================================================================

  typedef enum logic [1:0] {K_NONE, K_HEADER, K_PAYLOAD, K_TRAILER} kind_t;
  typedef enum logic [1:0] {C_START, C_PAYLOAD, C_TRAILER} cell_state_t;

  cell_state_t       cell_state;
  logic [4:0]        beats_left;
  logic              odd_beat;
  logic              error_flag;
  kind_t             stage_kind;
  logic [BEAT_W-1:0] stage_beat;

  cell_hdr_t   header, header_q;
  logic        have_cell, cell_ready_q;
  logic [4:0]  head_beats, head_beats_q;

  always_comb begin
    header             = '0;
    header.sync        = CELL_SYNC;
    header.ret_control = returned_q[8*CLASS_CONTROL +: 8];
    header.ret_frame   = returned_q[8*CLASS_FRAME +: 8];
    header.ret_punt    = returned_q[8*CLASS_PUNT +: 8];
    if (have_cell) begin
      header.cls   = head.cls;
      header.first = head.first;
      header.last  = head.last;
      header.bytes = head.bytes;
      header.count = head.count;
    end else begin
      header.cls   = CLASS_IDLE;
    end
    header.hcrc = crc16_header_fast(header[63:16]);
  end

  assign head_beats = 5'((9'(head.bytes) + 9'd7) >> 3);

  // The next header is prepared a cycle ahead from the whole-cell count of
  // two cycles before. C_START always follows C_TRAILER, which pops nothing,
  // and whole_cells only falls in C_START, at least three cycles before the
  // next C_START, so the prepared header and cell_ready_q agree and still
  // describe the head cell.
  always_ff @(posedge clk) begin
    have_cell    <= !rst && whole_cells != 0;
    header_q     <= header;
    cell_ready_q <= have_cell;
    head_beats_q <= head_beats;
  end

  assign start_cell = cells && cell_state == C_START && cell_ready_q;
  assign pop        = cells && cell_state == C_PAYLOAD && (odd_beat || beats_left == 5'd1);

  always_ff @(posedge clk)
    if (rst) begin
      cell_state <= C_START;
      stage_kind <= K_NONE;
      stage_beat <= '0;
      beats_left <= '0;
      odd_beat   <= 1'b0;
      error_flag <= 1'b0;
    end else if (!cells) begin
      stage_kind <= K_NONE;
      stage_beat <= training_beat(block_beat, status);
    end else begin
      case (cell_state)
        C_START: begin
          stage_kind <= K_HEADER;
          stage_beat <= header_q;
          error_flag <= 1'b0;
          odd_beat   <= 1'b0;
          beats_left <= head_beats_q;
          cell_state <= start_cell ? C_PAYLOAD : C_TRAILER;
        end
        C_PAYLOAD: begin
          stage_kind <= K_PAYLOAD;
          stage_beat <= odd_beat ? head.data[63:0] : head.data[127:64];
          odd_beat   <= !odd_beat;
          beats_left <= beats_left - 1'b1;
          if (beats_left == 5'd1) begin
            error_flag <= head.error;
            cell_state <= C_TRAILER;
          end
        end
        default: begin
          stage_kind <= K_TRAILER;
          stage_beat <= {32'd0, 31'd0, error_flag};
          cell_state <= C_START;
        end
      endcase
    end

  // =========================================================================
  // CRC and output register
  // =========================================================================
  // The CRC is linear, so the data terms of each beat are formed one stage
  // ahead and only the register terms stay in the CRC loop. Trailer bits
  // 31:1 are always zero, so the error flag alone forms the trailer term.

  localparam logic [31:0] INIT_TERM = crc32_beat(CRC32_INIT, 64'd0);

  kind_t             last_kind;
  logic [BEAT_W-1:0] last_beat;
  logic [31:0]       data_term, flag_term;
  logic [31:0]       crc;

  always_ff @(posedge clk) begin
    last_beat <= stage_beat;
    data_term <= crc32_data_term(stage_beat);
    flag_term <= stage_beat[0] ? crc32_half_data_term(32'd1) : 32'd0;
  end

  always_ff @(posedge clk)
    if (rst) begin
      last_kind <= K_NONE;
      crc       <= CRC32_INIT;
      beat      <= '0;
    end else begin
      last_kind <= stage_kind;

      if (last_kind == K_HEADER)  crc <= INIT_TERM ^ data_term;
      if (last_kind == K_PAYLOAD) crc <= crc32_beat_state(crc) ^ data_term;

      if (last_kind == K_TRAILER) beat <= {crc32_half_state(crc) ^ flag_term, last_beat[31:0]};
      else                        beat <= last_beat;
    end

endmodule
