// ---------------------------------------------------------------------------
// reg_flash.sv : SPI flash master with golden-region guard
// ---------------------------------------------------------------------------
module reg_flash #(
  parameter logic [23:0] SHIPPED_OFFSET = 24'h40_0000,
  parameter int          DIVIDER        = 2,
  parameter int          CS_GAP         = 16
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [23:0] cmd_addr,
  input  logic [8:0]  cmd_length,
  output logic        busy,
  output logic        done,
  output logic        refused,
  output logic        refused_pulse,
  output logic [7:0]  status_byte,

  input  logic        host_write,
  input  logic [5:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic [31:0] host_rdata,

  output logic        sck,
  output logic        cs_n,
  output logic        mosi,
  input  logic        miso
);

  localparam logic [1:0] OP_READ    = 2'd1;
  localparam logic [1:0] OP_ERASE   = 2'd2;
  localparam logic [1:0] OP_PROGRAM = 2'd3;

  localparam logic [7:0] SPI_WREN    = 8'h06;
  localparam logic [7:0] SPI_READ    = 8'h03;
  localparam logic [7:0] SPI_PROGRAM = 8'h02;
  localparam logic [7:0] SPI_ERASE   = 8'hD8;   // 64 KB sector
  localparam logic [7:0] SPI_RDSR    = 8'h05;

  if (SHIPPED_OFFSET[15:0] != 16'h0) begin : g_offset_check
    $error("SHIPPED_OFFSET must be a multiple of the 64 KB sector");
  end

  // -------------------------------------------------------------------------
  // Byte shifter (SPI mode 0, MSB first)
  // -------------------------------------------------------------------------

  localparam int DIV_W = (DIVIDER > 1) ? $clog2(DIVIDER) : 1;

  logic             byte_go;
  logic [7:0]       byte_tx;
  logic             byte_busy;
  logic             byte_done;
  logic [7:0]       byte_rx;
  logic [7:0]       shift_out;
  logic [2:0]       bit_index;
  logic [DIV_W-1:0] divide;

  always_ff @(posedge clk) begin
    byte_done <= 1'b0;
    if (byte_go) begin
      byte_busy <= 1'b1;
      shift_out <= byte_tx;
      mosi      <= byte_tx[7];
      bit_index <= 3'd7;
      divide    <= '0;
      sck       <= 1'b0;
    end else if (byte_busy) begin
      if (divide == DIV_W'(DIVIDER - 1)) begin
        divide <= '0;
        if (!sck) begin
          sck     <= 1'b1;
          byte_rx <= {byte_rx[6:0], miso};
        end else begin
          sck <= 1'b0;
          if (bit_index == 3'd0) begin
            byte_busy <= 1'b0;
            byte_done <= 1'b1;
          end else begin
            bit_index <= bit_index - 1'b1;
            mosi      <= shift_out[bit_index - 1'b1];
          end
        end
      end else begin
        divide <= divide + 1'b1;
      end
    end

    // reset last, so the data fields take no reset
    if (rst) begin
      byte_busy <= 1'b0;
      byte_done <= 1'b0;
      sck       <= 1'b0;
      mosi      <= 1'b0;
      divide    <= '0;
      bit_index <= '0;
    end
  end

  // -------------------------------------------------------------------------
  // Page buffer
  // -------------------------------------------------------------------------
  // The engine owns the buffer port while busy, so host accesses are only
  // served between operations.

  logic [31:0] buffer [64];
  logic        engine_write;
  logic [5:0]  engine_addr;
  logic [31:0] engine_wdata;
  logic        ram_write;
  logic [5:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;

  assign ram_write = busy ? engine_write : host_write;
  assign ram_addr  = busy ? engine_addr  : host_addr;
  assign ram_wdata = busy ? engine_wdata : host_wdata;

  always_ff @(posedge clk) begin
    if (ram_write) buffer[ram_addr] <= ram_wdata;
    ram_rdata <= buffer[ram_addr];
  end

  assign host_rdata = ram_rdata;

  // -------------------------------------------------------------------------
  // Command sequencer
  // -------------------------------------------------------------------------

  typedef enum logic [3:0] {
    S_IDLE,
    S_WREN,
    S_WREN_GAP,
    S_COMMAND,
    S_ADDRESS,
    S_FETCH,
    S_FETCH_WAIT,
    S_WRITE_DATA,
    S_READ_DATA,
    S_STORE,
    S_END_GAP,
    S_POLL_COMMAND,
    S_POLL_READ,
    S_POLL_GAP
  } state_t;

  state_t      state;
  logic [1:0]  op;
  logic [23:0] addr;
  logic [8:0]  length;
  logic [8:0]  count;
  logic [1:0]  addr_left;
  logic [31:0] word;
  logic [4:0]  gap;
  logic        refuse;

  // golden region: erase by sector base, program by page address
  always_comb begin
    refuse = 1'b0;
    case (cmd_op)
      OP_READ:    refuse = (cmd_length == 9'd0) || (cmd_length > 9'd256);
      OP_ERASE:   refuse = (cmd_addr[23:16] < SHIPPED_OFFSET[23:16]);
      OP_PROGRAM: refuse = (cmd_addr < SHIPPED_OFFSET) ||
                           (cmd_length == 9'd0) || (cmd_length > 9'd256);
      default:    refuse = 1'b1;
    endcase
    if (busy) refuse = 1'b1;
  end

  logic [8:0] count_next;
  logic [31:0] word_next;
  assign count_next = count + 1'b1;
  assign word_next  = {word[23:0], byte_rx};

  always_ff @(posedge clk) begin
    byte_go       <= 1'b0;
    engine_write  <= 1'b0;
    refused_pulse <= 1'b0;

    if (cmd_valid && refuse) begin
      refused       <= 1'b1;
      refused_pulse <= 1'b1;
    end

    case (state)
      S_IDLE: begin
        if (cmd_valid && !refuse) begin
          busy    <= 1'b1;
          done    <= 1'b0;
          refused <= 1'b0;
          op      <= cmd_op;
          addr    <= cmd_addr;
          length  <= cmd_length;
          count   <= '0;
          cs_n    <= 1'b0;
          byte_go <= 1'b1;
          if (cmd_op == OP_READ) begin
            byte_tx <= SPI_READ;
            state   <= S_COMMAND;
          end else begin
            byte_tx <= SPI_WREN;
            state   <= S_WREN;
          end
        end
      end

      // write enable
      S_WREN: if (byte_done) begin
        cs_n  <= 1'b1;
        gap   <= 5'(CS_GAP - 1);
        state <= S_WREN_GAP;
      end

      S_WREN_GAP: begin
        if (gap != '0) begin
          gap <= gap - 1'b1;
        end else begin
          cs_n    <= 1'b0;
          byte_go <= 1'b1;
          byte_tx <= (op == OP_ERASE) ? SPI_ERASE : SPI_PROGRAM;
          state   <= S_COMMAND;
        end
      end

      // opcode and address
      S_COMMAND: if (byte_done) begin
        byte_go   <= 1'b1;
        byte_tx   <= addr[23:16];
        addr_left <= 2'd2;
        state     <= S_ADDRESS;
      end

      S_ADDRESS: if (byte_done) begin
        if (addr_left != 2'd0) begin
          byte_go   <= 1'b1;
          byte_tx   <= (addr_left == 2'd2) ? addr[15:8] : addr[7:0];
          addr_left <= addr_left - 1'b1;
        end else if (op == OP_ERASE) begin
          cs_n  <= 1'b1;
          gap   <= 5'(CS_GAP - 1);
          state <= S_END_GAP;
        end else if (op == OP_PROGRAM) begin
          state <= S_FETCH;
        end else begin
          byte_go <= 1'b1;
          byte_tx <= 8'h00;
          state   <= S_READ_DATA;
        end
      end

      // program data, one buffer word per four bytes
      S_FETCH: begin
        engine_addr <= count[7:2];
        state       <= S_FETCH_WAIT;
      end

      S_FETCH_WAIT: begin
        state <= S_WRITE_DATA;
      end

      S_WRITE_DATA: begin
        if (!byte_busy && !byte_done && count[1:0] == 2'd0 && !byte_go) begin
          word    <= {ram_rdata[23:0], 8'h00};
          byte_go <= 1'b1;
          byte_tx <= ram_rdata[31:24];
        end else if (byte_done) begin
          count <= count_next;
          if (count_next == length) begin
            cs_n  <= 1'b1;
            gap   <= 5'(CS_GAP - 1);
            state <= S_END_GAP;
          end else if (count_next[1:0] == 2'd0) begin
            state <= S_FETCH;
          end else begin
            word    <= {word[23:0], 8'h00};
            byte_go <= 1'b1;
            byte_tx <= word[31:24];
          end
        end
      end

      // read data, stored big-endian and left-aligned in the last word
      S_READ_DATA: if (byte_done) begin
        word  <= word_next;
        count <= count_next;
        if (count[1:0] == 2'd3 || count_next == length) begin
          engine_write <= 1'b1;
          engine_addr  <= count[7:2];
          engine_wdata <= word_next << {~count[1:0], 3'b000};
          state        <= S_STORE;
        end else begin
          byte_go <= 1'b1;
          byte_tx <= 8'h00;
        end
      end

      S_STORE: begin
        if (count == length) begin
          cs_n  <= 1'b1;
          gap   <= 5'(CS_GAP - 1);
          state <= S_END_GAP;
        end else begin
          byte_go <= 1'b1;
          byte_tx <= 8'h00;
          state   <= S_READ_DATA;
        end
      end

      // end of command, then status polling for erase and program
      S_END_GAP: begin
        if (gap != '0) begin
          gap <= gap - 1'b1;
        end else if (op == OP_READ) begin
          busy  <= 1'b0;
          done  <= 1'b1;
          state <= S_IDLE;
        end else begin
          cs_n    <= 1'b0;
          byte_go <= 1'b1;
          byte_tx <= SPI_RDSR;
          state   <= S_POLL_COMMAND;
        end
      end

      S_POLL_COMMAND: if (byte_done) begin
        byte_go <= 1'b1;
        byte_tx <= 8'h00;
        state   <= S_POLL_READ;
      end

      S_POLL_READ: if (byte_done) begin
        status_byte <= byte_rx;
        if (byte_rx[0]) begin
          byte_go <= 1'b1;
          byte_tx <= 8'h00;
        end else begin
          cs_n  <= 1'b1;
          gap   <= 5'(CS_GAP - 1);
          state <= S_POLL_GAP;
        end
      end

      S_POLL_GAP: begin
        if (gap != '0) begin
          gap <= gap - 1'b1;
        end else begin
          busy  <= 1'b0;
          done  <= 1'b1;
          state <= S_IDLE;
        end
      end

      default: state <= S_IDLE;
    endcase

    // reset last, so the data fields take no reset
    if (rst) begin
      state         <= S_IDLE;
      busy          <= 1'b0;
      done          <= 1'b0;
      refused       <= 1'b0;
      refused_pulse <= 1'b0;
      status_byte   <= '0;
      cs_n          <= 1'b1;
      byte_go       <= 1'b0;
      engine_write  <= 1'b0;
      gap           <= '0;
    end
  end

endmodule
