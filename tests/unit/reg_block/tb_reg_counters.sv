// ---------------------------------------------------------------------------
// tb_reg_counters.sv : event counter sweep against exact event totals
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_reg_counters;

  localparam int COUNT   = 149;
  localparam int INDEX_W = $clog2(COUNT);

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic [COUNT-1:0]   events = '0;
  logic               clear = 1'b0;
  logic               read_req = 1'b0;
  logic [INDEX_W-1:0] read_index = '0;
  logic               read_valid;
  logic [31:0]        read_data;

  always #5.555 clk = ~clk;

  reg_counters #(.COUNT(COUNT)) dut (.*);

  int passed = 0;
  int failed = 0;

  longint expected [COUNT];

  // Two visits of a counter, by the sweep or by a read, are at most GAP
  // cycles apart, the bound that sizes the pre-counters.
  longint cycle;
  longint last_visit [COUNT];
  int     gap_worst;
  int     gap_over;

  initial begin
    cycle     = 0;
    gap_worst = 0;
    gap_over  = 0;
    for (int i = 0; i < COUNT; i++) last_visit[i] = 0;
  end

  always @(posedge clk) begin
    cycle++;
    for (int i = 0; i < COUNT; i++) begin
      if (rst) begin
        last_visit[i] = cycle;
      end else if (dut.chosen[i]) begin
        if (cycle - last_visit[i] > gap_worst) gap_worst = int'(cycle - last_visit[i]);
        if (cycle - last_visit[i] > dut.GAP) gap_over++;
        last_visit[i] = cycle;
      end
    end
  end

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // =========================================================================
  // Stimulus
  // =========================================================================

  // Events are driven after the edge and counted at it, so every pulse seen
  // by the counters is also in the expected totals.
  task automatic drive(input int cycles, input int percent);
    repeat (cycles) begin
      @(posedge clk);
      for (int i = 0; i < COUNT; i++)
        if (events[i]) expected[i]++;
      #1;
      for (int i = 0; i < COUNT; i++)
        events[i] = (percent >= 100) || ($urandom_range(99) < percent);
    end
    @(posedge clk);
    for (int i = 0; i < COUNT; i++)
      if (events[i]) expected[i]++;
    #1 events = '0;
  endtask

  task automatic read_counter(input int index, output logic [31:0] value);
    @(posedge clk);
    #1;
    read_req   = 1'b1;
    read_index = INDEX_W'(index);
    @(posedge clk);
    #1 read_req = 1'b0;
    while (!read_valid) @(posedge clk);
    value = read_data;
  endtask

  // Two sweeps without events let every pre-count reach its counter.
  task automatic check_all(input string what);
    logic [31:0] value;
    int          wrong;
    repeat (2 * COUNT + 8) @(posedge clk);
    wrong = 0;
    for (int i = 0; i < COUNT; i++) begin
      read_counter(i, value);
      if (value != 32'(expected[i])) begin
        if (wrong < 4) $display("counter %0d read %0d expected %0d", i, value, expected[i]);
        wrong++;
      end
    end
    check(wrong == 0, what);
  endtask

  task automatic zero_expected();
    for (int i = 0; i < COUNT; i++) expected[i] = 0;
  endtask

  // =========================================================================
  // Cases
  // =========================================================================

  initial begin
    logic [31:0] value;
    int          cycles;

    zero_expected();
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;

    // every event in every cycle, the pre-counters at their limit
    drive(5 * COUNT, 100);
    check_all("every counter equals its pulses, all firing every cycle");

    // sparse, dense and bursty random traffic
    drive(3000, 3);
    drive(3000, 60);
    for (int burst = 0; burst < 10; burst++) begin
      drive($urandom_range(2 * COUNT), 100);
      drive($urandom_range(COUNT), 0);
    end
    check_all("every counter equals its pulses, random traffic");

    // read in mid-traffic: the value lies between the totals before and after
    begin
      longint total_before, total_after;
      fork
        drive(4 * COUNT, 100);
        begin
          repeat (COUNT) @(posedge clk);
          total_before = expected[77];
          read_counter(77, value);
          total_after = expected[77];
        end
      join
      check(value >= 32'(total_before) && value <= 32'(total_after) + 1,
            "read in mid-traffic within one sweep of the total");
    end
    check_all("totals after the mid-traffic read");

    // A poll of every counter in address order, then reads in random order,
    // all with every event firing. Each read meets the sweep at a different
    // distance, and each value lies between the totals before and after it.
    begin
      int    outside;
      bit    polling;
      outside = 0;
      polling = 1'b1;
      fork
        while (polling) drive(COUNT, 100);
        begin
          for (int n = 0; n < COUNT + 300; n++) begin
            int     index;
            longint total_before, total_after;
            index        = (n < COUNT) ? n : $urandom_range(COUNT - 1);
            total_before = expected[index];
            read_counter(index, value);
            total_after  = expected[index];
            if (value < 32'(total_before) || value > 32'(total_after) + 1) begin
              if (outside < 4)
                $display("read %0d of counter %0d: %0d outside %0d to %0d", n, index, value,
                         total_before, total_after + 1);
              outside++;
            end
          end
          polling = 1'b0;
        end
      join
      check(outside == 0, $sformatf("%0d reads in mid-traffic each within its totals", COUNT + 300));
    end
    check_all("totals after a poll in mid-traffic");

    // clear with no events: every counter reads zero
    @(posedge clk);
    #1 clear = 1'b1;
    @(posedge clk);
    #1 clear = 1'b0;
    zero_expected();
    check_all("every counter zero after COUNTER_CLEAR");

    // Clear again, with every event firing from the next cycle on. A counter
    // half a sweep ahead is read at once and waits for the clearing sweep,
    // and every counter then holds exactly the events since the clear.
    begin
      int     index;
      longint total_before, total_after;
      @(posedge clk);
      #1 clear = 1'b1;
      @(posedge clk);
      #1 clear = 1'b0;
      zero_expected();
      index = (int'(dut.sweep) + COUNT / 2) % COUNT;
      fork
        drive(3 * COUNT, 100);
        begin
          total_before = expected[index];
          read_counter(index, value);
          total_after = expected[index];
        end
      join
      check(value >= 32'(total_before) && value <= 32'(total_after) + 1,
            $sformatf("read at once after COUNTER_CLEAR: %0d within %0d to %0d", value,
                      total_before, total_after + 1));
    end
    check_all("every counter equals its pulses since COUNTER_CLEAR");

    // reset in mid-traffic: events before it are gone, events after it count
    fork
      drive(2 * COUNT, 100);
      begin
        repeat (COUNT + 17) @(posedge clk);
        #2 rst = 1'b1;
        repeat (3) @(posedge clk);
        #2 rst = 1'b0;
        zero_expected();
      end
    join
    check_all("counters equal the pulses after a reset in mid-traffic");

    // an event in the first cycle after a reset is counted
    @(posedge clk);
    #1 rst = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #1 rst = 1'b0;
    events = '1;
    zero_expected();
    @(posedge clk);
    for (int i = 0; i < COUNT; i++) expected[i]++;
    #1 events = '0;
    check_all("event in the first cycle after a reset counted");

    // long run of every event
    cycles = 20000;
    drive(cycles, 100);
    check_all("totals after 20,000 cycles of every event");

    $display("visits at most %0d cycles apart, worst %0d", dut.GAP, gap_worst);
    check(gap_over == 0, $sformatf("visits at most %0d cycles apart, worst %0d, %0d over",
                                   dut.GAP, gap_worst, gap_over));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
