// ---------------------------------------------------------------------------
// rgmii_phy.sv : RGMII-ID Gigabit PHY with a drifting receive clock
// ---------------------------------------------------------------------------
// Receive data leaves centred on RXC (the PHY adds the 2 ns clock delay).
// Transmit data is taken 2 ns after each TXC edge, because the MAC sends
// TXC edge-aligned and the PHY delays it internally. The receive clock runs
// PPM_BASE off 125 MHz and wanders by PPM_SWING over DRIFT_PERIOD_PS.
`timescale 1ps/1ps
module rgmii_phy
  import tb_pkg::*;
#(
  parameter int  PORT            = 0,
  parameter real PPM_BASE        = 0.0,
  parameter real PPM_SWING       = 10.0,
  parameter real DRIFT_PERIOD_PS = 150.0e6,
  parameter int  TX_CLOCK_DELAY  = 2_000
) (
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl,
  input  logic       txc,
  input  logic [3:0] txd,
  input  logic       tx_ctl,
  input  logic       reset_n,
  input  logic       line_reset      // the MAC's receive reset, watched only
);

  // =========================================================================
  // Frames to the MAC
  // =========================================================================

  bytes_t send_frames[$];
  string  send_flags[$];
  int     frames_sent;
  int     frames_received;
  int     bad_frames;
  bit     busy;

  logic [3:0] low_nibble;
  logic       low_valid;
  bit         receiving;
  bit         seen_sfd;
  bit         error_seen;
  bytes_t     received;
  longint unsigned out_serial;   // open port_out line, by serial number

  // The testbench holds new frames back while it rewrites the core's
  // registers, and arms a restart so that a frame starts in the first cycle
  // after the MAC's receive reset ends.
  bit     held;
  bit     restart_armed;
  bit     restart_now;
  int     restarts;
  int     restart_misses;
  int     resets_mid_frame;
  bytes_t cut_frame;
  string  cut_flags;
  bit     cut_valid;

  function automatic void send(bytes_t frame, string flags);
    send_frames.push_back(frame);
    send_flags.push_back(flags);
  endfunction

  always @(posedge line_reset)
    if (busy) resets_mid_frame++;

  always @(negedge line_reset)
    if (restart_armed) begin
      restart_armed = 0;
      restart_now   = 1;
    end

  function automatic bit idle();
    return send_frames.size() == 0 && !busy && !receiving;
  endfunction

  // =========================================================================
  // Receive clock with drift
  // =========================================================================
  // Edges are placed on an ideal time line kept in femtoseconds, so the
  // rounding to whole picoseconds never accumulates.

  real    ideal_fs;
  longint placed_ps;

  task automatic quarter_period_wait();
    real ppm;
    real quarter_fs;
    longint target_ps;
    ppm = PPM_BASE + PPM_SWING * $sin(2.0 * 3.14159265358979 * ideal_fs / (DRIFT_PERIOD_PS * 1000.0));
    quarter_fs = 2.0e6 * (1.0 + ppm * 1.0e-6);
    ideal_fs += quarter_fs;
    target_ps = longint'(ideal_fs / 1000.0);
    #(target_ps - placed_ps);
    placed_ps = target_ps;
  endtask

  // one byte in one 8 ns cycle: low nibble around the rising edge, high
  // nibble around the falling edge
  task automatic put_byte(logic [7:0] data, logic valid, logic error);
    rxd    = data[3:0];
    rx_ctl = valid;
    quarter_period_wait();
    rxc = 1'b1;
    quarter_period_wait();
    rxd    = data[7:4];
    rx_ctl = valid ^ error;
    quarter_period_wait();
    rxc = 1'b0;
    quarter_period_wait();
  endtask

  initial begin
    rxc       = 1'b0;
    rxd       = 4'd0;
    rx_ctl    = 1'b0;
    busy      = 0;
    ideal_fs  = 0.0;
    placed_ps = 0;
    // a different starting phase per port
    #(1_000 * PORT + 137);
    placed_ps = $time;
    ideal_fs  = real'($time) * 1000.0;
    forever begin
      bit restarting;
      restarting = restart_now;
      restart_now = 0;

      // restart after the MAC's reset, with the cut frame again if there is one
      if (restarting && !cut_valid && send_frames.size() == 0) begin
        $display("%t rgmii_phy %0d: no frame to start in the first cycle after the receive reset", $time, PORT);
        restart_misses++;
      end
      if (restarting && !cut_valid && send_frames.size() != 0) restarts++;
      if (restarting && cut_valid) begin
        send_frames.push_front(cut_frame);
        send_flags.push_front(cut_flags);
        restarts++;
      end
      cut_valid = 0;

      if (send_frames.size() == 0 || (held && !restarting)) begin
        put_byte(8'h00, 1'b0, 1'b0);
      end else begin
        bytes_t frame;
        bytes_t line_bytes;
        string  flags;
        logic [31:0] fcs;
        frame = send_frames.pop_front();
        flags = send_flags.pop_front();
        busy  = 1;
        line_bytes = frame;
        fcs   = ethernet_fcs(frame);
        if (flags == "bad_fcs") fcs ^= 32'h0000_0001;
        for (int i = 0; i < 4; i++) line_bytes.push_back(fcs[8 * i +: 8]);

        // a restart ends the frame at the next byte, without its FCS or gap
        for (int i = 0; i < 7 && !restart_now; i++) put_byte(8'h55, 1'b1, 1'b0);
        if (!restart_now) begin
          record_log::add("port_in", $sformatf("%0d %s %s", PORT, bytes_to_hex(frame),
                                               flags == "" ? "-" : flags));
          put_byte(8'hD5, 1'b1, 1'b0);
        end
        foreach (line_bytes[i]) begin
          if (restart_now) break;
          put_byte(line_bytes[i], 1'b1, flags == "rx_error" && i == line_bytes.size() / 2);
        end
        if (restart_now) begin
          cut_frame = frame;
          cut_flags = flags;
          cut_valid = 1;
        end else begin
          for (int i = 0; i < 12 && !restart_now; i++) put_byte(8'h00, 1'b0, 1'b0);
          frames_sent++;
        end
        busy = 0;
      end
    end
  end

  // =========================================================================
  // Frames from the MAC
  // =========================================================================

  always @(posedge txc) begin
    #(TX_CLOCK_DELAY);
    low_nibble = txd;
    low_valid  = tx_ctl;
  end

  always @(negedge txc) begin
    logic [7:0] data;
    logic       error;
    #(TX_CLOCK_DELAY);
    data  = {txd, low_nibble};
    error = low_valid ^ tx_ctl;
    if (low_valid) begin
      if (!receiving) begin
        receiving  = 1;
        seen_sfd   = 0;
        error_seen = 0;
        received.delete();
      end
      if (error) error_seen = 1;
      if (!seen_sfd) begin
        if (data == 8'hD5) begin
          record_line line;
          seen_sfd = 1;
          line = record_log::start("port_out");
          out_serial = line.serial;
        end else if (data != 8'h55) begin
          $display("%t rgmii_phy %0d: preamble byte %02x", $time, PORT, data);
          error_seen = 1;
        end
      end else begin
        received.push_back(data);
      end
    end else if (receiving) begin
      finish_frame();
    end
  end

  function automatic void finish_frame();
    bytes_t   frame;
    logic [31:0] fcs, sent_fcs;
    bit       good;
    receiving = 0;
    if (!seen_sfd) return;
    frame = received;
    good  = frame.size() >= 4;
    if (good) begin
      for (int i = 3; i >= 0; i--) sent_fcs = {sent_fcs[23:0], frame[frame.size() - 4 + i]};
      repeat (4) void'(frame.pop_back());
      fcs  = ethernet_fcs(frame);
      good = (fcs == sent_fcs) && !error_seen;
      if (frame.size() < 60) begin
        $display("%t rgmii_phy %0d: frame of %0d bytes is shorter than 60", $time, PORT, frame.size());
        good = 0;
      end
    end
    if (!good) bad_frames++;
    frames_received++;
    record_log::complete(out_serial, $sformatf("%0d %s %s", PORT, bytes_to_hex(frame), good ? "-" : "bad_fcs"));
  endfunction

endmodule
