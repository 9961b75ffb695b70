// ---------------------------------------------------------------------------
// tb_probes.sv : record probes bound into the engine's units
// ---------------------------------------------------------------------------
// The probes attach by module name, so they need no instance path. A unit
// instantiated twice or four times is told apart by the last index or the
// letter a or b in its instance path.
`timescale 1ps/1ps
package tb_probe_pkg;
  import tb_pkg::*;

  bit     recording;          // reset and table-state lines from the epoch on
  string  reset_state[string];
  string  sdram_state[int];
  int     sdram_resets;

  function automatic int path_index(string path);
    int value = -1;
    int digits = 0;
    int number = 0;
    for (int i = 0; i < path.len(); i++) begin
      byte c = path[i];
      if (c >= "0" && c <= "9") begin
        number = (digits == 0) ? int'(c - "0") : number * 10 + int'(c - "0");
        digits++;
      end else begin
        if (digits != 0) value = number;
        digits = 0;
      end
    end
    if (digits != 0) value = number;
    return value;
  endfunction

  // channel from "..._a", "..._b", "[0]" or "[1]" in the instance path
  function automatic int channel_of_path(string path);
    for (int i = path.len() - 2; i >= 0; i--)
      if (path[i] == "_" && (path[i + 1] == "a" || path[i + 1] == "b") &&
          (i + 2 == path.len() || path[i + 2] == "." || path[i + 2] == "_"))
        return path[i + 1] == "a" ? 0 : 1;
    return path_index(path) == 1 ? 1 : 0;
  endfunction

  function automatic void note_reset(string domain, bit asserted);
    string state = asserted ? "assert" : "release";
    if (asserted && domain == "sdram") sdram_resets++;
    if (reset_state.exists(domain) && reset_state[domain] == state) return;
    reset_state[domain] = state;
    if (recording) record_log::add("reset", $sformatf("%s %s", domain, state));
  endfunction

  // MACs that took a frame word in the first clk_core cycle after a
  // clk_tx125 reset ended, by the time of that cycle
  int     tx_first_cycle[longint];
  int     tx_taken_in_reset;
  int     tx_taken_before_level;

  function automatic void note_tx_first_cycle(bit taken);
    if (!recording) return;
    if (!tx_first_cycle.exists($time)) tx_first_cycle[$time] = 0;
    if (taken) tx_first_cycle[$time]++;
  endfunction

  function automatic void note_sdram(int channel, bit lost);
    string state = lost ? "lost" : "valid";
    if (sdram_state.exists(channel) && sdram_state[channel] == state) return;
    sdram_state[channel] = state;
    if (recording) record_log::add("sdram", $sformatf("%0d %s", channel, state));
  endfunction

  // A channel whose table-loaded bit was left clear starts the record lost.
  function automatic void start_recording();
    recording = 1;
    foreach (sdram_state[channel])
      if (sdram_state[channel] == "lost") record_log::add("sdram", $sformatf("%0d lost", channel));
  endfunction
endpackage

// ===========================================================================
// host_link: messages each way, link state, link and core resets
// ===========================================================================

module tb_probe_stream
  import tb_pkg::*;
  import vnet_pkg::*;
#(
  parameter string KIND = "msg_in",
  parameter int    CLS  = 0
) (
  input logic   clk,
  input logic   rst,
  input logic   valid,
  input logic   ready,
  input fword_t word
);

  // The open line is kept by its serial number. A class handle kept here
  // was found null at the message's end in Verilator 5.046 builds.
  longint unsigned line_serial;
  bytes_t          data;
  bit              open_message = 0;

  // A message ends at its last word or at the length of its header. One
  // cut by a clk_core reset, or ended early with an error mark, is dropped
  // by the unit that takes it and leaves no line.
  always @(posedge clk)
    if (rst) begin
      if (open_message) record_log::cancel(line_serial);
      open_message = 0;
    end else if (valid && ready) begin
      int length;
      if (!open_message) begin
        record_line line;
        line = record_log::start(KIND);
        line_serial = line.serial;
        data.delete();
        open_message = 1;
      end
      put_word(data, word.data, 16);
      length = (data.size() >= 3) ? 16 + {data[1], data[2]} : 16;
      if (word.last || data.size() >= length) begin
        if (word.last && (data.size() < length || word.error)) begin
          $display("%t probe: %s class %0d message of %0d bytes cut, length field %0d, error %0d", $time,
                   KIND, CLS, data.size(), length - 16, word.error);
          record_log::cancel(line_serial);
        end else begin
          while (data.size() > length) void'(data.pop_back());
          record_log::complete(line_serial, $sformatf("%0d %s", CLS, bytes_to_hex(data)));
        end
        open_message = 0;
      end
    end

endmodule

module tb_probe_link
  import tb_pkg::*;
(
  input logic clk_core,
  input logic core_reset,
  input logic link_tx_reset,
  input logic link_rx_reset,
  input logic link_up
);

  logic link_seen = 1'b0;

  always @(posedge clk_core)
    if (link_up !== link_seen) begin
      link_seen = link_up;
      record_log::add("link", link_up ? "up" : "down");
    end

  always @(core_reset)    tb_probe_pkg::note_reset("core", core_reset);
  always @(link_tx_reset) tb_probe_pkg::note_reset("link_tx", link_tx_reset);
  always @(link_rx_reset) tb_probe_pkg::note_reset("link_rx", link_rx_reset);

endmodule

bind host_link tb_probe_link u_tb_probe_link (.clk_core, .core_reset, .link_tx_reset, .link_rx_reset, .link_up);

bind host_link tb_probe_stream #(.KIND("msg_in"), .CLS(0)) u_tb_probe_rx0 (
  .clk(clk_core), .rst(core_reset), .valid(rx_control_valid), .ready(rx_control_ready), .word(rx_control_word));
bind host_link tb_probe_stream #(.KIND("msg_in"), .CLS(1)) u_tb_probe_rx1 (
  .clk(clk_core), .rst(core_reset), .valid(rx_frame_valid), .ready(rx_frame_ready), .word(rx_frame_word));
bind host_link tb_probe_stream #(.KIND("msg_in"), .CLS(2)) u_tb_probe_rx2 (
  .clk(clk_core), .rst(core_reset), .valid(rx_punt_valid), .ready(rx_punt_ready), .word(rx_punt_word));
bind host_link tb_probe_stream #(.KIND("msg_out"), .CLS(0)) u_tb_probe_tx0 (
  .clk(clk_core), .rst(core_reset), .valid(tx_control_valid), .ready(tx_control_ready), .word(tx_control_word));
bind host_link tb_probe_stream #(.KIND("msg_out"), .CLS(1)) u_tb_probe_tx1 (
  .clk(clk_core), .rst(core_reset), .valid(tx_frame_valid), .ready(tx_frame_ready), .word(tx_frame_word));
bind host_link tb_probe_stream #(.KIND("msg_out"), .CLS(2)) u_tb_probe_tx2 (
  .clk(clk_core), .rst(core_reset), .valid(tx_punt_valid), .ready(tx_punt_ready), .word(tx_punt_word));

// ===========================================================================
// lookup_chan: completions handed over and the table-lost state
// ===========================================================================

module tb_probe_lookup_chan
  import tb_pkg::*;
  import vnet_pkg::*;
(
  input logic      clk,
  input logic      rst,
  input logic      cpl_valid,
  input logic      cpl_ready,
  input chan_cpl_t cpl,
  input logic      table_lost
);

  int channel;
  int since_reset = 0;

  initial channel = tb_probe_pkg::channel_of_path($sformatf("%m"));

  // The lost level comes through a synchronizer that reads 1 in a clk_core
  // reset and a few cycles after it, which is no change of the table.
  always @(posedge clk) begin
    if (cpl_valid && cpl_ready) record_log::add("cpl", $sformatf("%0d %h", channel, cpl));
    if (rst) since_reset = 0;
    else if (since_reset < 8) since_reset++;
    else tb_probe_pkg::note_sdram(channel, table_lost);
  end

endmodule

bind lookup_chan tb_probe_lookup_chan u_tb_probe (.clk, .rst, .cpl_valid, .cpl_ready, .cpl, .table_lost);

// ===========================================================================
// miss_tracker: completions at S3, decisions, punt-sent reports, expiries
// and entry frees
// ===========================================================================
// The number of held frames that an expiry discards is kept here per entry:
// one more for every HOLD decision, one less for every released frame. The
// bind below reads the unit's S3 stage and release engine by name, so it
// follows renames there.
//
// S3 carries no channel bit and drops the table-message number and every
// reply flag but ``absent``, so the decide line takes its channel from bit 0
// of the key's H3 hash and writes those fields as zero.

module tb_probe_miss_tracker
  import tb_pkg::*;
  import vnet_pkg::*;
(
  input logic               clk,
  input logic               rst,
  input logic               decide_now,
  input chan_cpl_t          decided,
  input logic               dec_valid,
  input logic               dec_ready,
  input decision_t          dec,
  input logic               sent_valid,
  input logic [ENTRY_W-1:0] sent_entry,
  input logic [GEN_W-1:0]   sent_gen,
  input logic               hold_now,
  input logic               expire_now,
  input logic               free_now,
  input logic [ENTRY_W-1:0] s3_entry,
  input logic [GEN_W-1:0]   s3_gen,
  input logic               released_now,
  input logic [ENTRY_W-1:0] released_entry
);

  int          held[ENTRIES];
  logic [31:0] decided_hash;

  always @(posedge clk) begin
    if (rst) begin
      foreach (held[i]) held[i] = 0;
    end else begin
      if (sent_valid) record_log::add("sent", $sformatf("%0d %0d", sent_entry, sent_gen));
      if (decide_now) begin
        decided_hash = h3(decided.key);
        record_log::add("decide", $sformatf("%0d %h", decided_hash[0], decided));
      end
      if (dec_valid && dec_ready) record_log::add("dec", $sformatf("%h", dec));
      if (expire_now) begin
        record_log::add("expire", $sformatf("%0d %0d %0d", s3_entry, s3_gen, held[s3_entry]));
        held[s3_entry] = 0;
      end
      if (free_now) record_log::add("free", $sformatf("%0d %0d", s3_entry, s3_gen));
      if (hold_now) held[s3_entry]++;
      if (released_now && held[released_entry] > 0) held[released_entry]--;
    end
  end

endmodule

bind miss_tracker tb_probe_miss_tracker u_tb_probe (
  .clk, .rst,
  .decide_now     (s3_valid && s3.kind == K_CPL),
  .decided        ({s3.op, s3.result, s3.key, s3.value, s3.nexthop, s3.prefix_flag, s3.ingress, s3.frame_tag, s3.words,
                    16'd0, s3.entry, s3.gen, s3.absent, 4'd0}),
  .dec_valid, .dec_ready, .dec,
  .sent_valid     (punt_sent_valid),
  .sent_entry     (punt_sent_entry),
  .sent_gen       (punt_sent_gen),
  .hold_now       (s3_valid && dec_push && dec_data.action == ACT_HOLD),
  .expire_now     (s3_valid && s3.kind == K_SWEEP && next_state.expired && !s3_state.expired),
  .free_now       (s3_valid && s3_events[13]),
  .s3_entry       (s3_entry),
  .s3_gen         (s3_state.gen),
  .released_now   (rel_taken && rel_word.last && !rel_discard),
  .released_entry (rel_entry));

// ===========================================================================
// tunnel_out and tunnel_in: hold copies and released frames
// ===========================================================================

module tb_probe_copy
  import tb_pkg::*;
  import vnet_pkg::*;
(
  input logic              clk,
  input logic              hold_valid,
  input logic              hold_ready,
  input fword_t            hold_word,
  input logic [DESC_W-1:0] hold_desc
);

  always @(posedge clk)
    if (hold_valid && hold_ready && hold_word.last) record_log::add("copy", $sformatf("%0d", hold_desc));

endmodule

bind tunnel_out tb_probe_copy u_tb_probe_copy (.clk, .hold_valid, .hold_ready, .hold_word, .hold_desc);
bind tunnel_in  tb_probe_copy u_tb_probe_copy (.clk, .hold_valid, .hold_ready, .hold_word, .hold_desc);

module tb_probe_release
  import tb_pkg::*;
  import vnet_pkg::*;
(
  input logic      clk,
  input logic      release_valid,
  input logic      release_ready,
  input fword_t    release_word,
  input decision_t release_decision
);

  bit inside_frame = 0;

  always @(posedge clk)
    if (release_valid && release_ready) begin
      if (!inside_frame) record_log::add("rel", $sformatf("%h", release_decision));
      inside_frame = !release_word.last;
    end

endmodule

bind tunnel_out tb_probe_release u_tb_probe (.clk, .release_valid, .release_ready, .release_word,
                                             .release_decision);
bind tunnel_in  tb_probe_release u_tb_probe (.clk, .release_valid, .release_ready, .release_word,
                                             .release_decision);

// ===========================================================================
// egress_queues: returned-punt tokens taken by the miss_tracker
// ===========================================================================

module tb_probe_token
  import tb_pkg::*;
  import vnet_pkg::*;
(
  input logic               clk,
  input logic               token_valid,
  input logic               token_ready,
  input logic [ENTRY_W-1:0] token_entry,
  input logic [GEN_W-1:0]   token_gen
);

  always @(posedge clk)
    if (token_valid && token_ready) record_log::add("token", $sformatf("%0d %0d", token_entry, token_gen));

endmodule

bind egress_queues tb_probe_token u_tb_probe (.clk, .token_valid, .token_ready, .token_entry, .token_gen);

// ===========================================================================
// sdram_ctrl and rgmii_mac: domain resets
// ===========================================================================

module tb_probe_sdram_reset (input logic sdram_rst);
  always @(sdram_rst) tb_probe_pkg::note_reset("sdram", sdram_rst);
endmodule

bind sdram_ctrl tb_probe_sdram_reset u_tb_probe (.sdram_rst);

module tb_probe_mac_reset (
  input logic rst_rxc,
  input logic rst_tx125,
  input logic clk_core,
  input logic tx_in_reset,
  input logic tx_valid,
  input logic tx_ready
);
  string rxc_name;
  bit    tx_reset_seen = 0;

  initial rxc_name = $sformatf("rxc%0d", tb_probe_pkg::path_index($sformatf("%m")));
  always @(rst_rxc)   tb_probe_pkg::note_reset(rxc_name, rst_rxc);
  always @(rst_tx125) tb_probe_pkg::note_reset("tx125", rst_tx125);

  // tx_in_reset also reads high through a clk_core reset, which is not a
  // clk_tx125 reset
  always @(posedge clk_core)
    if (tx_in_reset) begin
      if (rst_tx125) tx_reset_seen = 1;
      if (tx_valid && tx_ready) tb_probe_pkg::tx_taken_in_reset++;
    end else if (tx_reset_seen) begin
      tx_reset_seen = 0;
      tb_probe_pkg::note_tx_first_cycle(tx_valid && tx_ready);
    end else if (rst_tx125 && tx_valid && tx_ready) begin
      tb_probe_pkg::tx_taken_before_level++;
    end
endmodule

bind rgmii_mac tb_probe_mac_reset u_tb_probe (.rst_rxc, .rst_tx125, .clk_core, .tx_in_reset, .tx_valid,
                                              .tx_ready);
