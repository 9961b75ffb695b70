// ---------------------------------------------------------------------------
// sdr_sdram_model.sv : 512 Mbit x32 SDR SDRAM with timing checks
// ---------------------------------------------------------------------------
// Figures follow the assumed part of the controller documentation. The pins
// are seen after the board delay, and read data is driven back including
// the return delay, so the capture window matches the timing budget.
`timescale 1ns / 1ps

module sdr_sdram_model #(
  parameter real T_CK        = 8.0,
  parameter real T_AC        = 5.4,
  parameter real T_OH        = 2.5,
  parameter real T_RETURN    = 1.6,    // trace back and FPGA input buffer
  parameter real T_IS        = 1.5,
  parameter real T_IH        = 0.8,
  parameter real T_RCD       = 18.0,
  parameter real T_RP        = 18.0,
  parameter real T_RAS       = 42.0,
  parameter real T_RAS_MAX   = 100_000.0,
  parameter real T_RC        = 60.0,
  parameter real T_WR        = 15.0,
  parameter real T_RFC       = 66.0,
  parameter real T_RRD       = 12.0,
  parameter int  T_MRD_CK    = 2,
  parameter real T_REFI      = 7812.5,
  parameter real T_POWER_UP  = 200_000.0,
  parameter int  INIT_REFRESHES = 2
) (
  input  logic        ck,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_in,       // write data as seen at the part
  output logic [31:0] dq_out,      // read data at the FPGA pins
  output logic        dq_drive
);

  // =========================================================================
  // State
  // =========================================================================

  logic [31:0] mem [bit [23:0]];

  int   errors = 0;
  int   refreshes = 0;
  int   reads = 0;
  int   writes = 0;
  int   write_words = 0;
  int   lanes_written = 0;
  real  max_refresh_gap = 0.0;
  bit   initialized = 0;
  bit   mode_ok = 0;
  int   init_refreshes = 0;
  bit   precharged_all = 0;

  bit   active   [4];
  bit   held_long [4];    // tRAS(max) already reported for this row
  int   open_row [4];
  real  t_act    [4];
  real  t_idle   [4];     // earliest next ACT (precharge done)
  real  t_last_act = -1.0e9;
  real  t_refresh  = -1.0e9;
  real  t_interval = -1.0e9;   // start of the current refresh interval
  real  t_mode     = -1.0e9;
  int   edge_count = 0;
  int   mode_edge  = -100;

  // burst in progress
  typedef struct {
    bit  write;
    int  bank;
    int  row;
    int  col;
    int  start_edge;
    bit  auto_precharge;
  } burst_t;

  burst_t burst;
  bit     burst_active = 0;

  // read words by the edge at which they are sampled
  logic [31:0] read_word [int];
  int          read_mask_edge [int];
  logic [3:0]  dqm_at_edge [int];

  // The controller gives up the contents at its clk_sdram reset, so the
  // refresh interval that spans the reset is not checked.
  bit interval_void = 0;

  function automatic void contents_lost();
    interval_void = 1;
  endfunction

  task automatic error(string msg);
    errors++;
    if (errors < 30) $display("  SDRAM MODEL ERROR %0t: %s", $time, msg);
  endtask

  function automatic bit [23:0] word_addr(int bank, int row, int col);
    return 24'({row[12:0], bank[1:0], col[8:0]});
  endfunction

  function automatic logic [31:0] read_mem(bit [23:0] w);
    if (mem.exists(w)) return mem[w];
    return 32'h0bad_0000 ^ 32'(w);
  endfunction

  // =========================================================================
  // Input setup and hold
  // =========================================================================

  real t_change = -1.0e9;
  real t_edge   = -1.0e9;

  always @(cke or cs_n or ras_n or cas_n or we_n or ba or a or dqm) begin
    t_change = $realtime;
    if (initialized && $realtime - t_edge < T_IH)
      error($sformatf("hold violated on command pins (%0.2f ns)", $realtime - t_edge));
  end

  // =========================================================================
  // Commands
  // =========================================================================

  always @(posedge ck) begin
    real now;
    bit  cmd_valid;
    now = $realtime;
    edge_count++;
    t_edge = now;
    dqm_at_edge[edge_count] = dqm;

    if (cke && !cs_n && now - t_change < T_IS && initialized)
      error($sformatf("setup violated on command pins (%0.2f ns)", now - t_change));

    // clock suspend and power-down are not used once the part runs
    if (cke !== 1'b1 && initialized) error("CKE low after initialization");

    for (int b = 0; b < 4; b++)
      if (active[b] && !held_long[b] && now - t_act[b] > T_RAS_MAX) begin
        error($sformatf("row of bank %0d open for more than tRAS(max)", b));
        held_long[b] = 1;
      end

    // write data of a burst in progress
    if (burst_active && burst.write) begin
      int j;
      j = edge_count - burst.start_edge;
      if (j >= 0 && j < 8) begin
        bit [23:0] w;
        w = word_addr(burst.bank, burst.row, burst.col + j);
        for (int b = 0; b < 4; b++)
          if (!dqm[b]) begin
            logic [31:0] old;
            old = read_mem(w);
            old[8*b +: 8] = dq_in[8*b +: 8];
            mem[w] = old;
            lanes_written++;
          end
        write_words++;
        if (j == 7) begin
          burst_active = 0;
          if (burst.auto_precharge) begin
            if (now + T_WR - t_act[burst.bank] < T_RAS) error("tRAS violated by write auto precharge");
            t_idle[burst.bank] = now + T_WR + T_RP;
            active[burst.bank] = 0;
          end
        end
      end
    end

    cmd_valid = cke && !cs_n;
    if (cmd_valid) begin
      logic [2:0] code;
      int bank;
      code = {ras_n, cas_n, we_n};
      bank = int'(ba);

      if (!initialized && code != 3'b111 && !(code == 3'b010 && a[10]) &&
          !(code == 3'b001) && !(code == 3'b000))
        error("command before initialization");
      if (now < T_POWER_UP && code != 3'b111)
        error("command inside the power-up wait");
      if (edge_count - mode_edge < T_MRD_CK && code != 3'b111)
        error("tMRD violated");

      case (code)
        3'b011: begin   // ACTIVE
          if (!initialized) error("ACTIVE before mode register set");
          if (active[bank]) error($sformatf("ACTIVE to open bank %0d", bank));
          if (now < t_idle[bank] - 0.01) error($sformatf("tRP or tRC violated on bank %0d", bank));
          if (now - t_act[bank] < T_RC - 0.01) error($sformatf("tRC violated on bank %0d", bank));
          if (now - t_last_act < T_RRD - 0.01) error("tRRD violated");
          if (now - t_refresh < T_RFC - 0.01) error("tRFC violated by ACTIVE");
          active[bank]   = 1;
          held_long[bank] = 0;
          open_row[bank] = int'(a);
          t_act[bank]    = now;
          t_last_act     = now;
        end
        3'b101, 3'b100: begin   // READ, WRITE
          bit write;
          write = (code == 3'b100);
          if (!active[bank]) error($sformatf("%s to closed bank %0d", write ? "WRITE" : "READ", bank));
          if (now - t_act[bank] < T_RCD - 0.01) error("tRCD violated");
          if (a[2:0] != 3'd0) error("burst not aligned to 8 words");
          if (burst_active && burst.write && edge_count - burst.start_edge < 8)
            error("burst interrupted");
          burst.write          = write;
          burst.bank           = bank;
          burst.row            = open_row[bank];
          burst.col            = int'(a[8:0]);
          burst.start_edge     = edge_count;
          burst.auto_precharge = a[10];
          if (write) begin
            burst_active = 1;
            writes++;
            // the word of this edge
            begin
              bit [23:0] w;
              w = word_addr(bank, burst.row, burst.col);
              for (int b = 0; b < 4; b++)
                if (!dqm[b]) begin
                  logic [31:0] old;
                  old = read_mem(w);
                  old[8*b +: 8] = dq_in[8*b +: 8];
                  mem[w] = old;
                  lanes_written++;
                end
              write_words++;
            end
          end else begin
            reads++;
            for (int j = 0; j < 8; j++) begin
              read_word[edge_count + 3 + j] = read_mem(word_addr(bank, burst.row, burst.col + j));
              read_mask_edge[edge_count + 3 + j] = 1;
            end
            if (a[10]) begin
              // precharge starts with the last word leaving, CL - 1 before its end
              real t_pre;
              t_pre = now + 8 * T_CK;
              if (t_pre - t_act[bank] < T_RAS) error("tRAS violated by read auto precharge");
              t_idle[bank] = t_pre + T_RP;
              active[bank] = 0;
            end
          end
        end
        3'b010: begin   // PRECHARGE
          if (a[10]) begin
            for (int b = 0; b < 4; b++) begin
              if (active[b] && now - t_act[b] < T_RAS) error("tRAS violated by precharge");
              if (active[b]) t_idle[b] = now + T_RP;
              active[b] = 0;
            end
            precharged_all = 1;
            burst_active   = 0;
          end else begin
            if (active[bank]) t_idle[bank] = now + T_RP;
            active[bank] = 0;
          end
        end
        3'b001: begin   // AUTO REFRESH
          for (int b = 0; b < 4; b++) begin
            if (active[b]) error("REFRESH with a bank open");
            if (now < t_idle[b] - 0.01) error("REFRESH inside tRP");
          end
          if (now - t_refresh < T_RFC - 0.01) error("tRFC violated by REFRESH");
          if (initialized && !interval_void) begin
            if (now - t_interval > max_refresh_gap) max_refresh_gap = now - t_interval;
            if (now - t_interval > T_REFI) error($sformatf("refresh interval %0.1f ns", now - t_interval));
            refreshes++;
          end else begin
            if (!precharged_all) error("REFRESH before PRECHARGE ALL");
            init_refreshes++;
          end
          t_refresh     = now;
          t_interval    = now;
          interval_void = 0;
        end
        3'b000: begin   // LOAD MODE REGISTER
          for (int b = 0; b < 4; b++) if (active[b]) error("MODE with a bank open");
          if (!initialized && init_refreshes < INIT_REFRESHES) error("MODE before the init refreshes");
          if (a[2:0] != 3'b011) error("burst length is not 8");
          if (a[6:4] != 3'b011) error("CAS latency is not 3");
          if (a[3] || a[9]) error("unexpected burst type or write burst mode");
          mode_edge   = edge_count;
          initialized = 1;
          t_interval  = now;
        end
        default: ;
      endcase
    end

    // drive the word sampled at the next edge, hold the current one tOH
    begin
      int next_edge;
      next_edge = edge_count + 1;
      fork
        begin
          #(T_OH + T_RETURN);
          if (dq_drive) dq_out = 32'hdead_beef ^ 32'(edge_count);
          #(T_AC - T_OH);
          if (read_mask_edge.exists(next_edge)) begin
            logic [31:0] word;
            word = read_word[next_edge];
            // read DQM has a latency of two cycles
            if (dqm_at_edge.exists(next_edge - 2))
              for (int b = 0; b < 4; b++)
                if (dqm_at_edge[next_edge - 2][b]) word[8*b +: 8] = 8'hzz;
            dq_out   = word;
            dq_drive = 1;
            read_word.delete(next_edge);
            read_mask_edge.delete(next_edge);
          end else begin
            dq_drive = 0;
          end
        end
      join_none
    end
    dqm_at_edge.delete(edge_count - 4);
  end

  initial begin
    dq_drive = 0;
    dq_out   = '0;
    for (int b = 0; b < 4; b++) begin
      active[b] = 0;
      held_long[b] = 0;
      t_act[b]  = -1.0e9;
      t_idle[b] = 0.0;
    end
  end

endmodule
