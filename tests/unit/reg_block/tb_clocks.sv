// ---------------------------------------------------------------------------
// tb_clocks.sv : vnet_clocks testbench with the PLL model
// ---------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_clocks;

  logic       clk_25m = 1'b0;
  logic       reset_n = 1'b1;
  logic [8:0] reset_request = '0;
  logic [3:0] rgmii_rxc = '0;

  logic       clk_core, clk_sdram, clk_sdram_forward, clk_tx125, link_tx_eclk;
  logic       rst_core, rst_sdram, rst_tx125;
  logic [3:0] rst_rxc;
  logic       link_tx_reset, link_rx_reset, board_reset;
  logic [2:0] pll_locked;

  always #20000 clk_25m = ~clk_25m;
  always #4000  rgmii_rxc = ~rgmii_rxc;

  vnet_clocks #(.SDRAM_CPHASE(1), .FORWARD_FPHASE(3)) dut (.*);

  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // period of a clock over 64 rising edges, in ps
  task automatic measure(ref logic clock, output real period);
    realtime start;
    @(posedge clock);
    start = $realtime;
    repeat (64) @(posedge clock);
    period = ($realtime - start) / 64.0;
  endtask

  // longest run of an asserted reset, in reference cycles
  int held_cycles [string];

  initial begin
    real    period;
    realtime rise_op, rise_os, rise_os2;

    // power-on: every domain in reset until its PLL locks
    #100ns;
    check(rst_core && rst_sdram && rst_tx125 && rst_rxc == 4'hF && link_tx_reset &&
          link_rx_reset, "every domain in reset at power-on");
    wait (pll_locked == 3'b111);
    repeat (8) @(posedge clk_25m);
    repeat (8) @(posedge clk_core);
    check(!rst_core && !rst_sdram && !rst_tx125 && rst_rxc == 4'h0 && !link_tx_reset &&
          !link_rx_reset, "every domain released after lock");

    // frequencies
    measure(clk_core, period);
    check(period > 11100.0 && period < 11122.0, $sformatf("clk_core period %0.1f ps", period));
    measure(clk_tx125, period);
    check(period > 7995.0 && period < 8005.0, $sformatf("clk_tx125 period %0.1f ps", period));
    measure(clk_sdram, period);
    check(period > 7995.0 && period < 8005.0, $sformatf("clk_sdram period %0.1f ps", period));
    measure(link_tx_eclk, period);
    check(period > 3330.0 && period < 3337.0, $sformatf("link_tx_eclk period %0.1f ps", period));

    // phases: clk_sdram one VCO step (1.6 ns) and the SDRAM pin clock 3/8
    // step (0.6 ns) after clk_tx125
    @(posedge clk_tx125);
    rise_op = $realtime;
    fork
      begin @(posedge clk_sdram);         rise_os  = $realtime; end
      begin @(posedge clk_sdram_forward); rise_os2 = $realtime; end
    join
    check(rise_os - rise_op > 1550.0 && rise_os - rise_op < 1650.0,
          $sformatf("clk_sdram phase %0.0f ps", rise_os - rise_op));
    check(rise_os2 - rise_op > 550.0 && rise_os2 - rise_op < 650.0,
          $sformatf("SDRAM pin clock phase %0.0f ps", rise_os2 - rise_op));

    // one domain alone, request held 16 clk_core cycles as reg_block does
    @(posedge clk_core);
    reset_request <= 9'b0_0000_0010;
    repeat (16) @(posedge clk_core);
    reset_request <= '0;
    begin
      int  cycles = 0;
      bit  others = 1'b0;
      wait (rst_sdram);
      while (rst_sdram) begin
        @(posedge clk_25m);
        cycles++;
        if (rst_core || rst_tx125 || rst_rxc != 0 || link_tx_reset || link_rx_reset) others = 1'b1;
      end
      check(cycles >= 16, $sformatf("clk_sdram reset held %0d reference cycles", cycles));
      check(!others, "other domains untouched by a clk_sdram request");
    end

    // clk_core requesting its own reset
    @(posedge clk_core);
    reset_request <= 9'b0_0000_0001;
    repeat (16) @(posedge clk_core);
    reset_request <= '0;
    begin
      int cycles = 0;
      wait (rst_core);
      while (rst_core) begin
        @(posedge clk_25m);
        cycles++;
      end
      check(cycles >= 16 && !rst_sdram, $sformatf("clk_core reset held %0d cycles", cycles));
    end

    // port 2 receive domain alone
    @(posedge clk_core);
    reset_request <= 9'b0_0010_0000;
    repeat (16) @(posedge clk_core);
    reset_request <= '0;
    wait (rst_rxc[2]);
    check(rst_rxc == 4'b0100 && !rst_core, "rgmii_rxc[2] reset alone");
    wait (!rst_rxc[2]);

    // board reset reaches every domain, the PLLs stay locked
    reset_n <= 1'b0;
    repeat (4) @(posedge clk_25m);
    repeat (4) @(posedge clk_core);
    check(rst_core && rst_sdram && rst_tx125 && rst_rxc == 4'hF && link_tx_reset &&
          link_rx_reset && board_reset && pll_locked == 3'b111, "board reset");
    reset_n <= 1'b1;
    repeat (8) @(posedge clk_25m);
    repeat (8) @(posedge clk_core);
    check(!rst_core && !rst_sdram && !board_reset, "release after board reset");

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
