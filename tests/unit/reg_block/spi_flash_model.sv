// ---------------------------------------------------------------------------
// spi_flash_model.sv : behavioural 128 Mbit SPI NOR flash
// ---------------------------------------------------------------------------
module spi_flash_model #(
  parameter int BUSY_POLLS = 3
) (
  input  logic sck,
  input  logic cs_n,
  input  logic mosi,
  output logic miso
);

  // erased bytes read as FF and are not stored
  logic [7:0] mem [int];

  int          erase_log [$];
  int          program_log [$];
  int          violations;
  logic        wel;
  int          busy_left;

  int          bit_count;
  logic [7:0]  shift_in;
  logic [7:0]  opcode;
  logic [23:0] addr;
  logic [7:0]  out_byte;
  logic [7:0]  page [int];

  initial begin
    violations = 0;
    wel        = 1'b0;
    busy_left  = 0;
    miso       = 1'b0;
    bit_count  = 0;
  end

  function automatic logic [7:0] read_byte(int address);
    return mem.exists(address) ? mem[address] : 8'hFF;
  endfunction

  function automatic logic [7:0] status();
    return {6'd0, wel, busy_left != 0};
  endfunction

  // -------------------------------------------------------------------------
  // Command framing
  // -------------------------------------------------------------------------

  always @(negedge cs_n) begin
    bit_count = 0;
    page.delete();
  end

  always @(posedge sck) begin
    if (!cs_n) begin
      shift_in = {shift_in[6:0], mosi};
      bit_count++;
      if (bit_count % 8 == 0) take_byte(bit_count / 8 - 1, shift_in);
    end
  end

  always @(negedge sck) begin
    if (!cs_n) miso <= out_byte[7 - (bit_count % 8)];
  end

  task automatic take_byte(int index, logic [7:0] value);
    if (index == 0) begin
      opcode = value;
      if (busy_left != 0 && value != 8'h05) violations++;
      if (value == 8'h05) out_byte = status();
    end else if (index <= 3) begin
      addr = {addr[15:0], value};
      if (index == 3 && opcode == 8'h03) out_byte = read_byte(int'(addr));
    end else begin
      case (opcode)
        8'h03: out_byte = read_byte(int'(addr) + index - 3);
        8'h02: page[index - 4] = value;
        default: ;
      endcase
    end
    if (opcode == 8'h05 && index > 0) begin
      if (busy_left != 0) busy_left--;
      out_byte = status();
    end
  endtask

  // -------------------------------------------------------------------------
  // Commit at the end of a command
  // -------------------------------------------------------------------------

  always @(posedge cs_n) begin
    if (bit_count % 8 != 0 && opcode != 8'h03 && opcode != 8'h05) violations++;
    if (bit_count >= 8 && busy_left == 0) begin
      case (opcode)
        8'h06: wel = 1'b1;
        8'hD8: begin
          if (!wel || bit_count != 32) begin
            violations++;
          end else begin
            erase_log.push_back(int'({addr[23:16], 16'h0000}));
            for (int a = int'({addr[23:16], 16'h0000}); a < int'({addr[23:16], 16'hFFFF}) + 1; a++)
              if (mem.exists(a)) mem.delete(a);
            busy_left = BUSY_POLLS;
          end
          wel = 1'b0;
        end
        8'h02: begin
          if (!wel || bit_count < 40) begin
            violations++;
          end else begin
            program_log.push_back(int'(addr));
            foreach (page[i]) begin
              int target;
              target = int'({addr[23:8], 8'(addr[7:0] + i)});
              mem[target] = read_byte(target) & page[i];
            end
            busy_left = BUSY_POLLS;
          end
          wel = 1'b0;
        end
        default: ;
      endcase
    end
  end

endmodule
