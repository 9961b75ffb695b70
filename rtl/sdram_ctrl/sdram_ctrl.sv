// ---------------------------------------------------------------------------
// sdram_ctrl.sv : 32-bit SDR SDRAM controller for one channel
// ---------------------------------------------------------------------------
module sdram_ctrl
  import sdram_pkg::*;
#(
  parameter int INIT_WAIT    = 25_000,       // 200 us at 125 MHz
  parameter int REFRESH_GAP  = 880,          // refresh request period, cycles
  parameter int FILL_WORDS   = 16_777_216,   // words cleared after initialization
  parameter int READ_LATENCY = 9,            // READ decision to first read word
  parameter int EVENTS       = 4
) (
  input  logic               core_clk,
  // also the data input of a level synchronizer on clk_sdram
  /* verilator lint_off SYNCASYNCNET */
  input  logic               core_rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic               cmd_valid,
  output logic               cmd_ready,
  input  sd_cmd_t            cmd,
  output logic               rd_valid,
  input  logic               rd_ready,
  output logic [127:0]       rd_data,
  output logic               rd_last,
  output logic               wr_done,
  output logic               ready,
  output logic               lost,
  output logic [EVENTS-1:0]  events,

  input  logic               sdram_clk,
  input  logic               sdram_rst,
  input  logic               forward_clk,

  output logic               sd_clk,
  output logic               sd_cke,
  output logic               sd_cs_n,
  output logic               sd_ras_n,
  output logic               sd_cas_n,
  output logic               sd_we_n,
  output logic [1:0]         sd_ba,
  output logic [12:0]        sd_a,
  output logic [3:0]         sd_dqm,
  inout  wire  [31:0]        sd_dq
);

  // =========================================================================
  // SDRAM timing in clk_sdram cycles of 8 ns
  // =========================================================================
  // Assumed figures of a 512 Mbit x32 SDR part, CL 3 at 125 MHz: tRCD 18 ns,
  // tRP 18 ns, tRAS 42 ns, tRC 60 ns, tWR 15 ns, tRFC 66 ns, tRRD 12 ns,
  // tMRD 2 cycles, 8,192 refreshes per 64 ms.

  localparam int T_RCD = 3;
  localparam int T_RP  = 3;
  localparam int T_RC  = 8;
  localparam int T_WR  = 2;
  localparam int T_RFC = 9;
  localparam int T_RRD = 2;
  localparam int T_MRD = 2;
  localparam int CL    = 3;
  localparam int BL    = 8;

  // next ACT of the bank after a burst with auto precharge
  localparam int READ_CLOSE  = BL + T_RP;
  localparam int WRITE_CLOSE = BL - 1 + T_WR + T_RP;

  // a write burst may start once the last read word has left the bus
  localparam int READ_TO_WRITE = CL + BL + 1;

  localparam logic [12:0] MODE_WORD = 13'b000_0_00_011_0_011;   // BL 8, CL 3

  localparam int CMD_W = $bits(sd_cmd_t);

  // =========================================================================
  // Clock crossings
  // =========================================================================

  // The clk_sdram logic that outlives a clk_core reset takes it as a level
  // that changes on clk_sdram edges only.
  logic          core_in_reset;

  sync_bit #(.RESET_VALUE(1'b1)) u_core_level (
    .clk(sdram_clk), .rst(sdram_rst), .d(core_rst), .q(core_in_reset));

  // A clk_sdram reset clears the clk_core side of each FIFO between two
  // clk_core edges. The ports therefore show registers alone, each FIFO
  // output is taken by one register, and ready, which falls two or three
  // cycles after the reset asserts, empties the command and read registers.

  // commands, one register whose ready never depends on the FIFO's room
  logic          job_valid, job_ready;
  sd_cmd_t       job_cmd;
  logic          cmd_held;
  sd_cmd_t       cmd_word;
  logic          cmd_room;

  assign cmd_ready = ready && !cmd_held;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst)                    cmd_held <= 1'b0;
    else if (!ready)                 cmd_held <= 1'b0;
    else if (cmd_valid && cmd_ready) cmd_held <= 1'b1;
    else if (cmd_room)               cmd_held <= 1'b0;

  always_ff @(posedge core_clk)
    if (cmd_ready) cmd_word <= cmd;

  cdc_fifo #(.WIDTH(CMD_W), .DEPTH(16)) u_cmd_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_valid(cmd_held), .wr_ready(cmd_room),
    .wr_data(cmd_word), .wr_last(1'b1),
    .rd_clk(sdram_clk), .rd_rst(sdram_rst), .rd_valid(job_valid), .rd_ready(job_ready),
    .rd_data(job_cmd));

  // read data, a bucket becomes visible at its last word
  logic          push_valid, push_ready;
  logic [128:0]  push_word;
  logic          pop_valid, pop_ready;
  logic [128:0]  pop_word;
  logic [128:0]  read_word;

  cdc_fifo #(.WIDTH(129), .DEPTH(256), .COMMIT_LAST(1'b1)) u_read_fifo (
    .wr_clk(sdram_clk), .wr_rst(sdram_rst), .wr_valid(push_valid), .wr_ready(push_ready),
    .wr_data(push_word), .wr_last(push_word[128]),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_valid(pop_valid), .rd_ready(pop_ready),
    .rd_data(pop_word));

  // the data register loads whenever free, so rd_valid alone takes pop_valid
  wire read_load = !rd_valid || rd_ready;

  assign pop_ready = read_load && ready;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst)       rd_valid <= 1'b0;
    else if (!ready)    rd_valid <= 1'b0;
    else if (read_load) rd_valid <= pop_valid;

  always_ff @(posedge core_clk)
    if (read_load) read_word <= pop_word;

  assign rd_data = read_word[127:0];
  assign rd_last = read_word[128];

  // write done
  logic          done_push;
  logic          done_room;
  logic          done_pop;
  logic          done_word;

  cdc_fifo #(.WIDTH(1), .DEPTH(16)) u_done_fifo (
    .wr_clk(sdram_clk), .wr_rst(sdram_rst), .wr_valid(done_push), .wr_ready(done_room),
    .wr_data(1'b1), .wr_last(1'b1),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_valid(done_pop), .rd_ready(1'b1),
    .rd_data(done_word));

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) wr_done <= 1'b0;
    else          wr_done <= done_pop & done_word;

  // status
  logic          initialized;
  logic          lost_flag;
  logic          overrun;
  logic          overrun_at_core, overrun_at_core_q;
  logic          ready_q;

  // A clk_sdram reset reaches these levels through their inputs alone, so
  // they change on clk_core edges only, two or three cycles after it.
  sync_bit u_ready_sync (.clk(core_clk), .rst(core_rst), .d(initialized), .q(ready));
  sync_bit #(.RESET_VALUE(1'b1)) u_lost_sync (
    .clk(core_clk), .rst(core_rst), .d(lost_flag), .q(lost));
  sync_bit u_overrun_sync (.clk(core_clk), .rst(core_rst), .d(overrun), .q(overrun_at_core));

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      ready_q           <= 1'b0;
      overrun_at_core_q <= 1'b0;
      events            <= '0;
    end else begin
      ready_q           <= ready;
      overrun_at_core_q <= overrun_at_core;
      events[0]         <= rd_valid & rd_ready & rd_last;
      events[1]         <= wr_done;
      events[2]         <= ready_q & ~ready;
      events[3]         <= overrun_at_core & ~overrun_at_core_q;
    end
  end

  // =========================================================================
  // Jobs
  // =========================================================================
  // A job is a run of 8-word bursts from an aligned word address. It has at
  // most two groups, the second starting where the first reaches a row end.

  typedef enum logic [2:0] {
    J_READ, J_SLOT, J_FLAGS, J_FILL, J_CLEAR
  } jkind_t;

  typedef struct packed {
    jkind_t       kind;
    logic [23:0]  base;
    logic [3:0]   bursts;
    logic [3:0]   split;      // bursts in the first group
    logic [23:0]  second;     // first word of the second group
    logic [2:0]   offset;     // first data word within the first burst
    logic         writes;
    logic         reports;    // write-done is reported at the last burst
    logic         has_bursts;
    logic         two_groups;
    logic [319:0] data;
  } job_t;

  function automatic job_t make_job(jkind_t kind, logic [23:0] first_word,
                                    logic [3:0] bursts, logic [319:0] data);
    job_t        job;
    logic [6:0]  to_row_end;
    job.kind   = kind;
    job.base   = {first_word[23:3], 3'd0};
    job.offset = first_word[2:0];
    job.bursts = bursts;
    job.data   = data;
    to_row_end = 7'd64 - {1'b0, job.base[8:3]};
    job.split  = (to_row_end < 7'(bursts)) ? to_row_end[3:0] : bursts;
    // a second group always starts at column 0 of the next row
    job.second = {job.base[23:9] + 15'd1, 9'd0};
    job.writes     = kind != J_READ;
    job.reports    = kind == J_SLOT || kind == J_FLAGS;
    job.has_bursts = bursts != '0;
    job.two_groups = job.split < bursts;
    return job;
  endfunction

  // First word of a command, 40b plus the slot or flag offset, in one adder.
  // 40b + offset = 8 * (4b + b + offset / 8) + offset % 8, and offset / 8 is
  // at most 3, so it fills the two zero bits of 4b without a carry.
  function automatic logic [23:0] first_word_of(sd_kind_t kind, logic [18:0] bucket,
                                                logic [1:0] slot);
    logic [1:0]  eighths;
    logic [2:0]  rest;
    logic [20:0] burst_word;
    {eighths, rest} = 5'd0;
    case (kind)
      SD_WRITE_SLOT:
        case (slot)
          2'd0:    {eighths, rest} = 5'd0;
          2'd1:    {eighths, rest} = 5'd10;
          2'd2:    {eighths, rest} = 5'd20;
          default: {eighths, rest} = 5'd30;
        endcase
      SD_WRITE_FLAGS: {eighths, rest} = 5'd9;
      default: ;
    endcase
    burst_word = {bucket, eighths} + {2'd0, bucket};
    return {burst_word, rest};
  endfunction

  function automatic jkind_t kind_of(sd_kind_t kind);
    case (kind)
      SD_READ_BUCKET: return J_READ;
      SD_WRITE_SLOT:  return J_SLOT;
      SD_WRITE_FLAGS: return J_FLAGS;
      default:        return J_CLEAR;
    endcase
  endfunction

  function automatic logic [3:0] bursts_of(sd_kind_t kind);
    case (kind)
      SD_READ_BUCKET: return 4'd5;
      SD_WRITE_SLOT:  return 4'd2;
      SD_WRITE_FLAGS: return 4'd1;
      default:        return 4'd0;
    endcase
  endfunction

  // =========================================================================
  // Initialization
  // =========================================================================

  typedef enum logic [2:0] {
    I_WAIT, I_PRECHARGE, I_REFRESH, I_MODE, I_FILL, I_RUN
  } istate_t;

  // A part that ran before this reset may still hold a row that was opened
  // just before it. The row is closed 16 cycles into the wait, because the
  // wait is longer than tRAS(max). By then every burst, auto precharge and
  // refresh that the reset cut has ended (12 cycles at most). At power-up
  // nothing is sent before the wait is over, so device_up starts at zero
  // from configuration and no reset clears it.
  localparam int EARLY_PRECHARGE = 16;

  if (INIT_WAIT <= EARLY_PRECHARGE + T_RP) begin : g_short_wait
    $error("sdram_ctrl: INIT_WAIT must be longer than the early precharge and tRP");
  end

  istate_t      istate;
  logic         device_up;
  logic         engine_idle;
  logic         running_or_fill;
  logic [15:0]  init_count;
  logic [3:0]   init_refreshes;
  logic [24:0]  fill_word;
  logic         fill_more;
  logic         fill_issue;
  logic         init_cmd;
  logic [3:0]   init_ctl;       // cs_n, ras_n, cas_n, we_n
  logic [12:0]  init_addr;

  localparam logic [3:0] C_NOP       = 4'b0111;
  localparam logic [3:0] C_ACTIVE    = 4'b0011;
  localparam logic [3:0] C_READ      = 4'b0101;
  localparam logic [3:0] C_WRITE     = 4'b0100;
  localparam logic [3:0] C_PRECHARGE = 4'b0010;
  localparam logic [3:0] C_REFRESH   = 4'b0001;
  localparam logic [3:0] C_MODE      = 4'b0000;

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      istate         <= I_WAIT;
      init_count     <= 16'(INIT_WAIT);
      init_refreshes <= 4'd8;
      fill_word      <= '0;
      fill_more      <= FILL_WORDS > 0;
      initialized    <= 1'b0;
    end else begin
      if (init_count != '0) init_count <= init_count - 1'b1;
      case (istate)
        I_WAIT:
          if (init_count == '0) begin
            istate     <= I_PRECHARGE;
            init_count <= 16'(T_RP);
          end
        I_PRECHARGE:
          if (init_count == '0) begin
            istate     <= I_REFRESH;
            init_count <= 16'(T_RFC);
          end
        I_REFRESH:
          if (init_count == '0) begin
            init_refreshes <= init_refreshes - 1'b1;
            init_count     <= 16'(T_RFC);
            if (init_refreshes == 4'd1) begin
              istate     <= I_MODE;
              init_count <= 16'(T_MRD);
            end
          end
        I_MODE:
          if (init_count == '0) istate <= (FILL_WORDS > 0) ? I_FILL : I_RUN;
        I_FILL: begin
          if (fill_issue) begin
            fill_word <= fill_word + 25'd64;
            fill_more <= fill_word + 25'd64 < 25'(FILL_WORDS);
          end
          if (!fill_more && engine_idle) istate <= I_RUN;
        end
        I_RUN: initialized <= 1'b1;
        default: istate <= I_RUN;
      endcase
    end
  end

  initial device_up = 1'b0;

  always_ff @(posedge sdram_clk)
    if (istate == I_PRECHARGE) device_up <= 1'b1;

  // the first cycle of each init step carries its command
  logic [15:0] init_count_q;
  istate_t     istate_q;

  always_ff @(posedge sdram_clk or posedge sdram_rst)
    if (sdram_rst) begin
      istate_q     <= I_WAIT;
      init_count_q <= '0;
    end else begin
      istate_q     <= istate;
      init_count_q <= init_count;
    end

  // Init commands are registered once more before the command stage, to
  // keep the wide counter compares off the scheduling path. Every init
  // command moves by one cycle, so their spacing is unchanged.
  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      init_cmd  <= 1'b0;
      init_ctl  <= C_NOP;
      init_addr <= '0;
    end else begin
      init_cmd  <= 1'b0;
      init_ctl  <= C_NOP;
      init_addr <= '0;
      case (istate)
        I_WAIT:      if (device_up && init_count == 16'(INIT_WAIT - EARLY_PRECHARGE)) begin
                       init_cmd  <= 1'b1;
                       init_ctl  <= C_PRECHARGE;
                       init_addr <= 13'h0400;
                     end
        I_PRECHARGE: if (istate_q == I_WAIT) begin
                       init_cmd  <= 1'b1;
                       init_ctl  <= C_PRECHARGE;
                       init_addr <= 13'h0400;   // all banks
                     end
        I_REFRESH:   if (init_count == 16'(T_RFC) && init_count_q != 16'(T_RFC)) begin
                       init_cmd <= 1'b1;
                       init_ctl <= C_REFRESH;
                     end
        I_MODE:      if (istate_q == I_REFRESH) begin
                       init_cmd  <= 1'b1;
                       init_ctl  <= C_MODE;
                       init_addr <= MODE_WORD;
                     end
        default: ;
      endcase
    end
  end

  // =========================================================================
  // Job slots
  // =========================================================================
  // The current job issues bursts, the next one may open its first row
  // early so that activates overlap data transfer.

  job_t        cur, nxt;
  logic        cur_valid, nxt_valid;
  logic [3:0]  cur_index;
  logic [10:0] cur_addr;       // bank and column of the next burst
  logic        cur_act0, cur_act1, nxt_act0;
  logic        cur_swap;
  logic        do_burst, do_act, do_refresh;
  logic        swap_now;
  logic        nxt_free;

  // per-burst state of the current job, registered for the next burst
  logic        cur_more;       // cur_index < bursts
  logic        cur_more2;      // cur_index + 1 < bursts
  logic        cur_group;      // cur_index >= split
  logic        cur_close;      // burst ends a group
  logic        cur_last;       // burst ends the job

  // Decoded states, one cycle behind istate. Entering FILL or RUN a cycle
  // later is harmless, and FILL is left only once fill_more is low.
  logic in_run, in_fill;

  always_ff @(posedge sdram_clk or posedge sdram_rst)
    if (sdram_rst) begin
      in_run          <= 1'b0;
      in_fill         <= 1'b0;
      running_or_fill <= 1'b0;
    end else begin
      in_run          <= istate == I_RUN;
      in_fill         <= istate == I_FILL;
      running_or_fill <= istate == I_RUN || istate == I_FILL;
    end

  // A burst needs cur_more and a swap needs its absence, so the two never
  // coincide. The swap condition is computed from next-cycle state and
  // registered, because it enables every flip-flop of the job slot.
  assign swap_now   = cur_swap;
  assign nxt_free   = !nxt_valid || swap_now;
  assign fill_issue = in_fill && nxt_free && fill_more;

  // decode stage between the command FIFO and the next-job slot
  logic         dec_valid;
  logic         dec_take;
  jkind_t       dec_kind;
  logic [23:0]  dec_word;
  logic [3:0]   dec_bursts;
  logic [319:0] dec_data;

  assign dec_take  = dec_valid && nxt_free && in_run;
  // A command is taken only into an empty decode stage. Every job lasts
  // longer than two cycles, so this costs no throughput and keeps the job
  // slots off the FIFO read path.
  assign job_ready = in_run && !core_in_reset && !dec_valid;

  // job_valid falls between edges when a clk_core reset clears the FIFO, so
  // dec_valid alone takes it. The stage loads whenever it is free, and a job
  // counts as taken in the cycle after dec_valid rises.
  logic dec_valid_q;
  logic dec_new;

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst)                   dec_valid <= 1'b0;
    else if (job_valid && job_ready) dec_valid <= 1'b1;
    else if (dec_take)               dec_valid <= 1'b0;
  end

  always_ff @(posedge sdram_clk or posedge sdram_rst)
    if (sdram_rst) dec_valid_q <= 1'b0;
    else           dec_valid_q <= dec_valid;

  assign dec_new = dec_valid && !dec_valid_q;

  always_ff @(posedge sdram_clk)
    if (job_ready) begin
      dec_kind   <= kind_of(job_cmd.kind);
      dec_word   <= first_word_of(job_cmd.kind, job_cmd.bucket, job_cmd.slot);
      dec_bursts <= bursts_of(job_cmd.kind);
      dec_data   <= job_cmd.data;
    end

  // =========================================================================
  // Bank state and command scheduling
  // =========================================================================
  // Every timer keeps a registered zero flag that is computed from the
  // timer's next value, so the burst and activate decisions start from
  // flip-flops. A timer loaded with n in the cycle of its command therefore
  // lets the next command go n + 1 cycles later, so it is loaded with its
  // count less one.

  logic [3:0]   bank_open;
  logic [4:0]   bank_wait [4];
  logic [1:0]   rrd_wait;
  logic [3:0]   burst_gap;
  logic [3:0]   turn_gap;
  logic [11:0]  refresh_timer;
  logic         refresh_pending;
  logic         banks_quiet;

  logic [3:0]   bank_idle;      // closed and past its precharge or refresh
  logic [3:0]   idle_base;      // idle unless opened or refreshed last cycle
  logic [3:0]   opened;         // ACTIVE issued last cycle
  logic         refreshed;      // REFRESH issued last cycle
  logic         closing;        // group closed by last cycle's burst
  logic [1:0]   closing_bank;
  logic         closing_write;
  logic         rcd_done0;      // tRCD met for the current job's first group
  logic         rcd_done1;      // and for its second group
  logic [1:0]   rcd_wait0, rcd_wait1, rcd_wait2;   // the third for the next job
  logic         rrd_done;
  logic         gap_done;
  logic         turn_done;

  assign banks_quiet = &bank_idle;
  assign engine_idle = !cur_valid && !nxt_valid && !dec_valid && banks_quiet;

  // current burst
  logic [1:0]  burst_bank;
  logic        burst_act;
  logic        burst_write;
  logic        burst_ok;

  assign burst_bank  = cur_addr[10:9];
  assign burst_act   = cur_group ? cur_act1 : cur_act0;
  assign burst_write = cur.writes;
  assign burst_ok    = cur_valid && cur_more && burst_act && (cur_group ? rcd_done1 : rcd_done0) &&
                       gap_done && (!burst_write || turn_done);

  // Next group to open, in order. The choice is registered from the state
  // of the cycle before, so the activate decision starts from flip-flops.
  // It can be stale only in the cycle after an ACTIVE, which tRRD already
  // blocks, and in the cycle after a swap, which is masked.
  logic        need0, need1, need2;
  logic        cand_pick;
  logic [14:0] cand_page;
  logic [1:0]  cand_slot;
  logic        act_pick;
  logic [14:0] act_page;     // row and bank of the group
  logic [1:0]  act_slot;     // 0 cur first, 1 cur second, 2 next first
  logic        act_idle;
  logic        act_ok;
  logic        swapped;

  assign need0 = cur_valid && cur.has_bursts && !cur_act0;
  assign need1 = cur_valid && cur.two_groups && !cur_act1;
  assign need2 = nxt_valid && nxt.has_bursts && !nxt_act0;

  always_comb begin
    cand_pick = 1'b1;
    cand_slot = 2'd0;
    cand_page = cur.base[23:9];
    if (need0) begin
      cand_slot = 2'd0;
      cand_page = cur.base[23:9];
    end else if (need1) begin
      cand_slot = 2'd1;
      cand_page = cur.second[23:9];
    end else if (need2) begin
      cand_slot = 2'd2;
      cand_page = nxt.base[23:9];
    end else begin
      cand_pick = 1'b0;
    end
  end

  always_ff @(posedge sdram_clk or posedge sdram_rst)
    if (sdram_rst) begin
      act_pick <= 1'b0;
      swapped  <= 1'b0;
    end else begin
      act_pick <= cand_pick;
      swapped  <= swap_now;
    end

  always_ff @(posedge sdram_clk) begin
    act_slot <= cand_slot;
    act_page <= cand_page;
  end

  assign act_idle = bank_idle[act_page[1:0]];
  assign act_ok   = act_pick && !swapped && running_or_fill && !refresh_pending && act_idle &&
                    rrd_done;

  assign do_burst   = running_or_fill && burst_ok;
  // An ACTIVE waits whenever a burst of the current group could be due,
  // without looking at tRCD and the turnaround. That keeps the burst
  // decision off the activate path and delays an ACTIVE by a few cycles
  // at most.
  logic may_burst;

  assign may_burst  = cur_valid && cur_more && burst_act && gap_done;
  assign do_act     = !may_burst && act_ok;
  assign do_refresh = running_or_fill && !do_burst && refresh_pending && banks_quiet;

  // job slot movement
  logic [3:0] next_index;
  logic       cur_valid_next, cur_more_next, nxt_valid_next;
  logic       swap_next;
  logic [3:0] swap_gap;

  // The next job takes the slot in time for a burst 8 cycles after the
  // last one. A write job stays one cycle longer, because its last data
  // word is selected from the slot in the eighth cycle after its burst.
  assign swap_gap = cur.writes ? 4'd1 : 4'd2;

  assign next_index = cur_index + 1'b1;

  always_comb begin
    cur_valid_next = swap_now ? nxt_valid : cur_valid;
    if (swap_now)      cur_more_next = nxt_valid && nxt.has_bursts;
    else if (do_burst) cur_more_next = cur_more2;
    else               cur_more_next = cur_more;
    nxt_valid_next = dec_take || fill_issue || (nxt_valid && !swap_now);
    swap_next      = (!cur_valid_next || !cur_more_next) && !do_burst && burst_gap <= swap_gap &&
                     (nxt_valid_next || cur_valid_next);
  end

  always_ff @(posedge sdram_clk or posedge sdram_rst)
    if (sdram_rst) cur_swap <= 1'b0;
    else           cur_swap <= swap_next;

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      cur_valid <= 1'b0;
      nxt_valid <= 1'b0;
      cur_index <= '0;
      cur_act0  <= 1'b0;
      cur_act1  <= 1'b0;
      nxt_act0  <= 1'b0;
      cur_more  <= 1'b0;
      cur_more2 <= 1'b0;
      cur_group <= 1'b0;
      cur_close <= 1'b0;
      cur_last  <= 1'b0;
      lost_flag <= 1'b1;
    end else begin
      if (do_act) begin
        case (act_slot)
          2'd0:    cur_act0 <= 1'b1;
          2'd1:    cur_act1 <= 1'b1;
          default: nxt_act0 <= 1'b1;
        endcase
      end

      if (do_burst) begin
        cur_index <= next_index;
        cur_more  <= cur_more2;
        cur_more2 <= next_index + 1'b1 < cur.bursts;
        cur_group <= next_index >= cur.split;
        cur_close <= next_index == cur.split - 1'b1 || next_index == cur.bursts - 1'b1;
        cur_last  <= next_index == cur.bursts - 1'b1;
      end

      if (swap_now) begin
        cur_valid <= nxt_valid;
        cur_index <= '0;
        cur_more  <= nxt_valid && nxt.has_bursts;
        cur_more2 <= nxt.bursts > 4'd1;
        cur_group <= nxt.split == '0;
        cur_close <= nxt.split == 4'd1 || nxt.bursts == 4'd1;
        cur_last  <= nxt.bursts == 4'd1;
        cur_act0  <= nxt_act0 || (do_act && act_slot == 2'd2);
        cur_act1  <= 1'b0;
        nxt_valid <= 1'b0;
        nxt_act0  <= 1'b0;
        if (nxt_valid && nxt.kind == J_CLEAR) lost_flag <= 1'b0;
      end

      if (dec_take || fill_issue) nxt_valid <= 1'b1;
    end
  end

  // job fields, without reset
  always_ff @(posedge sdram_clk) begin
    if (do_burst) cur_addr <= cur_addr + 11'd8;
    if (swap_now) cur_addr <= nxt.base[10:0];

    // a fill job writes zero words and leaves the data field unused
    if (dec_take)        nxt <= make_job(dec_kind, dec_word, dec_bursts, dec_data);
    else if (fill_issue) nxt <= make_job(J_FILL, fill_word[23:0], 4'd8, nxt.data);
  end

  // the job itself is enabled by the registered swap alone
  always_ff @(posedge sdram_clk)
    if (swap_now) cur <= nxt;

  // tRCD is kept per group rather than per bank. A group's bank was idle
  // until the group's own ACTIVE, so the two are the same condition.
  function automatic logic [1:0] rcd_step(logic [1:0] wait_count);
    return (wait_count != '0) ? wait_count - 1'b1 : 2'd0;
  endfunction

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      rcd_wait0 <= '0;
      rcd_wait1 <= '0;
      rcd_wait2 <= '0;
      rcd_done0 <= 1'b1;
      rcd_done1 <= 1'b1;
    end else begin
      rcd_wait0 <= rcd_step(rcd_wait0);
      rcd_wait1 <= rcd_step(rcd_wait1);
      rcd_wait2 <= rcd_step(rcd_wait2);
      rcd_done0 <= rcd_wait0 <= 2'd1;
      rcd_done1 <= rcd_wait1 <= 2'd1;

      if (swap_now) begin
        rcd_wait0 <= rcd_step(rcd_wait2);
        rcd_done0 <= rcd_wait2 <= 2'd1;
        rcd_wait1 <= '0;
        rcd_done1 <= 1'b1;
        rcd_wait2 <= '0;
      end

      if (do_act) begin
        case ({swap_now, act_slot})
          3'b0_00: begin rcd_wait0 <= 2'(T_RCD - 1); rcd_done0 <= 1'b0; end
          3'b0_01: begin rcd_wait1 <= 2'(T_RCD - 1); rcd_done1 <= 1'b0; end
          3'b0_10: rcd_wait2 <= 2'(T_RCD - 1);
          default: begin rcd_wait0 <= 2'(T_RCD - 1); rcd_done0 <= 1'b0; end
        endcase
      end
    end
  end

  // Timers and their next-cycle flags. A bank that is idle stays idle
  // unless it is opened or refreshed, and a bank that is not idle cannot
  // be, so its idle flag for the next cycle needs no decision of this one.
  logic [3:0] bank_act;

  always_comb
    for (int b = 0; b < 4; b++) begin
      bank_act[b]  = do_act && act_page[1:0] == 2'(b);
      bank_idle[b] = idle_base[b] && !opened[b] && !refreshed;
    end

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      bank_open       <= '0;
      rrd_wait        <= '0;
      burst_gap       <= '0;
      turn_gap        <= '0;
      refresh_timer   <= 12'(REFRESH_GAP);
      refresh_pending <= 1'b0;
      idle_base       <= '1;
      opened          <= '0;
      refreshed       <= 1'b0;
      closing         <= 1'b0;
      closing_bank    <= '0;
      closing_write   <= 1'b0;
      rcd_done0       <= 1'b1;
      rcd_done1       <= 1'b1;
      rcd_wait0       <= '0;
      rcd_wait1       <= '0;
      rcd_wait2       <= '0;
      rrd_done        <= 1'b1;
      gap_done        <= 1'b1;
      turn_done       <= 1'b1;
      for (int b = 0; b < 4; b++) begin
        bank_wait[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (bank_wait[b] != '0) bank_wait[b] <= bank_wait[b] - 1'b1;
      end
      if (rrd_wait  != '0) rrd_wait  <= rrd_wait - 1'b1;
      if (burst_gap != '0) burst_gap <= burst_gap - 1'b1;
      if (turn_gap  != '0) turn_gap  <= turn_gap - 1'b1;

      for (int b = 0; b < 4; b++)
        idle_base[b] <= bank_idle[b] || (!bank_open[b] && bank_wait[b] <= 5'd1);
      opened      <= bank_act;
      refreshed   <= do_refresh;
      rrd_done    <= !do_act && rrd_wait <= 2'd1;
      gap_done    <= !do_burst && burst_gap <= 4'd1;
      turn_done   <= !(do_burst && !burst_write) && turn_gap <= 4'd1;

      if (running_or_fill) begin
        if (refresh_timer == '0) begin
          refresh_timer   <= 12'(REFRESH_GAP);
          refresh_pending <= 1'b1;
        end else begin
          refresh_timer <= refresh_timer - 1'b1;
        end
      end

      if (do_act) begin
        bank_open[act_page[1:0]] <= 1'b1;
        bank_wait[act_page[1:0]] <= 5'(T_RC - 1);
        rrd_wait                  <= 2'(T_RRD - 1);
      end

      if (do_burst) begin
        burst_gap <= 4'(BL - 1);
        if (!burst_write) turn_gap <= 4'(READ_TO_WRITE - 1);
      end

      // A closing burst marks its bank one cycle late, with the wait cut by
      // one more. The bank stays open in between, so no decision can see it
      // idle early, and it reopens READ_CLOSE or WRITE_CLOSE cycles after
      // the burst.
      closing       <= do_burst && cur_close;
      closing_bank  <= burst_bank;
      closing_write <= burst_write;
      if (closing) begin
        bank_open[closing_bank] <= 1'b0;
        bank_wait[closing_bank] <= closing_write ? 5'(WRITE_CLOSE - 2) : 5'(READ_CLOSE - 2);
      end

      if (do_refresh) begin
        refresh_pending <= 1'b0;
        for (int b = 0; b < 4; b++) bank_wait[b] <= 5'(T_RFC - 1);
      end
    end
  end

  // =========================================================================
  // Command and write data registers
  // =========================================================================

  logic        cke_q, cs_n_q, ras_n_q, cas_n_q, we_n_q;
  logic [1:0]  ba_q;
  logic [12:0] addr_q;
  logic [3:0]  dqm_q;
  logic [31:0] dq_q;
  logic        oe_q;
  logic [31:0] dq_capture;

  // decided commands wait one cycle, so that write data can be selected
  // from registered indices and leave with its command
  logic [3:0]  ctl_next;
  logic [1:0]  ba_next;
  logic [12:0] addr_next;

  // write data words of the current job
  logic [3:0]  word_left;
  logic [4:0]  word_index;      // data word, 0 to 9 inside the slot image
  logic [31:0] word_data;
  logic [3:0]  word_mask;
  logic        word_inside;
  logic [319:0] slot_image;

  // Icarus takes a variable part select of a vector, not of a struct member
  assign slot_image = cur.data;

  always_comb begin
    word_inside = 1'b0;
    word_data   = '0;
    word_mask   = 4'b1111;
    case (cur.kind)
      J_FILL: begin
        word_inside = 1'b1;
        word_mask   = 4'b0000;
      end
      J_SLOT: if (word_index < 5'd10) begin
        word_inside = 1'b1;
        word_data   = slot_image[319 - 32 * word_index -: 32];
        // byte 0 of the metadata word belongs to the bucket
        word_mask   = (word_index == 5'd9) ? 4'b0001 : 4'b0000;
      end
      J_FLAGS: if (word_index == 5'd0) begin
        word_inside = 1'b1;
        word_data   = {24'd0, cur.data[7:0]};
        word_mask   = 4'b1110;
      end
      default: ;
    endcase
  end

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      {cs_n_q, ras_n_q, cas_n_q, we_n_q} <= 4'b1111;
      ba_q       <= '0;
      addr_q     <= '0;
      dqm_q      <= 4'b1111;
      dq_q       <= '0;
      oe_q       <= 1'b0;
      ctl_next   <= 4'b1111;
      ba_next    <= '0;
      addr_next  <= '0;
      word_left  <= '0;
      word_index <= '0;
    end else begin
      ctl_next <= C_NOP;
      if (init_cmd)        ctl_next <= init_ctl;
      else if (do_burst)   ctl_next <= burst_write ? C_WRITE : C_READ;
      else if (do_act)     ctl_next <= C_ACTIVE;
      else if (do_refresh) ctl_next <= C_REFRESH;

      // Bank and address are loaded every cycle, because the part ignores
      // them on NOP and REFRESH. Only the command bits wait for the decision.
      if (init_cmd) begin
        ba_next   <= '0;
        addr_next <= init_addr;
      end else if (burst_ok) begin
        ba_next   <= burst_bank;
        addr_next <= {2'd0, cur_close, 1'b0, cur_addr[8:0]};
      end else begin
        ba_next   <= act_page[1:0];
        addr_next <= act_page[14:2];
      end

      {cs_n_q, ras_n_q, cas_n_q, we_n_q} <= ctl_next;
      ba_q   <= ba_next;
      addr_q <= addr_next;

      // job word 8i maps to data word 8i - offset
      if (do_burst && burst_write) begin
        word_index <= 5'({cur_index, 3'd0}) - {2'd0, cur.offset};
        word_left  <= 4'd8;
      end else if (word_left != '0) begin
        word_index <= word_index + 1'b1;
        word_left  <= word_left - 1'b1;
      end

      oe_q <= word_left != '0;
      dq_q <= word_data;

      // DQM stays high until the zero clear starts, so that a write burst
      // cut by a reset and continued by the part writes nothing
      if (!running_or_fill)     dqm_q <= 4'b1111;
      else if (word_left == '0) dqm_q <= 4'b0000;
      else                      dqm_q <= word_inside ? word_mask : 4'b1111;
    end
  end

  // CKE is low from configuration to the first clk_sdram edge and high from
  // then on, through every clk_sdram reset. A part that is still running
  // would take a low CKE as clock suspend or power-down, which the
  // controller never uses and whose exit it does not time.
  initial cke_q = 1'b0;

  always_ff @(posedge sdram_clk) cke_q <= 1'b1;

  sdram_pads u_pads (
    .clk(sdram_clk), .forward_clk(forward_clk),
    .cke(cke_q), .cs_n(cs_n_q), .ras_n(ras_n_q), .cas_n(cas_n_q), .we_n(we_n_q),
    .ba(ba_q), .addr(addr_q), .dqm(dqm_q), .dq_out(dq_q), .dq_oe(oe_q), .dq_in(dq_capture),
    .sd_clk, .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm, .sd_dq);

  // =========================================================================
  // Read data
  // =========================================================================
  // The IDDRX1F output passes one fabric register, and READ_LATENCY counts
  // from the READ decision to the word in that register. The count holds
  // only for the phase of forward_clk that the read budget gives.

  logic [31:0] dq_read;
  logic [READ_LATENCY+5:0] read_marks;
  logic        word_valid;

  always_ff @(posedge sdram_clk) dq_read <= dq_capture;

  always_ff @(posedge sdram_clk or posedge sdram_rst)
    if (sdram_rst) read_marks <= '0;
    else           read_marks <= {read_marks[READ_LATENCY+4:0], do_burst && !burst_write};

  // the word-valid window is taken one stage early and registered
  always_ff @(posedge sdram_clk or posedge sdram_rst)
    if (sdram_rst) word_valid <= 1'b0;
    else           word_valid <= |read_marks[READ_LATENCY-2 +: 8];

  // pack four words, drop buckets the core side no longer expects
  logic [5:0]  bucket_word;
  logic [95:0] pack;
  logic [4:0]  reads_out;       // read jobs taken and not yet pushed
  logic [4:0]  reads_drop;
  logic [4:0]  writes_out;
  logic [4:0]  writes_drop;
  logic        bucket_end;
  logic        bucket_end_q;   // counters follow one cycle late
  logic        write_finished;
  logic        read_counted, write_counted;

  assign read_counted   = dec_new && dec_kind == J_READ;
  assign write_counted  = dec_new && (dec_kind == J_SLOT || dec_kind == J_FLAGS);
  assign write_finished = do_burst && cur.reports && cur_last;
  assign bucket_end     = word_valid && bucket_word == 6'd39;

  assign push_valid = word_valid && bucket_word[1:0] == 2'd3 && reads_drop == '0;
  assign push_word  = {bucket_end, pack, dq_read};
  // Write jobs are counted as finished one cycle after their last burst is
  // decided, and the write-done report leaves in that cycle.
  logic write_done_q;

  always_ff @(posedge sdram_clk or posedge sdram_rst)
    if (sdram_rst) write_done_q <= 1'b0;
    else           write_done_q <= write_finished;

  assign done_push = write_done_q && writes_drop == '0;

  // A push refused while a clk_core reset clears the FIFOs is not an
  // overrun. The refusal is judged three cycles late, when core_in_reset has
  // caught up with the asynchronous clear of the FIFO write sides.
  logic [2:0] refused;

  always_ff @(posedge sdram_clk or posedge sdram_rst)
    if (sdram_rst) refused <= '0;
    else           refused <= {refused[1:0],
                               (push_valid && !push_ready) || (done_push && !done_room)};

  // read data packing, without reset
  always_ff @(posedge sdram_clk)
    if (word_valid)
      case (bucket_word[1:0])
        2'd0: pack[95:64] <= dq_read;
        2'd1: pack[63:32] <= dq_read;
        2'd2: pack[31:0]  <= dq_read;
        default: ;
      endcase

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      bucket_word   <= '0;
      reads_out     <= '0;
      bucket_end_q  <= 1'b0;
      reads_drop    <= '0;
      writes_out    <= '0;
      writes_drop   <= '0;
      overrun       <= 1'b0;
    end else begin
      if (word_valid) begin
        bucket_word <= bucket_end ? 6'd0 : bucket_word + 1'b1;
      end

      // Jobs are counted one cycle after they are taken. No job is taken
      // while core_in_reset is high, and none finishes within a cycle.
      bucket_end_q  <= bucket_end;
      reads_out     <= reads_out + 5'(read_counted) - 5'(bucket_end_q);
      writes_out    <= writes_out + 5'(write_counted) - 5'(write_done_q);

      // a clk_core reset forgets every job taken so far
      if (core_in_reset) begin
        reads_drop  <= reads_out + 5'(read_counted) - 5'(bucket_end_q);
        writes_drop <= writes_out + 5'(write_counted) - 5'(write_done_q);
      end else begin
        if (bucket_end_q && reads_drop != '0)   reads_drop  <= reads_drop - 1'b1;
        if (write_done_q && writes_drop != '0)   writes_drop <= writes_drop - 1'b1;
      end

      if (refused[2] && !core_in_reset) overrun <= 1'b1;
    end
  end

endmodule
