// ---------------------------------------------------------------------------
// egress_queues.sv : port queues, direct frames and host-bound merging
// ---------------------------------------------------------------------------
module egress_queues
  import vnet_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                link_up,

  // encapsulated frames from tunnel_out
  input  logic                tunnel_valid,
  output logic                tunnel_ready,
  input  fword_t              tunnel_word,
  input  logic [1:0]          tunnel_port,

  // punt class received from the host link
  input  logic                punt_rx_valid,
  output logic                punt_rx_ready,
  input  fword_t              punt_rx_word,

  // returned-punt tokens and punt answers to the miss_tracker
  output logic                token_valid,
  input  logic                token_ready,
  output logic [ENTRY_W-1:0]  token_entry,
  output logic [GEN_W-1:0]    token_gen,
  output logic                answer_valid,
  input  logic                answer_ready,
  output fword_t              answer_word,

  // punt reports to the miss_tracker
  output logic                punt_sent_valid,
  output logic [ENTRY_W-1:0]  punt_sent_entry,
  output logic [GEN_W-1:0]    punt_sent_gen,
  output logic                punt_idle,

  // transmit MACs
  output logic   [3:0]        port_valid,
  input  logic   [3:0]        port_ready,
  output fword_t [3:0]        port_word,

  // control class sources
  input  logic                request_valid,
  output logic                request_ready,
  input  fword_t              request_word,
  input  logic                reg_valid,
  output logic                reg_ready,
  input  fword_t              reg_word,

  // frame class sources
  input  logic                inbound_valid,
  output logic                inbound_ready,
  input  fword_t              inbound_word,
  input  logic                out_exception_valid,
  output logic                out_exception_ready,
  input  fword_t              out_exception_word,

  // punt class sources
  input  logic                out_punt_valid,
  output logic                out_punt_ready,
  input  fword_t              out_punt_word,
  input  logic                query_valid,
  output logic                query_ready,
  input  fword_t              query_word,

  // host link transmit classes
  output logic                host_control_valid,
  input  logic                host_control_ready,
  output fword_t              host_control_word,
  output logic                host_frame_valid,
  input  logic                host_frame_ready,
  output fword_t              host_frame_word,
  output logic                host_punt_valid,
  input  logic                host_punt_ready,
  output fword_t              host_punt_word,

  output logic [6:0]          events
);

  localparam int PORTS       = 4;
  localparam int QUEUE_WORDS = 384;
  localparam int BANK_WORDS  = 512;
  localparam int BANKS       = 3;
  localparam int ADDR_W      = 11;
  localparam int COUNT_W     = 9;
  localparam int WORD_W      = $bits(fword_t);
  localparam int ANSWER_BYTES = 48;

  typedef logic [ADDR_W-1:0]  addr_t;
  typedef logic [COUNT_W-1:0] count_t;

  function automatic addr_t queue_base(int port);
    return addr_t'(port * QUEUE_WORDS);
  endfunction

  // =========================================================================
  // Input slices
  // =========================================================================

  logic       tun_valid, tun_ready;
  fword_t     tun_word;
  logic [1:0] tun_port;

  egress_skid #(.WIDTH(WORD_W + 2)) u_tunnel_skid (
    .clk, .rst,
    .in_valid  (tunnel_valid),
    .in_ready  (tunnel_ready),
    .in_data   ({tunnel_word, tunnel_port}),
    .out_valid (tun_valid),
    .out_ready (tun_ready),
    .out_data  ({tun_word, tun_port}));

  logic   punt_valid, punt_ready;
  fword_t punt_word;

  egress_skid #(.WIDTH(WORD_W)) u_punt_skid (
    .clk, .rst,
    .in_valid  (punt_rx_valid),
    .in_ready  (punt_rx_ready),
    .in_data   (punt_rx_word),
    .out_valid (punt_valid),
    .out_ready (punt_ready),
    .out_data  (punt_word));

  // =========================================================================
  // Queue state
  // =========================================================================

  addr_t  wr_addr [PORTS];
  addr_t  rd_addr [PORTS];
  count_t used    [PORTS];
  logic   [PORTS-1:0] space;
  logic   [PORTS-1:0] wrote_q;

  // A word is counted in the cycle after it wins the write arbitration
  // (wrote_q), which keeps the count adders off the arbitration path. Room
  // is judged from the previous cycle's count and wrote_q together, so it
  // lags the words granted by one cycle, and since a queue grows by at most
  // one word a cycle, a queue that had two free words then has one now.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) space <= '0;
    else
      for (int p = 0; p < PORTS; p++)
        space[p] <= wrote_q[p] ? (used[p] < count_t'(QUEUE_WORDS - 2))
                               : (used[p] < count_t'(QUEUE_WORDS - 1));
  end

  // =========================================================================
  // Punt-class parser
  // =========================================================================

  typedef enum logic [2:0] {P_HEAD, P_DATA, P_SETTLE, P_TOKEN, P_ANSWER, P_DROP} punt_state_t;

  punt_state_t punt_state;
  /* verilator lint_off UNUSEDSIGNAL */
  // the kind is decoded from the raw word and the zero field is ignored
  hdr_direct_t direct_hdr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  direct_port;
  logic        direct_returned;
  logic        direct_started;

  assign direct_hdr = hdr_direct_t'(punt_word.data);

  wire [7:0] head_kind     = punt_word.data[127:120];
  wire       head_direct   = (head_kind == 8'(MSG_DIRECT));
  wire       head_empty    = punt_word.last;
  wire       head_answer   = (head_kind == 8'(MSG_PUNT_ANSWER)) && !head_empty &&
                             (direct_hdr.length == 16'(ANSWER_BYTES));
  wire       length_ok     = (direct_hdr.length != 16'd0) &&
                             (direct_hdr.length <= 16'(OUTER_MAX_BYTES));
  wire       token_only    = head_direct && head_empty && direct_hdr.returned &&
                             (direct_hdr.length == 16'd0);
  wire       head_frame    = head_direct && !head_empty && length_ok;
  wire       head_discard  = !head_answer && !token_only && !head_frame;

  // =========================================================================
  // Write arbitration
  // =========================================================================
  // A frame owns its port queue from its first word to its last, so tunnel
  // and direct frames interleave only at frame boundaries. One RAM write per
  // cycle goes to the two writers in turn when both are ready.

  logic       tun_started;
  logic [1:0] tun_owned;
  logic       prefer_direct;

  wire [1:0] tun_target = tun_started ? tun_owned : tun_port;

  wire tun_cand = tun_valid && space[tun_target] &&
                  !(direct_started && direct_port == tun_target);
  wire dir_cand = (punt_state == P_DATA) && punt_valid && space[direct_port] &&
                  !(tun_started && tun_owned == direct_port);

  wire tun_grant = tun_cand && (!dir_cand || !prefer_direct);
  wire dir_grant = dir_cand && (!tun_cand || prefer_direct);

  wire        write_en   = tun_grant || dir_grant;
  wire [1:0]  write_port = tun_grant ? tun_target : direct_port;
  fword_t     write_word;
  assign write_word = tun_grant ? tun_word : punt_word;

  assign tun_ready = tun_grant;

  always_comb begin
    punt_ready = 1'b0;
    case (punt_state)
      P_HEAD:   punt_ready = punt_valid && !head_answer;
      P_DATA:   punt_ready = dir_grant;
      P_ANSWER: punt_ready = answer_ready;
      P_DROP:   punt_ready = 1'b1;
      default:  punt_ready = 1'b0;
    endcase
  end

  assign answer_valid = (punt_state == P_ANSWER) && punt_valid;
  assign answer_word  = punt_word;
  assign token_valid  = (punt_state == P_TOKEN);

  wire punt_take = punt_valid && punt_ready;

  logic [3:0] punt_events;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      punt_state      <= P_HEAD;
      direct_port     <= '0;
      direct_returned <= 1'b0;
      direct_started  <= 1'b0;
      token_entry     <= '0;
      token_gen       <= '0;
      tun_started     <= 1'b0;
      tun_owned       <= '0;
      prefer_direct   <= 1'b0;
      punt_events     <= '0;
    end else begin
      punt_events <= '0;

      if (tun_cand && dir_cand) prefer_direct <= !prefer_direct;

      // tunnel frame ownership
      if (tun_grant) begin
        tun_started <= !tun_word.last;
        tun_owned   <= tun_target;
      end

      // punt-class messages
      case (punt_state)
        P_HEAD: begin
          if (punt_valid) begin
            if (head_answer) begin
              punt_state <= P_ANSWER;
            end else if (token_only) begin
              token_entry <= direct_hdr.entry;
              token_gen   <= direct_hdr.gen;
              punt_state  <= P_TOKEN;
            end else if (head_frame) begin
              direct_port     <= direct_hdr.port;
              direct_returned <= direct_hdr.returned;
              direct_started  <= 1'b0;
              token_entry     <= direct_hdr.entry;
              token_gen       <= direct_hdr.gen;
              punt_state      <= P_DATA;
            end else begin
              punt_events[3] <= 1'b1;
              punt_state <= head_empty ? P_HEAD : P_DROP;
            end
          end
        end

        P_DATA: begin
          if (dir_grant) begin
            direct_started <= 1'b1;
            if (punt_word.last) begin
              direct_started <= 1'b0;
              punt_events[0] <= 1'b1;
              punt_state     <= direct_returned ? P_SETTLE : P_HEAD;
            end
          end
        end

        // the last word reaches the RAM in this cycle
        P_SETTLE: punt_state <= P_TOKEN;

        P_TOKEN: begin
          if (token_ready) begin
            punt_events[1] <= 1'b1;
            punt_state <= P_HEAD;
          end
        end

        P_ANSWER: begin
          if (punt_take && punt_word.last) begin
            punt_events[2] <= 1'b1;
            punt_state <= P_HEAD;
          end
        end

        P_DROP: begin
          if (punt_take && punt_word.last) punt_state <= P_HEAD;
        end

        default: punt_state <= P_HEAD;
      endcase
    end
  end

  // a message is done when it is dropped, written and its token taken, or passed on
  wire punt_done = (punt_state == P_HEAD   && punt_valid && head_discard && head_empty) ||
                   (punt_state == P_DATA   && dir_grant && punt_word.last && !direct_returned) ||
                   (punt_state == P_TOKEN  && token_ready) ||
                   (punt_state == P_ANSWER && punt_take && punt_word.last) ||
                   (punt_state == P_DROP   && punt_take && punt_word.last);

  // =========================================================================
  // Punt-class idle level
  // =========================================================================
  // held counts the messages whose header has entered the input slice and
  // which are not yet done. At a rising edge of link_up they are all of the
  // old link epoch, and since messages finish in arrival order, the next
  // old_left completions are exactly those. punt_idle is low from the cycle
  // after the edge until they are done.

  logic       rx_in_message;
  logic       link_q;
  logic [1:0] held;
  logic [1:0] old_left;

  wire rx_take    = punt_rx_valid && punt_rx_ready;
  wire rx_header  = rx_take && !rx_in_message;
  wire link_rise  = link_up && !link_q;

  wire [1:0] held_next = held + {1'b0, rx_header} - {1'b0, punt_done};
  wire [1:0] old_next  = link_rise              ? held_next :
                         (old_left != 2'd0)     ? old_left - {1'b0, punt_done} : 2'd0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rx_in_message <= 1'b0;
      link_q        <= 1'b0;
      held          <= '0;
      old_left      <= '0;
      punt_idle     <= 1'b0;
    end else begin
      if (rx_take) rx_in_message <= !punt_rx_word.last;
      link_q    <= link_up;
      held      <= held_next;
      old_left  <= old_next;
      punt_idle <= (old_next == 2'd0);
    end
  end

  // =========================================================================
  // Read slots
  // =========================================================================
  // Each port owns every fourth cycle for a read. A read reaches the port's
  // two-word output buffer two cycles after its slot, before the port's next
  // slot, so room is judged from the buffer alone.

  logic [1:0] occupancy [PORTS];
  logic       issue_valid;
  logic [1:0] issue_port;
  addr_t      issue_addr;
  logic       inflight;
  logic [1:0] inflight_port;
  logic [1:0] inflight_bank;
  logic [1:0] read_port;

  logic [PORTS-1:0] eligible;
  for (genvar p = 0; p < PORTS; p++) begin : g_eligible
    assign eligible[p] = (used[p] != '0) && !occupancy[p][1];
  end

  wire read_en = eligible[read_port];

  // =========================================================================
  // Queue RAM, three banks of 512 words
  // =========================================================================

  // Writes and reads are registered in front of the RAM, because the
  // arbitration and the address and enable fan-out to 12 blocks do not fit
  // one cycle. A word is counted in the cycle of its RAM write, so the
  // earliest read of it reaches the RAM one cycle after the write.

  addr_t write_addr, read_addr;
  assign write_addr = wr_addr[write_port];
  assign read_addr  = rd_addr[read_port];

  logic [8:0]        write_addr_q;
  fword_t            write_word_q;
  logic [BANKS-1:0]  write_bank_q, issue_bank;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_addr_q <= '0;
      write_word_q <= '0;
      write_bank_q <= '0;
      issue_valid  <= 1'b0;
      issue_port   <= '0;
      issue_addr   <= '0;
      issue_bank   <= '0;
    end else begin
      write_addr_q <= write_addr[8:0];
      write_word_q <= write_word;
      issue_valid  <= read_en;
      issue_port   <= read_port;
      issue_addr   <= read_addr;
      for (int b = 0; b < BANKS; b++) begin
        write_bank_q[b] <= write_en && write_addr[10:9] == 2'(b);
        issue_bank[b]   <= read_en && read_addr[10:9] == 2'(b);
      end
    end
  end

  logic [WORD_W-1:0] bank_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sdp_ram #(.WIDTH(WORD_W), .DEPTH(BANK_WORDS)) u_ram (
      .wr_clk  (clk),
      .wr_en   (write_bank_q[b]),
      .wr_addr (write_addr_q),
      .wr_data (write_word_q),
      .rd_clk  (clk),
      .rd_en   (issue_bank[b]),
      .rd_addr (issue_addr[8:0]),
      .rd_data (bank_data[b]));
  end

  fword_t read_word;
  assign read_word = fword_t'(bank_data[inflight_bank]);

  // =========================================================================
  // Pointers and counts
  // =========================================================================

  // both neighbours of each count are ready before the read slot settles
  count_t used_up   [PORTS];
  count_t used_down [PORTS];
  logic   [PORTS-1:0] wrote, fetched;
  for (genvar p = 0; p < PORTS; p++) begin : g_count
    assign used_up[p]   = used[p] + 1'b1;
    assign used_down[p] = used[p] - 1'b1;
    assign wrote[p]     = write_en && write_port == 2'(p);
    assign fetched[p]   = read_en && read_port == 2'(p);
  end

  function automatic addr_t advance(addr_t addr, int port);
    return (addr == queue_base(port) + addr_t'(QUEUE_WORDS - 1)) ? queue_base(port) : addr + 1'b1;
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int p = 0; p < PORTS; p++) begin
        wr_addr[p] <= queue_base(p);
        rd_addr[p] <= queue_base(p);
        used[p]    <= '0;
      end
      wrote_q       <= '0;
      inflight      <= 1'b0;
      inflight_port <= '0;
      inflight_bank <= '0;
      read_port     <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (wrote[p])   wr_addr[p] <= advance(wr_addr[p], p);
        if (fetched[p]) rd_addr[p] <= advance(rd_addr[p], p);
        if (wrote_q[p] && !fetched[p]) used[p] <= used_up[p];
        if (fetched[p] && !wrote_q[p]) used[p] <= used_down[p];
      end
      wrote_q <= wrote;

      inflight      <= issue_valid;
      inflight_port <= issue_port;
      inflight_bank <= issue_addr[10:9];
      read_port     <= read_port + 2'd1;
    end
  end

  // =========================================================================
  // Output buffers
  // =========================================================================

  fword_t buffer_tail [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_output
    wire push = inflight && inflight_port == 2'(p);
    wire pop  = port_valid[p] && port_ready[p];

    assign port_valid[p] = (occupancy[p] != 2'd0);

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        occupancy[p]   <= '0;
        port_word[p]   <= '0;
        buffer_tail[p] <= '0;
      end else begin
        case ({push, pop})
          2'b10: begin
            if (occupancy[p] == 2'd0) port_word[p]   <= read_word;
            else                      buffer_tail[p] <= read_word;
            occupancy[p] <= occupancy[p] + 2'd1;
          end
          2'b01: begin
            port_word[p] <= buffer_tail[p];
            occupancy[p] <= occupancy[p] - 2'd1;
          end
          2'b11: begin
            if (occupancy[p] == 2'd1) begin
              port_word[p] <= read_word;
            end else begin
              port_word[p]   <= buffer_tail[p];
              buffer_tail[p] <= read_word;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // =========================================================================
  // Host-bound merges
  // =========================================================================

  logic [2:0] drop_events;
  logic       control_head, frame_head, punt_head;

  egress_merge #(.SOURCES(2)) u_control (
    .clk, .rst, .link_up,
    .in_valid   ({request_valid, reg_valid}),
    .in_ready   ({request_ready, reg_ready}),
    .in_word    ({request_word, reg_word}),
    .out_valid  (host_control_valid),
    .out_ready  (host_control_ready),
    .out_word   (host_control_word),
    .head_take  (control_head),
    .event_drop (drop_events[0]));

  egress_merge #(.SOURCES(2)) u_frame (
    .clk, .rst, .link_up,
    .in_valid   ({out_exception_valid, inbound_valid}),
    .in_ready   ({out_exception_ready, inbound_ready}),
    .in_word    ({out_exception_word, inbound_word}),
    .out_valid  (host_frame_valid),
    .out_ready  (host_frame_ready),
    .out_word   (host_frame_word),
    .head_take  (frame_head),
    .event_drop (drop_events[1]));

  egress_merge #(.SOURCES(2)) u_punt (
    .clk, .rst, .link_up,
    .in_valid   ({query_valid, out_punt_valid}),
    .in_ready   ({query_ready, out_punt_ready}),
    .in_word    ({query_word, out_punt_word}),
    .out_valid  (host_punt_valid),
    .out_ready  (host_punt_ready),
    .out_word   (host_punt_word),
    .head_take  (punt_head),
    .event_drop (drop_events[2]));

  /* verilator lint_off UNUSEDSIGNAL */
  // no punt travels in the control class
  wire unused_control_head = control_head;
  /* verilator lint_on UNUSEDSIGNAL */

  // =========================================================================
  // Punt-sent reports
  // =========================================================================
  // A PUNT header leaving the punt merge (outbound) or the frame merge
  // (inbound), to the link or dropped, is reported once. Each merge passes at
  // most one header every two cycles, and the punt report goes first, so a
  // held frame report always leaves before the next one is captured.

  /* verilator lint_off UNUSEDSIGNAL */
  // only the kind, entry and generation of the header are needed
  hdr_request_t punt_request, frame_request;
  /* verilator lint_on UNUSEDSIGNAL */
  assign punt_request  = hdr_request_t'(host_punt_word.data);
  assign frame_request = hdr_request_t'(host_frame_word.data);

  logic               punt_report, frame_report;
  logic [ENTRY_W-1:0] punt_report_entry, frame_report_entry;
  logic [GEN_W-1:0]   punt_report_gen, frame_report_gen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      punt_report        <= 1'b0;
      punt_report_entry  <= '0;
      punt_report_gen    <= '0;
      frame_report       <= 1'b0;
      frame_report_entry <= '0;
      frame_report_gen   <= '0;
      punt_sent_valid    <= 1'b0;
      punt_sent_entry    <= '0;
      punt_sent_gen      <= '0;
    end else begin
      punt_sent_valid <= punt_report || frame_report;
      if (punt_report) begin
        punt_sent_entry <= punt_report_entry;
        punt_sent_gen   <= punt_report_gen;
      end else if (frame_report) begin
        punt_sent_entry <= frame_report_entry;
        punt_sent_gen   <= frame_report_gen;
      end

      punt_report <= punt_head && punt_request.kind == MSG_PUNT;
      if (punt_head) begin
        punt_report_entry <= punt_request.entry;
        punt_report_gen   <= punt_request.gen;
      end

      if (frame_head && frame_request.kind == MSG_PUNT) begin
        frame_report       <= 1'b1;
        frame_report_entry <= frame_request.entry;
        frame_report_gen   <= frame_request.gen;
      end else if (!punt_report) begin
        frame_report <= 1'b0;
      end
    end
  end

  assign events = {punt_events, drop_events};

endmodule
