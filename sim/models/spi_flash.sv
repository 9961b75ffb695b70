// ---------------------------------------------------------------------------
// spi_flash.sv : 128 Mbit SPI NOR flash, mode 0
// ---------------------------------------------------------------------------
// Program and erase times are shortened to 20 us and 100 us so that a run
// can wait for them. A program or erase below GOLDEN_END is counted as a
// violation, because the engine must refuse it in logic.
`timescale 1ps/1ps
module spi_flash
  import tb_pkg::*;
#(
  parameter int     GOLDEN_END  = 24'h40_0000,
  parameter longint PROGRAM_PS  = 20_000_000,
  parameter longint ERASE_PS    = 100_000_000
) (
  input  wire  sck,
  input  wire  cs_n,
  input  wire  mosi,
  output logic miso
);

  logic [7:0] memory[int];
  int         violations;
  int         commands;
  bit         write_enable;
  bit         busy;

  function automatic logic [7:0] peek(int address);
    return memory.exists(address) ? memory[address] : 8'hFF;
  endfunction

  function automatic void violation(string text);
    violations++;
    $display("%t spi_flash: VIOLATION %s", $time, text);
  endfunction

  // =========================================================================
  // Serial interface
  // =========================================================================

  logic [7:0]  shift_in;
  int          bit_count;
  logic [7:0]  opcode;
  logic [23:0] address;
  logic [7:0]  out_byte;
  bytes_t      page;

  initial miso = 1'b0;

  always @(negedge cs_n) begin
    bit_count = 0;
    page.delete();
  end

  always @(posedge cs_n) if (bit_count >= 8) finish_command();

  always @(posedge sck) if (!cs_n) begin
    shift_in = {shift_in[6:0], mosi};
    bit_count++;
    if (bit_count % 8 == 0) take_byte(shift_in);
  end

  always @(negedge sck) if (!cs_n) miso = out_byte[7 - (bit_count % 8)];

  function automatic void take_byte(logic [7:0] value);
    int index = bit_count / 8;
    if (index == 1) begin
      opcode = value;
      commands++;
      if (busy && opcode != 8'h05) violation($sformatf("command %02x while busy", opcode));
    end else if (index >= 2 && index <= 4) begin
      address = {address[15:0], value};
    end else if (opcode == 8'h02 && index > 4) begin
      page.push_back(value);
    end
    case (opcode)
      8'h05:   out_byte = {6'd0, write_enable, busy};
      8'h9F:   out_byte = (index == 1) ? 8'hEF : (index == 2) ? 8'h40 : 8'h18;
      8'h03:   out_byte = (index >= 4) ? peek(int'(address) + index - 4) : 8'h00;
      default: out_byte = 8'h00;
    endcase
  endfunction

  function automatic void finish_command();
    case (opcode)
      8'h06: write_enable = 1;
      8'h04: write_enable = 0;
      8'h02: begin
        if (!write_enable) violation("PAGE PROGRAM without WRITE ENABLE");
        if (address < GOLDEN_END) violation($sformatf("PAGE PROGRAM at %06x in the golden region", address));
        foreach (page[i]) begin
          int target = {address[23:8], 8'(address[7:0] + i)};
          memory[target] = peek(target) & page[i];
        end
        write_enable = 0;
        start_busy(PROGRAM_PS);
      end
      8'hD8: begin
        if (!write_enable) violation("SECTOR ERASE without WRITE ENABLE");
        if (address < GOLDEN_END) violation($sformatf("SECTOR ERASE at %06x in the golden region", address));
        for (int i = 0; i < 65536; i++)
          if (memory.exists({address[23:16], 16'(i)})) memory.delete({address[23:16], 16'(i)});
        write_enable = 0;
        start_busy(ERASE_PS);
      end
      default: ;
    endcase
  endfunction

  function automatic void start_busy(longint duration);
    busy = 1;
    fork
      begin
        #(duration);
        busy = 0;
      end
    join_none
  endfunction

endmodule
