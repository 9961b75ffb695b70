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
(vnet_pkg.sv), which is outside these units.

Synthesis, final RTL:

| Unit           | LUT4  | CCU2C | TRELLIS_FF | DP16KD | Other                          |
|----------------|-------|-------|------------|--------|--------------------------------|
| rgmii_mac (x1) | 1,288 | 60    | 1,142      | 3      | 5 IDDRX1F, 6 ODDRX1F, 1 DPR16X4 |
| egress_queues  | 2,423 | 110   | 2,527      | 12     |                                |

Four MACs take 5,152 LUT4 and 12 DP16KD against the 8,000 and 12 of the
requirements' table, and egress_queues 2,423 and 12 against 4,000 and 12.

Unit tests (`bash tests/unit/<unit>/run.sh`, Verilator --binary --timing):

    rgmii_mac:      28 passed, 0 failed
    egress_queues:  23 passed, 0 failed

Each run.sh also runs its testbench with `+break_check`, which corrupts one
expected frame, and counts a pass only when the testbench then reports the
failure. Four of the checks were also seen to fail on hand-planted design
faults in a scratch copy: a token offered before its frame was written
(three token checks failed) and a merge that ignored link_up (four link-down
checks failed).

## Timing runs

egress_queues, clk at 120 MHz:

| Run | Change before the run                                   | Seed | Fmax (MHz) | Result |
|-----|---------------------------------------------------------|------|------------|--------|
| E1  | First RTL                                               | 1    | 89.70      | fail   |
| E2  | RAM write and read addresses registered                 | 1    | 117.94     | fail   |
| E3  | Count neighbours computed ahead of the read choice      | 1    | 100.63     | fail   |
| E4  | Queue room taken from the previous cycle's count        | 1    | 125.06     | pass   |
| E4  | Same netlist                                            | 2    | 117.63     | fail   |
| E5  | Final RTL (two enable terms moved out of the clocked block) | 1 | 121.05   | pass   |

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
The final RTL (E5) differs from E4 only by moving two per-port enable
terms out of the clocked block, which removed two Yosys warnings. It was
run on seed 1 only.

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

## Not checked

- Hold time is not reported by these runs.
- The pad-to-IOLOGIC timing of RGMII is not timed here (stubs, see above).
- One MAC is timed alone, not four beside banks 0 and 1.
- No seed beyond 2 was run for either unit.
