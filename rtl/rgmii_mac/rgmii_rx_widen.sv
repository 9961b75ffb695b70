// ---------------------------------------------------------------------------
// rgmii_rx_widen.sv : receive FIFO words to 128-bit frame bus
// ---------------------------------------------------------------------------
module rgmii_rx_widen
  import vnet_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        peer_rst,      // rgmii_rxc reset seen in clk_core

  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [34:0] fifo_word,

  input  logic        status_valid,
  output logic        status_ready,
  input  logic        status_good,

  output fword_t      out_word,
  output logic        out_valid,
  input  logic        out_ready,

  output logic        event_abort
);

  typedef enum logic [1:0] {S_WAIT, S_FRAME, S_ABORT} state_t;

  state_t       state;
  logic         keep;
  logic         started;
  logic [1:0]   placed;
  logic [127:0] gather;

  wire [31:0] quad       = fifo_word[34:3];
  wire        quad_last  = fifo_word[2];
  wire [1:0]  quad_empty = fifo_word[1:0];

  // gathered word with this quad in place
  logic [127:0] merged;
  always_comb begin
    merged = gather;
    merged[127 - 32*placed -: 32] = quad;
  end

  wire out_free  = !out_valid || out_ready;
  wire completes = (placed == 2'd3) || quad_last;
  wire take      = (state == S_FRAME) && fifo_valid && !peer_rst &&
                   (!keep || !completes || out_free);
  wire abort_now = (state == S_FRAME) && peer_rst && keep;

  assign fifo_ready   = take;
  assign status_ready = (state == S_WAIT) && !peer_rst;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= S_WAIT;
      keep        <= 1'b0;
      started     <= 1'b0;
      placed      <= '0;
      gather      <= '0;
      out_word    <= '0;
      out_valid   <= 1'b0;
      event_abort <= 1'b0;
    end else begin
      event_abort <= abort_now;

      if (out_valid && out_ready) out_valid <= 1'b0;

      case (state)
        S_WAIT: begin
          if (status_valid && !peer_rst) begin
            keep    <= status_good;
            started <= 1'b0;
            placed  <= '0;
            state   <= S_FRAME;
          end
        end

        S_FRAME: begin
          if (peer_rst) begin
            state <= (keep && started) ? S_ABORT : S_WAIT;
          end else if (take) begin
            if (keep) begin
              if (completes) begin
                gather         <= '0;
                placed         <= '0;
                started        <= 1'b1;
                out_word.data  <= merged;
                out_word.last  <= quad_last;
                out_word.empty <= quad_last ? {2'(2'd3 - placed), quad_empty} : 4'd0;
                out_word.error <= 1'b0;
                out_valid      <= 1'b1;
              end else begin
                gather <= merged;
                placed <= placed + 2'd1;
              end
            end
            if (quad_last) state <= S_WAIT;
          end
        end

        // a frame cut by the reset is closed with an error mark
        S_ABORT: begin
          if (out_free) begin
            out_word.data  <= gather;
            out_word.last  <= 1'b1;
            out_word.empty <= 4'd0;
            out_word.error <= 1'b1;
            out_valid      <= 1'b1;
            gather         <= '0;
            placed         <= '0;
            state          <= S_WAIT;
          end
        end

        default: state <= S_WAIT;
      endcase
    end
  end

endmodule
