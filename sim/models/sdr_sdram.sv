// ---------------------------------------------------------------------------
// sdr_sdram.sv : 512 Mbit x32 SDR SDRAM with timing checks
// ---------------------------------------------------------------------------
// The checked figures are those of the specification's SDRAM table. Output
// timing (tAC 5.4 ns, tOH 2.7 ns) and tRRD (12 ns) are assumed, being usual
// for a CL 3 part at 125 MHz. Between tOH and tAC the data pins carry the
// inverted word, so a capture in that window reads wrong data. The board
// delays are those of the controller's read capture budget (clock path
// 3.5 ns, return path 1.6 ns, assumed).
`timescale 1ps/1ps
module sdr_sdram #(
  parameter string NAME      = "sdram",
  parameter int    T_CK      = 8_000,
  parameter int    T_RCD     = 18_000,
  parameter int    T_RP      = 18_000,
  parameter int    T_RAS     = 42_000,
  parameter longint T_RAS_MAX = 100_000_000,
  parameter int    T_RC      = 60_000,
  parameter int    T_RFC     = 70_000,
  parameter int    T_RRD     = 12_000,
  parameter int    T_WR_CK   = 2,
  parameter int    T_MRD_CK  = 2,
  parameter int    T_AC      = 5_400,
  parameter int    T_OH      = 2_700,
  parameter int    T_CLOCK_PATH  = 3_500,
  parameter int    T_RETURN_PATH = 1_600,
  parameter longint T_REFI   = 7_812_500,
  parameter longint T_POWER_UP = 100_000_000,
  parameter int    MAX_POSTPONED = 8
) (
  input  wire        clk,
  input  wire        cke,
  input  wire        cs_n,
  input  wire        ras_n,
  input  wire        cas_n,
  input  wire        we_n,
  input  wire [1:0]  ba,
  input  wire [12:0] a,
  input  wire [3:0]  dqm,
  inout  wire [31:0] dq
);

  // =========================================================================
  // Storage and back door
  // =========================================================================
  // Word address W = {row, bank, column}, as in the specification's map.

  logic [31:0] memory[int];
  int          violations;
  int          reads, writes, refreshes;
  bit          initialized;
  bit          lost_window;

  function automatic int word_address(int bank, int row, int column);
    return (row << 11) | (bank << 9) | column;
  endfunction

  function automatic void poke(int word, logic [31:0] data);
    memory[word] = data;
  endfunction

  // Words never written read as garbage, except above a clear that the
  // testbench cut short, where they read as the zero it would have written.
  int clear_from = -1;

  function automatic void cleared_from(int word);
    clear_from = word;
  endfunction

  function automatic logic [31:0] peek(int word);
    if (memory.exists(word)) return memory[word];
    return (clear_from >= 0 && word >= clear_from) ? 32'd0 : 32'hDEAD_BEEF ^ word;
  endfunction

  // A clk_sdram reset of the controller stops refresh, so the contents are
  // given up and the refresh check waits for the next initialization.
  function automatic void contents_lost();
    memory.delete();
    clear_from = -1;
    lost_window = 1;
    initialized = 0;
    init_step   = 0;
  endfunction

  function automatic void violation(string text);
    violations++;
    $display("%t %s: VIOLATION %s", $time, NAME, text);
  endfunction

  // =========================================================================
  // Bank and command state
  // =========================================================================

  typedef enum int { CMD_NOP, CMD_ACTIVE, CMD_READ, CMD_WRITE, CMD_PRECHARGE, CMD_REFRESH,
                     CMD_MODE, CMD_STOP } command_t;

  bit      open_row[4];
  bit      held_long[4];       // tRAS(max) already reported for this row
  int      row_of[4];
  longint  act_at[4];
  longint  ready_at[4];        // earliest ACTIVE after a precharge
  longint  write_end_at[4];    // last write data into the bank
  longint  auto_pre_at[4];     // pending auto precharge start, 0 if none
  longint  last_act;
  longint  last_refresh;
  longint  mode_at;
  longint  refresh_base;
  longint  refresh_done;
  int      burst_length;
  int      cas_latency;
  bit      single_write;
  int      init_step;          // 0 none, 1 precharged, then refreshes and mode
  int      init_refreshes;
  bit      init_mode;

  // read data in flight: edge index, word, bank, row, column
  longint  read_edge[$];
  int      read_word[$];
  longint  edge_count;
  longint  edge_time;

  // write burst in progress
  int      write_bank, write_row, write_column, write_left, write_start;

  logic [3:0] dqm_history[3];
  bit         cke_before;

  initial begin
    for (int b = 0; b < 4; b++) begin
      open_row[b] = 0;
      held_long[b] = 0;
      ready_at[b] = 0;
      act_at[b] = -1_000_000;
      write_end_at[b] = -1_000_000;
      auto_pre_at[b] = 0;
    end
    last_act = -1_000_000;
    last_refresh = -1_000_000;
    mode_at = -1_000_000;
    burst_length = 0;
    cas_latency = 0;
    init_step = 0;
    initialized = 0;
    lost_window = 0;
    write_left = 0;
    edge_count = 0;
  end

  function automatic command_t decode();
    if (cs_n) return CMD_NOP;
    case ({ras_n, cas_n, we_n})
      3'b011:  return CMD_ACTIVE;
      3'b101:  return CMD_READ;
      3'b100:  return CMD_WRITE;
      3'b010:  return CMD_PRECHARGE;
      3'b001:  return CMD_REFRESH;
      3'b000:  return CMD_MODE;
      3'b110:  return CMD_STOP;
      default: return CMD_NOP;
    endcase
  endfunction

  // auto precharge becomes a plain precharge once its start has passed
  function automatic void settle_banks(longint now);
    for (int b = 0; b < 4; b++)
      if (auto_pre_at[b] != 0 && auto_pre_at[b] <= now) begin
        open_row[b]    = 0;
        ready_at[b]    = auto_pre_at[b] + T_RP;
        auto_pre_at[b] = 0;
      end
  endfunction

  function automatic bit bank_idle(int b, longint now);
    return !open_row[b] && auto_pre_at[b] == 0 && now >= ready_at[b];
  endfunction

  function automatic void close_bank(int b, longint now, string what);
    if (open_row[b] && now - act_at[b] < T_RAS)
      violation($sformatf("%s of bank %0d %0d ps after ACTIVE, tRAS %0d", what, b, now - act_at[b], T_RAS));
    if (open_row[b] && now - write_end_at[b] < longint'(T_WR_CK) * T_CK - 100)
      violation($sformatf("%s of bank %0d %0d ps after write data, tWR %0d cycles", what, b,
                          now - write_end_at[b], T_WR_CK));
    if (open_row[b]) ready_at[b] = now + T_RP;
    open_row[b] = 0;
    auto_pre_at[b] = 0;
  endfunction

  // =========================================================================
  // Refresh interval
  // =========================================================================
  // A refresh is due every tREFI. At most eight may be postponed, and at
  // most eight pulled in.

  function automatic void check_refresh(longint now);
    longint due;
    if (!initialized) return;
    due = (now - refresh_base) / T_REFI;
    if (due - refresh_done > MAX_POSTPONED) begin
      violation($sformatf("%0d refreshes due, %0d issued since initialization", due, refresh_done));
      refresh_base = now;
      refresh_done = 0;
    end
  endfunction

  // =========================================================================
  // Commands at the rising clock edge
  // =========================================================================

  logic [31:0] out_word;
  logic [3:0]  out_enable;
  logic        out_valid;

  assign dq[7:0]   = out_enable[0] ? out_word[7:0]   : 8'bz;
  assign dq[15:8]  = out_enable[1] ? out_word[15:8]  : 8'bz;
  assign dq[23:16] = out_enable[2] ? out_word[23:16] : 8'bz;
  assign dq[31:24] = out_enable[3] ? out_word[31:24] : 8'bz;

  initial begin
    out_enable = '0;
    out_word   = '0;
  end

  // The part acts on the clock as it arrives, T_CLOCK_PATH after the pin.
  // Sampling the other pins then equals giving every input trace the same
  // delay, as long as the clock arrives before the next command leaves.
  always @(posedge clk) begin
    #(T_CLOCK_PATH);
    clock_edge();
  end

  task automatic clock_edge();
    command_t command;
    longint   now;
    int       b;
    int       column;
    now = $time;
    edge_count++;
    edge_time = now;
    dqm_history[2] = dqm_history[1];
    dqm_history[1] = dqm_history[0];
    dqm_history[0] = dqm;
    settle_banks(now);
    check_refresh(now);
    for (int k = 0; k < 4; k++)
      if (open_row[k] && !held_long[k] && now - act_at[k] > T_RAS_MAX) begin
        violation($sformatf("row of bank %0d open for more than tRAS(max)", k));
        held_long[k] = 1;
      end
    command = decode();
    b = int'(ba);

    // CKE low suspends the part, which the controller may do only before
    // initialization
    if (cke !== 1'b1 || !cke_before) begin
      if (initialized) violation("CKE low after initialization (power-down is not used)");
      cke_before = (cke === 1'b1);
      drive_read(now);
      return;
    end

    // write data of a burst in progress
    if (write_left > 0 && command != CMD_WRITE && command != CMD_READ && command != CMD_PRECHARGE &&
        command != CMD_STOP) begin
      store_write(now);
    end else if (write_left > 0) begin
      write_left = 0;
    end

    // power-up and initialization
    if (command != CMD_NOP && command != CMD_STOP && now < T_POWER_UP && init_step == 0 && !lost_window)
      violation($sformatf("%s at %0d ps, before the %0d us power-up wait", command.name(), now,
                          T_POWER_UP / 1_000_000));
    if (!initialized && command inside {CMD_ACTIVE, CMD_READ, CMD_WRITE})
      violation($sformatf("%s before the initialization sequence completed", command.name()));

    case (command)
      CMD_ACTIVE: begin
        if (!bank_idle(b, now))
          violation($sformatf("ACTIVE to bank %0d that is open or inside tRP", b));
        if (now - act_at[b] < T_RC)
          violation($sformatf("ACTIVE to bank %0d %0d ps after its last ACTIVE, tRC %0d", b, now - act_at[b], T_RC));
        if (now - last_act < T_RRD)
          violation($sformatf("ACTIVE %0d ps after another bank's ACTIVE, tRRD %0d", now - last_act, T_RRD));
        if (now - last_refresh < T_RFC)
          violation($sformatf("ACTIVE %0d ps after AUTO REFRESH, tRFC %0d", now - last_refresh, T_RFC));
        if (now - mode_at < longint'(T_MRD_CK) * T_CK - 100)
          violation("ACTIVE inside tMRD");
        open_row[b] = 1;
        held_long[b] = 0;
        row_of[b]   = int'(a);
        act_at[b]   = now;
        last_act    = now;
      end

      CMD_READ, CMD_WRITE: begin
        column = int'(a[8:0]);
        if (!open_row[b] || auto_pre_at[b] != 0)
          violation($sformatf("%s to bank %0d with no open row", command.name(), b));
        else if (now - act_at[b] < T_RCD - 100)
          violation($sformatf("%s to bank %0d %0d ps after ACTIVE, tRCD %0d", command.name(), b,
                              now - act_at[b], T_RCD));
        if (command == CMD_READ) begin
          // a new read ends the one in flight
          while (read_edge.size() != 0 && read_edge[$] >= edge_count + cas_latency) begin
            void'(read_edge.pop_back());
            void'(read_word.pop_back());
          end
          for (int i = 0; i < burst_length; i++) begin
            read_edge.push_back(edge_count + cas_latency + i);
            read_word.push_back(word_address(b, row_of[b],
                                (column & ~(burst_length - 1)) | ((column + i) & (burst_length - 1))));
          end
          reads++;
          if (a[10]) schedule_auto_precharge(b, now + longint'(burst_length) * T_CK);
        end else begin
          if (read_edge.size() != 0 && read_edge[$] > edge_count - 2)
            violation("WRITE while read data is still on the bus");
          write_bank   = b;
          write_row    = row_of[b];
          write_column = column;
          write_start  = column;
          write_left   = single_write ? 1 : burst_length;
          writes++;
          store_write(now);
          if (a[10])
            schedule_auto_precharge(b, now + longint'((single_write ? 1 : burst_length) - 1 + T_WR_CK) * T_CK);
        end
      end

      CMD_PRECHARGE: begin
        if (a[10]) begin
          for (int k = 0; k < 4; k++) close_bank(k, now, "PRECHARGE ALL");
          if (init_step == 0 || !initialized) begin
            init_step      = 1;
            init_refreshes = 0;
            init_mode      = 0;
          end
        end else begin
          close_bank(b, now, "PRECHARGE");
        end
      end

      CMD_REFRESH: begin
        for (int k = 0; k < 4; k++)
          if (!bank_idle(k, now)) violation($sformatf("AUTO REFRESH with bank %0d not idle", k));
        if (now - last_refresh < T_RFC)
          violation($sformatf("AUTO REFRESH %0d ps after the last one, tRFC %0d", now - last_refresh, T_RFC));
        last_refresh = now;
        refreshes++;
        if (initialized && refresh_done - (now - refresh_base) / T_REFI < MAX_POSTPONED) refresh_done++;
        if (!initialized) begin
          if (init_step == 0) violation("AUTO REFRESH before PRECHARGE ALL in initialization");
          init_refreshes++;
          finish_init(now);
        end
      end

      CMD_MODE: begin
        for (int k = 0; k < 4; k++)
          if (!bank_idle(k, now)) violation($sformatf("LOAD MODE with bank %0d not idle", k));
        if (now - last_refresh < T_RFC) violation("LOAD MODE inside tRFC");
        case (a[2:0])
          3'd0:    burst_length = 1;
          3'd1:    burst_length = 2;
          3'd2:    burst_length = 4;
          3'd3:    burst_length = 8;
          default: begin
            burst_length = 8;
            violation($sformatf("unsupported burst length code %0d", a[2:0]));
          end
        endcase
        if (a[3]) violation("interleaved bursts are not modelled");
        cas_latency = int'(a[6:4]);
        if (cas_latency != 2 && cas_latency != 3)
          violation($sformatf("CAS latency %0d", cas_latency));
        if (a[8:7] != 2'b00) violation("reserved operating mode");
        single_write = a[9];
        mode_at = now;
        if (!initialized) begin
          if (init_step == 0) violation("LOAD MODE before PRECHARGE ALL in initialization");
          init_mode = 1;
          finish_init(now);
        end
      end

      default: ;
    endcase

    drive_read(now);
  endtask

  function automatic void finish_init(longint now);
    if (init_step == 1 && init_mode && init_refreshes >= 2) begin
      initialized  = 1;
      lost_window  = 0;
      refresh_base = now;
      refresh_done = 0;
      $display("%t %s: initialized, burst %0d, CAS latency %0d", $time, NAME, burst_length, cas_latency);
    end
  endfunction

  function automatic void schedule_auto_precharge(int b, longint start);
    if (start < act_at[b] + T_RAS) start = act_at[b] + T_RAS;
    auto_pre_at[b] = start;
  endfunction

  function automatic void store_write(longint now);
    int          column;
    int          word;
    logic [31:0] data;
    column = (write_start & ~(burst_length - 1)) |
             ((write_column + 0) & (burst_length - 1));
    if (single_write) column = write_start;
    word = word_address(write_bank, write_row, column);
    data = peek(word);
    for (int lane = 0; lane < 4; lane++)
      if (!dqm[lane]) data[8 * lane +: 8] = dq[8 * lane +: 8];
    memory[word] = data;
    write_end_at[write_bank] = now;
    write_column++;
    write_left--;
  endfunction

  // =========================================================================
  // Read data
  // =========================================================================
  // Data of edge n leaves tAC after edge n - 1 of the burst schedule, so it
  // is valid from tAC after the clock edge until tOH after the next one.

  task automatic drive_read(longint now);
    if (read_edge.size() != 0 && read_edge[0] == edge_count + 1) begin
      logic [31:0] data;
      logic [3:0]  lanes;
      data  = peek(read_word[0]);
      lanes = ~dqm_history[1];
      void'(read_edge.pop_front());
      void'(read_word.pop_front());
      fork
        begin
          #(T_OH + T_RETURN_PATH);
          out_enable = lanes;
          out_word   = ~data;
          #(T_AC - T_OH);
          out_word   = data;
        end
      join_none
    end else if (out_enable != 0) begin
      fork
        begin
          #(T_OH + T_RETURN_PATH);
          if (edge_time == now) out_enable = '0;
        end
      join_none
    end
  endtask

endmodule
