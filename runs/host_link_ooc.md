# host_link out-of-context timing and whole-design placement

## Runs

The unit was synthesized with `yosys read_slang` and `synth_ecp5 -nowidelut`, and
placed and routed alone with `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --placer static`. Both steps are in `tests/unit/host_link/ooc.sh`
(two seeds side by side, `SEEDS` to change them, `OUT` for the output folder).
The clocks were set by a pre-pack script: link_tx_eclk and link_rx_clk at
200 MHz, standing for the two 150 MHz geared domains, and clk_core at 120 MHz.
The figures below are the final ones after routing.

The unit cannot be routed out of context with its I/O primitives, because
nextpnr places DELAYF, IDDRX2F and ODDRX2F only beside a pin:

    ERROR: DELAYF 'u_io.g_rx[9].u_delay' must be connected directly to top level input or output
    ERROR: Packing design failed.

The timing runs therefore use `tests/unit/host_link/host_link_io_ooc.sv` in place of
`host_link_io.sv`. It replaces the gearing with fabric registers and feeds the
geared clocks straight from the two clock inputs, so the fabric logic behind the
IOLOGIC is timed, and the IOLOGIC itself, the edge clocks and the bridges are not.

## Results

The table gives the maximum frequency of each clock in MHz (target in
brackets) and the cells of the unit with its I/O primitives.

| Run | RTL                                          | Seed | link_rx (200) | link_tx (200) | clk_core (120) | LUT4  | CCU2C |
|-----|----------------------------------------------|------|---------------|---------------|----------------|-------|-------|
| 1   | first complete RTL                           | 1    | 29.0          | 64.6          | 62.8           |       |       |
| 2   | deskew max sequential, CRC data terms        | 1    | 87.8          | 86.7          | 77.6           |       |       |
| 3   | run 2 and quiet-count fix                    | 1    | 87.7          | 81.5          | 79.9           | 7,322 | 571   |
| 3   | same                                         | 2    | 85.4          | 86.4          | 75.8           | 7,322 | 571   |
| 4   | CRCs as XOR matrices                         | 1    | 102.7         | 143.3         | 73.3           | 6,893 | 574   |
| 4   | same                                         | 2    | 95.4          | 158.5         | 71.8           | 6,893 | 574   |
| 5   | writer stage, shared sweep, LUT RAM queues   | 1    | 101.6         | 159.5         | 97.1           | 5,292 | 363   |
| 5   | same                                         | 2    | 112.8         | 151.2         | 94.3           | 5,292 | 363   |
| 6   | training flags, header ahead, read issue     | 1    | 129.6         | 179.5         | 108.1          | 5,227 | 359   |
| 6   | same                                         | 2    | 124.1         | 165.4         | 101.7          | 5,227 | 359   |
| 7   | training verdict, CRC-16 stage, return terms | 1    | 135.2         | 164.6         | 99.3           | 5,199 | 381   |
| 7   | same                                         | 2    | 133.3         | 125.8         | 109.1          | 5,199 | 381   |
| 8   | registered transmit ready                    | 1    | 137.3         | 185.6         | 99.4           | 5,250 | 380   |
| 8   | same                                         | 2    | 147.7         | 181.1         | 101.4          | 5,250 | 380   |
| 9   | 1ca097a, run 8 and the gray empty test       | 1    | 141.4         | 175.7         | 106.7          | 5,265 | 379   |
| 9   | same                                         | 2    | 131.3         | 165.8         | 99.6           | 5,265 | 379   |
| 10  | 364d3d6, area pass (section below)           | 1    | 149.1         | 192.1         | 125.9          | 4,616 | 365   |
| 10  | same                                         | 2    | 163.8         | 193.6         | 122.0          | 4,616 | 365   |

Run 8 also uses 4,145 TRELLIS_FF, 239 TRELLIS_DPR16X4 and 8 DP16KD, with
16 IDDRX2F, 17 ODDRX2F, 16 DELAYF, 2 ECLKBRIDGECS, 2 ECLKSYNCB and 2 CLKDIVF.

## Cause and fix

In run 3 the worst path of each geared domain was a CRC. The bit-serial CRC
functions unrolled into XOR chains that synthesis did not rebalance, 17 LUTs
deep in the transmit register loop and 13 in the deframer's data term:

    Info:   clk-to-q  0.40  0.40 Source u_tx.crc_TRELLIS_FF_Q_11.Q
    Info:      setup  0.00 12.27 Source u_tx.crc_TRELLIS_FF_Q_5.DI
    Info: 3.10 ns logic, 9.17 ns routing

Every CRC is now one XOR matrix row per bit, computed at elaboration from
the bit-serial function (run 4). The unit testbench checks the matrices
against the bit-serial functions on 200 random beats. The trailer's bits 31:1
are zero, so the transmitter forms its trailer term from the error flag alone
and the receiver drops a trailer with any of those bits set.

The receive buffer writer in clk_core then led (in_message to write_ptr,
12.5 ns in run 3, with two carry chains on the way). Entries now pass a
register stage before the writer, room is judged from registered flags of the
cycle before, a count gap is an equality test, and the credit returns are
summed over two later cycles. The output queues moved to LUT RAM (the register
files and their read multiplexers had cost about 1,200 LUTs), the read choice is
registered ahead of the RAM address, and region addresses need no adder.

The per-lane sweep of training (run length, best run, eye target) took about
16 copies of the same logic and led the receive domain in run 4. One pipeline
now serves the 16 lanes in turn from a 16-word LUT RAM during an 18-cycle step
per tap, which lengthens the sweep by about 10 us. Training compares the
deskewed beat against the four patterns one stage early, and its restart
verdict is registered. The deframer checks the header CRC-16 in a stage of its
own. The transmitter prepares the next header a cycle ahead and registers its
ready.

The worst paths of run 8 are given below.

    link_rx   u_train.was_hi_..._FF_Q_1.Q -> u_train.sweep_p2_TRELLIS_FF_Q_17.DI   7.28 ns (2.02 logic)
    link_tx   u_tx_cross.rptr_TRELLIS_FF_Q_1.Q -> u_tx_cross.rd_data_..._Q_30.CE   5.39 ns (1.48 logic)
    clk_core  u_rxbuf.issue_class_TRELLIS_FF_Q.Q -> u_rxbuf.read_ptr_..._Q_2.DI   10.06 ns (3.11 logic)

The transmit path now lies inside the shared cdc_fifo (empty test through the
gray decode into the read register's enable). The clk_core path is the reader's
choice, from the queue fill with its two reads in flight through the
round-robin to the read pointer. The receive path runs through the training
sequencer into the sweep pipeline.

## Area pass (runs 9 and 10)

Run 9 is the unit at 1ca097a, which is run 8 with the cdc_fifo empty test on
gray pointers. Run 10 is 364d3d6. Both were synthesized and routed by
`tests/unit/host_link/ooc.sh`, seeds 1 and 2 side by side. The table gives
the cells of the unit with its I/O primitives (`synth_ecp5 -nowidelut -top
host_link`, stat).

| Cell            | Run 9 | Run 10 | Change |
|-----------------|------:|-------:|-------:|
| LUT4            | 5,265 |  4,616 |   -649 |
| CCU2C           |   379 |    365 |    -14 |
| TRELLIS_DPR16X4 |   239 |    241 |     +2 |
| TRELLIS_FF      | 4,158 |  3,826 |   -332 |
| DP16KD          |     8 |      8 |      0 |

Packed, the stand-in netlist takes 6,948 TRELLIS_COMB in run 10 against
7,571 in run 9.

The worst paths of run 9 were those the changes below address:

    link_rx   u_train.wait_count_TRELLIS_FF_Q_1.Q -> u_train.sweep_p2_TRELLIS_FF_Q_16.DI  7.07 ns (2.02 logic)
    link_tx   u_tx.whole_cells_TRELLIS_FF_Q_3.Q -> u_tx.header_q_TRELLIS_FF_Q_27.DI       5.69 ns (1.65 logic)
    clk_core  u_txsched.padding_TRELLIS_FF_Q_1.Q -> u_txsched.sent_TRELLIS_FF_Q_1.M         9.37 ns (3.01 logic)
    clk_core  u_rxbuf.picked_q_TRELLIS_FF_Q.Q -> u_rxbuf.read_ptr_TRELLIS_FF_Q_1.DI          10.04 ns (3.11 logic, seed 2)

The sweep pipeline read its LUT RAM and compared the stored signature in one
cycle. It now has a read, a compare and an update stage, so a tap spends 19
cycles updating and 13 settling, and the block-aligned tap period stays at 96
cycles. Centering moved all 16 lanes at once, with 16 target registers and 16
comparators. The targets now sit in a 16-word LUT RAM and one comparator
moves the lanes one at a time, which takes at most 4,096 cycles (27.3 us)
instead of 256. The offset pass of deskew rotates the 16 captured marks past
one subtractor, in place of 16 subtractors and 16 offset registers, and a
second pass sets the read delays and the spread test lane by lane. The
deframer takes the marker flags from training with the beat, in place of two
more 64-bit compares, and builds its data word in the entry register, which
removes 192 flip-flops of holding registers.

In the receive buffer every class works out its next state from its own
registers, with the class of the entry as a one-hot mask set in the entry
stage, so no class state passes through a multiplexer. The reader keeps one
count per queue of its words and reads in flight, in place of a pointer
difference and two in-flight terms in the choice. The scheduler plans the next
cell of a message under way and of a new message side by side, takes its
round-robin order from a table and updates the chosen class by mask. The
transmitter prepares the next header from a registered whole-cell test.

The two wide crossings were also tried in block RAM, through a ram_style
parameter of cdc_fifo. That variant synthesized to 4,615 LUT4, 158
TRELLIS_DPR16X4, 3,649 TRELLIS_FF and 18 DP16KD. It was not kept, since the
10 extra DP16KD (5 for each 16-word crossing) more than double the unit's
estimate of 8, the change reaches the shared cdc_fifo, and the 4.3 ns
clock-to-output of a DP16KD in the 200 MHz check of link_tx needed another
register stage and a cycle of latency.

The worst paths of run 10 are given below.

    link_rx   u_train.state_..._Q_2.Q -> u_train.wait_count_TRELLIS_FF_Q_2.DI            6.70 ns (1.84 logic)
    link_rx   u_train.g_lane[9].hits_TRELLIS_FF_Q_1.Q -> u_train.state_..._DI_1.DI       6.11 ns (1.84 logic, seed 2)
    link_tx   u_tx_cross.rptr_gray_TRELLIS_FF_Q_3.Q -> u_tx_cross.rd_data_..._Q_94.CE    5.20 ns (1.12 logic)
    link_tx   u_tx.stage_beat_TRELLIS_FF_Q_47.Q -> u_tx.data_term_TRELLIS_FF_Q_28.DI     5.16 ns (1.48 logic, seed 2)
    clk_core  u_rxbuf.pending_q_TRELLIS_FF_Q_1.Q -> u_rxbuf.read_ptr_TRELLIS_FF_Q_20.CE  7.94 ns (2.02 logic)
    clk_core  u_txsched.msg_active_TRELLIS_FF_Q_2.Q -> u_txsched.remaining_..._Q_9.DI   8.20 ns (2.19 logic, seed 2)

clk_core now meets its 120 MHz check on both seeds. In link_rx the training
sequencer remains, where the all-lanes alignment test and the wait_count
compares feed the state and wait_count registers. In link_tx the cdc_fifo
read enable, which fans out to 151 data flip-flops, and the CRC data term,
three LUT levels of 64-input XOR rows, remain. About three quarters of each
path is routing.

## Whole design

Place and route of the whole design failed in the packer's bindings:

    ERROR: Cell 'u_host_link.u_io.u_tx_sync_left' cannot be bound to bel 'X0/Y46/BRGECLKSYNC1' since it is already bound to cell 'u_host_link.u_io.u_tx_sync_right'

nextpnr-ecp5 places an ECLKSYNCB whose ECLKI comes from an ECLKBRIDGECS on the
bridge's own BRGECLKSYNC site, so each bridge can take only one. host_link_io now
has one bridge and one ECLKSYNCB per direction, whose output drives the
IOLOGIC of both banks and a CLKDIVF. The STOP and divider reset sequence is
unchanged.

The whole design did not synthesize in the repository at the time (an
unfinished unit outside host_link failed elaboration, BB and OFS1P3DX have no
declaration in cells_bb.v, and an SDRAM IOLOGIC had two clocks at packing).
The runs below therefore used a copy of the tree in which the unfinished units
that vnet_top does not instantiate were left out, BB and OFS1P3DX were declared
as black boxes, and the SDRAM read registers were clocked by clk_sdram. None
of these changes is in the repository.

| Run | host_link RTL | Step | Result |
|-----|---------------|------|--------|
| A   | two ECLKSYNCB per direction | `--pack-only` | passed |
| A   | same | place, `--no-route`, seed 1 | failed with the binding error above (`--placer static` stopped on a checkBelAvail assertion instead) |
| B   | one ECLKSYNCB per bridge, run 3 logic with the credit fix | `--pack-only` | passed |
| B   | same | place, `--no-route`, seed 1 | placed, program finished normally (7 min 37 s) |
| C   | final RTL (run 8) | `--pack-only` | passed |
| C   | same | place, `--no-route`, seed 1 | placed, program finished normally (6 min 49 s) |

In runs B and C the packer promoted the edge clocks as follows.

    Info: Promoted 'u_host_link.u_io.tx_eclk' to bank 7 ECLK1.
    Info: Promoted 'u_host_link.u_io.tx_eclk' to bank 2 ECLK1.
    Info: Promoted 'u_host_link.u_io.rx_eclk' to bank 7 ECLK0.
    Info: Promoted 'u_host_link.u_io.rx_eclk' to bank 2 ECLK0.

The pre-place script of run C printed these sites.

    ECLKBRIDGECS u_host_link.u_io.u_tx_bridge  X0/Y46/ECLKBRIDGECS1
    ECLKSYNCB    u_host_link.u_io.u_tx_sync    X0/Y46/BRGECLKSYNC1
    CLKDIVF      u_host_link.u_io.u_tx_div     X126/Y46/CLKDIV1
    ECLKBRIDGECS u_host_link.u_io.u_rx_bridge  X126/Y46/ECLKBRIDGECS0
    ECLKSYNCB    u_host_link.u_io.u_rx_sync    X126/Y46/BRGECLKSYNC0
    CLKDIVF      u_host_link.u_io.u_rx_div     X126/Y46/CLKDIV0
    TRELLIS_ECLKBUF tx_eclk, banks 7 and 2     X0/Y46/ECLKBUF1, X126/Y46/ECLKBUF1
    TRELLIS_ECLKBUF rx_eclk, banks 7 and 2     X0/Y46/ECLKBUF0, X126/Y46/ECLKBUF0

Before routing, run B estimated the geared domains at 88.5 MHz (tx_sclk) and
75.9 MHz (rx_sclk) against 150 MHz with the run 3 logic of the unit, and run C
at 141.6 MHz and 100.8 MHz with the final logic. These are placement
estimates of a design whose other units also fail their clocks (clk_core
51.0 MHz against 90 MHz in run C), not routed figures.

## Simulation

An earlier run of `tests/unit/host_link/run.sh` (44 of 44 checks) found two
faults that were fixed before run 3. With the receive clock stopped, the
receive training flags were held by a synchronous reset that had no clock, so
the far transmitter went to cells at once and the link needed a training
time-out (440 us) to return. The training flags now reset asynchronously. A
message cut by a retrain and finished afterwards returned its credits into the
new credit epoch and starved the punt class. Its words are now tagged with the
old epoch.

The top-level testbench then found that both ends swapped the control and punt
credit totals: the transmitter put the punt total in the ret_ctl field and the
receiver read ret_ctl into the punt class. Two copies of the unit agree with
each other, so the unit test had passed. The testbench now decodes the cells
at each end's transmit pins with its own decoder and CRCs written from the
cell format, checks the count field of every cell against the cells of its
class, and checks every returned total against the cells that the other end
sent. A phase sends one class at a time, since the round-robin keeps the cell
counts of busy classes within a credit of each other. On the RTL with the
swap, `run.sh` ended with 51 passed and 5 failed:

    FAIL returned totals at the pins equal the far end's cells per class after one class at a time
    FAIL one class at a time: returned totals at the pins within each class's credit of the far end's cells (4988 headers, 7049 errors)

The fix takes each total by its class index at both ends. The final RTL
(run 8, with comments edited since) passed all 57 checks. Lines from its
testbench log:

    link up after 89960 ns
    PASS returned totals at the pins equal the far end's cells per class after one class at a time
    PASS bit errors detected (112 CRC, 7 framing)
    PASS frame messages dropped (78) exceed the class credit
    link back 89900 ns after the clock returned
    link back 90500 ns after the clk_core reset
    PASS whole run: returned totals at the pins within each class's credit of the far end's cells (19386 headers, 0 errors)
    57 passed, 0 failed

The same testbench with the swap put back into a copy of the final RTL also
failed the same five checks (31 passed and 5 failed in the link testbench
alone), so the check still catches the fault.

The matrix check of tb_parts was run once on a copy of the package with one
bit of one data-term row flipped, and failed as it must
(`FAIL CRC XOR matrices agree with the bit-serial CRCs on 200 random beats`).

At 364d3d6 (run 10) `run.sh` passed all 59 checks. The two new checks time
every training run of side 0 in link_rx_sclk cycles against section 6.1 of
the unit document. Lines from its testbench log:

    link up after 101810 ns
    link back 101780 ns after the clock returned
    link back 102240 ns after the clk_core reset
    PASS every sweep takes 96 cycles a tap, 12,284 to 12,299 in all (5 sweeps, 12291 to 12291 cycles, 0 odd taps)
    PASS centering takes 2t + 2 cycles a lane, at most 4,096 (5 centerings, longest 2004, 0 off)
    59 passed, 0 failed

A copy of the RTL with SETTLE_CYCLES at 13 and the centering's reached test
one tap late failed both checks (14,323 cycles a sweep with 635 odd taps, and
5 centerings off). The link now comes up 11.8 us later than in run 8,
because centering one lane at a time took 2,004 cycles here in place of 256.

## Not met and not checked

The geared domains miss their out-of-context target. The best figures are
163.8 MHz (link_rx) and 193.6 MHz (link_tx) against 200 MHz, both from run
10, seed 2. clk_core meets 120 MHz on both seeds of run 10 (125.9 and 122.0
MHz). The unit takes 4,616 LUT4 and 365 CCU2C against the 4,000 LUTs of its
estimate. The remaining causes are the training sequencer, the cdc_fifo read
enable, which is shared code, and the transmit CRC data term. Hold time, the
IOLOGIC and edge-clock paths, the crossings' routed delays and a placement
beside banks 7 and 2 were not checked, since the stand-in run cannot show
them. The whole design was not synthesized, placed or routed with run 10.
