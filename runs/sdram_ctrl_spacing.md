# sdram_ctrl: burst spacing and timer loads

Tools: Verilator 5.046 for the testbenches, Yosys 0.69 and nextpnr-ecp5
0.11.1 for the out-of-context runs, with the commands, clock file and
stand-in pads of runs/lookup_chan_ooc.md, section 1. Each nextpnr ran on one
thread, and none used --timing-allow-fail.

## 1. Cause

Every scheduler timer keeps a registered zero flag computed from its next
value, so a timer loaded with n in the cycle of a command released the next
command n + 1 cycles later. Each timer was loaded with its full count, so
every spacing was one cycle longer than the counts of the sdram_ctrl
chapter (sections 3 and 4). The table below gives the spacings that follow
from the loads, in clk_sdram cycles. The burst spacing was also measured
(section 3).

| Spacing                                        | Stated | Before |
|------------------------------------------------|--------|--------|
| burst to burst                                 | 8      | 9      |
| ACTIVE to READ or WRITE (tRCD)                 | 3      | 4      |
| ACTIVE to ACTIVE, other bank (tRRD)            | 2      | 3      |
| READ to WRITE                                  | 12     | 13     |
| READ with auto precharge to ACTIVE, same bank  | 11     | 12     |
| WRITE with auto precharge to ACTIVE, same bank | 12     | 13     |
| REFRESH to ACTIVE or REFRESH (tRFC)            | 9      | 10     |

A bucket read (five bursts) held the data bus for 45 cycles instead of 40.

## 2. Fix

Each timer is loaded with its count less one, and the closing wait, which
is loaded one cycle late, with its count less two. The swap of the next job
into the current slot was timed by the old burst gap. It now comes one cycle
earlier after a read job, in time for a burst 8 cycles after the last one.
After a write job it stays where it was, because the last data word of the
job's last burst is selected from the slot in the eighth cycle after the
burst, so the first burst after a write job follows 9 cycles after it.

The unit testbench counted DQ contention from oe_q, one register before the
pad's output enable. With the 12-cycle turnaround oe_q overlapped the
model's last read word, and the two random cases counted 101 and 147 half
cycles, while the pad itself was enabled 2.7 ns after the model released DQ
(96 ns against 93.3 ns after the READ at the pins). The check now reads the
pad's output enable. Loaded with an 11-cycle turnaround as a test, it
counted 101 and 146 half cycles and failed both random cases.

## 3. Results

Burst spacings were taken from the testbench's command trace (+trace) in
the unit test, and from a display of every READ added to a copy of
sim/models/sdr_sdram.sv for the top-level runs (not committed).

| Figure | Before | After |
|---|---|---|
| bucket_read_rate, spacing of bursts inside a job (count) | 9 (255), 26 (1) | 8 (256) |
| bucket_read_rate, next bucket in the same bank | 16 | 14 |
| bucket_read_rate, 64 buckets back to back | 24,842 ns, 2.58 M/s, 82% | 22,087 ns, 2.90 M/s, 93% |
| a1_overload_refill, busiest 20 us, channel A and B | 267 and 264 bursts, 2.67 and 2.64 M/s | 301 and 297 bursts, 3.01 and 2.97 M/s |
| dr05_overload_flow, busiest 20 us, channel A and B | 264 and 265 bursts, 2.64 and 2.65 M/s | 300 and 299 bursts, 3.00 and 2.99 M/s |
| sdram_clk, seed 1 and 2 (166 MHz target) | 186.22 and 185.05 MHz (sd20) | 187.20 and 189.86 MHz |
| LUT4, flip-flops | 935, 2,192 (sd20) | 924, 2,192 |

The spacings of consecutive READ commands in the overload scenarios are
given below, in cycles with their counts. The top-level SDRAM models
reported no violation.

| Scenario, channel | Before | After |
|---|---|---|
| a1_overload_refill, A | 9 (641), 16 (26) | 8 (672), 9 (1), 14 (23), 16 (1) |
| a1_overload_refill, B | 9 (622), 16 (28) | 8 (639), 14 (27) |
| dr05_overload_flow, A | 9 (821), 16 (35) | 8 (851), 13 (1), 14 (30) |
| dr05_overload_flow, B | 9 (846), 16 (50) | 8 (866), 13 (2), 14 (45), 16 (1) |

Spacings above 16 cycles (idle time) are left out. The unit
model reported no violation in any case (tests/unit/sdram_ctrl/run.sh, 13
passed).

The faster reads moved one bucket read of dr26_sdram_reset_update to end a
clk_core cycle before the clk_sdram reset was seen. The lookup then waited
2.9 us for the line valid sweep and left as HIT while the table was lost,
where the checker wants HOST:

```
FAIL line 755 (277316832 ps cpl): lookup 1063/10.39.0.1: RTL HIT value ffffc633a341 nexthop 0, model PREFIX value 0 nexthop 0
```

lookup_chan now completes every lookup that leaves, or waits in its output
register, while sd_lost is high as HOST, and the full short run passes
(40 passed, 0 failed).

## 4. Not checked

Write data setup and hold at the part are still not checked by the unit
model. The whole design was not placed and routed with this source, and
only seeds 1 and 2 were run out of context.
