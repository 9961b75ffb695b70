// ---------------------------------------------------------------------------
// cell_monitor.sv : cell decoder at one end's transmit pins
// ---------------------------------------------------------------------------
`timescale 1ps/1ps
module cell_monitor #(
  parameter string NAME      = "monitor",
  parameter int    LANES     = 16,
  parameter int    SAMPLE_PS = 800
) (
  input  logic             line_clk,
  input  logic [LANES-1:0] lanes,
  input  logic             sender_up,

  // cells counted by the monitor of the other direction
  input  logic [2:0][7:0]  peer_tally,
  input  longint           peer_training_at,
  input  longint           peer_cells_at,
  input  logic             peer_in_cells,

  // this direction, for the other monitor
  output logic [2:0][7:0]  tally,
  output longint           training_at,
  output longint           cells_at,
  output logic             in_cells
);

  localparam int CLASSES = 3;

  function automatic int credit(int cls);
    return cls == 1 ? 64 : 32;
  endfunction

  // =========================================================================
  // Results
  // =========================================================================

  logic [2:0][7:0] returned;
  int              good_cells, data_cells, returned_checks;
  int              breaks, breaks_while_up;
  int              count_errors, returned_errors, format_errors;

  // =========================================================================
  // CRCs, bit by bit
  // =========================================================================

  function automatic logic [15:0] crc16_step(logic [15:0] crc, logic bit_in);
    logic feedback;
    feedback = crc[15] ^ bit_in;
    return {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
  endfunction

  function automatic logic [31:0] crc32_step(logic [31:0] crc, logic bit_in);
    logic feedback;
    feedback = crc[31] ^ bit_in;
    return {crc[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'h0000_0000);
  endfunction

  function automatic logic header_good(logic [63:0] beat);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 63; i >= 16; i--) crc = crc16_step(crc, beat[i]);
    return beat[63:61] == 3'b101 && !beat[60] && beat[15:0] == crc;
  endfunction

  function automatic logic training_beat(logic [63:0] beat);
    return beat == {16{4'hF}} || beat == {16{4'h0}} || beat == {16{4'hA}} || beat == {16{4'h5}};
  endfunction

  // =========================================================================
  // Sampling
  // =========================================================================
  // Every forwarded clock edge is a bit boundary, so each lane is sampled
  // SAMPLE_PS after it.

  typedef enum {SEARCH, TRAINING, HEADER, PAYLOAD, TRAILER} state_t;

  state_t                 state;
  logic [7:0][LANES-1:0]  history;
  int                     phase;
  logic [63:0]            header;
  logic [31:0]            crc;
  int                     payload_left;
  logic [CLASSES-1:0]     in_message;
  int                     message_cells [CLASSES];

  initial begin
    state           = SEARCH;
    history         = '0;
    phase           = 0;
    tally           = '0;
    returned        = '0;
    training_at     = 0;
    cells_at        = 0;
    in_cells        = 1'b0;
    in_message      = '0;
    good_cells      = 0;
    data_cells      = 0;
    returned_checks = 0;
    breaks          = 0;
    breaks_while_up = 0;
    count_errors    = 0;
    returned_errors = 0;
    format_errors   = 0;
    for (int c = 0; c < CLASSES; c++) message_cells[c] = 0;
  end

  always @(line_clk) begin
    #(SAMPLE_PS);
    history = {history[6:0], lanes};
    if (state == SEARCH) begin
      if (history[7:4] == {4{{LANES{1'b1}}}} && history[3:0] == '0) begin
        phase = 0;
        enter_training();
      end
    end else begin
      phase++;
      if (phase == 4) begin
        phase = 0;
        take_beat(assemble(history[3:0]));
      end
    end
  end

  // lane l carries beat bits 63-4l down to 60-4l, first bit highest
  function automatic logic [63:0] assemble(logic [3:0][LANES-1:0] columns);
    logic [63:0] beat;
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 4; k++) beat[63 - 4*lane - k] = columns[3 - k][lane];
    return beat;
  endfunction

  // =========================================================================
  // Cells
  // =========================================================================

  function automatic void report(string text);
    if (count_errors + returned_errors + format_errors + breaks_while_up <= 10)
      $display("MONITOR %s %0t: %s", NAME, $time, text);
  endfunction

  task automatic enter_training();
    state       = TRAINING;
    training_at = $time;
    in_cells    = 1'b0;
    tally       = '0;
    returned    = '0;
    in_message  = '0;
  endtask

  task automatic lose_cells(string why);
    breaks++;
    if (sender_up) begin
      breaks_while_up++;
      report($sformatf("%s while the sender's link is up", why));
    end
    state    = SEARCH;
    in_cells = 1'b0;
  endtask

  task automatic start_cell(logic [63:0] beat);
    header = beat;
    crc    = 32'hFFFF_FFFF;
    for (int i = 63; i >= 0; i--) crc = crc32_step(crc, beat[i]);
    payload_left = (int'(beat[55:48]) + 7) / 8;
    state        = payload_left == 0 ? TRAILER : PAYLOAD;
    if (!in_cells) begin
      in_cells = 1'b1;
      cells_at = $time;
    end
  endtask

  task automatic take_beat(logic [63:0] beat);
    case (state)
      TRAINING: begin
        if (header_good(beat) && !training_beat(beat)) start_cell(beat);
        else if (!training_beat(beat))                 state = SEARCH;
      end

      HEADER: begin
        if (header_good(beat))             start_cell(beat);
        else if (beat == {16{4'hF}})       enter_training();
        else                               lose_cells("header fails its CRC-16");
      end

      PAYLOAD: begin
        for (int i = 63; i >= 0; i--) crc = crc32_step(crc, beat[i]);
        payload_left--;
        if (payload_left == 0) state = TRAILER;
      end

      TRAILER: begin
        for (int i = 31; i >= 0; i--) crc = crc32_step(crc, beat[i]);
        if (beat[63:32] != crc) begin
          lose_cells("cell fails its CRC-32");
        end else begin
          if (beat[31:1] != '0) begin
            format_errors++;
            report("trailer bits 31:1 not zero");
          end
          finish_cell();
          state = HEADER;
        end
      end

      default: ;
    endcase
  endtask

  // fields by the bit positions of the header table
  task automatic finish_cell();
    int         cls;
    logic       first, last;
    logic [7:0] bytes, count;

    cls   = int'(header[59:58]);
    first = header[57];
    last  = header[56];
    bytes = header[55:48];
    count = header[47:40];
    good_cells++;

    if (cls == 3) begin
      if (bytes != 8'd0 || count != 8'd0) begin
        format_errors++;
        report($sformatf("idle cell with bytes %0d count %0d", bytes, count));
      end
    end else begin
      data_cells++;
      if (count != tally[cls]) begin
        count_errors++;
        report($sformatf("class %0d cell count %0d, %0d cells of the class sent before it",
                         cls, count, tally[cls]));
      end
      tally[cls]++;

      if (bytes == 8'd0 || bytes > 8'd128 || (!last && bytes != 8'd128) || first == in_message[cls]) begin
        format_errors++;
        report($sformatf("class %0d cell first %b last %b bytes %0d inside a message %b",
                         cls, first, last, bytes, in_message[cls]));
      end
      message_cells[cls] = first ? 1 : message_cells[cls] + 1;
      if (message_cells[cls] > 16) begin
        format_errors++;
        report($sformatf("class %0d message above 16 cells", cls));
      end
      in_message[cls] = !last;
    end

    returned[0] = header[39:32];
    returned[1] = header[31:24];
    returned[2] = header[23:16];
    check_returned();
  endtask

  // A total can only count cells that the far end has already sent, and can
  // trail them by at most the class's credit. A total is compared only when
  // both directions have sent cells since both last entered training, which
  // puts the total and the far count in one credit epoch.
  task automatic check_returned();
    if (!peer_in_cells || cells_at <= peer_training_at || peer_cells_at <= training_at) return;
    returned_checks++;
    for (int c = 0; c < CLASSES; c++) begin
      logic [7:0] outstanding;
      outstanding = peer_tally[c] - returned[c];
      if (outstanding > 8'(credit(c))) begin
        returned_errors++;
        report($sformatf("class %0d returned total %0d against %0d cells sent by the far end",
                         c, returned[c], peer_tally[c]));
      end
    end
  endtask

endmodule
