// ---------------------------------------------------------------------------
// tb_reg_poll.sv : table message behind a counter poll
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_reg_poll;
  import vnet_pkg::*;

  // the core's counter count and the host's resend time (H8)
  localparam int EVENT_COUNT   = 149;
  parameter  int RESEND_CYCLES = 4500;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5.555 clk = ~clk;

  fword_t                   ctl_rx_data;
  logic                     ctl_rx_valid;
  logic                     ctl_rx_ready;
  fword_t                   ctl_tx_data;
  logic                     ctl_tx_valid;
  logic [1:0]               upd_valid;
  logic [1:0]               upd_ready;
  chan_req_t [1:0]          upd_req;
  logic [1:0][2:0]          upd_row;
  logic [1:0][SLOT_W/2-1:0] upd_row_data;
  logic [1:0]               ack_ready;
  logic [1:0]               nh_port;
  logic [47:0]              nh_mac;
  logic                     pfx_wr_valid;
  logic [11:0]              pfx_wr_addr;
  logic [63:0]              pfx_wr_data;
  logic [3:0][47:0]         port_mac;
  logic [31:0]              underlay_ipv4;
  logic [127:0]             underlay_ipv6;
  logic [15:0]              vxlan_port;
  logic [15:0]              hold_bound_us;
  logic [1:0]               table_loaded;
  logic [1:0]               table_reloaded;
  logic [8:0]               reset_request;
  logic [3:0]               phy_reset;
  logic                     led_user, mdc, mdio_out, mdio_oe;
  logic                     flash_sck, flash_cs_n, flash_mosi;
  logic [5:0]               events;

  reg_block #(.EVENT_COUNT(EVENT_COUNT)) dut (
    .clk, .rst,
    .ctl_rx_data, .ctl_rx_valid, .ctl_rx_ready,
    .ctl_tx_data, .ctl_tx_valid, .ctl_tx_ready(1'b1),
    .upd_valid, .upd_ready, .upd_req, .upd_row, .upd_row_data,
    .ack_valid(2'b00), .ack_ready, .ack_seq('0), .ack_result('0),
    .nh_rd_en(1'b0), .nh_rd_addr('0), .nh_rd_port(nh_port), .nh_rd_mac(nh_mac),
    .pfx_wr_valid, .pfx_wr_ready(1'b1), .pfx_wr_addr, .pfx_wr_data,
    .port_mac, .underlay_ipv4, .underlay_ipv6, .vxlan_port, .hold_bound_us,
    .table_loaded, .table_reloaded,
    .link_up(1'b1), .sdram_ready(2'b11), .sdram_lost(2'b00), .board_status(8'h00),
    .reset_request, .phy_reset, .led_user,
    .mdc, .mdio_out, .mdio_oe, .mdio_in(1'b0),
    .flash_sck, .flash_cs_n, .flash_mosi, .flash_miso(1'b0),
    .count_events('0), .events
  );

  assign upd_ready = '0;
  assign upd_row   = '0;

  int passed = 0;
  int failed = 0;
  int cycle  = 0;
  int data_seen = 0;

  hdr_reg_t tx_header;

  assign tx_header = hdr_reg_t'(ctl_tx_data.data);

  always @(posedge clk) begin
    cycle++;
    if (ctl_tx_valid && tx_header.kind == MSG_REG_DATA) data_seen++;
  end

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  task automatic send_word(logic [127:0] data, bit last);
    ctl_rx_data.data  <= data;
    ctl_rx_data.last  <= last;
    ctl_rx_data.error <= 1'b0;
    ctl_rx_data.empty <= '0;
    ctl_rx_valid      <= 1'b1;
    do @(negedge clk); while (!ctl_rx_ready);
    @(posedge clk);
    #1;
    ctl_rx_valid <= 1'b0;
  endtask

  task automatic counter_read(int index);
    hdr_reg_t header;
    header      = '0;
    header.kind = MSG_REG_READ;
    header.addr = 16'h0400 + 16'(index);
    header.tag  = 16'(index);
    send_word(header, 1'b1);
  endtask

  task automatic send_update(logic [15:0] seq);
    hdr_update_t header;
    header        = '0;
    header.kind   = MSG_UPDATE;
    header.length = 16'd48;
    header.op     = OP_INSERT;
    header.seq    = seq;
    send_word(header, 1'b0);
    send_word(128'h0000_0100_0000_0000_0000_0000_0A00_0001, 1'b0);
    send_word('0, 1'b0);
    send_word('0, 1'b1);
  endtask

  int sent_at, seen_at, poll_start;

  initial begin
    ctl_rx_valid = 1'b0;
    ctl_rx_data  = '0;
    repeat (5) @(posedge clk);
    #1 rst <= 1'b0;
    repeat (2 * EVENT_COUNT) @(posedge clk);
    #1;

    // A single read is answered without waiting for the sweep. The bound is
    // the pause plus four cycles in which the sweep may be next to the
    // counter, and the message and reply stages.
    poll_start = cycle;
    counter_read(7);
    while (data_seen < 1 && cycle - poll_start < 4 * EVENT_COUNT) @(posedge clk);
    #1;
    $display("one counter read answered in %0d cycles", cycle - poll_start);
    check(data_seen == 1 && cycle - poll_start <= 20,
          $sformatf("one counter read answered in %0d cycles", cycle - poll_start));

    // The host polls every counter in address order with its reads sent back
    // to back, then sends the next table message.
    poll_start = cycle;
    for (int i = 0; i < EVENT_COUNT; i++) counter_read(i);
    send_update(16'd0);
    sent_at = cycle;
    while (upd_valid == 2'b00 && cycle - sent_at < 40000) @(posedge clk);
    seen_at = cycle;
    repeat (4) @(posedge clk);
    #1;
    $display("poll of %0d counters: %0d cycles, table message offered to its channel %0d cycles after it was sent",
             EVENT_COUNT, sent_at - poll_start, seen_at - sent_at);
    check(upd_valid != 2'b00, "table message reaches its channel after the poll");
    check(data_seen == EVENT_COUNT + 1, $sformatf("%0d REG_DATA for %0d reads", data_seen,
                                                  EVENT_COUNT + 1));
    // the host's words follow one a cycle, so the message left it when the
    // last read had been sent
    check(seen_at - (poll_start + EVENT_COUNT) <= RESEND_CYCLES,
          $sformatf("table message behind a poll of %0d counters offered within %0d cycles (50 us), took %0d",
                    EVENT_COUNT, RESEND_CYCLES, seen_at - (poll_start + EVENT_COUNT)));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
