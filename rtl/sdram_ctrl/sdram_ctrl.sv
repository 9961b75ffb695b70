// ---------------------------------------------------------------------------
// sdram_ctrl.sv : 32-bit SDR SDRAM controller for one channel
// ---------------------------------------------------------------------------
module sdram_ctrl
  import sdram_pkg::*;
#(
  parameter int INIT_WAIT    = 25_000,       // 200 us at 125 MHz
  parameter int REFRESH_GAP  = 880,          // refresh request period, cycles
  parameter int FILL_WORDS   = 16_777_216,   // words cleared after initialization
  parameter int READ_LATENCY = 9,            // READ decision to first retimed word
  parameter int EVENTS       = 4
) (
  input  logic               core_clk,
  input  logic               core_rst,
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
  input  logic               capture_clk,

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

  logic          core_rst_at_sd;
  logic          sd_rst_at_core;

  reset_sync u_core_rst_at_sd (.clk(sdram_clk), .rst_in(core_rst),  .rst_out(core_rst_at_sd));
  reset_sync u_sd_rst_at_core (.clk(core_clk),  .rst_in(sdram_rst), .rst_out(sd_rst_at_core));

  // commands
  logic          job_valid, job_ready;
  sd_cmd_t       job_cmd;

  cdc_fifo #(.WIDTH(CMD_W), .DEPTH(16)) u_cmd_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_valid(cmd_valid), .wr_ready(cmd_ready),
    .wr_data(cmd), .wr_last(1'b1),
    .rd_clk(sdram_clk), .rd_rst(sdram_rst), .rd_valid(job_valid), .rd_ready(job_ready),
    .rd_data(job_cmd));

  // read data, a bucket becomes visible at its last word
  logic          push_valid, push_ready;
  logic [128:0]  push_word;
  logic [128:0]  pop_word;

  cdc_fifo #(.WIDTH(129), .DEPTH(256), .COMMIT_LAST(1'b1)) u_read_fifo (
    .wr_clk(sdram_clk), .wr_rst(sdram_rst), .wr_valid(push_valid), .wr_ready(push_ready),
    .wr_data(push_word), .wr_last(push_word[128]),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_valid(rd_valid), .rd_ready(rd_ready),
    .rd_data(pop_word));

  assign rd_data = pop_word[127:0];
  assign rd_last = pop_word[128];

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

  assign wr_done = done_pop & done_word;

  // status
  logic          initialized;
  logic          lost_flag;
  logic          overrun;
  logic          overrun_at_core, overrun_at_core_q;
  logic          ready_q;

  sync_bit u_ready_sync (.clk(core_clk), .rst(core_rst | sd_rst_at_core),
                         .d(initialized), .q(ready));
  sync_bit #(.RESET_VALUE(1'b1)) u_lost_sync (
    .clk(core_clk), .rst(core_rst | sd_rst_at_core), .d(lost_flag), .q(lost));
  sync_bit u_overrun_sync (.clk(core_clk), .rst(core_rst | sd_rst_at_core),
                           .d(overrun), .q(overrun_at_core));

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
    job.second = job.base + {17'd0, job.split, 3'd0};
    return job;
  endfunction

  // first word of a command, registered ahead of make_job for timing
  function automatic logic [23:0] first_word_of(sd_kind_t kind, logic [18:0] bucket,
                                                logic [1:0] slot);
    logic [23:0] bucket_word;
    logic [23:0] slot_word;
    bucket_word = {bucket, 5'd0} + {2'd0, bucket, 3'd0};
    case (slot)
      2'd0:    slot_word = 24'd0;
      2'd1:    slot_word = 24'd10;
      2'd2:    slot_word = 24'd20;
      default: slot_word = 24'd30;
    endcase
    case (kind)
      SD_WRITE_SLOT:  return bucket_word + slot_word;
      SD_WRITE_FLAGS: return bucket_word + 24'd9;
      default:        return bucket_word;
    endcase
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

  istate_t      istate;
  logic         engine_idle;
  logic         running_or_fill;
  logic [15:0]  init_count;
  logic [3:0]   init_refreshes;
  logic [24:0]  fill_word;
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
          if (fill_issue) fill_word <= fill_word + 25'd64;
          if (fill_word >= 25'(FILL_WORDS) && engine_idle) istate <= I_RUN;
        end
        I_RUN: initialized <= 1'b1;
        default: istate <= I_RUN;
      endcase
    end
  end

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

  always_comb begin
    init_cmd  = 1'b0;
    init_ctl  = C_NOP;
    init_addr = '0;
    case (istate)
      I_PRECHARGE: if (istate_q == I_WAIT) begin
                     init_cmd  = 1'b1;
                     init_ctl  = C_PRECHARGE;
                     init_addr = 13'h0400;   // all banks
                   end
      I_REFRESH:   if (init_count == 16'(T_RFC) && init_count_q != 16'(T_RFC)) begin
                     init_cmd = 1'b1;
                     init_ctl = C_REFRESH;
                   end
      I_MODE:      if (istate_q == I_REFRESH) begin
                     init_cmd  = 1'b1;
                     init_ctl  = C_MODE;
                     init_addr = MODE_WORD;
                   end
      default: ;
    endcase
  end

  // =========================================================================
  // Job slots
  // =========================================================================
  // The current job issues bursts, the next one may open its first row
  // early so that activates overlap data transfer.

  job_t        cur, nxt;
  logic        cur_valid, nxt_valid;
  logic [3:0]  cur_index;
  logic [23:0] cur_addr;
  logic        cur_act0, cur_act1, nxt_act0;
  logic        cur_swap;
  logic        do_burst, do_act, do_refresh;
  logic        swap_now;
  logic        nxt_free;

  assign running_or_fill = (istate == I_RUN) || (istate == I_FILL);
  assign swap_now   = cur_swap && !do_burst;
  assign nxt_free   = !nxt_valid || swap_now;
  assign fill_issue = (istate == I_FILL) && nxt_free && fill_word < 25'(FILL_WORDS);

  // decode stage between the command FIFO and the next-job slot
  logic         dec_valid;
  logic         dec_take;
  jkind_t       dec_kind;
  logic [23:0]  dec_word;
  logic [3:0]   dec_bursts;
  logic [319:0] dec_data;

  assign dec_take  = dec_valid && nxt_free && (istate == I_RUN);
  assign job_ready = (istate == I_RUN) && !core_rst_at_sd && (!dec_valid || dec_take);

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst)                   dec_valid <= 1'b0;
    else if (job_valid && job_ready) dec_valid <= 1'b1;
    else if (dec_take)               dec_valid <= 1'b0;
  end

  always_ff @(posedge sdram_clk)
    if (job_valid && job_ready) begin
      dec_kind   <= kind_of(job_cmd.kind);
      dec_word   <= first_word_of(job_cmd.kind, job_cmd.bucket, job_cmd.slot);
      dec_bursts <= bursts_of(job_cmd.kind);
      dec_data   <= job_cmd.data;
    end

  // =========================================================================
  // Bank state and command scheduling
  // =========================================================================

  logic [3:0]   bank_open;
  logic [4:0]   bank_wait [4];
  logic [1:0]   rcd_wait  [4];
  logic [1:0]   rrd_wait;
  logic [3:0]   burst_gap;
  logic [3:0]   turn_gap;
  logic [11:0]  refresh_timer;
  logic         refresh_pending;
  logic         banks_quiet;

  always_comb begin
    banks_quiet = (bank_open == '0);
    for (int b = 0; b < 4; b++)
      if (bank_wait[b] != '0) banks_quiet = 1'b0;
  end

  assign engine_idle = !cur_valid && !nxt_valid && !dec_valid && banks_quiet;

  // current burst
  logic [1:0]  burst_bank;
  logic        burst_group;
  logic        burst_act;
  logic        burst_close;
  logic        burst_write;
  logic        burst_ok;

  assign burst_bank  = cur_addr[10:9];
  assign burst_group = (cur_index >= cur.split);
  assign burst_act   = burst_group ? cur_act1 : cur_act0;
  assign burst_close = (cur_index == cur.split - 1'b1) || (cur_index == cur.bursts - 1'b1);
  assign burst_write = (cur.kind != J_READ);
  assign burst_ok    = cur_valid && (cur_index < cur.bursts) && burst_act &&
                       rcd_wait[burst_bank] == '0 && burst_gap == '0 &&
                       (!burst_write || turn_gap == '0);

  // next group to open, in order
  logic        act_pick;
  logic [14:0] act_page;     // row and bank of the group
  logic [1:0]  act_slot;     // 0 cur first, 1 cur second, 2 next first
  logic        act_ok;

  always_comb begin
    act_pick = 1'b1;
    act_slot = 2'd0;
    act_page = cur.base[23:9];
    if (cur_valid && cur.bursts != '0 && !cur_act0) begin
      act_slot = 2'd0;
      act_page = cur.base[23:9];
    end else if (cur_valid && cur.split < cur.bursts && !cur_act1) begin
      act_slot = 2'd1;
      act_page = cur.second[23:9];
    end else if (nxt_valid && nxt.bursts != '0 && !nxt_act0) begin
      act_slot = 2'd2;
      act_page = nxt.base[23:9];
    end else begin
      act_pick = 1'b0;
    end
  end

  assign act_ok = act_pick && running_or_fill && !refresh_pending &&
                  !bank_open[act_page[1:0]] && bank_wait[act_page[1:0]] == '0 &&
                  rrd_wait == '0;

  assign do_burst   = running_or_fill && burst_ok;
  assign do_act     = !do_burst && act_ok;
  assign do_refresh = running_or_fill && !do_burst && refresh_pending && banks_quiet;

  // job slot movement
  assign cur_swap = (!cur_valid || cur_index >= cur.bursts) && burst_gap <= 4'd1 &&
                    (nxt_valid || cur_valid);

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      cur_valid <= 1'b0;
      nxt_valid <= 1'b0;
      cur_index <= '0;
      cur_act0  <= 1'b0;
      cur_act1  <= 1'b0;
      nxt_act0  <= 1'b0;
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
        cur_index <= cur_index + 1'b1;
        cur_addr  <= cur_addr + 24'd8;
      end

      if (swap_now) begin
        cur_valid <= nxt_valid;
        cur       <= nxt;
        cur_addr  <= nxt.base;
        cur_index <= '0;
        cur_act0  <= nxt_act0 || (do_act && act_slot == 2'd2);
        cur_act1  <= 1'b0;
        nxt_valid <= 1'b0;
        nxt_act0  <= 1'b0;
        if (nxt_valid && nxt.kind == J_CLEAR) lost_flag <= 1'b0;
      end

      if (dec_take) begin
        nxt       <= make_job(dec_kind, dec_word, dec_bursts, dec_data);
        nxt_valid <= 1'b1;
      end else if (fill_issue) begin
        nxt       <= make_job(J_FILL, fill_word[23:0], 4'd8, '0);
        nxt_valid <= 1'b1;
      end
    end
  end

  // timers
  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      bank_open       <= '0;
      rrd_wait        <= '0;
      burst_gap       <= '0;
      turn_gap        <= '0;
      refresh_timer   <= 12'(REFRESH_GAP);
      refresh_pending <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        bank_wait[b] <= '0;
        rcd_wait[b]  <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (bank_wait[b] != '0) bank_wait[b] <= bank_wait[b] - 1'b1;
        if (rcd_wait[b]  != '0) rcd_wait[b]  <= rcd_wait[b] - 1'b1;
      end
      if (rrd_wait  != '0) rrd_wait  <= rrd_wait - 1'b1;
      if (burst_gap != '0) burst_gap <= burst_gap - 1'b1;
      if (turn_gap  != '0) turn_gap  <= turn_gap - 1'b1;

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
        bank_wait[act_page[1:0]] <= 5'(T_RC);
        rcd_wait[act_page[1:0]]  <= 2'(T_RCD);
        rrd_wait                  <= 2'(T_RRD);
      end

      if (do_burst) begin
        burst_gap <= 4'(BL);
        if (!burst_write) turn_gap <= 4'(READ_TO_WRITE);
        if (burst_close) begin
          bank_open[burst_bank] <= 1'b0;
          bank_wait[burst_bank] <= burst_write ? 5'(WRITE_CLOSE) : 5'(READ_CLOSE);
        end
      end

      if (do_refresh) begin
        refresh_pending <= 1'b0;
        for (int b = 0; b < 4; b++) bank_wait[b] <= 5'(T_RFC);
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
        word_data   = cur.data[319 - 32 * word_index -: 32];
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
      cke_q      <= 1'b0;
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
      if (init_cmd) begin
        ctl_next  <= init_ctl;
        addr_next <= init_addr;
        ba_next   <= '0;
      end else if (do_burst) begin
        ctl_next  <= burst_write ? C_WRITE : C_READ;
        ba_next   <= burst_bank;
        addr_next <= {2'd0, burst_close, 1'b0, cur_addr[8:0]};
      end else if (do_act) begin
        ctl_next  <= C_ACTIVE;
        ba_next   <= act_page[1:0];
        addr_next <= act_page[14:2];
      end else if (do_refresh) begin
        ctl_next  <= C_REFRESH;
      end

      cke_q  <= 1'b1;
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

      oe_q  <= word_left != '0;
      dq_q  <= word_data;
      dqm_q <= (word_left == '0) ? 4'b0000 : (word_inside ? word_mask : 4'b1111);
    end
  end

  sdram_pads u_pads (
    .clk(sdram_clk), .capture_clk(capture_clk),
    .cke(cke_q), .cs_n(cs_n_q), .ras_n(ras_n_q), .cas_n(cas_n_q), .we_n(we_n_q),
    .ba(ba_q), .addr(addr_q), .dqm(dqm_q), .dq_out(dq_q), .dq_oe(oe_q), .dq_in(dq_capture),
    .sd_clk, .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm, .sd_dq);

  // =========================================================================
  // Read data
  // =========================================================================
  // The capture register sits in IOLOGIC on capture_clk. Its output is
  // retimed to clk_sdram, and READ_LATENCY counts from the READ decision to
  // the first retimed word.

  logic [31:0] dq_retimed;
  logic [READ_LATENCY+6:0] read_marks;
  logic        word_valid;

  always_ff @(posedge sdram_clk) dq_retimed <= dq_capture;

  always_ff @(posedge sdram_clk or posedge sdram_rst)
    if (sdram_rst) read_marks <= '0;
    else           read_marks <= {read_marks[READ_LATENCY+5:0], do_burst && !burst_write};

  assign word_valid = |read_marks[READ_LATENCY-1 +: 8];

  // pack four words, drop buckets the core side no longer expects
  logic [5:0]  bucket_word;
  logic [95:0] pack;
  logic [4:0]  reads_out;       // read jobs taken and not yet pushed
  logic [4:0]  reads_drop;
  logic [4:0]  writes_out;
  logic [4:0]  writes_drop;
  logic        bucket_end;
  logic        read_taken, write_taken, write_finished;

  assign read_taken     = job_valid && job_ready && job_cmd.kind == SD_READ_BUCKET;
  assign write_taken    = job_valid && job_ready &&
                          (job_cmd.kind == SD_WRITE_SLOT || job_cmd.kind == SD_WRITE_FLAGS);
  assign write_finished = do_burst && burst_write && (cur.kind == J_SLOT || cur.kind == J_FLAGS) &&
                          cur_index == cur.bursts - 1'b1;
  assign bucket_end     = word_valid && bucket_word == 6'd39;

  assign push_valid = word_valid && bucket_word[1:0] == 2'd3 && reads_drop == '0;
  assign push_word  = {bucket_end, pack, dq_retimed};
  assign done_push  = write_finished && writes_drop == '0;

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      bucket_word <= '0;
      reads_out   <= '0;
      reads_drop  <= '0;
      writes_out  <= '0;
      writes_drop <= '0;
      overrun     <= 1'b0;
    end else begin
      if (word_valid) begin
        bucket_word <= bucket_end ? 6'd0 : bucket_word + 1'b1;
        case (bucket_word[1:0])
          2'd0: pack[95:64] <= dq_retimed;
          2'd1: pack[63:32] <= dq_retimed;
          2'd2: pack[31:0]  <= dq_retimed;
          default: ;
        endcase
      end

      reads_out  <= reads_out + 5'(read_taken) - 5'(bucket_end);
      writes_out <= writes_out + 5'(write_taken) - 5'(write_finished);

      // a clk_core reset forgets every job taken so far
      if (core_rst_at_sd) begin
        reads_drop  <= reads_out + 5'(read_taken) - 5'(bucket_end);
        writes_drop <= writes_out + 5'(write_taken) - 5'(write_finished);
      end else begin
        if (bucket_end && reads_drop != '0)     reads_drop  <= reads_drop - 1'b1;
        if (write_finished && writes_drop != '0) writes_drop <= writes_drop - 1'b1;
      end

      if ((push_valid && !push_ready) || (done_push && !done_room)) overrun <= 1'b1;
    end
  end

endmodule
