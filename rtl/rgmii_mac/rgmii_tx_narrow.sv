// ---------------------------------------------------------------------------
// rgmii_tx_narrow.sv : 128-bit frame bus to transmit FIFO words
// ---------------------------------------------------------------------------
module rgmii_tx_narrow
  import vnet_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        peer_rst,      // clk_tx125 reset, synchronized to clk

  input  fword_t      in_word,
  input  logic        in_valid,
  output logic        in_ready,

  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [35:0] fifo_word,     // {bytes[31:0], last, empty[1:0], error}
  output logic        fifo_last,

  output logic        event_abort
);

  localparam int MAX_QUADS = OUTER_MAX_BYTES / 4;

  fword_t     hold;
  logic       hold_valid;
  logic [1:0] index;
  logic [8:0] quads;         // quads of this frame already written
  logic       frame_open;    // a word of the frame was taken, its last not yet
  logic       hold_first;    // the held word is the only word of its frame taken
  logic       discard;

  // quads in the held word
  wire [4:0] word_bytes = 5'd16 - {1'b0, hold.empty};
  wire [2:0] word_quads = hold.last ? 3'((word_bytes + 5'd3) >> 2) : 3'd4;
  wire       final_quad = (3'(index) == word_quads - 3'd1);
  wire       frame_end  = hold.last && final_quad;

  // quads past the longest frame are replaced by one error terminator
  wire       over       = (quads >= 9'(MAX_QUADS));
  wire       push       = hold_valid && fifo_ready && !peer_rst;
  wire       done       = push && (final_quad || over);

  always_comb begin
    fifo_valid = hold_valid && !peer_rst;
    fifo_last  = frame_end || over;
    fifo_word  = {hold.data[127 - 32*index -: 32], 1'b0, 2'b00, 1'b0};
    if (over)
      fifo_word = {32'd0, 1'b1, 2'd3, 1'b1};
    else if (frame_end)
      fifo_word = {hold.data[127 - 32*index -: 32], 1'b1,
                   2'(5'(word_quads) * 5'd4 - word_bytes), hold.error};
  end

  // fifo_ready falls between edges when a clk_tx125 reset clears the FIFO,
  // so it reaches neither in_ready nor frame_open. A word is taken only into
  // an empty hold, which costs one cycle a word at 2.3 times the line rate.
  assign in_ready = !peer_rst && (discard || !hold_valid);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      hold        <= '0;
      hold_valid  <= 1'b0;
      index       <= '0;
      quads       <= '0;
      frame_open  <= 1'b0;
      hold_first  <= 1'b0;
      discard     <= 1'b0;
      event_abort <= 1'b0;
    end else begin
      event_abort <= 1'b0;

      if (peer_rst) begin
        // The FIFO is cleared with the transmit domain. A frame whose only
        // word taken is still held lost nothing that the port queue still
        // has, so it is written again from its first quad once the reset
        // ends. Otherwise the rest of the open frame is discarded. Both
        // decisions rest on registers that only words taken from in_word
        // change.
        if (!(hold_valid && hold_first)) begin
          if ((hold_valid || frame_open) && !discard) event_abort <= 1'b1;
          discard    <= discard || frame_open;
          hold_valid <= 1'b0;
        end
        index <= '0;
        quads <= '0;
      end else begin
        if (push) begin
          index <= index + 2'd1;
          if (!over) quads <= quads + 9'd1;
        end

        if (done) begin
          hold_valid <= 1'b0;
          index      <= '0;
          if (hold.last || over) quads <= '0;
          if (!hold.last && over) discard <= 1'b1;
        end

        if (in_valid && in_ready) begin
          frame_open <= !in_word.last;
          if (discard) begin
            if (in_word.last) discard <= 1'b0;
          end else begin
            hold       <= in_word;
            hold_valid <= 1'b1;
            hold_first <= !frame_open;
            index      <= '0;
          end
        end
      end
    end
  end

endmodule
