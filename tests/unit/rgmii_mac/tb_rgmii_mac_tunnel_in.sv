// ---------------------------------------------------------------------------
// tb_rgmii_mac_tunnel_in.sv : four MACs into tunnel_in at line rate
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

module tb_rgmii_mac_tunnel_in;
  import vnet_pkg::*;
  import tb_frames_pkg::*;

  localparam int PORTS = 4;

  localparam logic [31:0]  UNDERLAY4 = 32'h0a00_0001;
  localparam logic [127:0] UNDERLAY6 = 128'hfd00_0000_0000_0000_0000_0000_0000_0001;
  localparam logic [15:0]  VXLAN     = 16'd4789;

  // =========================================================================
  // Clocks
  // =========================================================================

  logic clk_core  = 1'b0;
  logic clk_tx125 = 1'b0;

  always #5556 clk_core = ~clk_core;
  initial begin
    #1001;
    forever #4000 clk_tx125 = ~clk_tx125;
  end

  function automatic real port_ppm(int p);
    case (p)
      0:       return 100.0;
      1:       return -100.0;
      2:       return 60.0;
      default: return -40.0;
    endcase
  endfunction

  logic phy_clk   [PORTS];
  logic rgmii_rxc [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_clock
    initial begin
      automatic real half_ps = 4000.0 * (1.0 + port_ppm(p) * 1.0e-6);
      automatic real carry   = 0.0;
      int whole;
      phy_clk[p] = 1'b0;
      #(300 + 731 * p);
      forever begin
        whole = int'(half_ps + carry);
        carry = half_ps + carry - real'(whole);
        #(whole) phy_clk[p] = ~phy_clk[p];
      end
    end

    initial rgmii_rxc[p] = 1'b0;
    always @(phy_clk[p]) rgmii_rxc[p] <= #2000 phy_clk[p];
  end

  // =========================================================================
  // Devices under test
  // =========================================================================

  logic             rst_core  = 1'b1;
  logic             rst_tx125 = 1'b1;
  logic             rst_rxc      [PORTS];
  logic [3:0]       rgmii_rxd    [PORTS];
  logic             rgmii_rx_ctl [PORTS];
  fword_t [3:0]     rx_word;
  logic [3:0]       rx_valid, rx_ready;
  logic [8:0]       mac_events   [PORTS];

  initial foreach (rst_rxc[p]) rst_rxc[p] = 1'b1;

  for (genvar p = 0; p < PORTS; p++) begin : g_mac
    logic [3:0] txd;
    logic       tx_ctl, txc, tx_ready;

    rgmii_mac u_mac (
      .clk_core, .rst_core, .rgmii_rxc(rgmii_rxc[p]), .rst_rxc(rst_rxc[p]),
      .clk_tx125, .rst_tx125,
      .rgmii_rxd(rgmii_rxd[p]), .rgmii_rx_ctl(rgmii_rx_ctl[p]),
      .rgmii_txd(txd), .rgmii_tx_ctl(tx_ctl), .rgmii_txc(txc),
      .rx_word(rx_word[p]), .rx_valid(rx_valid[p]), .rx_ready(rx_ready[p]),
      .tx_word('0), .tx_valid(1'b0), .tx_ready(tx_ready), .events(mac_events[p]));
  end

  logic [3:0][47:0]  port_mac;
  logic              req_valid, req_channel;
  chan_req_t         req;
  logic              decision_valid = 1'b0, decision_ready;
  decision_t         decision = '0;
  logic              release_ready;
  logic              hold_valid, punt_valid, host_valid;
  fword_t            hold_word, punt_word, host_word;
  logic [DESC_W-1:0] hold_desc;
  logic [14:0]       tunnel_events;

  for (genvar p = 0; p < PORTS; p++) begin : g_port_mac
    assign port_mac[p] = 48'h02_00_5e_00_00_10 + 48'(p);
  end

  tunnel_in u_tunnel (
    .clk(clk_core), .rst(rst_core), .port_mac,
    .underlay_ipv4(UNDERLAY4), .underlay_ipv6(UNDERLAY6), .vxlan_port(VXLAN),
    .rx_valid, .rx_ready, .rx_word,
    .req_valid, .req_ready(1'b1), .req, .req_channel,
    .decision_valid, .decision_ready, .decision,
    .release_valid(1'b0), .release_ready, .release_word('0), .release_decision('0),
    .hold_valid, .hold_ready(1'b1), .hold_word, .hold_desc,
    .punt_valid, .punt_ready(1'b1), .punt_word,
    .host_valid, .host_ready(1'b1), .host_word,
    .events(tunnel_events));

  // =========================================================================
  // Results
  // =========================================================================

  int passed = 0, failed = 0;

  task automatic check(bit ok, string name);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // =========================================================================
  // Frames
  // =========================================================================

  function automatic logic [31:0] tb_crc(bytes_t data);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc ^= 32'(data[i]);
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // VXLAN frame of the given length without FCS, IPv4 or IPv6 underlay
  function automatic bytes_t vxlan_frame(int p, int length, bit outer6, int id);
    automatic int     outer = outer6 ? 70 : 50;
    automatic bytes_t inner;
    outer_t o;
    inner = make_inner(1'b0, 1'b0, 8'd17, 5, 1'b0, {96'h0, 32'h0a01_0000 | 32'(id)},
                       {96'h0, 32'h0a02_0001}, 16'd1000, 16'd2000, 0, id);
    inner = make_inner(1'b0, 1'b0, 8'd17, 5, 1'b0, {96'h0, 32'h0a01_0000 | 32'(id)},
                       {96'h0, 32'h0a02_0001}, 16'd1000, 16'd2000,
                       length - outer - inner.size(), id);
    o.dst_mac = port_mac[p];
    o.src_mac = 48'h0e_00_00_00_00_00 | 48'(id);
    o.src_ip  = outer6 ? {64'h2001_0db8_0000_0077, 64'(id)} : {80'h0, 16'hffff, 32'hac10_0000 | 32'(id)};
    o.dst_ip  = outer6 ? UNDERLAY6 : {80'h0, 16'hffff, UNDERLAY4};
    o.sport   = 16'hC000;
    o.dport   = VXLAN;
    o.flow    = 20'(id);
    o.vni     = 24'(100 + p);
    o.vlan    = 1'b0;
    o.ip_id   = 16'(id);
    o.flags0  = 8'h08;
    return encap(inner, o);
  endfunction

  // =========================================================================
  // PHY receive drive, back to back at the 12-byte gap
  // =========================================================================

  bytes_t sent        [PORTS][$];
  int     phy_started [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_phy
    initial begin
      phy_started[p]  = 0;
      rgmii_rxd[p]    = '0;
      rgmii_rx_ctl[p] = 1'b0;
      forever begin
        if (phy_started[p] < sent[p].size()) begin
          automatic bytes_t line = sent[p][phy_started[p]];
          automatic logic [31:0] fcs = tb_crc(line);
          for (int i = 0; i < 4; i++) line.push_back(fcs[8*i +: 8]);
          for (int i = 0; i < 8; i++) line.push_front(i == 0 ? 8'hD5 : 8'h55);
          foreach (line[i]) begin
            @(posedge phy_clk[p]);
            if (i == 0) phy_started[p]++;
            rgmii_rxd[p]    = line[i][3:0];
            rgmii_rx_ctl[p] = 1'b1;
            @(negedge phy_clk[p]);
            rgmii_rxd[p]    = line[i][7:4];
          end
          @(posedge phy_clk[p]);
          rgmii_rxd[p]    = '0;
          rgmii_rx_ctl[p] = 1'b0;
          repeat (11) @(posedge phy_clk[p]);
        end else begin
          @(posedge phy_clk[p]);
        end
      end
    end
  end

  // =========================================================================
  // Lookup channel: every request answered with DROP 20 cycles later
  // =========================================================================

  typedef struct {
    ingress_t   ingress;
    frame_tag_t tag;
    longint     due;
  } answer_t;

  answer_t answers[$];
  longint  cycle = 0;

  always @(posedge clk_core) begin
    cycle++;
    decision_valid <= 1'b0;
    if (!rst_core && req_valid)
      answers.push_back('{ingress: req.ingress, tag: req.frame_tag, due: cycle + 20});
    if (!rst_core && answers.size() != 0 && answers[0].due <= cycle) begin
      automatic answer_t a = answers.pop_front();
      automatic decision_t d = '0;
      d.ingress   = a.ingress;
      d.frame_tag = a.tag;
      d.action    = ACT_DROP;
      d.reason    = DROP_NO_ENTRY;
      decision_valid <= 1'b1;
      decision       <= d;
    end
  end

  // =========================================================================
  // Counters
  // =========================================================================

  localparam int EV_OVERFLOW = 4;
  localparam int TI_FRAME = 0, TI_LOOKUP = 1, TI_NOT_VXLAN = 5, TI_DROP = 10, TI_BAD = 13;

  int     mac_count    [PORTS][9];
  int     tunnel_count [15];
  longint words_taken = 0;
  longint input_busy  = 0;

  // Input cycles in use: selection with a port offering, start, data and
  // the refused data cycles of a frame in progress.
  always @(posedge clk_core) begin
    if (int'(u_tunnel.write_state) != 0 || rx_valid != '0) input_busy++;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 9; i++) if (mac_events[p][i]) mac_count[p][i]++;
      if (rx_valid[p] && rx_ready[p]) words_taken++;
    end
    for (int i = 0; i < 15; i++) if (tunnel_events[i]) tunnel_count[i]++;
  end

  task automatic wait_quiet();
    automatic int idle = 0;
    automatic bit busy;
    while (idle < 2000) begin
      @(posedge clk_core);
      busy = rx_valid != '0 || answers.size() != 0 || host_valid || hold_valid || punt_valid;
      for (int p = 0; p < PORTS; p++)
        if (phy_started[p] < sent[p].size()) busy = 1'b1;
      idle = busy ? 0 : idle + 1;
    end
  endtask

  // one phase: frames of one length on every port, back to back
  task automatic run_phase(string name, int length, bit outer6, int frames);
    automatic int mac_base [PORTS][9] = mac_count;
    automatic int base [15] = tunnel_count;
    automatic int total = PORTS * frames;
    automatic int cost = (length + 15) / 16 + 5;
    automatic longint start = cycle, words_base = words_taken, busy_base = input_busy;
    automatic int overflows = 0;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < frames; i++)
        sent[p].push_back(vxlan_frame(p, length, outer6, 1000 * p + i));
    wait_quiet();
    for (int p = 0; p < PORTS; p++) overflows += mac_count[p][EV_OVERFLOW] - mac_base[p][EV_OVERFLOW];
    $display("  %s: %0d words taken in %0d cycles, input busy in %0d (%0d a frame allowed)",
             name, words_taken - words_base, cycle - start, input_busy - busy_base, cost);
    check(overflows == 0, $sformatf("%s: no RX_OVERFLOW at line rate", name));
    check(input_busy - busy_base <= longint'(total * cost),
          $sformatf("%s: input costs at most words + 5 cycles a frame", name));
    check(tunnel_count[TI_FRAME] - base[TI_FRAME] == total &&
          tunnel_count[TI_LOOKUP] - base[TI_LOOKUP] == total &&
          tunnel_count[TI_DROP] - base[TI_DROP] == total &&
          tunnel_count[TI_NOT_VXLAN] == base[TI_NOT_VXLAN] && tunnel_count[TI_BAD] == base[TI_BAD],
          $sformatf("%s: every frame looked up and dropped by tunnel_in", name));
  endtask

  // =========================================================================
  // Test sequence
  // =========================================================================

  initial begin : sequence_main
    #100000;
    @(posedge clk_core);  #1 rst_core  = 1'b0;
    @(posedge clk_tx125); #1 rst_tx125 = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      @(posedge rgmii_rxc[p]);
      #1 rst_rxc[p] = 1'b0;
    end
    repeat (500) @(posedge clk_core);

    run_phase("tunnel_in 117 bytes", 113, 1'b0, 160);
    run_phase("tunnel_in 261 bytes", 257, 1'b0, 80);
    run_phase("tunnel_in 1,596 bytes", 1592, 1'b1, 16);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
