// ---------------------------------------------------------------------------
// host_link_train.sv : receive lane centering, alignment and deskew
// ---------------------------------------------------------------------------
module host_link_train
  import host_link_pkg::*;
#(
  parameter int SETTLE_CYCLES = 8,
  parameter int WINDOW_BLOCKS = 4,
  parameter int MIN_EYE_TAPS  = 8,
  parameter int ALIGN_HITS    = 4,
  parameter int CHECK_BLOCKS  = 8
) (
  input  logic              clk,
  input  logic              rst,

  input  logic [BEAT_W-1:0] raw,

  output logic              delay_loadn,
  output logic              delay_direction,
  output logic [LANES-1:0]  delay_move,

  output logic [BEAT_W-1:0] beat,
  output logic              beat_valid,
  output logic              beat_hi,
  output logic              beat_lo,
  output logic              aligned,
  output logic              partner_ready,
  output logic              cells,
  output logic              fail_toggle
);

  typedef enum logic [3:0] {
    S_LOAD, S_SETTLE, S_OBSERVE, S_STEP, S_CENTER_LOAD, S_CENTER_MOVE,
    S_ALIGN, S_CAPTURE, S_OFFSETS, S_SPREAD, S_DELAYS, S_LOCK, S_CHECK,
    S_TRAINED, S_CELLS
  } state_t;

  // sweep pipeline, one lane per cycle and three stages deep
  localparam int STEP_CYCLES = LANES + 3;

  state_t      state;
  logic [3:0]  block_count;
  logic [9:0]  wait_count;
  logic [6:0]  tap;
  logic [2:0]  window_block;
  logic [3:0]  good_blocks;
  logic [1:0]  ready_run;
  logic        fail_now, fail;

  logic [LANES-1:0] lane_stable, lane_aligned, lane_captured;
  logic [LANES-1:0][7:0] lane_sig_ref;
  logic [LANES-1:0] lane_marker;
  logic [LANES-1:0][3:0] lane_mark;
  logic [BEAT_W-1:0]     deskewed;
  logic [LANES-1:0]      move_next;
  logic signed [4:0] widest;
  logic [4:0]        delay_wide;
  logic [3:0]        offset_lane;
  logic              offset_valid;
  logic              eyes_ok, delays_ok;
  logic [3:0]        center_lane;
  logic              sweep_move, center_move;

  logic [BEAT_W-1:0] beat_q;
  logic              is_hi, is_lo, is_fill, is_ready, was_hi, was_lo;
  logic [3:0]        beat_index;

  // =========================================================================
  // Raw words and block counter
  // =========================================================================

  logic [BEAT_W-1:0] raw_q;

  always_ff @(posedge clk) raw_q <= raw;

  always_ff @(posedge clk)
    if (rst) block_count <= '0;
    else     block_count <= block_count + 1'b1;

  // =========================================================================
  // Per-lane logic
  // =========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0]  word_now;
    logic [11:0] history;
    logic [3:0]  sig_a, sig_b;
    logic [7:0]  sig_ref;
    logic [1:0]  rotation;
    logic [2:0]  hits;
    logic [3:0]  aligned_word;
    logic [3:0][3:0] fifo;
    logic [1:0]  read_delay;
    logic        found;
    logic [1:0]  found_rotation;

    assign word_now = raw_q[BEAT_W-1-4*lane -: 4];

    always_ff @(posedge clk) history <= {history[7:0], word_now};

    // tap signature, stable over the observed blocks
    always_ff @(posedge clk) begin
      if (block_count == 4'd0) sig_a <= word_now;
      if (block_count == 4'd8) sig_b <= word_now;

      if (state == S_OBSERVE && block_count == 4'd15) begin
        if (window_block == 3'd0) begin
          sig_ref           <= {sig_a, sig_b};
          lane_stable[lane] <= 1'b1;
        end else if ({sig_a, sig_b} != sig_ref) begin
          lane_stable[lane] <= 1'b0;
        end
      end
    end

    assign lane_sig_ref[lane] = sig_ref;

    assign move_next[lane] = sweep_move || (center_move && center_lane == 4'(lane));

    // word alignment
    always_comb begin
      found          = 1'b0;
      found_rotation = 2'd0;
      for (int r = 3; r >= 0; r--)
        if (history[11-r -: 8] == {TRAIN_MARK_HI, TRAIN_MARK_LO}) begin
          found          = 1'b1;
          found_rotation = 2'(r);
        end
    end

    always_ff @(posedge clk) begin
      if (state != S_ALIGN) begin
        if (state == S_LOAD) begin
          rotation <= '0;
          hits     <= '0;
        end
      end else if (found) begin
        if (found_rotation == rotation) begin
          if (hits != 3'd7) hits <= hits + 1'b1;
        end else begin
          rotation <= found_rotation;
          hits     <= 3'd1;
        end
      end
    end

    assign lane_aligned[lane] = hits >= 3'(ALIGN_HITS);

    // deskew FIFO, read 0 to 3 words behind the aligned stream
    assign aligned_word = history[7 - rotation -: 4];

    always_ff @(posedge clk) fifo <= {fifo[2:0], aligned_word};

    assign lane_marker[lane] = fifo[1] == TRAIN_MARK_HI && fifo[0] == TRAIN_MARK_LO;

    // The marks rotate one lane a cycle through both offset passes, and the
    // 16 shifts of a pass leave every mark back in its place.
    always_ff @(posedge clk) begin
      if (state != S_CAPTURE) begin
        lane_captured[lane] <= 1'b0;
      end else if (lane_marker[lane] && !lane_captured[lane]) begin
        lane_captured[lane] <= 1'b1;
        lane_mark[lane]     <= block_count;
      end
      if ((state == S_SPREAD || state == S_DELAYS) && !wait_count[4])
        lane_mark[lane] <= lane_mark[(lane + 1) % LANES];
    end

    always_ff @(posedge clk)
      if (state == S_LOAD)
        read_delay <= '0;
      else if (state == S_DELAYS && offset_valid && offset_lane == 4'(lane))
        read_delay <= delay_wide[1:0];

    assign deskewed[BEAT_W-1-4*lane -: 4] = fifo[read_delay];
  end

  // =========================================================================
  // Centering sweep, one lane per cycle
  // =========================================================================
  // The runs of stable taps of all lanes sit in a 16-word LUT RAM, and one
  // pipeline updates them in turn during the STEP_CYCLES of each tap.

  typedef struct packed {
    logic [7:0] run_sig;
    logic [6:0] run_start;
    logic [7:0] run_len;
    logic [6:0] best_start;
    logic [7:0] best_len;
  } sweep_t;

  sweep_t     sweep_mem [LANES];
  sweep_t     sweep_rd, sweep_q, sweep_p2, sweep_wr;
  logic [3:0] sweep_rd_lane, sweep_wr_lane;
  logic       sweep_we;
  logic [3:0] lane_p1, lane_q, lane_p2;
  logic       valid_p1, valid_q, valid_p2, stable_p1, stable_q, continuing;
  logic       same_sig_q, run_q;
  logic [7:0] ref_p1, ref_q;

  // the lane's signature and stability
  always_ff @(posedge clk) begin
    valid_p1  <= state == S_STEP && wait_count[4:0] < 5'(LANES);
    lane_p1   <= wait_count[3:0];
    stable_p1 <= lane_stable[wait_count[3:0]];
    ref_p1    <= lane_sig_ref[wait_count[3:0]];
  end

  // its stored run, compared as it leaves the RAM
  assign sweep_rd_lane = lane_p1;
  assign sweep_rd      = sweep_mem[sweep_rd_lane];

  always_ff @(posedge clk) begin
    valid_q    <= valid_p1;
    lane_q     <= lane_p1;
    stable_q   <= stable_p1;
    ref_q      <= ref_p1;
    sweep_q    <= sweep_rd;
    same_sig_q <= ref_p1 == sweep_rd.run_sig;
    run_q      <= sweep_rd.run_len != 8'd0;
  end

  // extend or restart the run
  assign continuing = stable_q && run_q && same_sig_q;

  always_ff @(posedge clk) begin
    valid_p2 <= valid_q;
    lane_p2  <= lane_q;
    sweep_p2 <= sweep_q;
    if (continuing) begin
      sweep_p2.run_len <= sweep_q.run_len + 1'b1;
    end else if (stable_q) begin
      sweep_p2.run_sig   <= ref_q;
      sweep_p2.run_start <= tap;
      sweep_p2.run_len   <= 8'd1;
    end else begin
      sweep_p2.run_len <= 8'd0;
    end
  end

  // keep the longest run, or clear every lane in S_LOAD
  always_comb begin
    sweep_wr      = sweep_p2;
    sweep_we      = valid_p2;
    sweep_wr_lane = lane_p2;
    if (sweep_p2.run_len > sweep_p2.best_len) begin
      sweep_wr.best_len   = sweep_p2.run_len;
      sweep_wr.best_start = sweep_p2.run_start;
    end
    if (state == S_LOAD) begin
      sweep_wr      = '0;
      sweep_we      = 1'b1;
      sweep_wr_lane = wait_count[3:0];
    end
  end

  always_ff @(posedge clk)
    if (sweep_we) sweep_mem[sweep_wr_lane] <= sweep_wr;

  // eye centers, one lane per cycle while the delays reload
  logic [6:0] target_mem [LANES];
  logic [6:0] center_target;
  logic       center_reached;

  always_ff @(posedge clk)
    if (state == S_CENTER_LOAD && wait_count[4:0] != 5'd0) begin
      target_mem[lane_p1] <= sweep_rd.best_start + 7'(sweep_rd.best_len[7:1]);
      eyes_ok <= (wait_count[4:0] == 5'd1 || eyes_ok) && sweep_rd.best_len >= 8'(MIN_EYE_TAPS);
    end

  // Lanes are centered one at a time, each moving one tap per two cycles
  // until its target, so one comparator serves all 16.
  assign center_target = target_mem[center_lane];
  assign sweep_move    = state == S_STEP && wait_count[4:0] == 5'(STEP_CYCLES - 1) && tap != 7'd127;
  assign center_move   = state == S_CENTER_MOVE && !wait_count[0] && !center_reached &&
                         wait_count[7:1] != center_target;

  always_ff @(posedge clk)
    if (state != S_CENTER_MOVE || center_reached) center_reached <= 1'b0;
    else if (wait_count[7:1] == center_target)     center_reached <= 1'b1;

  // lane offsets from lane 0, signed, one lane per cycle a cycle behind
  logic [3:0]        offset, first_mark;
  logic signed [4:0] candidate;

  always_ff @(posedge clk) begin
    if (state == S_OFFSETS) first_mark <= lane_mark[0];
    offset      <= lane_mark[0] - first_mark;
    offset_lane <= wait_count[3:0];
  end

  assign offset_valid = wait_count[4:0] != 5'd0;
  assign candidate    = $signed({offset[3], offset});
  assign delay_wide   = 5'(widest) - {offset[3], offset};

  always_ff @(posedge clk)
    if (state == S_OFFSETS)                                           widest <= 5'sd0;
    else if (state == S_SPREAD && offset_valid && candidate > widest) widest <= candidate;

  always_ff @(posedge clk)
    if (state == S_DELAYS && offset_valid)
      delays_ok <= (wait_count[4:0] == 5'd1 || delays_ok) && delay_wide <= 5'd3;

  // =========================================================================
  // Deskewed beats
  // =========================================================================

  always_ff @(posedge clk) begin
    beat_q    <= deskewed;
    is_hi     <= deskewed == spread(TRAIN_MARK_HI);
    is_lo     <= deskewed == spread(TRAIN_MARK_LO);
    is_fill   <= deskewed == spread(TRAIN_FILL);
    is_ready  <= deskewed == spread(TRAIN_READY);
    was_hi    <= is_hi;
    was_lo    <= is_lo;
  end

  logic expected_ok;

  always_comb begin
    case (beat_index)
      4'd0:    expected_ok = is_hi;
      4'd1:    expected_ok = is_lo;
      4'(TRAIN_STATUS_BEAT):
               expected_ok = is_fill || is_ready;
      default: expected_ok = is_fill;
    endcase
  end

  logic cell_start;
  // The deframer checks the header itself, so the sync bits are enough here.
  assign cell_start = state == S_TRAINED && beat_index == 4'd0 && partner_ready &&
                      beat_q[63:61] == CELL_SYNC;

  // =========================================================================
  // Sequencer
  // =========================================================================

  always_comb begin
    fail_now = 1'b0;
    case (state)
      S_CENTER_MOVE: fail_now = wait_count == 10'd0 && !eyes_ok;
      S_ALIGN:       fail_now = wait_count == 10'd1023;
      S_CAPTURE:     fail_now = wait_count == 10'd63;
      S_DELAYS:      fail_now = 1'b0;
      S_LOCK:        fail_now = wait_count == 10'd63 || (wait_count == 10'd2 && !delays_ok);
      S_CHECK:       fail_now = !expected_ok;
      S_TRAINED:     fail_now = !expected_ok && !cell_start;
      default:       fail_now = 1'b0;
    endcase
  end

  // The verdict is registered to keep the wide checks out of the state
  // fan-out. A restart takes one cycle to act, so the verdict of that cycle,
  // still in the old state, is ignored.
  always_ff @(posedge clk or posedge rst)
    if (rst) fail <= 1'b0;
    else     fail <= fail_now && !fail;

  // Reset asynchronously, since a lost receive clock would otherwise leave
  // aligned and partner_ready standing for the transmitter to act on.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= S_LOAD;
      wait_count    <= '0;
      tap           <= '0;
      window_block  <= '0;
      good_blocks   <= '0;
      ready_run     <= '0;
      aligned       <= 1'b0;
      partner_ready <= 1'b0;
      cells         <= 1'b0;
      fail_toggle   <= 1'b0;
      center_lane   <= '0;
      beat_index    <= '0;
      beat_valid    <= 1'b0;
    end else begin
      wait_count <= wait_count + 1'b1;
      beat_index <= beat_index + 1'b1;
      beat_valid <= cells || (cell_start && !fail);

      if (fail) begin
        state         <= S_LOAD;
        wait_count    <= '0;
        aligned       <= 1'b0;
        partner_ready <= 1'b0;
        fail_toggle   <= !fail_toggle;
      end else begin
        case (state)
          // all delays to tap 0
          S_LOAD: if (wait_count == 10'd15) begin
            state      <= S_SETTLE;
            tap        <= '0;
            wait_count <= '0;
          end

          // sweep
          S_SETTLE: if (wait_count >= 10'(SETTLE_CYCLES) && block_count == 4'd15) begin
            state        <= S_OBSERVE;
            window_block <= '0;
          end
          S_OBSERVE: if (block_count == 4'd15) begin
            window_block <= window_block + 1'b1;
            if (window_block == 3'(WINDOW_BLOCKS - 1)) begin
              state      <= S_STEP;
              wait_count <= '0;
            end
          end
          S_STEP: if (wait_count[4:0] == 5'(STEP_CYCLES - 1)) begin
            wait_count <= '0;
            if (tap == 7'd127) begin
              state <= S_CENTER_LOAD;
            end else begin
              tap   <= tap + 1'b1;
              state <= S_SETTLE;
            end
          end

          // centre every lane
          S_CENTER_LOAD: if (wait_count[4:0] == 5'(LANES)) begin
            state       <= S_CENTER_MOVE;
            wait_count  <= '0;
            center_lane <= '0;
          end
          S_CENTER_MOVE: if (center_reached) begin
            wait_count  <= '0;
            center_lane <= center_lane + 1'b1;
            if (center_lane == 4'(LANES - 1)) state <= S_ALIGN;
          end

          // word alignment
          S_ALIGN: if (|wait_count[9:4] && &lane_aligned) begin
            state      <= S_CAPTURE;
            wait_count <= '0;
          end

          // deskew
          S_CAPTURE: if (&lane_captured) state <= S_OFFSETS;
          S_OFFSETS: begin
            state      <= S_SPREAD;
            wait_count <= '0;
          end
          S_SPREAD: if (wait_count[4:0] == 5'(LANES)) begin
            state      <= S_DELAYS;
            wait_count <= '0;
          end
          S_DELAYS: if (wait_count[4:0] == 5'(LANES)) begin
            state      <= S_LOCK;
            wait_count <= '0;
          end
          S_LOCK: if (|wait_count[9:2] && is_lo && was_hi) begin
            state       <= S_CHECK;
            beat_index  <= 4'd2;
            good_blocks <= '0;
          end

          // whole blocks
          S_CHECK: if (beat_index == 4'd15) begin
            good_blocks <= good_blocks + 1'b1;
            if (good_blocks == 4'(CHECK_BLOCKS - 1)) begin
              state     <= S_TRAINED;
              aligned   <= 1'b1;
              ready_run <= '0;
            end
          end
          S_TRAINED: begin
            if (beat_index == 4'(TRAIN_STATUS_BEAT)) begin
              if (is_ready) begin
                if (ready_run != 2'd2) ready_run <= ready_run + 1'b1;
                if (ready_run >= 2'd1) partner_ready <= 1'b1;
              end else begin
                ready_run     <= '0;
                partner_ready <= 1'b0;
              end
            end
            if (cell_start) begin
              state <= S_CELLS;
              cells <= 1'b1;
            end
          end

          default: ;
        endcase
      end
    end
  end

  // the marker flags travel with the beat for the deframer
  always_ff @(posedge clk) beat <= beat_q;

  assign beat_hi = was_hi;
  assign beat_lo = was_lo;

  // =========================================================================
  // Delay controls
  // =========================================================================

  // Registered so that MOVE and LOADN never glitch, since the delay steps on
  // every falling edge of MOVE.
  always_ff @(posedge clk)
    if (rst) begin
      delay_loadn <= 1'b0;
      delay_move  <= '0;
    end else begin
      delay_loadn <= !(state == S_LOAD || state == S_CENTER_LOAD);
      delay_move  <= move_next;
    end

  assign delay_direction = 1'b0;

endmodule
