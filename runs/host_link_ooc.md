# host_link out-of-context timing

## Runs

The unit was synthesized with `yosys read_slang` and `synth_ecp5 -nowidelut`, and
placed and routed alone with `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --placer static`. Both steps are in `tests/unit/host_link/ooc.sh`
(two seeds at a time, `SEEDS` to change them). The clocks were set by a pre-pack
script: link_tx_eclk and link_rx_clk at 200 MHz, standing for the two 150 MHz
geared domains, and clk_core at 120 MHz.

The unit cannot be routed out of context with its I/O primitives, because
nextpnr places DELAYF, IDDRX2F and ODDRX2F only beside a pin:

    ERROR: DELAYF 'u_io.g_rx[9].u_delay' must be connected directly to top level input or output
    ERROR: Packing design failed.

The timing runs therefore use `tests/unit/host_link/host_link_io_ooc.sv` in place of
`host_link_io.sv`. It replaces the gearing with fabric registers and feeds the
geared clocks straight from the two clock inputs, so the fabric logic behind the
IOLOGIC is timed, and the IOLOGIC itself, the edge clocks and the bridges are not.

## Results

Synthesis of the unit with its I/O primitives (final RTL) gives the cells below,
against the 4,000 LUTs and 8 DP16KD of the requirements.

    LUT4 7322, CCU2C 571, TRELLIS_FF 5781, TRELLIS_DPR16X4 127, DP16KD 8,
    IDDRX2F 16, ODDRX2F 17, DELAYF 16

Every clock fails. The figures after routing are given below (MHz, target in
brackets).

| Run | RTL                                   | Seed | link_rx (200) | link_tx (200) | clk_core (120) |
|-----|---------------------------------------|------|---------------|---------------|----------------|
| 1   | first complete RTL                    | 1    | 29.0          | 64.6          | 62.8           |
| 2   | deskew max sequential, CRC data terms | 1    | 87.8          | 86.7          | 77.6           |
| 3   | final (run 2 and quiet-count fix)     | 1    | 87.7          | 81.5          | 79.9           |
| 3   | final                                 | 2    | 85.4          | 86.4          | 75.8           |
| 3   | final, default placer (no `--placer static`) | 1 | 85.4      | 85.7          | 74.1           |

Run 1 failed the receive domain on the deskew maximum, which compared the 16
lane offsets in one cycle. It now takes one lane per cycle. The two CRC-32
loops over a 64-bit beat limited both geared domains, so the data terms of
each beat are now formed one stage ahead and only the register terms stay in
the loop (the CRC is linear). The transmit credit check was registered and the
next cell of each class is worked out before the class choice.

In run 3 the worst paths are the CRC-32 register loop of the transmitter
(3.10 ns of logic, 8.48 to 9.17 ns of routing), the data-term tree of the
deframer fed from the deskewed beat (2.73 ns logic, 8.67 ns routing) and, in
clk_core, the receive buffer writer from the crossing output to its write
pointer (3.76 ns logic, 8.76 ns routing). Routing is about three quarters of
every path. The default placer gives the same figures, so the loss is not
the static placer's, and the logic alone of the transmit CRC loop (about 3 ns) and the
writer (about 4 ns) already leave little of a 5 ns period.

## Simulation

The same RTL passed all 44 checks of `tests/unit/host_link/run.sh` (lint, CRC
vectors, primitive models, two units joined lane to lane with 0 to 1.0 UI lane
skew and drifting edge clocks, and the planted byte error that the scoreboard
must reject). Lines from its testbench log:

    link up after 76200 ns
    PASS bit errors detected (116 CRC, 4 framing)
    PASS frame messages dropped (70) exceed the class credit
    link back 76200 ns after the clock returned
    link back 76630 ns after the clk_core reset
    24 passed, 0 failed

An earlier run of the same testbench found two faults that were fixed before
these figures. With the receive clock stopped, the receive training flags were
held by a synchronous reset that had no clock, so the far transmitter went to
cells at once and the link needed a training time-out (440 us) to return. The
training flags now reset asynchronously. A message cut by a retrain and finished
afterwards returned its credits into the new credit epoch and starved the punt
class. Its words are now tagged with the old epoch.

## Not met and not checked

The unit meets none of its three out-of-context targets and is over its LUT
estimate by a factor of about two. The remaining steps are a two-beat CRC
lookahead or a 32-bit datapath in the CRC loops, a pipeline stage between the
receive crossing and the buffer writer, and sharing the per-lane sweep logic
across lanes. Hold time, the IOLOGIC and edge-clock paths, the crossings'
routed delays and a placement beside banks 7 and 2 were not checked, since the
stand-in run cannot show them.
