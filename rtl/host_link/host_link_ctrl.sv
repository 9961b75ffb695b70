// ---------------------------------------------------------------------------
// host_link_ctrl.sv : link bring-up, watchdogs and retraining
// ---------------------------------------------------------------------------
module host_link_ctrl #(
  parameter int TRAIN_TIMEOUT_BITS = 15
) (
  input  logic clk,
  input  logic rst,

  input  logic tx_reset_request,
  input  logic rx_reset_request,
  input  logic rx_clock_toggle,
  input  logic rx_fail_toggle,
  input  logic rx_cells,
  input  logic tx_cells,
  input  logic align_lost,
  input  logic starved,

  output logic tx_stop,
  output logic tx_div_reset,
  output logic rx_stop,
  output logic rx_div_reset,
  output logic tx_link_reset,
  output logic rx_link_reset,
  output logic rx_enable,
  output logic flush,
  output logic link_up,

  output logic ev_up,
  output logic ev_down,
  output logic ev_clock_lost,
  output logic ev_align_lost,
  output logic ev_starved,
  output logic ev_train_restart
);

  typedef enum logic [2:0] {S_DOWN, S_TX_SYNC, S_WAIT_CLOCK, S_RX_SYNC, S_TRAIN, S_UP} state_t;

  state_t state;
  logic [TRAIN_TIMEOUT_BITS-1:0] count;
  logic tx_sync_needed;

  // =========================================================================
  // Receive clock watchdog
  // =========================================================================

  logic       toggle_seen;
  logic [6:0] quiet;
  logic [8:0] running;
  logic       clock_absent, clock_steady;

  always_ff @(posedge clk)
    if (rst) begin
      toggle_seen <= 1'b0;
      quiet       <= '0;
      running     <= '0;
    end else begin
      toggle_seen <= rx_clock_toggle;
      if (toggle_seen != rx_clock_toggle) quiet <= '0;
      else if (!quiet[6])                 quiet <= quiet + 1'b1;
      if (quiet[6])        running <= '0;
      else if (!running[8]) running <= running + 1'b1;
    end

  assign clock_absent = quiet[6];
  assign clock_steady = running[8];

  // =========================================================================
  // Receive training restarts
  // =========================================================================

  logic fail_seen;

  always_ff @(posedge clk)
    if (rst) fail_seen <= 1'b0;
    else     fail_seen <= rx_fail_toggle;

  // =========================================================================
  // Sequencer
  // =========================================================================

  logic down_cause;
  assign down_cause = clock_absent || tx_reset_request || rx_reset_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= S_DOWN;
      count          <= '0;
      tx_sync_needed <= 1'b1;
      tx_stop        <= 1'b0;
      tx_div_reset   <= 1'b1;
      rx_stop        <= 1'b0;
      rx_div_reset   <= 1'b0;
      tx_link_reset  <= 1'b1;
      rx_link_reset  <= 1'b1;
      rx_enable      <= 1'b0;
      flush          <= 1'b0;
      link_up        <= 1'b0;
      ev_up          <= 1'b0;
      ev_down        <= 1'b0;
      ev_clock_lost  <= 1'b0;
      ev_align_lost  <= 1'b0;
      ev_starved     <= 1'b0;
      ev_train_restart <= 1'b0;
    end else begin
      count            <= count + 1'b1;
      flush            <= 1'b0;
      ev_up            <= 1'b0;
      ev_down          <= 1'b0;
      ev_clock_lost    <= 1'b0;
      ev_align_lost    <= 1'b0;
      ev_starved       <= 1'b0;
      ev_train_restart <= fail_seen != rx_fail_toggle;

      if (tx_reset_request) tx_sync_needed <= 1'b1;

      case (state)
        S_DOWN: begin
          tx_link_reset <= 1'b1;
          rx_link_reset <= 1'b1;
          rx_enable     <= 1'b0;
          if (count[3:0] == 4'd15 && !tx_reset_request && !rx_reset_request) begin
            count <= '0;
            state <= tx_sync_needed ? S_TX_SYNC : S_WAIT_CLOCK;
          end
        end

        // Stop the edge clock around the divider reset, so that the divider
        // and every DDR register start on the same edge.
        S_TX_SYNC: begin
          tx_stop      <= count[4:3] != 2'd3;
          tx_div_reset <= count[4:3] == 2'd1;
          if (count[4:0] == 5'd31) begin
            tx_sync_needed <= 1'b0;
            count          <= '0;
            state          <= S_WAIT_CLOCK;
          end
        end

        S_WAIT_CLOCK: begin
          tx_link_reset <= 1'b0;
          if (clock_steady) begin
            count <= '0;
            state <= S_RX_SYNC;
          end
        end

        S_RX_SYNC: begin
          rx_stop      <= count[4:3] != 2'd3;
          rx_div_reset <= count[4:3] == 2'd1;
          if (count[4:0] == 5'd31) begin
            count <= '0;
            state <= S_TRAIN;
          end
        end

        S_TRAIN: begin
          rx_link_reset <= 1'b0;
          rx_enable     <= 1'b1;
          if (down_cause) begin
            ev_clock_lost <= clock_absent;
            state         <= S_DOWN;
            count         <= '0;
            flush         <= 1'b1;
          end else if (&count) begin
            ev_train_restart <= 1'b1;
            state            <= S_DOWN;
            count            <= '0;
            flush            <= 1'b1;
          end else if (count >= TRAIN_TIMEOUT_BITS'(64) && rx_cells && tx_cells) begin
            link_up <= 1'b1;
            ev_up   <= 1'b1;
            state   <= S_UP;
          end
        end

        S_UP: begin
          if (down_cause || align_lost || starved) begin
            link_up       <= 1'b0;
            ev_down       <= 1'b1;
            ev_clock_lost <= clock_absent;
            ev_align_lost <= align_lost && !clock_absent;
            ev_starved    <= starved;
            state         <= S_DOWN;
            count         <= '0;
            flush         <= 1'b1;
          end
        end

        default: state <= S_DOWN;
      endcase
    end
  end

endmodule
