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

  state_t      state;
  logic [3:0]  block_count;
  logic [9:0]  wait_count;
  logic [6:0]  tap;
  logic [2:0]  window_block;
  logic [3:0]  good_blocks;
  logic [1:0]  ready_run;
  logic        fail;

  logic [LANES-1:0] lane_stable, lane_eye_ok, lane_aligned, lane_captured;
  logic [LANES-1:0] lane_marker;
  logic [LANES-1:0] lane_delay_ok;
  logic [LANES-1:0][3:0] lane_offset;
  logic [LANES-1:0][3:0] lane_mark;
  logic [BEAT_W-1:0]     deskewed;
  logic [LANES-1:0]      move_next;
  logic signed [4:0] widest;

  logic [BEAT_W-1:0] beat_q, beat_prev;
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
    logic [7:0]  run_sig;
    logic [6:0]  run_start, best_start;
    logic [7:0]  run_len, best_len;
    logic [7:0]  run_len_next;
    logic [6:0]  run_start_next;
    logic [6:0]  target;
    logic [1:0]  rotation;
    logic [2:0]  hits;
    logic [3:0]  aligned_word;
    logic [3:0][3:0] fifo;
    logic [1:0]  read_delay;
    logic [4:0]  delay_wide;
    logic        found;
    logic [1:0]  found_rotation;

    assign word_now = raw_q[BEAT_W-1-4*lane -: 4];

    always_ff @(posedge clk) history <= {history[7:0], word_now};

    // centering sweep
    always_comb begin
      run_len_next   = 8'd0;
      run_start_next = run_start;
      if (lane_stable[lane] && run_len != 0 && sig_ref == run_sig) begin
        run_len_next = run_len + 1'b1;
      end else if (lane_stable[lane]) begin
        run_len_next   = 8'd1;
        run_start_next = tap;
      end
    end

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

      if (state == S_LOAD) begin
        run_len  <= '0;
        best_len <= '0;
        best_start <= '0;
      end else if (state == S_STEP) begin
        run_len   <= run_len_next;
        run_start <= run_start_next;
        if (lane_stable[lane] && !(run_len != 0 && sig_ref == run_sig)) run_sig <= sig_ref;
        if (run_len_next > best_len) begin
          best_len   <= run_len_next;
          best_start <= run_start_next;
        end
      end
    end

    assign target            = best_start + 7'(best_len[7:1]);
    assign lane_eye_ok[lane] = best_len >= 8'(MIN_EYE_TAPS);

    // centering moves, one per two cycles
    always_comb begin
      move_next[lane] = 1'b0;
      if (state == S_STEP && tap != 7'd127) move_next[lane] = 1'b1;
      if (state == S_CENTER_MOVE && !wait_count[0] && wait_count[7:1] < target)
        move_next[lane] = 1'b1;
    end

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

    always_ff @(posedge clk) begin
      if (state != S_CAPTURE) begin
        lane_captured[lane] <= 1'b0;
      end else if (lane_marker[lane] && !lane_captured[lane]) begin
        lane_captured[lane] <= 1'b1;
        lane_mark[lane]     <= block_count;
      end
    end

    always_ff @(posedge clk)
      if (state == S_OFFSETS) lane_offset[lane] <= lane_mark[lane] - lane_mark[0];

    assign delay_wide = 5'(widest) - {lane_offset[lane][3], lane_offset[lane]};

    always_ff @(posedge clk)
      if (state == S_LOAD) begin
        read_delay          <= '0;
        lane_delay_ok[lane] <= 1'b0;
      end else if (state == S_DELAYS) begin
        read_delay          <= delay_wide[1:0];
        lane_delay_ok[lane] <= delay_wide <= 5'd3;
      end

    assign deskewed[BEAT_W-1-4*lane -: 4] = fifo[read_delay];
  end

  // largest offset from lane 0, signed, one lane per cycle
  logic signed [4:0] candidate;
  assign candidate = $signed({lane_offset[wait_count[3:0]][3], lane_offset[wait_count[3:0]]});

  always_ff @(posedge clk)
    if (state == S_OFFSETS)                         widest <= 5'sd0;
    else if (state == S_SPREAD && candidate > widest) widest <= candidate;

  // =========================================================================
  // Deskewed beats
  // =========================================================================

  always_ff @(posedge clk) begin
    beat_q    <= deskewed;
    beat_prev <= beat_q;
  end

  logic expected_ok;

  always_comb begin
    case (beat_index)
      4'd0:    expected_ok = beat_q == spread(TRAIN_MARK_HI);
      4'd1:    expected_ok = beat_q == spread(TRAIN_MARK_LO);
      4'(TRAIN_STATUS_BEAT):
               expected_ok = beat_q == spread(TRAIN_FILL) || beat_q == spread(TRAIN_READY);
      default: expected_ok = beat_q == spread(TRAIN_FILL);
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
    fail = 1'b0;
    case (state)
      S_CENTER_LOAD: fail = !(&lane_eye_ok);
      S_ALIGN:       fail = wait_count == 10'd1023;
      S_CAPTURE:     fail = wait_count == 10'd63;
      S_DELAYS:      fail = 1'b0;
      S_LOCK:        fail = wait_count == 10'd63 || (wait_count == 10'd2 && !(&lane_delay_ok));
      S_CHECK:       fail = !expected_ok;
      S_TRAINED:     fail = !expected_ok && !cell_start;
      default:       fail = 1'b0;
    endcase
  end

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
      beat_index    <= '0;
      beat_valid    <= 1'b0;
    end else begin
      wait_count <= wait_count + 1'b1;
      beat_index <= beat_index + 1'b1;
      beat_valid <= cells || cell_start;

      if (fail) begin
        state         <= S_LOAD;
        wait_count    <= '0;
        aligned       <= 1'b0;
        partner_ready <= 1'b0;
        fail_toggle   <= !fail_toggle;
      end else begin
        case (state)
          // all delays to tap 0
          S_LOAD: if (wait_count == 10'd7) begin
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
            if (window_block == 3'(WINDOW_BLOCKS - 1)) state <= S_STEP;
          end
          S_STEP: begin
            wait_count <= '0;
            if (tap == 7'd127) begin
              state <= S_CENTER_LOAD;
            end else begin
              tap   <= tap + 1'b1;
              state <= S_SETTLE;
            end
          end

          // centre every lane
          S_CENTER_LOAD: if (wait_count[1]) begin
            state      <= S_CENTER_MOVE;
            wait_count <= '0;
          end
          S_CENTER_MOVE: if (wait_count == 10'd255) begin
            state      <= S_ALIGN;
            wait_count <= '0;
          end

          // word alignment
          S_ALIGN: if (wait_count >= 10'd16 && &lane_aligned) begin
            state      <= S_CAPTURE;
            wait_count <= '0;
          end

          // deskew
          S_CAPTURE: if (&lane_captured) state <= S_OFFSETS;
          S_OFFSETS: begin
            state      <= S_SPREAD;
            wait_count <= '0;
          end
          S_SPREAD: if (wait_count[3:0] == 4'(LANES - 1)) state <= S_DELAYS;
          S_DELAYS: begin
            state      <= S_LOCK;
            wait_count <= '0;
          end
          S_LOCK: if (wait_count >= 10'd4 && beat_q == spread(TRAIN_MARK_LO) &&
                      beat_prev == spread(TRAIN_MARK_HI)) begin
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
              if (beat_q == spread(TRAIN_READY)) begin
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

  always_ff @(posedge clk) beat <= beat_q;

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
