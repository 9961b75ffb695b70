// ---------------------------------------------------------------------------
// host_link_deframe.sv : receive cell delineation and CRC check
// ---------------------------------------------------------------------------
module host_link_deframe
  import host_link_pkg::*;
#(
  parameter int WATCHDOG_BEATS = 1024
) (
  input  logic              clk,
  input  logic              rst,

  input  logic [BEAT_W-1:0] beat,
  input  logic              beat_valid,
  input  logic              beat_hi,
  input  logic              beat_lo,

  output rx_entry_t         entry,
  output logic              entry_valid,
  input  logic              entry_ready,

  output logic              align_lost
);

  // =========================================================================
  // Beat checks, one stage ahead
  // =========================================================================
  // The CRC is linear, so the data terms of each beat are formed here and
  // only the register terms stay in the CRC loop. A trailer must have bits
  // 31:1 zero, so only bit 0 enters its term and the rest is checked apart.

  localparam logic [31:0] INIT_TERM = crc32_beat(CRC32_INIT, 64'd0);

  logic [BEAT_W-1:0] beat_d;
  logic              valid_d;
  logic              header_d, marker_hi_d, marker_lo_d;
  logic [31:0]       data_term_d, trailer_term_d;
  logic              trailer_zero_d;
  logic [4:0]        payload_beats_d;

  // the header CRC-16 takes a stage of its own
  logic [BEAT_W-1:0] beat_a;
  logic [15:0]       hcrc_a;
  logic              fields_ok_a, valid_a, marker_hi_a, marker_lo_a;

  always_ff @(posedge clk) begin
    beat_a      <= beat;
    hcrc_a      <= crc16_header_fast(beat[63:16]);
    fields_ok_a <= header_fields_ok(beat[63:61], beat[60], beat[59:58], beat[55:48]);
    marker_hi_a <= beat_hi;
    marker_lo_a <= beat_lo;
  end

  always_ff @(posedge clk) begin
    beat_d          <= beat_a;
    header_d        <= fields_ok_a && beat_a[15:0] == hcrc_a;
    marker_hi_d     <= marker_hi_a;
    marker_lo_d     <= marker_lo_a;
    data_term_d     <= crc32_data_term(beat_a);
    trailer_term_d  <= (beat_a[0] ? crc32_half_data_term(32'd1) : 32'd0) ^ beat_a[63:32];
    trailer_zero_d  <= beat_a[31:1] == '0;
    payload_beats_d <= 5'((9'(beat_a[55:48]) + 9'd7) >> 3);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid_a <= 1'b0;
      valid_d <= 1'b0;
    end else begin
      valid_a <= beat_valid;
      valid_d <= valid_a;
    end

  // =========================================================================
  // Cells
  // =========================================================================

  typedef enum logic [1:0] {S_HEADER, S_PAYLOAD, S_TRAILER, S_HUNT} state_t;

  state_t       state;
  cell_hdr_t    header;
  logic [4:0]   beats_left;
  logic         odd_beat;
  logic [31:0]  crc;
  logic [31:0]  residue;
  logic         trailer_zero;
  logic         finishing;
  logic         first_entry;
  logic         marker_seen;
  logic [10:0]  quiet_beats;

  // The data word is built in place, half a word a beat. This is safe because
  // the crossing takes a pushed entry at the edge that writes the next half.
  // The sync and hcrc fields were checked when the header arrived.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic rx_entry_t with_fields(rx_entry_t current, cell_hdr_t fields);
    rx_entry_t result;
    result             = current;
    result.has_word    = 1'b0;
    result.cell_start  = 1'b0;
    result.cell_end    = 1'b0;
    result.good        = 1'b0;
    result.framing     = 1'b0;
    result.error       = 1'b0;
    result.cls         = fields.cls;
    result.first       = fields.first;
    result.last        = fields.last;
    result.bytes       = fields.bytes;
    result.count       = fields.count;
    result.ret_control = fields.ret_control;
    result.ret_frame   = fields.ret_frame;
    result.ret_punt    = fields.ret_punt;
    return result;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= S_HEADER;
      entry_valid <= 1'b0;
      align_lost  <= 1'b0;
      marker_seen <= 1'b0;
      quiet_beats <= '0;
      first_entry <= 1'b0;
      finishing   <= 1'b0;
      beats_left  <= '0;
      odd_beat    <= 1'b0;
    end else begin
      entry_valid <= 1'b0;
      finishing   <= 1'b0;

      // a push the crossing cannot take would break a cell silently
      if (entry_valid && !entry_ready) align_lost <= 1'b1;

      if (valid_d) begin
        if (quiet_beats == 11'(WATCHDOG_BEATS)) align_lost <= 1'b1;
        else                                    quiet_beats <= quiet_beats + 1'b1;

        case (state)
          S_HEADER, S_HUNT: begin
            marker_seen <= marker_hi_d;
            if (marker_seen && marker_lo_d) align_lost <= 1'b1;

            if (header_d) begin
              header      <= beat_d;
              crc         <= INIT_TERM ^ data_term_d;
              beats_left  <= payload_beats_d;
              odd_beat    <= 1'b0;
              first_entry <= 1'b1;
              state       <= payload_beats_d == 5'd0 ? S_TRAILER : S_PAYLOAD;
            end else if (state == S_HEADER) begin
              if (!finishing) begin
                entry.has_word   <= 1'b0;
                entry.cell_start <= 1'b0;
                entry.cell_end   <= 1'b0;
                entry.good       <= 1'b0;
                entry.error      <= 1'b0;
              end
              entry.framing <= 1'b1;
              entry_valid   <= 1'b1;
              state         <= S_HUNT;
            end
          end

          S_PAYLOAD: begin
            crc        <= crc32_beat_state(crc) ^ data_term_d;
            beats_left <= beats_left - 1'b1;
            odd_beat   <= !odd_beat;

            if (!odd_beat) begin
              entry.data[127:64] <= beat_d;
              if (beats_left == 5'd1) entry.data[63:0] <= '0;
            end else if (beats_left == 5'd1) begin
              entry.data[63:0] <= beat_d;
            end else begin
              entry            <= with_fields(entry, header);
              entry.data[63:0] <= beat_d;
              entry.has_word   <= 1'b1;
              entry.cell_start <= first_entry;
              entry_valid      <= 1'b1;
              first_entry      <= 1'b0;
            end

            if (beats_left == 5'd1) state <= S_TRAILER;
          end

          S_TRAILER: begin
            entry            <= with_fields(entry, header);
            entry.has_word   <= header.bytes != 8'd0;
            entry.cell_start <= first_entry;
            entry.cell_end   <= 1'b1;
            entry.error      <= beat_d[0];
            residue          <= crc32_half_state(crc) ^ trailer_term_d;
            trailer_zero     <= trailer_zero_d;
            finishing        <= 1'b1;
            marker_seen      <= 1'b0;
            state            <= S_HEADER;
          end

          default: ;
        endcase
      end

      // The CRC verdict is taken one cycle after the trailer. No other entry
      // can fall in that cycle, because the next cell is at most at its header.
      if (finishing) begin
        entry.good  <= residue == 32'd0 && trailer_zero;
        entry_valid <= 1'b1;
        if (residue == 32'd0 && trailer_zero) quiet_beats <= '0;
      end
    end
  end

endmodule
