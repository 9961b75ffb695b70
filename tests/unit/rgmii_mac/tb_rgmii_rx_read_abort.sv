// ---------------------------------------------------------------------------
// tb_rgmii_rx_read_abort.sv : RX_ABORT at an rgmii_rxc reset
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

module tb_rgmii_rx_read_abort;
  import vnet_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5556 clk = ~clk;

  logic   peer_rst;
  logic   fifo_valid, fifo_ready;
  fword_t fifo_word;
  logic   status_valid, status_ready, status_good;
  fword_t out_word;
  logic   out_valid, out_ready;
  logic   event_abort;

  rgmii_rx_read dut (
    .clk, .rst, .peer_rst,
    .fifo_valid, .fifo_ready, .fifo_word,
    .status_valid, .status_ready, .status_good,
    .out_word, .out_valid, .out_ready,
    .event_abort
  );

  int passed = 0;
  int failed = 0;
  int aborts = 0;
  int error_words = 0;
  int words = 0;

  always @(posedge clk) begin
    if (event_abort) aborts++;
    if (out_valid && out_ready) begin
      words++;
      if (out_word.error) error_words++;
    end
  end

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic peer_reset();
    peer_rst = 1'b1;
    step(3);
    peer_rst = 1'b0;
    step(6);
  endtask

  initial begin
    peer_rst     = 1'b0;
    fifo_valid   = 1'b0;
    fifo_word    = '0;
    status_valid = 1'b0;
    status_good  = 1'b0;
    out_ready    = 1'b1;
    step(4);
    rst = 1'b0;
    step(2);

    // Control: a good frame whose first word has been forwarded is cut, so
    // it ends with an error word and one RX_ABORT.
    status_valid = 1'b1;
    status_good  = 1'b1;
    step();
    status_valid = 1'b0;
    fifo_valid   = 1'b1;
    fifo_word    = '{data: 128'h1, last: 1'b0, empty: 4'd0, error: 1'b0};
    step();
    fifo_valid   = 1'b0;
    step(2);
    check(words == 1 && aborts == 0, "first word of the frame forwarded");
    peer_reset();
    check(aborts == 1 && error_words == 1 && words == 2,
          $sformatf("cut frame: %0d RX_ABORT, %0d error words, %0d words", aborts, error_words, words));

    // The verdict of a good frame has been taken but none of its words has
    // been forwarded, as in the first cycle of every good frame's read. The
    // reset clears the frame before any of it leaves, so nothing is cut.
    aborts      = 0;
    error_words = 0;
    words       = 0;
    status_valid = 1'b1;
    status_good  = 1'b1;
    step();
    status_valid = 1'b0;
    step();
    peer_reset();
    check(words == 0 && error_words == 0, "no word of the cleared frame forwarded");
    check(aborts == 0,
          $sformatf("no RX_ABORT for a frame cleared before its first word (%0d counted)", aborts));

    // The last word of one frame sits in the output slice with out_ready low,
    // and the next good frame's verdict and first word wait behind it. The
    // reset clears that frame before any of it leaves.
    aborts      = 0;
    error_words = 0;
    words       = 0;
    out_ready    = 1'b0;
    status_valid = 1'b1;
    status_good  = 1'b1;
    step();
    fifo_valid   = 1'b1;
    fifo_word    = '{data: 128'h2, last: 1'b1, empty: 4'd0, error: 1'b0};
    step();
    status_valid = 1'b0;
    fifo_word    = '{data: 128'h3, last: 1'b0, empty: 4'd0, error: 1'b0};
    step(3);
    check(out_valid && out_word.last && out_word.data == 128'h2 && !fifo_ready,
          "slice full: last word held, next frame waits");
    peer_reset();
    fifo_valid = 1'b0;
    out_ready  = 1'b1;
    step(3);
    check(words == 1 && error_words == 0, "slice full: held word delivered, no error word");
    check(aborts == 0,
          $sformatf("no RX_ABORT for a frame cleared behind a full slice (%0d counted)", aborts));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
