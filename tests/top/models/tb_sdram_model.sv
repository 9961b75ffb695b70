// ---------------------------------------------------------------------------
// tb_sdram_model.sv : SDRAM model against the sdram_ctrl unit
// ---------------------------------------------------------------------------
`timescale 1ps/1ps
module tb_sdram_model;
  import sdram_pkg::*;

  // phase of the forwarded SDRAM clock and read latency as vnet_top sets
  // them (one coarse and six fine steps of the 625 MHz VCO)
  parameter int FORWARD_DELAY_PS = 2800;
  parameter int READ_LATENCY     = 9;

  // =========================================================================
  // Clocks and resets
  // =========================================================================

  logic core_clk = 1'b0, sdram_clk = 1'b0, forward_clk;
  logic core_rst = 1'b1, sdram_rst = 1'b1;

  always #5556 core_clk = ~core_clk;
  always #4000 sdram_clk = ~sdram_clk;
  assign #(FORWARD_DELAY_PS) forward_clk = sdram_clk;

  initial begin
    #100_000;
    sdram_rst = 1'b0;
    @(posedge core_clk) core_rst = 1'b0;
  end

  // =========================================================================
  // Controller and part
  // =========================================================================

  logic         cmd_valid = 1'b0, cmd_ready;
  sd_cmd_t      cmd;
  logic         rd_valid, rd_last, wr_done, ready, lost;
  logic [127:0] rd_data;

  wire        sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  wire [1:0]  sd_ba;
  wire [12:0] sd_a;
  wire [3:0]  sd_dqm;
  wire [31:0] sd_dq;

  sdram_ctrl #(.FILL_WORDS(4096), .READ_LATENCY(READ_LATENCY)) u_ctrl (
    .core_clk, .core_rst, .cmd_valid, .cmd_ready, .cmd,
    .rd_valid, .rd_ready(1'b1), .rd_data, .rd_last, .wr_done, .ready, .lost, .events(),
    .sdram_clk, .sdram_rst, .forward_clk,
    .sd_clk, .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm, .sd_dq);

  sdr_sdram #(.NAME("sdram_a")) u_part (
    .clk(sd_clk), .cke(sd_cke), .cs_n(sd_cs_n), .ras_n(sd_ras_n), .cas_n(sd_cas_n), .we_n(sd_we_n),
    .ba(sd_ba), .a(sd_a), .dqm(sd_dqm), .dq(sd_dq));

  // =========================================================================
  // Stimulus and checks
  // =========================================================================

  int passed, failed;
  logic [127:0] words[$];
  int dones;

  always @(posedge core_clk) begin
    if (rd_valid) words.push_back(rd_data);
    if (wr_done) dones++;
  end

  task automatic issue(sd_kind_t kind, int bucket, int slot, logic [319:0] data);
    @(posedge core_clk);
    cmd_valid <= 1'b1;
    cmd <= '{kind: kind, bucket: 19'(bucket), slot: 2'(slot), data: data};
    do @(posedge core_clk); while (!cmd_ready);
    cmd_valid <= 1'b0;
  endtask

  function automatic logic [319:0] slot_image(int bucket, int slot);
    logic [319:0] image;
    for (int w = 0; w < 10; w++) image[319 - 32 * w -: 32] = 32'(bucket * 1000 + slot * 16 + w) ^ 32'h5A00_0000;
    image[7:0] = 8'hC3;
    return image;
  endfunction

  task automatic check(bit condition, string text);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", text);
    end
  endtask

  initial begin
    int buckets[4] = '{0, 12, 51, 419_429};
    wait (ready);
    $display("%t controller ready", $time);

    // cleared metadata after initialization
    check(u_part.peek(9) == 32'd0 && u_part.peek(19) == 32'd0, "metadata words cleared by the fill");

    // slot writes with byte 0 masked, bucket reads back
    u_part.poke(40 * 12 + 9, 32'h0000_00A5);
    foreach (buckets[i]) for (int s = 0; s < 4; s++) issue(SD_WRITE_SLOT, buckets[i], s, slot_image(buckets[i], s));
    wait (dones == 16);
    check(1, "16 write-done reports");
    foreach (buckets[i]) issue(SD_READ_BUCKET, buckets[i], 0, '0);
    wait (words.size() == 40);
    foreach (buckets[i]) begin
      for (int w = 0; w < 40; w++) begin
        logic [31:0] got, want, stored;
        got = words[10 * i + w / 4][127 - 32 * (w % 4) -: 32];
        want = slot_image(buckets[i], w / 10)[319 - 32 * (w % 10) -: 32];
        stored = u_part.peek(40 * buckets[i] + w);
        if (w % 10 == 9) want[7:0] = stored[7:0];
        check(got == want && stored == want,
              $sformatf("bucket %0d word %0d read %h stored %h written %h", buckets[i], w, got, stored, want));
      end
    end
    check(u_part.peek(40 * 12 + 9) == {slot_image(12, 0)[31:8], 8'hA5}, "byte lane 0 kept by DQM");

    // flag write and refresh over 200 us
    issue(SD_WRITE_FLAGS, 51, 0, 320'h01);
    #(200_000_000);
    check((u_part.peek(40 * 51 + 9) & 32'hFF) == 32'h01, "flag write changes byte lane 0 only");
    check(u_part.refreshes > 20, $sformatf("%0d refreshes in the run", u_part.refreshes));
    check(u_part.violations == 0, $sformatf("%0d timing violations", u_part.violations));

    // clk_sdram reset in a read burst, with the part left running
    begin
      int reads_before;
      reads_before = u_part.reads;
      for (int i = 0; i < 4; i++) issue(SD_READ_BUCKET, buckets[i], 0, '0);
      wait (u_part.reads != reads_before);
      repeat (2) @(posedge sdram_clk);
      @(negedge sdram_clk) sdram_rst = 1'b1;
      u_part.contents_lost();
      repeat (4) @(negedge sdram_clk);
      sdram_rst = 1'b0;
      wait (!ready);
      wait (ready);
      words.delete();
      issue(SD_READ_BUCKET, 0, 0, '0);
      wait (words.size() == 10);
      check(words[0] == '0 && words[9] == '0, "bucket 0 cleared again after the reset");
      check(lost, "lost set after the reset");
      check(u_part.violations == 0, $sformatf("%0d timing violations across the reset", u_part.violations));
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
