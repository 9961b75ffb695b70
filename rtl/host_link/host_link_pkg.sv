// ---------------------------------------------------------------------------
// host_link_pkg.sv : host link cell format, sizes and CRCs
// ---------------------------------------------------------------------------
package host_link_pkg;

  // =========================================================================
  // Lanes, beats and training
  // =========================================================================

  localparam int LANES  = 16;
  localparam int BEAT_W = 64;

  localparam logic [3:0] TRAIN_MARK_HI  = 4'hF;
  localparam logic [3:0] TRAIN_MARK_LO  = 4'h0;
  localparam logic [3:0] TRAIN_FILL     = 4'hA;
  localparam logic [3:0] TRAIN_READY    = 4'h5;
  localparam int         TRAIN_STATUS_BEAT = 8;

  function automatic logic [BEAT_W-1:0] spread(logic [3:0] nibble);
    return {LANES{nibble}};
  endfunction

  // =========================================================================
  // Classes, credits and receive buffer regions (words of 16 bytes)
  // =========================================================================

  localparam int CLASSES     = 3;
  localparam logic [1:0] CLASS_IDLE = 2'd3;

  localparam int CELL_BYTES_MAX = 128;
  localparam int CELL_WORDS_MAX = 8;
  localparam int MESSAGE_BYTES_MAX = 2048;
  localparam int MESSAGE_CELLS_MAX = 16;

  localparam int RXBUF_WORDS = 1024;
  localparam int RXBUF_ADDR_W = 10;

  function automatic int credits_of(int cls);
    case (cls)
      1:       return 64;
      default: return 32;
    endcase
  endfunction

  function automatic int region_base(int cls);
    case (cls)
      0:       return 0;
      1:       return 256;
      default: return 768;
    endcase
  endfunction

  function automatic int region_size(int cls);
    return credits_of(cls) * CELL_WORDS_MAX;
  endfunction

  // =========================================================================
  // Cell header and trailer
  // =========================================================================

  localparam logic [2:0] CELL_SYNC = 3'b101;

  typedef struct packed {
    logic [2:0] sync;
    logic       reserved;
    logic [1:0] cls;
    logic       first;
    logic       last;
    logic [7:0] bytes;
    logic [7:0] count;
    logic [7:0] ret_control;
    logic [7:0] ret_frame;
    logic [7:0] ret_punt;
    logic [15:0] hcrc;
  } cell_hdr_t;

  // CRC-16/IBM-3740 of header bits 63:16, most significant bit first
  function automatic logic [15:0] crc16_header(logic [47:0] bits);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    for (int i = 47; i >= 0; i--) begin
      feedback = crc[15] ^ bits[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc ^= 16'h1021;
    end
    return crc;
  endfunction

  // CRC-32/MPEG-2 steps, most significant bit first
  function automatic logic [31:0] crc32_beat(logic [31:0] crc_in, logic [63:0] bits);
    logic [31:0] crc;
    logic        feedback;
    crc = crc_in;
    for (int i = 63; i >= 0; i--) begin
      feedback = crc[31] ^ bits[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc ^= 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_half(logic [31:0] crc_in, logic [31:0] bits);
    logic [31:0] crc;
    logic        feedback;
    crc = crc_in;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[31] ^ bits[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc ^= 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  localparam logic [31:0] CRC32_INIT = 32'hFFFF_FFFF;

  // =========================================================================
  // CRCs as XOR matrices
  // =========================================================================
  // The bit-serial loops above unroll into XOR chains 13 to 17 LUTs deep,
  // which synthesis does not rebalance. Row i of each matrix selects the
  // inputs whose XOR gives CRC bit i, so every bit becomes one balanced tree.

  function automatic logic [31:0][63:0] crc32_data_matrix();
    logic [31:0][63:0] rows;
    logic [31:0]       column;
    rows = '0;
    for (int j = 0; j < 64; j++) begin
      column = crc32_beat(32'd0, 64'd1 << j);
      for (int i = 0; i < 32; i++) rows[i][j] = column[i];
    end
    return rows;
  endfunction

  function automatic logic [31:0][31:0] crc32_half_data_matrix();
    logic [31:0][31:0] rows;
    logic [31:0]       column;
    rows = '0;
    for (int j = 0; j < 32; j++) begin
      column = crc32_half(32'd0, 32'd1 << j);
      for (int i = 0; i < 32; i++) rows[i][j] = column[i];
    end
    return rows;
  endfunction

  // the register advanced over 64 or 32 zero bits
  function automatic logic [31:0][31:0] crc32_state_matrix(int bits);
    logic [31:0][31:0] rows;
    logic [31:0]       column;
    rows = '0;
    for (int j = 0; j < 32; j++) begin
      column = bits == 64 ? crc32_beat(32'd1 << j, 64'd0) : crc32_half(32'd1 << j, 32'd0);
      for (int i = 0; i < 32; i++) rows[i][j] = column[i];
    end
    return rows;
  endfunction

  function automatic logic [15:0][47:0] crc16_header_matrix();
    logic [15:0][47:0] rows;
    logic [15:0]       column;
    rows = '0;
    for (int j = 0; j < 48; j++) begin
      column = crc16_header(48'd1 << j) ^ crc16_header(48'd0);
      for (int i = 0; i < 16; i++) rows[i][j] = column[i];
    end
    return rows;
  endfunction

  localparam logic [31:0][63:0] CRC32_DATA       = crc32_data_matrix();
  localparam logic [31:0][31:0] CRC32_HALF_DATA  = crc32_half_data_matrix();
  localparam logic [31:0][31:0] CRC32_BEAT_STATE = crc32_state_matrix(64);
  localparam logic [31:0][31:0] CRC32_HALF_STATE = crc32_state_matrix(32);
  localparam logic [15:0][47:0] CRC16_HEADER     = crc16_header_matrix();
  localparam logic [15:0]       CRC16_HEADER_INIT = crc16_header(48'd0);

  // CRC-32 of a beat from a zero register (the data term)
  function automatic logic [31:0] crc32_data_term(logic [63:0] bits);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) result[i] = ^(bits & CRC32_DATA[i]);
    return result;
  endfunction

  function automatic logic [31:0] crc32_half_data_term(logic [31:0] bits);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) result[i] = ^(bits & CRC32_HALF_DATA[i]);
    return result;
  endfunction

  // a register advanced over a zero beat or half beat (the register term)
  function automatic logic [31:0] crc32_beat_state(logic [31:0] crc);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) result[i] = ^(crc & CRC32_BEAT_STATE[i]);
    return result;
  endfunction

  function automatic logic [31:0] crc32_half_state(logic [31:0] crc);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) result[i] = ^(crc & CRC32_HALF_STATE[i]);
    return result;
  endfunction

  function automatic logic [15:0] crc16_header_fast(logic [47:0] bits);
    logic [15:0] result;
    for (int i = 0; i < 16; i++) result[i] = ^(bits & CRC16_HEADER[i]) ^ CRC16_HEADER_INIT[i];
    return result;
  endfunction

  // every header check but the CRC-16
  function automatic logic header_fields_ok(logic [2:0] sync, logic reserved, logic [1:0] cls,
                                            logic [7:0] bytes);
    if (sync != CELL_SYNC || reserved) return 1'b0;
    if (cls == CLASS_IDLE)             return bytes == 8'd0;
    return bytes != 8'd0 && bytes <= 8'(CELL_BYTES_MAX);
  endfunction

  function automatic logic header_ok(logic [63:0] beat);
    return header_fields_ok(beat[63:61], beat[60], beat[59:58], beat[55:48]) &&
           beat[15:0] == crc16_header_fast(beat[63:16]);
  endfunction

  // =========================================================================
  // Crossing records
  // =========================================================================

  // clk_core to link_tx_sclk, one per word of a cell
  typedef struct packed {
    logic [127:0] data;
    logic         cell_start;
    logic         cell_end;
    logic         error;
    logic [1:0]   cls;
    logic         first;
    logic         last;
    logic [7:0]   bytes;
    logic [7:0]   count;
  } tx_word_t;

  // link_rx_sclk to clk_core, one per word and one per cell end
  typedef struct packed {
    logic [127:0] data;
    logic         has_word;
    logic         cell_start;
    logic         cell_end;
    logic         good;
    logic         framing;
    logic         error;
    logic [1:0]   cls;
    logic         first;
    logic         last;
    logic [7:0]   bytes;
    logic [7:0]   count;
    logic [7:0]   ret_control;
    logic [7:0]   ret_frame;
    logic [7:0]   ret_punt;
  } rx_entry_t;

  // =========================================================================
  // Event bits
  // =========================================================================

  localparam int EV_LINK_UP       = 0;
  localparam int EV_LINK_DOWN     = 1;
  localparam int EV_CLOCK_LOST    = 2;
  localparam int EV_ALIGN_LOST    = 3;
  localparam int EV_STARVED       = 4;
  localparam int EV_TRAIN_RESTART = 5;
  localparam int EV_CRC_ERROR     = 6;
  localparam int EV_FRAMING_ERROR = 7;
  localparam int EV_CELL_LOST     = 8;
  localparam int EV_RX_DROPPED    = 9;
  localparam int EV_TX_DROPPED    = 10;
  localparam int EV_TX_LENGTH     = 11;
  localparam int EVENTS           = 12;

endpackage
