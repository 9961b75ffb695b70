// ---------------------------------------------------------------------------
// tb_stream.sv : stream source and sink for unit testbenches
// ---------------------------------------------------------------------------

// Source: presents queued words with random gaps, holds a word until taken,
// and on reset drops the rest of the message it was sending.
module tb_source
  import vnet_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  output logic       valid,
  input  logic       ready,
  output fword_t     word,
  output logic [1:0] side
);

  fword_t     pending[$];
  logic [1:0] pending_side[$];
  int         gap_percent = 0;
  bit         in_message  = 1'b0;
  int         taken_words = 0;

  function automatic void add(fword_t w, logic [1:0] s);
    pending.push_back(w);
    pending_side.push_back(s);
  endfunction

  function automatic void add_message(fword_t words[$], logic [1:0] s);
    foreach (words[i]) add(words[i], s);
  endfunction

  initial begin
    valid = 1'b0;
    word  = '0;
    side  = '0;
  end

  always @(posedge clk) begin
    automatic bit taken = valid && ready;
    if (rst) begin
      if (taken || in_message) begin
        while (pending.size() != 0) begin
          automatic fword_t dropped = pending.pop_front();
          void'(pending_side.pop_front());
          if (dropped.last) break;
        end
      end
      in_message = 1'b0;
      valid <= 1'b0;
    end else begin
      if (taken) begin
        automatic fword_t sent = pending.pop_front();
        void'(pending_side.pop_front());
        in_message = !sent.last;
        taken_words++;
      end
      if (valid && !taken) begin
        // hold
      end else if (pending.size() != 0 && $urandom_range(99) >= gap_percent) begin
        valid <= 1'b1;
        word  <= pending[0];
        side  <= pending_side[0];
      end else begin
        valid <= 1'b0;
      end
    end
  end

endmodule

// Sink: takes words with a given probability and collects whole messages.
module tb_sink
  import vnet_pkg::*;
(
  input  logic   clk,
  input  logic   rst,
  input  logic   valid,
  output logic   ready,
  input  fword_t word
);

  typedef fword_t words_t[$];

  words_t messages[$];
  longint done_cycle[$];
  longint first_cycle[$];
  words_t partial;
  int     ready_percent = 100;
  longint cycle = 0;
  longint start = 0;

  initial ready = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      partial = {};
    end else if (valid && ready) begin
      if (partial.size() == 0) start = cycle;
      partial.push_back(word);
      if (word.last) begin
        messages.push_back(partial);
        done_cycle.push_back(cycle);
        first_cycle.push_back(start);
        partial = {};
      end
    end
    ready <= ($urandom_range(99) < ready_percent);
  end

endmodule
