# Port units: lint, synthesis, unit tests and out-of-context timing

Units: rgmii_mac (one port) and egress_queues. Tools: Verilator 5.046,
Yosys 0.69 (read_slang, synth_ecp5 -nowidelut), nextpnr-ecp5 0.11.1.
Targets a third above the unit clocks: clk_core at 120 MHz, rgmii_rxc and
clk_tx125 at 166 MHz. Build outputs went to build/ports/ and are not kept.

## Commands

Lint, one unit at a time (there is no vnet_top yet for the flow's lint):

    verilator --lint-only -Wall -Wno-DECLFILENAME --top-module rgmii_mac \
      rtl/common/h3_pkg.sv rtl/common/vnet_pkg.sv rtl/rgmii_mac/rgmii_crc_pkg.sv \
      rtl/common/{cdc_fifo,sync_bit,reset_sync}.sv rtl/rgmii_mac/rgmii_*.sv \
      sim/ecp5/{IDDRX1F,ODDRX1F}.sv
    verilator --lint-only -Wall -Wno-DECLFILENAME --top-module egress_queues \
      rtl/common/h3_pkg.sv rtl/common/vnet_pkg.sv rtl/common/sdp_ram.sv rtl/egress_queues/*.sv

Synthesis (the same file lists, cells_bb.v first):

    yosys -p "read_slang cells_bb.v <files> --top <unit> --empty-blackboxes -DSYNTHESIS;
              synth_ecp5 -nowidelut -top <unit> -json <unit>.json; stat"

Placement and routing, one core each, with a pre-pack script that holds
`ctx.addClock("clk_core", 120)`, `ctx.addClock("rgmii_rxc", 166)` and
`ctx.addClock("clk_tx125", 166)` for rgmii_mac, and `ctx.addClock("clk", 120)`
for egress_queues:

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
      --json <unit>.json --pre-pack <clocks>.py --placer static --seed N \
      --report <unit>_report.json --log <unit>_nextpnr.log

nextpnr packs IDDRX1F and ODDRX1F only beside a top-level pad, and an
out-of-context run has none, so rgmii_mac is synthesized for timing with
tests/unit/rgmii_mac/ooc_ddr_stub.sv in place of the two cells. The stubs are
plain registers on the same clocks, so the fabric paths into and out of the
DDR cells are timed, but the pad-to-IOLOGIC paths are not (they are covered
by the budget in doc/units/rgmii_mac.rst, section 9, with assumed figures).

## Results

Lint: no warning in rgmii_mac, egress_queues or their submodules. Verilator
reports UNUSEDPARAM for shared package constants that these units do not use
(vnet_pkg.sv), which is outside these units. The RTL of run E7 gives no
warning at all with the egress_queues command above, also without
`-Wno-DECLFILENAME`.

Synthesis, final RTL:

| Unit           | LUT4  | CCU2C | TRELLIS_FF | DP16KD | Other                          |
|----------------|-------|-------|------------|--------|--------------------------------|
| rgmii_mac (x1) | 1,288 | 60    | 1,142      | 3      | 5 IDDRX1F, 6 ODDRX1F, 1 DPR16X4 |
| egress_queues  | 2,291 | 126   | 2,587      | 12     |                                |

Four MACs take 5,152 LUT4 and 12 DP16KD against the 8,000 and 12 of the
requirements' table, and egress_queues 2,291 and 12 against 4,000 and 12.
The egress_queues figures are those of run E7 below (the first RTL gave
2,423 LUT4).

Unit tests (`bash tests/unit/<unit>/run.sh`, Verilator --binary --timing):

    rgmii_mac:      28 passed, 0 failed
    egress_queues:  31 passed, 0 failed (23 with the first RTL)

Each run.sh also runs its testbench with `+break_check`, which corrupts one
expected frame, and counts a pass only when the testbench then reports the
failure. Four of the checks were also seen to fail on hand-planted design
faults in a scratch copy: a token offered before its frame was written
(three token checks failed) and a merge that ignored link_up (four link-down
checks failed).

For the RTL of run E7, `bash tests/unit/egress_queues/plant.sh` builds the
testbench on copies with one planted fault each and passes a fault only
when its named check fails. It takes about 25 minutes on the shared
machine, so run.sh does not call it. All seven were caught:

    PASS frame_report_lost caught by 'punt sent: one report per PUNT header'
    PASS report_on_offer caught by 'punt sent: one report per PUNT header'
    PASS idle_without_edge caught by 'punt idle: low from the cycle after link-up'
    PASS idle_waits_for_new caught by 'punt idle: high once the old messages are done'
    PASS answer_length_open caught by 'bad direct length, answer length'
    PASS token_before_write caught by 'tokens: offered only after'
    PASS slot_ignores_buffer caught by 'ordering: each port gives'
    7 passed, 0 failed

## Timing runs

egress_queues, clk at 120 MHz:

| Run | Change before the run                                   | Seed | Fmax (MHz) | Result |
|-----|---------------------------------------------------------|------|------------|--------|
| E1  | First RTL                                               | 1    | 89.70      | fail   |
| E2  | RAM write and read addresses registered                 | 1    | 117.94     | fail   |
| E3  | Count neighbours computed ahead of the read choice      | 1    | 100.63     | fail   |
| E4  | Queue room taken from the previous cycle's count        | 1    | 125.06     | pass   |
| E4  | Same netlist                                            | 2    | 117.63     | fail   |
| E5  | Two enable terms moved out of the clocked block         | 1    | 121.05     | pass   |
| E6  | Punt-sent reports, punt_idle, answer length, read slots | 1    | 120.38     | pass   |
| E6  | Same netlist                                            | 2    | 127.40     | pass   |
| E7  | Words counted in the cycle of their RAM write           | 1    | 128.44     | pass   |
| E7  | Same netlist                                            | 2    | 127.44     | pass   |

E1 failed on the read choice: port eligibility, round robin, address mux,
bank decode and the read enable of 12 blocks in one cycle.

    Info: 2.56 ns logic, 8.59 ns routing
    ERROR: Max frequency for clock 'clk': 89.70 MHz (FAIL at 120.00 MHz)

Registering the addresses and enables in front of the RAM moved the limit
to the count update after the read choice (E2), then, with another
placement, to the write arbitration through the room check into the count
(E3, 7.74 ns of its 9.94 ns in routing). E4 judges room from a registered
compare of the previous cycle's count and passes on seed 1. Seed 2 misses
by 0.2 ns, again mostly routing around the 12 blocks, and no further attempt
was made. Both seeds clear the real 90 MHz clock with 30% or more to spare.
The RTL of E5 differs from E4 only by moving two per-port enable
terms out of the clocked block, which removed two Yosys warnings. It was
run on seed 1 only.

E6 is the RTL that follows DR-22, DR-23 and DR-27 (sections 4.2 and 5.2 of
the unit chapter). The round-robin read choice of E4, which limited seed 2
there, was replaced by a fixed read slot per port, so the read enable is a
single mux of registered flags and no read in flight needs counting. Seed 2
then passed with 7.85 ns, of which 4.80 ns is logic, led by the 4.10 ns
clock-to-output of a DP16KD into the read-word bank mux. Seed 1 passed by
only 0.03 ns, on the write arbitration (tunnel target, room, grant) into the
queue count, which Yosys had built as one carry chain for the increment and
the decrement, with 6.29 ns of 8.31 ns in routing:

    Info: 2.02 ns logic, 6.29 ns routing
    Info: Max frequency for clock 'clk': 120.38 MHz (PASS at 120.00 MHz)

E7 adds a word to its queue's count one cycle after its grant (in the cycle
of its RAM write), and takes that word into the room check instead, so the
queue still fills to 383 or 384 words and the grant no longer reaches the
count adder. Both seeds then pass with about 6% to spare:

    Info: Max frequency for clock 'clk': 128.44 MHz (PASS at 120.00 MHz)
    Info: Max frequency for clock 'clk': 127.44 MHz (PASS at 120.00 MHz)

The worst E7 path on seed 1 runs from the punt-class input slice through
the header decode and the completion of a message into the idle level
(punt_idle), 7.79 ns with 5.77 ns of routing. On seed 2 it is the block RAM
output into the output buffer, 7.85 ns. Both seeds were placed and routed
side by side from one netlist with the commands above (`--placer static`,
seeds 1 and 2, one core each).

rgmii_mac, clk_core at 120 MHz, rgmii_rxc and clk_tx125 at 166 MHz:

| Run | Change before the run                                       | Seed | rgmii_rxc | clk_tx125 | clk_core |
|-----|-------------------------------------------------------------|------|-----------|-----------|----------|
| M1  | First RTL with IDDRX1F and ODDRX1F                           | 1    | packing failed | -    | -        |
| M2  | DDR stubs for the run                                        | 1    | 103.23    | 104.95    | 104.12   |
| M3  | Register slices after both FIFOs, count flags, status commit | 1    | 139.61    | 174.67    | 137.80   |
| M4  | Status FIFO room registered                                  | 1    | 161.97    | 162.44    | 148.52   |
| M4  | Same netlist                                                 | 2    | 154.80    | 176.06    | 133.37   |

M1 stopped in packing:

    ERROR: ODDRX1F 'u_tx.u_oddr_txc' Q output must be connected only to a top level output

M2 showed three causes. The transmitter and the clk_core reader decided on
words straight from the block RAM output (4.26 ns clock to output), the
receive push decision ran through 11-bit count compares and the status
FIFO's pointer decode, and the status FIFO added the push into its pointer
adder. M3 put a two-entry register slice after each data FIFO, kept the
count compares in registered flags and let the status FIFO commit at every
word, which takes the push off its adder. M4 takes the status FIFO's room
from a register that the receiver's own push clears.

M4 seed 1 meets clk_core and misses 166 MHz on the two line clocks by 0.1
ns. Seed 2 meets clk_core and clk_tx125 and misses on rgmii_rxc by 0.4 ns.
The worst line clock figure, 154.80 MHz, is still 24% over 125 MHz. No
further attempt was made, so the 166 MHz target is not met on either seed.

    ERROR: Max frequency for clock 'clk_tx125': 162.44 MHz (FAIL at 166.00 MHz)
    ERROR: Max frequency for clock 'rgmii_rxc': 161.97 MHz (FAIL at 166.00 MHz)
    Info: Max frequency for clock  'clk_core': 148.52 MHz (PASS at 120.00 MHz)

The largest cross-domain register-to-register delays reported are listed
below, all within the 8.00 ns bound of the crossings.

| Crossing               | M4 seed 1 (ns) | M4 seed 2 (ns) |
|------------------------|----------------|----------------|
| clk_core to rgmii_rxc  | 1.48           | 1.26           |
| rgmii_rxc to clk_core  | 1.20           | 1.55           |
| clk_core to clk_tx125  | 1.24           | 1.09           |
| clk_tx125 to clk_core  | 1.23           | 1.13           |

## Receive read path, runs M5 and M5-base

Cause. With the PHY models at 125 MHz, dr29_hold_exact failed with
`530270400 RX_OVERFLOW tb_top.u_dut.g_mac[3].u_mac`, and a frame of
ingress 4 never completed its lookup (runs/top_tb_resets.md). The receive
FIFO crossed 32-bit words and its clk_core reader gathered four of them
into a frame-bus word, so a port gave one 128-bit word every four cycles.
tunnel_in takes one port's frame at a time, so the four ports shared 2.88
Gb/s against 4 Gb/s at line rate.

Fix. rgmii_rx gathers 16 bytes in rgmii_rxc and writes whole fword_t words
into a 512 x 134 cdc_fifo (four DP16KD), and rgmii_rx_read passes them to
rx_word at one a cycle, taking the next verdict while the current frame is
read. Four ports at line rate then need at most 52.7% of tunnel_in's input
cycles (doc/units/rgmii_mac.rst, section 6.2).

Both netlists were synthesized and placed with `bash
tests/unit/rgmii_mac/ooc.sh` (seeds 1 and 2 side by side, one core each,
clk_core at 120 MHz, rgmii_rxc and clk_tx125 at 166 MHz, DDR stubs as
above). M5 is commit 42e1231. M5-base is the RTL of 1ca097a, taken with
`git archive` into a scratch folder and run with the same script, so the two
compare directly. M4 above was run on older RTL and another read command,
and its misses are not repeated by M5-base. Lines from the M5 reports:

    Info: Max frequency for clock 'clk_tx125': 181.49 MHz (PASS at 166.00 MHz)
    Info: Max frequency for clock 'rgmii_rxc': 176.93 MHz (PASS at 166.00 MHz)
    Info: Max frequency for clock  'clk_core': 153.52 MHz (PASS at 120.00 MHz)
    Info: Max frequency for clock 'clk_tx125': 175.69 MHz (PASS at 166.00 MHz)
    Info: Max frequency for clock 'rgmii_rxc': 177.84 MHz (PASS at 166.00 MHz)
    Info: Max frequency for clock  'clk_core': 161.76 MHz (PASS at 120.00 MHz)

The worst rgmii_rxc path of seed 1 runs from the read pointer synchronizer
through the full flag and the push into the data input of the receive
FIFO's block RAM, 5.65 ns with 4.00 ns of routing. On seed 2 it ends at the
status FIFO's write data, 5.62 ns. The clk_core limit on both seeds is the
transmit narrowing into the transmit FIFO, which the change did not touch.
The results of one MAC are given below.

| Figure              | M5-base seed 1 | M5-base seed 2 | M5 seed 1 | M5 seed 2 |
|---------------------|---------------:|---------------:|----------:|----------:|
| LUT4 (synthesis)    | 1,303          | same netlist   | 1,208     | same netlist |
| CCU2C               | 74             |                | 74        |           |
| TRELLIS_FF          | 1,226          |                | 1,390     |           |
| DP16KD              | 3              |                | 5         |           |
| TRELLIS_DPR16X4     | 1              |                | 2         |           |
| rgmii_rxc (MHz)     | 190.80         | 178.51         | 176.93    | 177.84    |
| clk_tx125 (MHz)     | 180.67         | 183.99         | 181.49    | 175.69    |
| clk_core (MHz)      | 157.53         | 151.08         | 153.52    | 161.76    |

The wider FIFO removes the gathering logic from clk_core (95 fewer LUT4)
and adds 164 flip-flops in the 134-bit slice and output register. Four
MACs take 4,832 LUT4 and 20 DP16KD against the 8,000 and 12 of the
requirements' table. Every clock meets its target with 5.8% or more to
spare on both seeds. Seeds 3 and 4 of the same netlist, run afterwards with
`SEEDS="3 4"`, also meet every clock: rgmii_rxc 169.78 and 187.58 MHz,
clk_tx125 181.79 and 179.34, clk_core 147.19 and 166.75. Seed 3 leaves
rgmii_rxc only 2.3% above its target. The largest cross-domain delays reported by M5 are
given below, all within the 8.00 ns bound.

| Crossing               | M5 seed 1 (ns) | M5 seed 2 (ns) |
|------------------------|----------------|----------------|
| clk_core to rgmii_rxc  | 1.15           | 1.25           |
| rgmii_rxc to clk_core  | 1.17           | 1.24           |
| clk_core to clk_tx125  | 1.74           | 1.29           |
| clk_tx125 to clk_core  | 1.23           | 1.45           |

Unit tests (`bash tests/unit/rgmii_mac/run.sh`, with the testbenches of
the later commits): 51 passed, 0 failed. tb_rgmii_mac_ports gave 10 (four
ports at line rate, back-pressure, rgmii_rxc reset while read), and in its
line-rate phase the reader was busy in 18,098 of 48,960 cycles (37.0%),
tail included. tb_rgmii_mac_tunnel_in gave 9, with four MACs feeding
tunnel_in itself at line rate and every lookup answered with DROP:

    tunnel_in 117 bytes: 5120 words taken in 17858 cycles, input busy in 7520 (13 a frame allowed)
    tunnel_in 261 bytes: 5440 words taken in 18298 cycles, input busy in 6720 (22 a frame allowed)
    tunnel_in 1,596 bytes: 6400 words taken in 21061 cycles, input busy in 6672 (105 a frame allowed)

That is 11.75, 21.00 and 104.25 busy input cycles a frame against the 13,
22 and 105 of doc/units/rgmii_mac.rst, section 6.2. `bash
tests/unit/tunnel_in/run.sh`: 6 passed, 0 failed (lint, build, three seeds,
corrupted byte caught). `bash tests/unit/rgmii_mac/plant.sh` on commit
ad97300 and its successor caught all eight planted faults:

    PASS narrow_read caught by 'four ports: no RX_OVERFLOW at line rate'
    PASS ready_ignored caught by 'back-pressure: line rate on four ports with a third of cycles refused, no loss'
    PASS ready_not_wired caught by 'back-pressure: a refused word stays on rx_word'
    PASS stale_verdict caught by 'rxc reset: every good frame started after the reset'
    PASS no_error_mark caught by 'rxc reset: the frame being read ends with an error mark'
    PASS abort_uncounted caught by 'rxc reset: one RX_ABORT'
    PASS narrow_into_tunnel_in caught by 'tunnel_in 1,596 bytes: no RX_OVERFLOW at line rate'
    PASS narrow_tunnel_in_cost caught by 'tunnel_in 117 bytes: input costs at most words + 5'
    8 passed, 0 failed

With the output slice in place, the narrow read no longer overflows in the
117-byte phase of tb_rgmii_mac_tunnel_in (160 frames a port are too few to
fill the status FIFO), so the overflow check is named for the 1,596-byte
phase, and the 117-byte phase catches it through its input cost (15,785
busy cycles against 8,320 allowed).

tb_rgmii_mac_ports was also built on the RTL of 1ca097a, with the verdict
probe tied high because that RTL has no rgmii_rx_read. The reader was busy
in 49,461 of 50,553 cycles, and the two four-port checks, the back-pressure
loss check and "the other ports lose nothing" failed (6 passed, 4 failed).

The whole design was synthesized with `bash flow/synth.sh` on commit
681fd02, again on ad97300 (with the output slice of the next section) and,
for the figures before the change, on a `git archive` of 1ca097a. Its
totals are given below. The four MACs' instances hold 20 DP16KD, 8 DPR16X4
and 5,884 LUT4 of the 681fd02 netlist, counted by instance name.

| Whole design     | 1ca097a | 681fd02 | ad97300 | Change to ad97300 |
|------------------|--------:|--------:|--------:|------------------:|
| LUT4             | 50,769  | 50,459  | 50,968  | +199              |
| CCU2C            | 3,151   | 3,151   | 3,151   | 0                 |
| TRELLIS_FF       | 44,971  | 45,627  | 46,707  | +1,736            |
| TRELLIS_DPR16X4  | 1,160   | 1,164   | 1,164   | +4                |
| DP16KD (of 208)  | 166     | 174     | 174     | +8                |

`TOP_TB_JOBS=3 bash tests/top/run.sh short` on commit 42e1231 took 18
minutes and ended with 35 passed, 0 failed and 4 listed misses (a3_lost_punt,
dr27_link_loss_punt, murphi_mc_link_up_direct_waiting and
murphi_mc_punt_sent_before_query, each with its listed cause).
dr29_hold_exact passed with 283 checks and no failure, so its line left
tests/top/known_misses.txt. The same command on commit ad97300, with the
output slice of the next section, took 20 minutes and gave the same result:
35 passed, 0 failed, the same 4 listed misses, dr29_hold_exact 283 passed.

## Receive ports placed with tunnel_in, runs J-base, J5 and M6

Cause. tunnel_in decodes rx_ready from the word on offer, because a last
word waits for the finalize sequence. In M5 that signal ran on through
rgmii_rx_read's take into the FIFO read slice and the 134-bit output
register, which the run of rgmii_mac alone cannot time. `bash
tests/unit/rgmii_mac/ooc.sh join` places the four MACs with tunnel_in
(tests/unit/rgmii_mac/ooc_rx_join.sv, transmit tied off), clk_core at 120
MHz and each receive clock (rxc0 to rxc3) at 166 MHz. J-base is the RTL of
1ca097a, J5 that of 56076e3. In J5 seed 1 the path runs from tunnel_in's
finalize flags through rx_ready into a MAC's read and back to the output
register enables:

    Info: 1.65 ns logic, 7.13 ns routing
    ERROR: Max frequency for clock  'clk_core': 113.87 MHz (FAIL at 120.00 MHz)

Fix. rx_word now leaves through a two-entry rgmii_slice, so rx_ready ends
at that slice's enables next to the port (commit ad97300, run M6). The
clk_core limit of both seeds then lies inside tunnel_in, from dec_write
through its write-port flags:

    Info: 1.48 ns logic, 6.39 ns routing
    Info: Max frequency for clock  'clk_core': 127.18 MHz (PASS at 120.00 MHz)

The joint runs are given below, in MHz. J-base missed as well, so the path
was there before the wider FIFO.

| Run    | Seed | clk_core | Worst receive clock | clk_tx125 | LUT4   | FF    | DP16KD |
|--------|------|---------:|--------------------:|----------:|-------:|------:|-------:|
| J-base | 1    | 112.63   | 174.28 (rxc1)       | 140.55    | 10,178 | 7,716 | 20     |
| J-base | 2    | 114.85   | 166.72 (rxc0)       | 192.86    |        |       |        |
| J5     | 1    | 113.87   | 152.04 (rxc3)       | 175.56    | 9,798  | 8,372 | 28     |
| J5     | 2    | 105.24   | 144.34 (rxc1)       | 171.23    |        |       |        |
| M6     | 1    | 127.18   | 160.77 (rxc3)       | 191.98    | 10,357 | 9,452 | 28     |
| M6     | 2    | 126.60   | 154.23 (rxc2)       | 184.13    |        |       |        |

With the four MACs and tunnel_in in one region, one or two receive clocks
of each seed miss 166 MHz on the push into the receive FIFO (rptr_at_wr,
full, push, the ``last`` bit at the block RAM input, 6.48 ns with 4.83 ns
of routing on seed 2), while J-base met them. The worst, 154.23 MHz, is
23% above 125 MHz. A variant of rgmii_rx whose written word does not
depend on the FIFO's room was tried against this. It passed the unit tests,
but rgmii_mac alone then missed rgmii_rxc on seed 1 (165.02 MHz, on the
push into the write pointer enables), so it was not kept and not run
jointly.

rgmii_mac alone at ad97300 (M6, `bash tests/unit/rgmii_mac/ooc.sh`) meets
every clock on both seeds: rgmii_rxc 173.64 and 178.64 MHz, clk_tx125
183.72 and 180.38, clk_core 142.88 and 149.54. Seeds 3 and 4 (`SEEDS="3
4"`) meet them as well, with rgmii_rxc at 167.67 and 170.36 MHz, only 1.0%
and 2.6% above the target, on the same push into the receive FIFO. Its largest routed
cross-domain delay is 1.51 ns, and 1.73 ns in the joint run, within the
8.00 ns bound. The slice costs 1,344
against 1,208 LUT4 and 1,660 against 1,390 flip-flops for one MAC.

## Not checked

- Hold time is not reported by these runs.
- The joint runs place tunnel_in and the four MACs in one region of an
  empty device, not at the MACs' I/O banks, and their receive-clock misses
  were not worked further.
- M5 was run on seeds 1 to 4, M5-base on seeds 1 and 2 only. tunnel_in, whose RTL is unchanged, was
  not placed again, and the whole design of 681fd02 and ad97300 was
  synthesized but not placed or packed.
- The pad-to-IOLOGIC timing of RGMII is not timed here (stubs, see above).
- One MAC is timed alone, not four beside banks 0 and 1.
- No seed beyond 2 was run for either unit.
- egress_queues was timed alone. The core's join of tunnel_in's streams in
  front of inbound_word and the miss_tracker's use of the punt-sent reports
  and punt_idle were not timed or simulated with this unit.
