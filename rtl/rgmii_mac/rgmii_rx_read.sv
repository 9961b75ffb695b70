// ---------------------------------------------------------------------------
// rgmii_rx_read.sv : receive FIFO onto the frame bus by verdict
// ---------------------------------------------------------------------------
module rgmii_rx_read
  import vnet_pkg::*;
(
  input  logic   clk,
  input  logic   rst,
  input  logic   peer_rst,      // rgmii_rxc reset, synchronized to clk

  input  logic   fifo_valid,
  output logic   fifo_ready,
  input  fword_t fifo_word,

  input  logic   status_valid,
  output logic   status_ready,
  input  logic   status_good,

  output fword_t out_word,
  output logic   out_valid,
  input  logic   out_ready,

  output logic   event_abort
);

  // Verdict of the frame being read, and the next one
  // The next verdict is taken ahead so that the first word of a frame can
  // follow the last word of the one before in the next cycle.

  logic current_valid, current_keep;
  logic next_valid, next_keep;
  logic started;
  logic aborting;

  wire out_free    = !out_valid || out_ready;
  wire take        = current_valid && fifo_valid && !peer_rst && !aborting &&
                     (!current_keep || out_free);
  wire finish      = take && fifo_word.last;
  wire status_take = status_valid && status_ready;
  wire cut_now     = peer_rst && current_valid && current_keep;

  assign fifo_ready   = take;
  assign status_ready = !next_valid && !peer_rst;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      current_valid <= 1'b0;
      current_keep  <= 1'b0;
      next_valid    <= 1'b0;
      next_keep     <= 1'b0;
      started       <= 1'b0;
      aborting      <= 1'b0;
      out_word      <= '0;
      out_valid     <= 1'b0;
      event_abort   <= 1'b0;
    end else begin
      // Counted only when a word has left, with the error word. A frame
      // cleared before its first word never reaches the frame bus.
      event_abort <= cut_now && started;

      if (out_valid && out_ready) out_valid <= 1'b0;

      // verdicts
      if (peer_rst) begin
        current_valid <= 1'b0;
        next_valid    <= 1'b0;
        started       <= 1'b0;
        if (cut_now && started) aborting <= 1'b1;
      end else if (!current_valid || finish) begin
        current_valid <= next_valid || status_take;
        current_keep  <= next_valid ? next_keep : status_good;
        next_valid    <= 1'b0;
        started       <= 1'b0;
      end else if (status_take) begin
        next_valid <= 1'b1;
      end

      // status_valid falls between edges when an rgmii_rxc reset clears the
      // status FIFO, so the next verdict is loaded whenever its slot is free
      // and next_valid alone depends on the take.
      if (!next_valid) next_keep <= status_good;

      // words of a good frame
      if (take && current_keep) begin
        out_word  <= fifo_word;
        out_valid <= 1'b1;
        if (!finish) started <= 1'b1;
      end

      // A frame cut by the reset is closed with a zero word marked error,
      // so the frame bus never carries half a frame.
      if (aborting && out_free) begin
        out_word       <= '0;
        out_word.last  <= 1'b1;
        out_word.error <= 1'b1;
        out_valid      <= 1'b1;
        aborting       <= 1'b0;
      end
    end
  end

endmodule
