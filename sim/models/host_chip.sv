// ---------------------------------------------------------------------------
// host_chip.sv : host-interface chip end of the link
// ---------------------------------------------------------------------------
`timescale 1ps/1ps
module host_chip
  import tb_pkg::*;
#(
  parameter int UI_PS       = 1667,
  parameter int MAX_SKEW_PS = 1667,
  parameter int SEED        = 1,
  // starvation bound in beats, 2^20 by default
  parameter int STARVE_BEATS = 1 << 20
) (
  output logic        link_clk_out,
  output logic [15:0] lanes_out,
  input  logic        link_clk_in,
  input  logic [15:0] lanes_in
);

  localparam int LANES = 16;
  localparam logic [63:0] MARK_HI = {16{4'hF}};
  localparam logic [63:0] MARK_LO = {16{4'h0}};
  localparam logic [63:0] FILL    = {16{4'hA}};
  localparam logic [63:0] READY   = {16{4'h5}};

  // =========================================================================
  // Message interface
  // =========================================================================

  link_message  inbox[$];
  event      message_event;
  event      up_event;
  event      down_event;
  bit        up;
  int        link_ups;
  int        link_downs;

  // Queues per class are associative, because this Verilator loses pushes
  // to an element of a fixed array of queues picked by a variable.
  link_message tx_queue[int][$];
  int        tx_offset[3];
  int        corrupt_to_core[3];
  int        corrupt_to_host[3];
  int        cells_sent[3];
  int        cells_received[3];
  int        crc_dropped;
  int        gaps;
  int        broken_messages;
  int        headers_bad;
  int        starvations;

  function automatic int class_of(byte unsigned kind);
    case (kind)
      8'h01, 8'h81, 8'h82:        return 1;
      8'h02, 8'h83, 8'h07, 8'h88: return 2;
      default:                    return 0;
    endcase
  endfunction

  function automatic link_message post(bytes_t data);
    link_message message = new;
    message.cls     = class_of(data[0]);
    message.data    = data;
    message.sent_ps = 0;
    tx_queue[message.cls].push_back(message);
    return message;
  endfunction

  function automatic void send(bytes_t data);
    void'(post(data));
  endfunction

  function automatic int queued();
    int total = 0;
    foreach (tx_queue[c]) total += tx_queue[c].size();
    return total;
  endfunction

  function automatic void corrupt(bit to_core, int cls, int count);
    if (to_core) corrupt_to_core[cls] += count;
    else         corrupt_to_host[cls] += count;
  endfunction

  // =========================================================================
  // Link state shared by both directions
  // =========================================================================

  typedef enum int { TX_TRAIN, TX_CELLS } tx_state_t;
  typedef enum int { RX_HUNT, RX_CHECK, RX_ALIGNED, RX_CELLS } rx_state_t;

  tx_state_t tx_state;
  rx_state_t rx_state;
  bit        partner_ready;
  int        ready_run;
  bit        stopped;
  longint    last_sample_ps;
  longint    up_since_ps;

  logic [7:0] tx_sent[3];
  logic [7:0] tx_returned[3];
  logic [7:0] rx_expected[3];
  logic [7:0] rx_returned[3];
  int         starve_beats[3];
  int         beats_since_good;

  // receive state
  longint unsigned  ui_count;
  logic [63:0]      history[LANES];
  longint           mark_ui[LANES];
  int               mark_hits[LANES];
  int               lane_delay[LANES];
  longint           beat_phase;
  longint           block_origin;
  int               check_blocks;
  logic [63:0]      previous_beat;

  typedef enum int { C_HEADER, C_PAYLOAD, C_TRAILER, C_HUNT } cell_state_t;

  cell_state_t cell_state;
  logic [63:0] cell_header;
  logic [31:0] cell_crc;
  int          cell_remaining;
  bytes_t      cell_payload;
  bytes_t      rx_partial[int];
  bit          rx_open[3];
  int          rx_cells_in_message[3];

  // transmit state
  int          tx_block_beat;
  int          status_blocks;
  logic [63:0] cell_beats[$];

  function automatic int credit_of(int cls);
    return cls == 1 ? 64 : 32;
  endfunction

  function automatic void new_epoch();
    for (int c = 0; c < 3; c++) begin
      tx_sent[c]      = '0;
      tx_returned[c]  = '0;
      rx_expected[c]  = '0;
      rx_returned[c]  = '0;
      starve_beats[c] = 0;
      tx_offset[c]    = 0;
      rx_partial[c].delete();
      rx_open[c]      = 0;
    end
  endfunction

  // Messages waiting to be sent are discarded with the link, because the
  // host repeats only its updates.
  function automatic void link_down(string reason);
    bit was_up = up;
    tx_state      = TX_TRAIN;
    rx_state      = RX_HUNT;
    tx_block_beat = 0;
    status_blocks = 0;
    partner_ready = 0;
    ready_run     = 0;
    cell_beats.delete();
    hunt_reset();
    tx_queue.delete();
    new_epoch();
    up = 0;
    if (was_up) begin
      link_downs++;
      $display("%t host_chip: link down (%s)", $time, reason);
      ->down_event;
    end
  endfunction

  function automatic void check_up();
    if (!up && tx_state == TX_CELLS && rx_state == RX_CELLS) begin
      up = 1;
      up_since_ps = $time;
      link_ups++;
      new_epoch();
      $display("%t host_chip: link up", $time);
      ->up_event;
    end
  endfunction

  // =========================================================================
  // Transmit: training blocks and cells
  // =========================================================================

  function automatic logic [63:0] make_header(int cls, bit first, bit last, int count_bytes,
                                              logic [7:0] count);
    logic [63:0] header;
    header[63:61] = 3'b101;
    header[60]    = 1'b0;
    header[59:58] = 2'(cls);
    header[57]    = first;
    header[56]    = last;
    header[55:48] = 8'(count_bytes);
    header[47:40] = count;
    header[39:32] = rx_returned[0];
    header[31:24] = rx_returned[1];
    header[23:16] = rx_returned[2];
    header[15:0]  = link_crc16(header[63:16]);
    return header;
  endfunction

  function automatic void build_cell(int cls, bit first, bit last, bytes_t payload,
                                     bit bad_crc);
    logic [63:0] header, beat;
    logic [31:0] crc;
    int          beats;
    header = make_header(cls, first, last, payload.size(), cls == 3 ? 8'd0 : tx_sent[cls]);
    crc = link_crc32(32'hFFFF_FFFF, header, 64);
    cell_beats.push_back(header);
    beats = (payload.size() + 7) / 8;
    for (int b = 0; b < beats; b++) begin
      beat = '0;
      for (int i = 0; i < 8; i++)
        if (8 * b + i < payload.size()) beat[63 - 8 * i -: 8] = payload[8 * b + i];
      crc = link_crc32(crc, beat, 64);
      cell_beats.push_back(beat);
    end
    crc = link_crc32(crc, 64'd0, 32);
    if (bad_crc) crc ^= 32'h0000_0001;
    cell_beats.push_back({crc, 32'd0});
  endfunction

  // one cell of the first class with a message and credit, else an idle cell
  function automatic void next_cell();
    bytes_t payload;
    int     order[3] = '{0, 2, 1};
    bit     guard;
    guard = ($time - up_since_ps) < 64'd2_000_000;
    foreach (order[k]) begin
      int c = order[k];
      if (tx_queue.exists(c) && tx_queue[c].size() != 0 && !guard) begin
        if (8'(tx_sent[c] - tx_returned[c]) < 8'(credit_of(c))) begin
          int offset = tx_offset[c];
          int total  = tx_queue[c][0].data.size();
          int count  = (total - offset > 128) ? 128 : total - offset;
          bit bad    = 0;
          for (int i = 0; i < count; i++) payload.push_back(tx_queue[c][0].data[offset + i]);
          if (corrupt_to_core[c] > 0) begin
            corrupt_to_core[c]--;
            bad = 1;
          end
          build_cell(c, offset == 0, offset + count == total, payload, bad);
          tx_sent[c]++;
          cells_sent[c]++;
          starve_beats[c] = 0;
          if (offset + count == total) begin
            tx_queue[c][0].sent_ps = $time;
            void'(tx_queue[c].pop_front());
            tx_offset[c] = 0;
          end else begin
            tx_offset[c] = offset + count;
          end
          return;
        end
      end
    end
    build_cell(3, 0, 0, payload, 0);
  endfunction

  function automatic logic [63:0] next_beat();
    logic [63:0] beat;

    // starvation
    if (tx_state == TX_CELLS) begin
      for (int c = 0; c < 3; c++) begin
        if (tx_queue.exists(c) && tx_queue[c].size() != 0 && 8'(tx_sent[c] - tx_returned[c]) >= 8'(credit_of(c))) begin
          starve_beats[c]++;
          if (starve_beats[c] >= STARVE_BEATS) begin
            starvations++;
            link_down($sformatf("class %0d starved", c));
            break;
          end
        end else begin
          starve_beats[c] = 0;
        end
      end
    end

    // watchdogs
    if (rx_state != RX_HUNT && $time - last_sample_ps > 1_000_000)
      link_down("receive clock lost");
    if (rx_state == RX_CELLS && beats_since_good > 1024)
      link_down("no good cell for 1,024 beats");

    if (tx_state == TX_TRAIN) begin
      if (tx_block_beat == 0 && rx_state inside {RX_ALIGNED, RX_CELLS} && partner_ready &&
          status_blocks >= 8) begin
        tx_state = TX_CELLS;
        check_up();
      end
    end

    if (tx_state == TX_TRAIN) begin
      case (tx_block_beat)
        0:       beat = MARK_HI;
        1:       beat = MARK_LO;
        8:       beat = (rx_state inside {RX_ALIGNED, RX_CELLS}) ? READY : FILL;
        default: beat = FILL;
      endcase
      if (tx_block_beat == 8 && beat == READY) status_blocks++;
      tx_block_beat = (tx_block_beat + 1) % 16;
      return beat;
    end

    if (cell_beats.size() == 0) next_cell();
    return cell_beats.pop_front();
  endfunction

  // =========================================================================
  // Transmit serializer with lane skew
  // =========================================================================
  // The forwarded clock changes with the data, as the engine's own does, so
  // the receiver centres each lane by itself. Each lane leaves with its own
  // fixed skew of up to one UI.

  logic [LANES-1:0] lane_ideal;
  int               skew_ps[LANES];

  initial begin
    int seed = SEED;
    for (int l = 0; l < LANES; l++) skew_ps[l] = $urandom(seed + 17 * l) % (MAX_SKEW_PS + 1);
    link_clk_out = 1'b0;
    lane_ideal   = '0;
    tx_state     = TX_TRAIN;
    rx_state     = RX_HUNT;
    stopped      = 0;
    up           = 0;
    up_since_ps  = 0;
    last_sample_ps = 0;
    hunt_reset();
    new_epoch();
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always @(lane_ideal[l]) lanes_out[l] <= #(skew_ps[l]) lane_ideal[l];
  end

  initial begin
    logic [63:0] beat;
    lanes_out = '0;
    #(10_000);
    forever begin
      if (stopped) begin
        link_clk_out = 1'b0;
        #(UI_PS);
      end else begin
        beat = next_beat();
        for (int k = 0; k < 4; k++) begin
          for (int l = 0; l < LANES; l++) lane_ideal[l] = beat[63 - 4 * l - k];
          link_clk_out = ~link_clk_out;
          #(UI_PS);
        end
      end
    end
  end

  // clock and lanes stop, and training starts again afterwards
  task automatic drop(longint duration_ps);
    stopped = 1;
    link_down("clock stopped");
    #(duration_ps);
    link_down("restart");
    stopped = 0;
  endtask

  // =========================================================================
  // Receive sampling, word alignment and deskew
  // =========================================================================

  function automatic void hunt_reset();
    for (int l = 0; l < LANES; l++) begin
      mark_ui[l]   = -1;
      mark_hits[l] = 0;
      lane_delay[l] = 0;
    end
    check_blocks = 0;
    beat_phase   = -1;
  endfunction

  function automatic longint wrap(longint value, longint modulus);
    longint result = value % modulus;
    return result < 0 ? result + modulus : result;
  endfunction

  // markers found on every lane twice in place: set the lane delays
  function automatic void try_lock();
    longint offset[LANES];
    longint widest = -100;
    for (int l = 0; l < LANES; l++)
      if (mark_hits[l] < 2 || ui_count - mark_ui[l] >= 64) return;
    for (int l = 0; l < LANES; l++) begin
      offset[l] = wrap(mark_ui[l] - mark_ui[0] + 32, 64) - 32;
      if (offset[l] > widest) widest = offset[l];
    end
    for (int l = 0; l < LANES; l++) lane_delay[l] = int'(widest - offset[l]);
    beat_phase   = wrap(mark_ui[0] + widest, 4);
    block_origin = mark_ui[0] + widest;
    check_blocks = 0;
    rx_state     = RX_CHECK;
  endfunction

  always @(link_clk_in) begin
    logic [LANES-1:0] bits;
    #(UI_PS / 2);
    bits = lanes_in;
    last_sample_ps = $time;
    ui_count++;
    for (int l = 0; l < LANES; l++) begin
      history[l] = {history[l][62:0], bits[l]};
      if (rx_state == RX_HUNT && history[l][7:0] == 8'hF0) begin
        if (mark_ui[l] >= 0 && ui_count - mark_ui[l] == 64) mark_hits[l]++;
        else mark_hits[l] = 1;
        mark_ui[l] = ui_count;
      end
    end
    if (rx_state == RX_HUNT) try_lock();
    else if (wrap(ui_count - beat_phase, 4) == 0) begin
      logic [63:0] beat;
      int          index;
      for (int l = 0; l < LANES; l++) begin
        int d = lane_delay[l];
        beat[63 - 4 * l -: 4] = {history[l][d + 3], history[l][d + 2], history[l][d + 1], history[l][d]};
      end
      index = int'(wrap((ui_count - block_origin) / 4 + 1, 16));
      receive_beat(beat, index);
    end
  end

  // =========================================================================
  // Receive training and cells
  // =========================================================================

  function automatic logic [63:0] expected_training(int index, logic [63:0] beat);
    case (index)
      0:       return MARK_HI;
      1:       return MARK_LO;
      8:       return (beat == READY) ? READY : FILL;
      default: return FILL;
    endcase
  endfunction

  function automatic bit header_ok(logic [63:0] beat);
    if (beat[63:61] != 3'b101 || beat[60]) return 0;
    if (beat[15:0] != link_crc16(beat[63:16])) return 0;
    if (beat[59:58] == 2'd3) return beat[55:48] == 8'd0;
    return beat[55:48] != 8'd0 && beat[55:48] <= 8'd128;
  endfunction

  function automatic void restart_hunt(string reason);
    if (rx_state == RX_CELLS || tx_state == TX_CELLS) link_down(reason);
    rx_state = RX_HUNT;
    partner_ready = 0;
    ready_run = 0;
    hunt_reset();
  endfunction

  function automatic void receive_beat(logic [63:0] beat, int index);
    case (rx_state)
      RX_CHECK, RX_ALIGNED: begin
        if (index == 0 && beat != MARK_HI) begin
          if (rx_state == RX_ALIGNED && partner_ready && header_ok(beat)) begin
            rx_state = RX_CELLS;
            beats_since_good = 0;
            cell_state = C_HEADER;
            check_up();
            receive_cell_beat(beat);
          end else begin
            restart_hunt("training pattern lost");
          end
          return;
        end
        if (beat != expected_training(index, beat)) begin
          restart_hunt("training pattern broken");
          return;
        end
        if (index == 8) begin
          ready_run = (beat == READY) ? ready_run + 1 : 0;
          if (ready_run >= 2) partner_ready = 1;
        end
        if (index == 15 && rx_state == RX_CHECK) begin
          check_blocks++;
          if (check_blocks >= 8) rx_state = RX_ALIGNED;
        end
      end
      RX_CELLS: receive_cell_beat(beat);
      default: ;
    endcase
  endfunction

  function automatic void receive_cell_beat(logic [63:0] beat);
    beats_since_good++;
    case (cell_state)
      C_HEADER, C_HUNT: begin
        if (previous_beat == MARK_HI && beat == MARK_LO) begin
          restart_hunt("partner retraining");
          return;
        end
        previous_beat = beat;
        if (!header_ok(beat)) begin
          if (cell_state == C_HEADER) headers_bad++;
          cell_state = C_HUNT;
          return;
        end
        cell_header    = beat;
        cell_crc       = link_crc32(32'hFFFF_FFFF, beat, 64);
        cell_remaining = (int'(beat[55:48]) + 7) / 8;
        cell_payload.delete();
        cell_state = (cell_remaining == 0) ? C_TRAILER : C_PAYLOAD;
      end
      C_PAYLOAD: begin
        previous_beat = beat;
        cell_crc = link_crc32(cell_crc, beat, 64);
        for (int i = 0; i < 8; i++) cell_payload.push_back(beat[63 - 8 * i -: 8]);
        cell_remaining--;
        if (cell_remaining == 0) cell_state = C_TRAILER;
      end
      C_TRAILER: begin
        previous_beat = beat;
        cell_crc = link_crc32(cell_crc, {32'd0, beat[31:0]}, 32);
        cell_state = C_HEADER;
        if (cell_crc != beat[63:32]) begin
          crc_dropped++;
          return;
        end
        accept_cell(beat[0]);
      end
      default: ;
    endcase
  endfunction

  function automatic void accept_cell(bit error_flag);
    int         cls   = int'(cell_header[59:58]);
    int         count = int'(cell_header[55:48]);
    logic [7:0] sent  = cell_header[47:40];
    beats_since_good = 0;
    if (cls != 3 && corrupt_to_host[cls] > 0) begin
      corrupt_to_host[cls]--;
      crc_dropped++;
      return;
    end
    tx_returned[0] = cell_header[39:32];
    tx_returned[1] = cell_header[31:24];
    tx_returned[2] = cell_header[23:16];
    if (cls == 3) return;

    // cells lost before this one give back their credit now
    if (sent != rx_expected[cls]) begin
      gaps++;
      rx_returned[cls] += 8'(sent - rx_expected[cls]);
      if (rx_open[cls]) broken_messages++;
      rx_open[cls] = 0;
      rx_partial[cls].delete();
    end
    rx_expected[cls] = sent + 8'd1;
    rx_returned[cls]++;
    cells_received[cls]++;

    if (cell_header[57]) begin
      if (rx_open[cls]) broken_messages++;
      rx_partial[cls].delete();
      rx_open[cls] = 1;
      rx_cells_in_message[cls] = 0;
    end
    if (!rx_open[cls]) begin
      broken_messages++;
      return;
    end
    rx_cells_in_message[cls]++;
    for (int i = 0; i < count; i++) rx_partial[cls].push_back(cell_payload[i]);
    if (!cell_header[56] && count != 128 || rx_cells_in_message[cls] > 16) begin
      broken_messages++;
      rx_open[cls] = 0;
      return;
    end
    if (cell_header[56]) begin
      link_message message = new;
      int length;
      rx_open[cls]  = 0;
      message.cls   = cls;
      message.data  = rx_partial[cls];
      message.error = error_flag;
      length = (message.data.size() >= 3) ? {message.data[1], message.data[2]} : -1;
      if (message.data.size() < 16 || length + 16 != message.data.size()) begin
        $display("%t host_chip: message of %0d bytes with length field %0d", $time,
                 message.data.size(), length);
        message.error = 1;
      end
      inbox.push_back(message);
      ->message_event;
    end
  endfunction

endmodule
