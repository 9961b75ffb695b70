// ---------------------------------------------------------------------------
// host_link_txsched.sv : transmit segmentation, credits and class choice
// ---------------------------------------------------------------------------
module host_link_txsched
  import vnet_pkg::*;
  import host_link_pkg::*;
#(
  parameter int STARVE_BITS = 19
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          link_up,

  input  logic   [CLASSES-1:0]          in_valid,
  output logic   [CLASSES-1:0]          in_ready,
  input  fword_t [CLASSES-1:0]          in_word,

  input  logic   [CLASSES-1:0][7:0]     partner_returned,

  output tx_word_t                      out_word,
  output logic                          out_valid,
  input  logic                          out_ready,

  output logic                          starved,
  output logic                          ev_dropped,
  output logic                          ev_length
);

  // =========================================================================
  // Per-class message state
  // =========================================================================

  logic [CLASSES-1:0]       msg_active, padding, draining;
  logic [CLASSES-1:0][11:0] remaining;
  logic [CLASSES-1:0][7:0]  sent;
  logic [CLASSES-1:0]       credit_ok, eligible, too_long, waiting;
  logic [CLASSES-1:0][11:0] header_total;
  logic [CLASSES-1:0][11:0] plan_remaining;
  logic [CLASSES-1:0][7:0]  plan_bytes;
  logic [CLASSES-1:0][3:0]  plan_words;
  logic [CLASSES-1:0]       plan_last;

  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    logic [15:0] length;
    logic [7:0]  in_flight;

    assign length          = in_word[c].data[119:104];
    assign header_total[c] = 12'(length) + 12'd16;
    assign too_long[c]     = length > 16'(MESSAGE_BYTES_MAX - 16);
    assign in_flight       = sent[c] - partner_returned[c];

    // Registered, which is safe because two cells of one class always start
    // at least two cycles apart, after the first one's count has settled.
    always_ff @(posedge clk)
      if (rst) credit_ok[c] <= 1'b1;
      else     credit_ok[c] <= in_flight < 8'(credits_of(c));

    // The next cell of the class is worked out ahead of the choice, for a
    // message under way and for a new one side by side. A new message that
    // is too long is never chosen, so its length fits 12 bits here.
    logic       rest_last, head_last;
    logic [7:0] rest_bytes, head_bytes;

    assign rest_last  = remaining[c] <= 12'd128;
    assign head_last  = length <= 16'd112;
    assign rest_bytes = rest_last ? remaining[c][7:0] : 8'd128;
    assign head_bytes = head_last ? 8'(length + 16'd16) : 8'd128;

    assign plan_remaining[c] = msg_active[c] ? remaining[c] : header_total[c];
    assign plan_last[c]      = msg_active[c] ? rest_last : head_last;
    assign plan_bytes[c]     = msg_active[c] ? rest_bytes : head_bytes;
    assign plan_words[c]     = msg_active[c] ? 4'((9'(rest_bytes) + 9'd15) >> 4)
                                             : 4'((9'(head_bytes) + 9'd15) >> 4);
    assign eligible[c]     = credit_ok[c] && !draining[c] &&
                             (msg_active[c] ? (padding[c] || in_valid[c]) : (in_valid[c] && !too_long[c]));
    assign waiting[c]      = !credit_ok[c] && (msg_active[c] || (in_valid[c] && !draining[c] && !too_long[c]));
  end

  // =========================================================================
  // Class choice at cell boundaries
  // =========================================================================

  logic                     active;
  logic [1:0]               current;
  logic [1:0]               last_served;
  logic [3:0]               words_left;
  logic                     pick_valid;
  logic [1:0]               pick;
  logic [CLASSES-1:0]       pick_mask;

  // round robin from the class after the last one served
  always_comb begin
    logic [1:0] order [CLASSES];
    case (last_served)
      2'd0:    order = '{2'd1, 2'd2, 2'd0};
      2'd1:    order = '{2'd2, 2'd0, 2'd1};
      default: order = '{2'd0, 2'd1, 2'd2};
    endcase
    pick_valid = 1'b0;
    pick       = '0;
    for (int step = 0; step < CLASSES; step++)
      if (!pick_valid && eligible[order[step]]) begin
        pick_valid = 1'b1;
        pick       = order[step];
      end
    for (int c = 0; c < CLASSES; c++)
      pick_mask[c] = pick_valid && pick == 2'(c);
  end

  logic start;
  assign start = link_up && !active && pick_valid;

  // =========================================================================
  // Word path
  // =========================================================================

  // the length field, not empty, sets where a message ends
  /* verilator lint_off UNUSEDSIGNAL */
  fword_t cur_in;
  /* verilator lint_on UNUSEDSIGNAL */
  logic   push;
  logic   final_word;
  logic   cell_first, cell_last;
  logic [7:0] cell_bytes, cell_count;
  logic   cell_start_word;

  assign cur_in     = in_word[current];
  assign push       = active && link_up && out_ready && (padding[current] || in_valid[current]);
  assign final_word = remaining[current] <= 12'd16;

  always_comb begin
    in_ready = '0;
    for (int c = 0; c < CLASSES; c++)
      if (!rst && draining[c]) in_ready[c] = 1'b1;
    if (push && !padding[current]) in_ready[current] = 1'b1;
  end

  always_comb begin
    out_word            = '0;
    out_word.data       = padding[current] ? 128'd0 : cur_in.data;
    out_word.cell_start = cell_start_word;
    out_word.cell_end   = words_left == 4'd1;
    out_word.error      = final_word && (padding[current] || cur_in.error);
    out_word.cls        = current;
    out_word.first      = cell_first;
    out_word.last       = cell_last;
    out_word.bytes      = cell_bytes;
    out_word.count      = cell_count;
  end

  assign out_valid = push;

  // =========================================================================
  // State
  // =========================================================================

  logic [CLASSES-1:0][STARVE_BITS-1:0] starve_count;

  always_ff @(posedge clk) begin
    ev_dropped <= 1'b0;
    ev_length  <= 1'b0;

    // drained messages end at their last word
    for (int c = 0; c < CLASSES; c++)
      if (draining[c] && in_valid[c] && in_word[c].last) draining[c] <= 1'b0;

    if (!link_up) begin
      // Messages cut by the link going down are consumed to their end.
      active  <= 1'b0;
      sent    <= '0;
      padding <= '0;
      msg_active <= '0;
      starve_count <= '0;
      starved <= 1'b0;
      for (int c = 0; c < CLASSES; c++)
        if (msg_active[c]) begin
          ev_dropped <= 1'b1;
          if (!padding[c]) draining[c] <= 1'b1;
        end
    end else begin
      // over-long messages are dropped whole
      for (int c = 0; c < CLASSES; c++)
        if (!msg_active[c] && !draining[c] && in_valid[c] && too_long[c]) begin
          draining[c] <= 1'b1;
          ev_dropped  <= 1'b1;
        end

      if (start) begin
        active          <= 1'b1;
        current         <= pick;
        last_served     <= pick;
        words_left      <= plan_words[pick];
        cell_first      <= !msg_active[pick];
        cell_last       <= plan_last[pick];
        cell_bytes      <= plan_bytes[pick];
        cell_count      <= sent[pick];
        cell_start_word <= 1'b1;
        for (int c = 0; c < CLASSES; c++)
          if (pick_mask[c]) begin
            sent[c]       <= sent[c] + 1'b1;
            msg_active[c] <= 1'b1;
            remaining[c]  <= plan_remaining[c];
          end
      end

      if (push) begin
        cell_start_word    <= 1'b0;
        words_left         <= words_left - 1'b1;
        remaining[current] <= remaining[current] - 12'd16;
        if (words_left == 4'd1) active <= 1'b0;

        if (final_word) begin
          msg_active[current] <= 1'b0;
          padding[current]    <= 1'b0;
          if (!padding[current] && !cur_in.last) begin
            draining[current] <= 1'b1;
            ev_length         <= 1'b1;
          end
        end else if (!padding[current] && cur_in.last) begin
          padding[current] <= 1'b1;
          ev_length        <= 1'b1;
        end
      end

      // starvation watchdog
      for (int c = 0; c < CLASSES; c++) begin
        if (!waiting[c])                      starve_count[c] <= '0;
        else if (!(&starve_count[c]))         starve_count[c] <= starve_count[c] + 1'b1;
        else                                  starved <= 1'b1;
      end
    end

    // reset last, so the data fields take no reset
    if (rst) begin
      active       <= 1'b0;
      current      <= '0;
      last_served  <= 2'd2;
      words_left   <= '0;
      msg_active   <= '0;
      padding      <= '0;
      draining     <= '0;
      remaining    <= '0;
      sent         <= '0;
      starve_count <= '0;
      starved      <= 1'b0;
      ev_dropped   <= 1'b0;
      ev_length    <= 1'b0;
      cell_start_word <= 1'b0;
    end
  end

endmodule
