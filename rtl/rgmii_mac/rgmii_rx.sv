// ---------------------------------------------------------------------------
// rgmii_rx.sv : RGMII receive framing in the rgmii_rxc domain
// ---------------------------------------------------------------------------
module rgmii_rx
  import rgmii_crc_pkg::*;
  import vnet_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst,

  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,

  output logic        data_valid,
  input  logic        data_ready,
  output fword_t      data_word,
  output logic        data_last,

  output logic        status_valid,
  input  logic        status_ready,
  output logic        status_good,

  output logic        event_frame,
  output logic        event_fcs,
  output logic        event_length,
  output logic        event_code,
  output logic        event_overflow
);

  localparam int MIN_WITH_FCS = MIN_FRAME_BYTES + 4;
  localparam int MAX_DATA     = OUTER_MAX_BYTES;

  // =========================================================================
  // DDR capture
  // =========================================================================

  logic [3:0] rise_nibble, fall_nibble;
  logic       ctl_rise, ctl_fall;

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    IDDRX1F u_iddr (.D(rgmii_rxd[i]), .SCLK(rx_clk), .RST(rx_rst),
                    .Q0(rise_nibble[i]), .Q1(fall_nibble[i]));
  end

  IDDRX1F u_iddr_ctl (.D(rgmii_rx_ctl), .SCLK(rx_clk), .RST(rx_rst),
                      .Q0(ctl_rise), .Q1(ctl_fall));

  logic [7:0] rx_byte;
  logic       rx_dv, rx_er;

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      rx_byte <= '0;
      rx_dv   <= 1'b0;
      rx_er   <= 1'b0;
    end else begin
      rx_byte <= {fall_nibble, rise_nibble};
      rx_dv   <= ctl_rise;
      rx_er   <= ctl_rise ^ ctl_fall;
    end
  end

  // =========================================================================
  // Framing
  // =========================================================================

  typedef enum logic [1:0] {S_IDLE, S_PREAMBLE, S_DATA, S_SKIP} state_t;

  state_t       state;
  logic [31:0]  crc;
  logic [10:0]  count;        // bytes after the SFD, FCS included, saturating
  logic [31:0]  delay;        // last four bytes, oldest in [31:24]
  logic [127:0] word;         // first byte in [127:120]
  logic [4:0]   fill;         // bytes in word, 0 to 16
  logic         attempted, admitted, cut, code_error, too_long;
  logic         past_fcs;     // count >= 4, the delay line holds frame data
  logic         below_max;    // count < 1,596, the byte leaving is within 1,592
  logic         term_pending;

  wire byte_in    = (state == S_DATA) && rx_dv;
  wire frame_end  = (state == S_DATA) && !rx_dv;
  wire sfd_seen   = rx_dv && (rx_byte == 8'hD5) &&
                    ((state == S_IDLE) || (state == S_PREAMBLE));

  // the byte leaving the FCS delay line is frame data
  wire        data_byte_in = byte_in && past_fcs && below_max && !too_long;
  wire [7:0]  data_byte    = delay[31:24];
  wire        long_now     = byte_in && past_fcs && !below_max;

  // -------------------------------------------------------------------------
  // FIFO admission and pushes
  // -------------------------------------------------------------------------
  // A frame is admitted at its first push only, so the FIFO has time to leave
  // reset before a frame that starts right after an rgmii_rxc reset needs it.

  // The status FIFO's room is taken from a register, cleared by this side's
  // own push, so that its pointer decode stays off the data FIFO's push path.
  // Only the reader can change it otherwise, and it only adds room.
  logic status_room;

  wire admit_ok   = status_room && data_ready && !term_pending;
  wire dropping   = (attempted && !admitted) || cut;

  wire push_mid   = data_byte_in && (fill == 5'd16) && !dropping;
  wire push_final = frame_end && (fill != 5'd0) && !dropping;
  wire push_term  = term_pending && data_ready;
  wire push_any   = push_mid || push_final;

  wire push_ok    = attempted ? data_ready : admit_ok;

  wire [31:0] runt_bound = 32'(MIN_WITH_FCS);
  wire        runt       = 32'(count) < runt_bound;
  wire        fcs_ok     = (crc == CRC_RESIDUE);
  wire        good       = !runt && !too_long && !code_error && fcs_ok;

  always_comb begin
    data_valid   = 1'b0;
    data_last    = 1'b0;
    data_word    = '{data: word, last: 1'b0, empty: 4'd0, error: 1'b0};
    status_valid = 1'b0;
    status_good  = 1'b0;

    if (push_any && push_ok) begin
      data_valid = 1'b1;
      if (push_final) begin
        data_last       = 1'b1;
        data_word.last  = 1'b1;
        data_word.empty = 4'(5'd16 - fill);
        status_valid    = 1'b1;
        status_good     = good;
      end
    end else if (push_term) begin
      data_valid     = 1'b1;
      data_last      = 1'b1;
      data_word.last = 1'b1;
      status_valid   = 1'b1;
      status_good    = 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Frame state
  // -------------------------------------------------------------------------

  logic overflow_end;

  always_comb begin
    overflow_end = 1'b0;
    if (frame_end && fill != 5'd0)
      overflow_end = dropping || !push_ok;
  end

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      state          <= S_IDLE;
      crc            <= CRC_INIT;
      count          <= '0;
      delay          <= '0;
      word           <= '0;
      fill           <= '0;
      attempted      <= 1'b0;
      admitted       <= 1'b0;
      cut            <= 1'b0;
      code_error     <= 1'b0;
      too_long       <= 1'b0;
      past_fcs       <= 1'b0;
      below_max      <= 1'b1;
      term_pending   <= 1'b0;
      status_room    <= 1'b0;
      event_frame    <= 1'b0;
      event_fcs      <= 1'b0;
      event_length   <= 1'b0;
      event_code     <= 1'b0;
      event_overflow <= 1'b0;
    end else begin
      event_frame    <= 1'b0;
      event_fcs      <= 1'b0;
      event_length   <= 1'b0;
      event_code     <= 1'b0;
      event_overflow <= 1'b0;

      status_room <= status_ready && !(status_valid && status_ready);

      if (push_term)
        term_pending <= 1'b0;

      // preamble and SFD
      case (state)
        S_IDLE: begin
          if (rx_dv) begin
            if (rx_byte == 8'h55)  state <= S_PREAMBLE;
            else if (!sfd_seen)    state <= S_SKIP;
          end
        end
        S_PREAMBLE: begin
          if (!rx_dv)                                  state <= S_IDLE;
          else if (rx_byte != 8'h55 && !sfd_seen)      state <= S_SKIP;
        end
        S_SKIP: begin
          if (!rx_dv) state <= S_IDLE;
        end
        default: ;
      endcase

      if (sfd_seen) begin
        state      <= S_DATA;
        crc        <= CRC_INIT;
        count      <= '0;
        fill       <= '0;
        attempted  <= 1'b0;
        admitted   <= 1'b0;
        cut        <= 1'b0;
        code_error <= 1'b0;
        too_long   <= 1'b0;
        past_fcs   <= 1'b0;
        below_max  <= 1'b1;
      end

      // frame bytes
      if (byte_in) begin
        crc   <= crc32_byte(crc, rx_byte);
        delay <= {delay[23:0], rx_byte};
        if (count != 11'h7FF) count <= count + 11'd1;
        if (count == 11'd3)                  past_fcs  <= 1'b1;
        if (count == 11'(MAX_DATA + 4 - 1))  below_max <= 1'b0;
        if (rx_er)            code_error <= 1'b1;
        if (long_now)         too_long   <= 1'b1;
      end

      if (data_byte_in) begin
        if (fill == 5'd16) begin
          word <= {data_byte, 120'd0};
          fill <= 5'd1;
        end else begin
          word[127 - 8*fill[3:0] -: 8] <= data_byte;
          fill <= fill + 5'd1;
        end
      end

      if (push_any && !attempted) begin
        attempted <= 1'b1;
        admitted  <= admit_ok;
      end
      if (push_mid && attempted && !data_ready)
        cut <= 1'b1;

      // frame end
      if (frame_end) begin
        state <= S_IDLE;

        // words already in the FIFO must be closed by a terminator
        if (fill != 5'd0 && admitted && (cut || !data_ready))
          term_pending <= 1'b1;

        if (overflow_end)                event_overflow <= 1'b1;
        else if (runt || too_long)       event_length   <= 1'b1;
        else if (code_error)             event_code     <= 1'b1;
        else if (!fcs_ok)                event_fcs      <= 1'b1;
        else                             event_frame    <= 1'b1;
      end
    end
  end

endmodule
