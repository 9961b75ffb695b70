// ---------------------------------------------------------------------------
// tb_common_cells.sv : sync_bit, reset_sync and sdp_ram checks
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

module tb_common_cells;

  // =========================================================================
  // Check bookkeeping
  // =========================================================================

  string check_names[$] = '{
    "sync_bit reset value",
    "sync_bit asynchronous reset",
    "sync_bit two-stage latency",
    "reset_sync asynchronous assertion",
    "reset_sync assertion without a clock",
    "reset_sync release on the third edge",
    "reset_sync release only at a clock edge",
    "sdp_ram registered read",
    "sdp_ram read held without rd_en",
    "sdp_ram write then read",
    "sdp_ram unrelated clocks"
  };
  int check_errors[string];
  int check_count[string];

  function automatic void expect_true(string check, bit condition, string message);
    check_count[check] = check_count[check] + 1;
    if (!condition) begin
      check_errors[check] = check_errors[check] + 1;
      if (check_errors[check] <= 8) $display("ERROR %0t ps %s: %s", $time, check, message);
    end
  endfunction

  // one expected value per marked check is corrupted by +corrupt_expected
  bit corrupt_pending[string];

  function automatic logic [127:0] maybe_corrupt(string check, logic [127:0] value);
    if (corrupt_pending.exists(check) && corrupt_pending[check]) begin
      corrupt_pending[check] = 1'b0;
      return value ^ 128'd1;
    end
    return value;
  endfunction

  // =========================================================================
  // Clocks
  // =========================================================================
  // clk edges fall on multiples of 4000 ps. rd_clk starts on an odd
  // picosecond with an even half period, so its edges never meet them.

  logic clk     = 1'b0;
  logic rd_clk  = 1'b0;
  bit   clk_run = 1'b1;
  time  last_rise;

  initial forever begin
    #4000;
    if (clk_run || clk) clk = ~clk;
  end

  initial begin
    #1001;
    forever #5556 rd_clk = ~rd_clk;
  end

  always @(posedge clk) last_rise = $time;

  // =========================================================================
  // Units under test
  // =========================================================================

  logic       sync_rst = 1'b1;
  logic       sync1_d  = 1'b1;
  logic       sync1_q;
  logic [3:0] sync4_d  = 4'h5;
  logic [3:0] sync4_q;

  sync_bit u_sync1 (.clk(clk), .rst(sync_rst), .d(sync1_d), .q(sync1_q));
  sync_bit #(.WIDTH(4), .RESET_VALUE(4'hA)) u_sync4 (.clk(clk), .rst(sync_rst), .d(sync4_d), .q(sync4_q));

  logic reset_in = 1'b1;
  logic reset_out;

  reset_sync u_reset (.clk(clk), .rst_in(reset_in), .rst_out(reset_out));

  logic        ram_wr_en   = 1'b0;
  logic [8:0]  ram_wr_addr = '0;
  logic [35:0] ram_wr_data = '0;
  logic        ram_rd_en   = 1'b0;
  logic [8:0]  ram_rd_addr = '0;
  logic [35:0] ram_rd_data;

  sdp_ram u_ram (
    .wr_clk  (clk),
    .wr_en   (ram_wr_en),
    .wr_addr (ram_wr_addr),
    .wr_data (ram_wr_data),
    .rd_clk  (rd_clk),
    .rd_en   (ram_rd_en),
    .rd_addr (ram_rd_addr),
    .rd_data (ram_rd_data)
  );

  logic        one_wr_en   = 1'b0;
  logic [5:0]  one_wr_addr = '0;
  logic [71:0] one_wr_data = '0;
  logic        one_rd_en   = 1'b0;
  logic [5:0]  one_rd_addr = '0;
  logic [71:0] one_rd_data;

  sdp_ram #(.WIDTH(72), .DEPTH(64)) u_ram_one_clock (
    .wr_clk  (clk),
    .wr_en   (one_wr_en),
    .wr_addr (one_wr_addr),
    .wr_data (one_wr_data),
    .rd_clk  (clk),
    .rd_en   (one_rd_en),
    .rd_addr (one_rd_addr),
    .rd_data (one_rd_data)
  );

  // =========================================================================
  // reset_sync release monitor
  // =========================================================================

  always @(negedge reset_out)
    expect_true("reset_sync release only at a clock edge", $time == last_rise,
                $sformatf("rst_out fell at %0t ps, last clock edge %0t ps", $time, last_rise));

  // =========================================================================
  // sync_bit
  // =========================================================================

  task automatic sync_bit_checks();
    logic [3:0] history4[$];
    logic       history1[$];
    logic [3:0] expect4;
    logic       expect1;

    // reset value with the opposite level at d
    sync1_d = 1'b1;
    sync4_d = 4'h5;
    repeat (4) begin
      @(negedge clk);
      expect_true("sync_bit reset value", sync1_q == 1'b0, $sformatf("q %b in reset", sync1_q));
      expect_true("sync_bit reset value", sync4_q == 4'hA, $sformatf("q %h in reset, RESET_VALUE A", sync4_q));
    end

    for (int round = 0; round < 6; round++) begin
      // release at a random point of the low phase
      #($urandom_range(1, 3999));
      sync_rst = 1'b0;
      history1.delete();
      history4.delete();
      history1.push_back(sync1_d);
      history4.push_back(sync4_d);

      // q at each falling edge is d from two falling edges before
      for (int j = 1; j <= 60; j++) begin
        @(negedge clk);
        expect1 = (j == 1) ? 1'b0 : history1[j-2];
        expect4 = (j == 1) ? 4'hA : history4[j-2];
        expect4 = 4'(maybe_corrupt("sync_bit two-stage latency", 128'(expect4)));
        expect_true("sync_bit two-stage latency", sync1_q == expect1,
                    $sformatf("edge %0d after release: q %b, expected %b", j, sync1_q, expect1));
        expect_true("sync_bit two-stage latency", sync4_q == expect4,
                    $sformatf("edge %0d after release: q %h, expected %h", j, sync4_q, expect4));
        sync1_d = 1'($urandom());
        sync4_d = 4'($urandom());
        history1.push_back(sync1_d);
        history4.push_back(sync4_d);
      end

      // drive q away from its reset value, then reset between edges
      sync1_d = 1'b1;
      sync4_d = 4'h5;
      repeat (3) @(negedge clk);
      #($urandom_range(1, 3998));
      sync_rst = 1'b1;
      #1;
      expect_true("sync_bit asynchronous reset", sync1_q == 1'b0 && sync4_q == 4'hA,
                  $sformatf("q %b and %h just after reset asserted", sync1_q, sync4_q));
      repeat (2) begin
        @(negedge clk);
        expect_true("sync_bit reset value", sync1_q == 1'b0 && sync4_q == 4'hA,
                    $sformatf("q %b and %h in reset", sync1_q, sync4_q));
      end
    end
  endtask

  // =========================================================================
  // reset_sync
  // =========================================================================

  // rst_out must fall on the third rising edge after the release
  task automatic count_release_edges();
    int expected_edge;

    expected_edge = 3;
    expected_edge = int'(maybe_corrupt("reset_sync release on the third edge", 128'(expected_edge)));
    for (int edge_count = 1; edge_count <= 6; edge_count++) begin
      @(posedge clk);
      #1;
      expect_true("reset_sync release on the third edge", reset_out == (edge_count < expected_edge),
                  $sformatf("rst_out %b after edge %0d of the release", reset_out, edge_count));
    end
  endtask

  task automatic release_and_count();
    @(posedge clk);
    #($urandom_range(1, 7990));
    reset_in = 1'b0;
    count_release_edges();
  endtask

  task automatic reset_sync_checks();
    // held
    repeat (3) @(posedge clk);
    #1;
    expect_true("reset_sync asynchronous assertion", reset_out == 1'b1, "rst_out low with rst_in high");

    for (int round = 0; round < 20; round++) begin
      release_and_count();

      // assertion between edges, seen before the next edge
      @(posedge clk);
      #($urandom_range(1, 7990));
      reset_in = 1'b1;
      #1;
      expect_true("reset_sync asynchronous assertion", reset_out == 1'b1, "rst_out low just after rst_in rose");

      // a pulse shorter than a cycle on every other round
      if (round % 2 == 1) begin
        #($urandom_range(1, 6));
        reset_in = 1'b0;
        count_release_edges();
        @(posedge clk);
        #($urandom_range(1, 7990));
        reset_in = 1'b1;
        #1;
        expect_true("reset_sync asynchronous assertion", reset_out == 1'b1, "rst_out low just after rst_in rose");
      end
      repeat ($urandom_range(1, 10)) begin
        @(negedge clk);
        expect_true("reset_sync asynchronous assertion", reset_out == 1'b1, "rst_out low during rst_in");
      end
    end

    // clock stopped
    release_and_count();
    @(negedge clk);
    clk_run = 1'b0;
    #20000;
    reset_in = 1'b1;
    #1;
    expect_true("reset_sync assertion without a clock", reset_out == 1'b1, "rst_out low after rst_in rose with no clock");
    #30000;
    reset_in = 1'b0;
    #30000;
    expect_true("reset_sync assertion without a clock", reset_out == 1'b1, "rst_out released with no clock");
    clk_run = 1'b1;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(posedge clk);
      #1;
      expect_true("reset_sync release on the third edge", reset_out == (edge_count < 3),
                  $sformatf("rst_out %b after edge %0d of a restarted clock", reset_out, edge_count));
    end
  endtask

  // =========================================================================
  // sdp_ram, two clocks
  // =========================================================================

  logic [35:0] ram_model[512];
  logic [35:0] ram_expect;

  // one read cycle on rd_clk, address set at the falling edge
  task automatic ram_read(bit enable, logic [8:0] address);
    @(negedge rd_clk);
    expect_true("sdp_ram registered read", ram_rd_data == ram_expect,
                $sformatf("rd_data %h changed away from %h between edges", ram_rd_data, ram_expect));
    ram_rd_en   = enable;
    ram_rd_addr = address;
    #1;
    expect_true("sdp_ram registered read", ram_rd_data == ram_expect,
                $sformatf("rd_data %h followed the address before the edge", ram_rd_data));
    @(posedge rd_clk);
    #1;
    if (enable) begin
      ram_expect = ram_model[address];
      expect_true("sdp_ram registered read", ram_rd_data == ram_expect,
                  $sformatf("address %0d read %h, written %h", address, ram_rd_data, ram_expect));
    end else begin
      expect_true("sdp_ram read held without rd_en", ram_rd_data == ram_expect,
                  $sformatf("rd_data %h changed to %h with rd_en low", ram_expect, ram_rd_data));
    end

    // no read between calls, so a later write cannot reach the register
    ram_rd_en = 1'b0;
  endtask

  task automatic ram_write(logic [8:0] address, logic [35:0] data);
    @(negedge clk);
    ram_wr_en   = 1'b1;
    ram_wr_addr = address;
    ram_wr_data = data;
    @(posedge clk);
    ram_model[address] = data;
    #1;
    ram_wr_en = 1'b0;
  endtask

  task automatic sdp_ram_two_clock_checks();
    logic [35:0] data;
    logic [8:0]  address;

    for (int a = 0; a < 512; a++) ram_write(9'(a), 36'({$urandom(), $urandom()}));

    // first read defines the register contents
    @(negedge rd_clk);
    ram_rd_en   = 1'b1;
    ram_rd_addr = 9'd0;
    @(posedge rd_clk);
    #1;
    ram_expect = ram_model[0];
    for (int n = 0; n < 2000; n++) begin
      address = 9'($urandom_range(0, 511));
      ram_read($urandom_range(0, 3) != 0, address);
    end

    // write on clk, then read the same address on the next rd_clk edge
    for (int n = 0; n < 300; n++) begin
      address = 9'($urandom_range(0, 511));
      data    = 36'({$urandom(), $urandom()});
      ram_write(address, data);
      ram_read(1'b1, address);
      expect_true("sdp_ram write then read",
                  ram_rd_data == 36'(maybe_corrupt("sdp_ram write then read", 128'(data))),
                  $sformatf("address %0d read %h after writing %h", address, ram_rd_data, data));
    end

    // writes and reads on both clocks at once, on different addresses
    fork
      begin
        for (int n = 0; n < 3000; n++) ram_write(9'($urandom_range(0, 255)), 36'({$urandom(), $urandom()}));
      end
      begin
        for (int n = 0; n < 2000; n++) begin
          address = 9'($urandom_range(256, 511));
          ram_read(1'b1, address);
          expect_true("sdp_ram unrelated clocks", ram_rd_data == ram_model[address],
                      $sformatf("address %0d read %h", address, ram_rd_data));
        end
      end
    join
  endtask

  // =========================================================================
  // sdp_ram, one clock
  // =========================================================================
  // A read of the address written in the same cycle is not checked, because
  // no result is defined for it.

  logic [71:0] one_model[64];

  task automatic sdp_ram_one_clock_checks();
    logic [5:0]  last_address;
    logic [71:0] last_data;
    logic [71:0] expect_data;
    bit          reading;
    logic [5:0]  read_address;

    for (int a = 0; a < 64; a++) begin
      @(negedge clk);
      one_wr_en   = 1'b1;
      one_wr_addr = 6'(a);
      one_wr_data = {$urandom(), $urandom(), 8'($urandom())};
      one_model[a] = one_wr_data;
    end
    @(negedge clk);
    one_wr_en = 1'b0;

    // back-to-back: write in one cycle, read it in the next
    last_address = '0;
    for (int n = 0; n < 2000; n++) begin
      @(negedge clk);
      reading      = $urandom_range(0, 3) != 0;
      read_address = ($urandom_range(0, 1) == 0) ? last_address : 6'($urandom_range(0, 63));
      one_rd_en    = reading;
      one_rd_addr  = read_address;

      one_wr_en = $urandom_range(0, 1);
      do one_wr_addr = 6'($urandom_range(0, 63)); while (one_wr_addr == read_address);
      one_wr_data = {$urandom(), $urandom(), 8'($urandom())};

      expect_data = one_model[read_address];
      @(posedge clk);
      if (one_wr_en) begin
        one_model[one_wr_addr] = one_wr_data;
        last_address = one_wr_addr;
      end
      #1;
      if (reading)
        expect_true("sdp_ram write then read", one_rd_data == expect_data,
                    $sformatf("address %0d read %h, expected %h", read_address, one_rd_data, expect_data));
    end
    @(negedge clk);
    one_wr_en = 1'b0;
    one_rd_en = 1'b0;
  endtask

  // =========================================================================
  // Main sequence
  // =========================================================================

  initial begin : main
    int seed;
    int passed;
    int failed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (check_names[i]) begin
      check_errors[check_names[i]] = 0;
      check_count[check_names[i]]  = 0;
    end
    if ($test$plusargs("corrupt_expected")) begin
      corrupt_pending["sync_bit two-stage latency"]          = 1'b1;
      corrupt_pending["reset_sync release on the third edge"] = 1'b1;
      corrupt_pending["sdp_ram write then read"]              = 1'b1;
    end

    sync_bit_checks();
    reset_sync_checks();
    sdp_ram_two_clock_checks();
    sdp_ram_one_clock_checks();

    passed = 0;
    failed = 0;
    foreach (check_names[i]) begin
      if (check_count[check_names[i]] == 0) begin
        $display("FAIL %s (not exercised)", check_names[i]);
        failed++;
      end else if (check_errors[check_names[i]] == 0) begin
        $display("PASS %s (%0d comparisons)", check_names[i], check_count[check_names[i]]);
        passed++;
      end else begin
        $display("FAIL %s (%0d of %0d comparisons)", check_names[i], check_errors[check_names[i]],
                 check_count[check_names[i]]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("FAIL time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
