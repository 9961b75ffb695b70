// ---------------------------------------------------------------------------
// rgmii_tx.sv : RGMII transmit framing in the clk_tx125 domain
// ---------------------------------------------------------------------------
module rgmii_tx
  import rgmii_crc_pkg::*;
(
  input  logic        tx_clk,
  input  logic        tx_rst,

  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [35:0] fifo_word,     // {bytes[31:0], last, empty[1:0], error}

  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        rgmii_txc,

  output logic        event_frame,
  output logic        event_stomp
);

  localparam int GAP_BYTES      = 12;
  localparam int PREAMBLE_BYTES = 7;
  localparam int MIN_BYTES      = vnet_pkg::MIN_FRAME_BYTES;

  typedef enum logic [2:0] {S_GAP, S_PRE, S_SFD, S_DATA, S_PAD, S_FCS} state_t;

  state_t      state;
  logic [3:0]  gap;
  logic [2:0]  step;
  logic [1:0]  pos;
  logic [10:0] count;
  logic [31:0] crc;
  logic        stomp;

  logic [7:0]  out_byte;
  logic        out_en;

  // =========================================================================
  // Byte selection
  // =========================================================================

  wire [31:0] quad       = fifo_word[35:4];
  wire        quad_last  = fifo_word[3];
  wire [1:0]  quad_empty = fifo_word[2:1];
  wire        quad_error = fifo_word[0];

  wire [7:0]  data_byte   = quad[31 - 8*pos -: 8];
  wire        final_byte  = quad_last ? (pos == 2'd3 - quad_empty) : (pos == 2'd3);
  wire        needs_pad   = (32'(count) + 1) < 32'(MIN_BYTES);
  wire [31:0] fcs         = stomp ? crc : ~crc;

  assign fifo_ready = (state == S_DATA) && fifo_valid && final_byte;

  // =========================================================================
  // Framing
  // =========================================================================

  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) begin
      state       <= S_GAP;
      gap         <= '0;
      step        <= '0;
      pos         <= '0;
      count       <= '0;
      crc         <= CRC_INIT;
      stomp       <= 1'b0;
      out_byte    <= '0;
      out_en      <= 1'b0;
      event_frame <= 1'b0;
      event_stomp <= 1'b0;
    end else begin
      event_frame <= 1'b0;
      event_stomp <= 1'b0;

      case (state)
        // the twelfth idle byte goes out in the cycle that starts the next frame
        S_GAP: begin
          out_en   <= 1'b0;
          out_byte <= 8'h00;
          if (gap != 4'(GAP_BYTES - 1)) gap <= gap + 4'd1;
          else if (fifo_valid) begin
            state <= S_PRE;
            step  <= '0;
          end
        end

        S_PRE: begin
          out_en   <= 1'b1;
          out_byte <= 8'h55;
          step     <= step + 3'd1;
          if (step == 3'(PREAMBLE_BYTES - 1)) state <= S_SFD;
        end

        S_SFD: begin
          out_byte <= 8'hD5;
          pos      <= '0;
          count    <= '0;
          crc      <= CRC_INIT;
          state    <= S_DATA;
        end

        S_DATA: begin
          if (!fifo_valid) begin
            // FIFO cleared by a clk_core reset. The uncomplemented CRC starts
            // in this byte, so the bytes on the wire stay a prefix of the frame.
            out_byte <= crc[7:0];
            stomp    <= 1'b1;
            step     <= 3'd1;
            state    <= S_FCS;
          end else begin
            out_byte <= data_byte;
            crc      <= crc32_byte(crc, data_byte);
            count    <= count + 11'd1;
            pos      <= pos + 2'd1;
            if (final_byte) begin
              pos <= '0;
              if (quad_last) begin
                stomp <= quad_error;
                step  <= '0;
                state <= needs_pad ? S_PAD : S_FCS;
              end
            end
          end
        end

        S_PAD: begin
          out_byte <= 8'h00;
          crc      <= crc32_byte(crc, 8'h00);
          count    <= count + 11'd1;
          if (!needs_pad) state <= S_FCS;
        end

        S_FCS: begin
          out_byte <= fcs[8*step[1:0] +: 8];
          step     <= step + 3'd1;
          if (step == 3'd3) begin
            event_frame <= !stomp;
            event_stomp <= stomp;
            gap         <= '0;
            state       <= S_GAP;
          end
        end

        default: state <= S_GAP;
      endcase
    end
  end

  // =========================================================================
  // DDR outputs
  // =========================================================================
  // TXC leaves edge-aligned with the data. The PHY must run in RGMII-ID mode
  // and add the 2 ns clock delay itself, so no delay is placed here.

  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F u_oddr (.D0(out_byte[i]), .D1(out_byte[i+4]), .SCLK(tx_clk), .RST(tx_rst),
                    .Q(rgmii_txd[i]));
  end

  // TX_ER is never asserted, so both halves of TX_CTL carry TX_EN
  ODDRX1F u_oddr_ctl (.D0(out_en), .D1(out_en), .SCLK(tx_clk), .RST(tx_rst),
                      .Q(rgmii_tx_ctl));

  ODDRX1F u_oddr_txc (.D0(1'b1), .D1(1'b0), .SCLK(tx_clk), .RST(1'b0),
                      .Q(rgmii_txc));

endmodule
