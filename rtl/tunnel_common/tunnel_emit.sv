// ---------------------------------------------------------------------------
// tunnel_emit.sv : header words then byte-realigned frame words
// ---------------------------------------------------------------------------
module tunnel_emit
  import vnet_pkg::*;
#(
  parameter logic [15:0] CARRY_SET = 16'h0001,
  parameter int          SIDE_W    = 1
) (
  input  logic              clk,
  input  logic              rst,

  // job, held stable from start until done
  input  logic              start,
  output logic              done,
  input  logic [2:0]        head_count,
  output logic [2:0]        head_index,
  input  logic [127:0]      head_data,
  input  logic [127:0]      carry_init,
  input  logic [3:0]        carry_bytes,
  input  logic [2:0]        drop_words,
  input  logic              prime,
  input  logic [6:0]        source_words,
  input  logic [10:0]       body_bytes,
  input  logic [SIDE_W-1:0] side,

  // frame words
  input  logic              src_valid,
  output logic              src_ready,
  input  logic [127:0]      src_data,

  // message or frame out
  output logic              out_valid,
  input  logic              out_ready,
  output fword_t            out_word,
  output logic [SIDE_W-1:0] out_side
);

  // -------------------------------------------------------------------------
  // Byte shift over the legal amounts only
  // -------------------------------------------------------------------------
  // A body word is the previous source word and the current one shifted
  // down by carry_bytes, so only the raw previous word is kept. The amount is
  // decoded into a one-hot register at start, which makes the shift an
  // AND-OR over the legal amounts.

  logic [15:0] carry_hot;

  function automatic logic [127:0] funnel(logic [127:0] earlier, logic [127:0] later,
                                          logic [15:0] hot);
    logic [127:0] result;
    result = '0;
    for (int i = 0; i < 16; i++)
      if (CARRY_SET[i]) result |= hot[i] ? 128'({earlier, later} >> (8 * i)) : '0;
    return result;
  endfunction

  // -------------------------------------------------------------------------
  // Phases
  // -------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE, HEAD, DROP, PRIME, BODY, DRAIN
  } phase_t;

  phase_t       phase;
  logic [2:0]   drop_left;
  logic [6:0]   source_left;
  logic [10:0]  body_left;
  logic [127:0] previous;
  logic         take;
  logic         have_source;
  logic         body_last;

  assign take        = !out_valid || out_ready;
  assign have_source = source_left != 7'd0;
  assign body_last   = body_left <= 11'd16;

  always_comb begin
    src_ready = 1'b0;
    case (phase)
      DROP:    src_ready = drop_left != 3'd0 && have_source;
      PRIME:   src_ready = have_source;
      BODY:    src_ready = take && have_source && body_left != 11'd0;
      DRAIN:   src_ready = have_source;
      default: src_ready = 1'b0;
    endcase
  end

  // -------------------------------------------------------------------------
  // Sequencer
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (out_valid && out_ready) out_valid <= 1'b0;

    case (phase)
      IDLE: if (start) begin
        head_index  <= '0;
        drop_left   <= drop_words;
        source_left <= source_words;
        body_left   <= body_bytes;
        previous    <= carry_init;
        carry_hot   <= 16'd1 << carry_bytes;
        phase       <= head_count != 3'd0 ? HEAD : DROP;
      end

      HEAD: if (take) begin
        out_valid           <= 1'b1;
        out_word.data       <= head_data;
        out_word.last       <= head_index == head_count - 3'd1 && body_left == 11'd0;
        out_word.empty      <= '0;
        out_word.error      <= 1'b0;
        out_side            <= side;
        head_index          <= head_index + 3'd1;
        if (head_index == head_count - 3'd1) phase <= DROP;
      end

      DROP: begin
        if (drop_left == 3'd0 || !have_source)
          phase <= prime ? PRIME : BODY;
        else if (src_valid) begin
          drop_left   <= drop_left - 3'd1;
          source_left <= source_left - 7'd1;
        end
      end

      PRIME: begin
        if (!have_source)
          phase <= BODY;
        else if (src_valid) begin
          previous    <= src_data;
          source_left <= source_left - 7'd1;
          phase       <= BODY;
        end
      end

      BODY: begin
        if (body_left == 11'd0)
          phase <= DRAIN;
        else if (take && (src_valid || !have_source)) begin
          out_valid      <= 1'b1;
          out_word.data  <= funnel(previous, have_source ? src_data : '0, carry_hot);
          out_word.last  <= body_last;
          out_word.empty <= body_last ? 4'(11'd16 - body_left) : 4'd0;
          out_word.error <= 1'b0;
          out_side       <= side;
          previous       <= have_source ? src_data : '0;
          body_left      <= body_last ? 11'd0 : body_left - 11'd16;
          if (have_source) source_left <= source_left - 7'd1;
        end
      end

      DRAIN: begin
        if (!have_source) begin
          phase <= IDLE;
          done  <= 1'b1;
        end else if (src_valid) begin
          source_left <= source_left - 7'd1;
        end
      end

      default: phase <= IDLE;
    endcase

    // Only the control state is reset. The data registers are loaded at
    // start and the counters before they are used.
    if (rst) begin
      phase         <= IDLE;
      out_valid     <= 1'b0;
      done          <= 1'b0;
      out_word.last <= 1'b0;
      out_side      <= '0;
    end
  end

endmodule
