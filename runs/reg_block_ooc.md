# reg_block area runs

## 1. Cause and fix

The whole design did not route (runs/integration.md, section 5), and at
commit 1ca097a it packs into 79.5% of the logic cells. reg_block stood a
third over its estimate of 3,000 LUTs with the core's parameters. Most of the excess was
in the event counters. Each of the 149 counters had an 8-bit binary
pre-counter, which cost four CCU2C and a clear from the sweep compare, and
the sweep read the visited pre-counter through a 149-way binary
multiplexer. That multiplexer was also the critical path of the netlist
before the change on seed 1 (`u_counters.sweep` to `u_counters.snapshot`). The second item was the two fill_line image
registers of 1,280 flip-flops each, which drove a 1,280-bit port into each
lookup_chan, where a one-hot row select of 939 LUT4 picked one row of 160
bits a cycle (units/lookup_chan.rst, section 8).

Three changes were made, none of which narrows a function:

* Every pre-counter is an 8-bit XNOR LFSR, cleared through the flip-flops'
  synchronous reset at its visit. The visited state and the event of the
  visit cycle are gathered by AND-OR on a one-hot ring and turned into a
  count by a 512 x 8 table in one more DP16KD (units/reg_block.rst,
  section 6).
* Each channel's image is kept in distributed RAM of 8 rows of 160 bits,
  and lookup_chan reads one row a cycle through `upd_row` and
  `upd_row_data` (units/reg_block.rst, section 3.7). A fill_line reply now
  takes 12 front engine cycles in lookup_chan instead of 11.
* The prefix write port is driven by the staging registers themselves,
  and a staging write waits while a prefix write is pending (section 5).

The register-visible behaviour is unchanged. Every counter still counts
every event, and a counter read returns one cycle later than before (at
most EVENT_COUNT + 3 cycles after the request).

## 2. Commands

The tools were Yosys 0.69 with read_slang and nextpnr-ecp5 0.11.1, for the
LFE5U-85F in CABGA756 at speed grade 8. Each unit was synthesized alone at
commit 1ca097a (before) and e0299d4 (after), as below.

```
yosys -p "read_slang <cells_bb.v> <every file of scripts/rtl_files.py> \
  --top reg_block --empty-blackboxes -DSYNTHESIS \
  -G EVENT_COUNT=149 -G PREFIX_ADDR_W=12 -G PREFIX_DATA_W=288; \
  synth_ecp5 -nowidelut -top reg_block -json reg_block.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
  --placer static --seed N --json reg_block.json --pre-pack clock.py \
  --report report_N.json
```

clock.py holds `ctx.addClock("clk", 120)`, a third above clk_core. The "core"
rows use the parameters that vnet_core passes, and the "default" rows leave
them out. The default rows after the change are from `bash flow/ooc.sh
reg_block` itself. Seeds 1 and 2 ran side by side, and no run used
--timing-allow-fail. The unit reg_counters and lookup_chan were synthesized
the same way (reg_counters with `-G COUNT=149`).

## 3. Results

Cell counts of Yosys `stat` and place-and-route results are given below.
"LUT4 total" is the count that nextpnr reports before packing (logic, carry,
RAM and the write-port LUTs of the distributed RAM), and TRELLIS_COMB is
the count after packing.

| Unit, parameters        | Commit  | LUT4  | CCU2C | DPR16X4 | FF    | DP16KD | LUT4 total | TRELLIS_COMB | Seed 1     | Seed 2          |
|-------------------------|---------|-------|-------|---------|-------|--------|------------|--------------|------------|-----------------|
| reg_block, core         | 1ca097a | 4,109 | 691   | 0       | 6,825 | 6      | 5,491      | 6,145        | 128.44 MHz | 116.05 MHz FAIL |
| reg_block, core         | e0299d4 | 4,612 | 95    | 80      | 4,575 | 7      | 5,282      | 5,340        | 133.60 MHz | 136.11 MHz      |
| reg_block, default      | 1ca097a | 3,045 | 346   | 0       | 5,619 | 6      | 3,737      | 4,051        | 128.93 MHz | 135.80 MHz      |
| reg_block, default      | e0299d4 | 3,573 | 90    | 80      | 3,506 | 7      | 4,233      | 4,291        | 137.48 MHz | 134.48 MHz      |
| reg_counters, 149       | 1ca097a | 1,385 | 621   | 0       | 1,318 | 1      |            |              | not run    | not run         |
| reg_counters, 149       | e0299d4 | 1,419 | 25    | 0       | 1,479 | 2      |            |              | not run    | not run         |
| lookup_chan             | 1ca097a | 4,511 | 40    | 43      | 2,507 | 30     | 4,849      | 4,903        | 130.31 MHz | 130.80 MHz      |
| lookup_chan             | e0299d4 | 3,564 | 40    | 43      | 2,511 | 30     | 3,902      | 3,956        | 131.37 MHz | 129.57 MHz      |

With the core parameters reg_block itself gives up 596 CCU2C and 2,250
flip-flops, and nextpnr's LUT4 count falls by 209. The counters alone fall
from 2,627 to 1,469 LUT4 and carry positions. The image RAM adds its 80
DPR16X4 (480 LUT positions with their write ports), and reg_block's logic
LUT4 rise by 503. Most of that rise is the 4-way row cut from the incoming
words, which takes about three LUT4 for each of its 160 bits. The larger gain is in lookup_chan, which loses its row select
(947 LUT4 in each of its two instances). For the design as a whole that
is 2,103 fewer LUT positions before packing (2,699 fewer TRELLIS_COMB
after it), 2,242 fewer flip-flops, and 2,234 fewer wires between reg_block
and the channels. With the default 64
counters reg_block grows by 496 LUT positions, because the counter saving
is smaller there than the cost of the image RAM.

The core netlist before the change failed 120 MHz on seed 2:

    ERROR: Max frequency for clock 'clk': 116.05 MHz (FAIL at 120.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source rx_state_TRELLIS_FF_Q.Q
    Info:      setup  0.00  8.62 Source rx_state_TRELLIS_FF_Q.DI

After the change both seeds meet it with 11% and 13% to spare. The worst
paths are the flash master's shift register load on seed 1 and the hash
range reduction on seed 2:

    Info:   clk-to-q  0.40  0.40 Source u_flash.count_TRELLIS_FF_Q.Q
    Info:      setup  0.29  7.49 Source u_flash.word_TRELLIS_FF_Q_23.LSR
    Info:   clk-to-q  0.40  0.40 Source hash_TRELLIS_FF_Q_3.Q
    Info:      setup  0.00  7.35 Source bucket_TRELLIS_FF_Q_18.DI

lookup_chan meets 120 MHz as before. Its worst path after the change is
the slot RAM output through the tag compare on both seeds (7.61 ns on
seed 1, of which 4.26 ns is the block RAM clock-to-output delay), so the
row port does not limit it.

The whole design was also synthesized with `flow/synth.sh` and packed with
`flow/pack.sh` (nextpnr-ecp5 --pack-only with the LPF) on both commits. The
figures are given below.

| Whole design          | 1ca097a | e0299d4 | Change |
|-----------------------|---------|---------|--------|
| LUT4 (Yosys)          | 50,769  | 49,365  | -1,404 |
| CCU2C                 | 3,151   | 2,555   | -596   |
| TRELLIS_DPR16X4       | 1,160   | 1,240   | +80    |
| LUT4 total (nextpnr)  | 64,031  | 61,915  | -2,116 |
| TRELLIS_COMB          | 66,519  | 63,809  | -2,710 |
| TRELLIS_FF            | 44,907  | 42,665  | -2,242 |
| DP16KD                | 166     | 167     | +1     |

The logic cells fall from 79.5% to 76.3% of the device's 83,640. The design
was not placed or routed with this change.

## 4. Tests

| Run                                                       | Result                                            |
|-----------------------------------------------------------|---------------------------------------------------|
| `bash tests/unit/reg_block/run.sh`                        | 453 passed, 0 failed (lint, tb_reg_block 325, tb_table_numbering 105, tb_reg_counters 8, tb_clocks 14) |
| `bash tests/unit/lookup_chan/run.sh`                      | 21 passed, 0 failed, fill_line acceptance interval at most 12 cycles |
| `TOP_TB_JOBS=2 bash tests/top/run.sh short`               | 34 passed, 0 failed, 5 listed misses, exit 0 (30 minutes) |

tb_reg_counters drives all 149 events of the core against exact totals,
with every event in every cycle, random and bursty traffic, a read in
mid-traffic, a clear, a reset in mid-traffic and an event in the first
cycle after a reset. It was seen to fail on three copies of reg_counters
under build/, each with one fault:

| Fault                                                     | Result            | First failure                                       |
|-----------------------------------------------------------|-------------------|-----------------------------------------------------|
| Event of the visit cycle dropped (`gathered_event = 0`)   | 2 passed, 6 failed | counter 0 read 740 expected 745                     |
| Clearing sweep one counter short (`COUNT - 1`)            | 4 passed, 4 failed | counter 5 read 5057 expected 0 after COUNTER_CLEAR  |
| Pre-counter one bit narrower (7-bit LFSR)                 | 2 passed, 6 failed | counter 0 read 110 expected 745                     |

The channel models of tb_reg_block and tb_table_numbering read every row
of an offered fill_line reply through the row port before they take it,
and compare the image so read with the one sent. The image path was seen
to fail on three more faults, each in a copy under build/:

| Fault                                                     | Testbench      | Result                                               |
|-----------------------------------------------------------|----------------|------------------------------------------------------|
| Rows 1 and 5 cut 8 bytes into their word instead of 4     | tb_reg_block   | "reply 0 bucket image" and every fill_line after it  |
| Image written while the channel's register is full        | tb_reg_block   | 323 passed, 2 failed, "a second image for a busy channel waits and leaves the first intact" |
| lookup_chan asks for row 0 of a slot before row 1         | tb_lookup_chan | 15 passed, 5 failed, first "lookup after fill_line did not hit" |

## 5. Not checked

* The row port between reg_block and lookup_chan is exercised together
  only in the top-level testbench, where the host model answers every
  OVERLOAD with a fill_line image (a1_overload_refill, dr05_overload_flow,
  dr28_absent_fill_line). Each unit testbench models the other side.
* The whole design was synthesized and packed but not placed or routed,
  so whether it now routes is not known.
* The extra DP16KD of the counter table brings the design to 167 of 208
  blocks. reg_block stays within its own 8.
* Hold timing is not reported by these out-of-context runs.

## 6. Counter reads beside the sweep (DR-41)

### 6.1 Cause and fix

A counter read waited for the sweep's next write of its counter. A host
polling the 149 counters in address order sent each REG_READ just after
the sweep had written that counter, so every read held reg_block's receive
stage for a whole sweep, and an UPDATE sent behind the poll reached its
channel 22,198 cycles (247 us) later (doc/design_review.rst, DR-41).

A read now holds the sweep's ring for one cycle and visits its own counter
in that cycle through the sweep's pipeline, so the value is the count at
that cycle and is returned about six cycles after the request. The visit
waits while a clearing sweep runs and while the counter is within the
sweep's RAM window (the two counters visited last, the one held and the
one after it). The pre-counters are sized for the longer gap between
visits, which leaves them at 7 bits with 64 counters and 8 bits with 149
(units/reg_block.rst, section 6).

### 6.2 Runs

Both runs are of the RTL of commit ba24e14 (the out-of-context netlists
were built from the working tree just before it, which differs only in a
comment of reg_counters.sv). The default rows come from `bash flow/ooc.sh
reg_block`, seeds 1 and 2 side by side at 120 MHz. The core rows use the
synthesis and nextpnr commands of section 2 with `-G EVENT_COUNT=149 -G
PREFIX_ADDR_W=12 -G PREFIX_DATA_W=288`, also seeds 1 and 2 side by side.
No run used --timing-allow-fail, and both seeds report no hold violation.
The "before" rows are those of commit e0299d4 in section 3, since reg_block's
RTL did not change between that commit and this one.

| reg_block, parameters | Commit  | LUT4  | CCU2C | FF    | DP16KD | LUT4 total | TRELLIS_COMB | Seed 1     | Seed 2     |
|-----------------------|---------|-------|-------|-------|--------|------------|--------------|------------|------------|
| core                  | e0299d4 | 4,612 | 95    | 4,575 | 7      | 5,282      | 5,340        | 133.60 MHz | 136.11 MHz |
| core                  | ba24e14 | 4,839 | 109   | 4,630 | 7      | 5,537      | 5,613        | 131.53 MHz | 127.31 MHz |
| default               | e0299d4 | 3,573 | 90    | 3,506 | 7      | 4,233      | 4,291        | 137.48 MHz | 134.48 MHz |
| default               | ba24e14 | 3,690 | 99    | 3,548 | 7      | 4,368      | 4,438        | 133.82 MHz | 135.63 MHz |

With the core's 149 counters the read's counter choice is now the worst
path on both seeds. It runs from the pause flag or the one-hot halves of
the read's index, through the choice of each counter, to the gather tree
and the state snapshot:

    seed 1  Source u_counters.target_low_TRELLIS_FF_Q_8.Q   Sink u_counters.snapshot_TRELLIS_FF_Q_4.DI  7.60 ns
    seed 2  Source u_counters.pause_TRELLIS_FF_Q.Q          Sink u_counters.snapshot_TRELLIS_FF_Q_3.DI  7.86 ns

With the default 64 counters the worst paths are still the flash master
(seed 1, 7.47 ns) and the hash range reduction (seed 2, 7.37 ns).

### 6.3 Tests

| Run                                                       | Result                                            |
|-----------------------------------------------------------|---------------------------------------------------|
| `bash tests/unit/reg_block/run.sh`                        | 462 passed, 0 failed (tb_reg_counters 13, tb_reg_poll 4) |
| `TOP_TB_JOBS=2 bash tests/top/run.sh short`               | 39 passed, 0 failed, no listed miss, exit 0 (30 minutes) |

In tb_reg_poll the poll of 149 counters takes 1,501 cycles, and the UPDATE
behind it is offered to its channel 3 cycles after it is sent. The same
testbench on the RTL before the fix gave 22,344 cycles for the poll and
failed the 4,500-cycle check with 22,198 cycles. tb_reg_counters now also
reads every counter and 300 random ones with every event firing, each
value checked against the totals before and after its read, and reads a
counter at once after a clear. Over the whole run it checks that two
visits of a counter are at most G cycles apart (199 at 149 counters), and
the worst gap seen was 171 cycles. It was seen to fail on four copies of
reg_counters under build/, each with one fault:

| Fault                                                     | First failure                                                  |
|-----------------------------------------------------------|----------------------------------------------------------------|
| Visit made next to the sweep (`near` forced low)          | read 31 of counter 31: 5107 outside 5269 to 5280               |
| Visit made during a clearing sweep                        | counter 107 read 444 expected 447 after COUNTER_CLEAR          |
| RAM read at the sweep's index during the visit            | counter 1 read 4481 expected 4389                              |
| Gap bound without the pauses (`GAP = COUNT`)              | visits at most 149 cycles apart, worst 171, 12544 over         |

### 6.4 Not checked

* The margin at 120 MHz with 149 counters fell from 11% and 13% to 9.6%
  and 6.1%, and the new path is the worst of the unit. Registering the
  choice of each counter would take it off that path at the cost of 149
  flip-flops, which was not tried.
* The gap between visits is checked by the unit testbench only, at its
  highest read rate, each read sent as soon as the one before is answered.
* The whole design was not synthesized, placed or routed with this change.
