# prefix_engine runs

## 1. Synthesis

`tests/unit/prefix_engine/ooc.sh` synthesizes h3_pkg, vnet_pkg and
rtl/prefix_engine/*.sv with `read_slang ... --top prefix_engine
-DSYNTHESIS` and `synth_ecp5 -nowidelut -top prefix_engine`, then checks
that the unit takes at most 24 DP16KD. The final netlist has the cells
below (Yosys `stat`).

    289   CCU2C
     24   DP16KD
   1603   LUT4
    202   TRELLIS_DPR16X4
   3171   TRELLIS_FF

The 24 blocks are 16 for the node rows, 4 for the route targets, 2 for the
network roots and 1 for each directory way, as derived in
units/prefix_engine.rst, section 3.1. The 202 distributed RAMs are the five
16-entry queues. nextpnr counts 3,487 TRELLIS_COMB cells against the unit's
estimate of 6,000 LUTs. The first synthesis also held one MULT18X18D,
inferred for the child-row product index x 7, which is now a shift and a
subtraction.

## 2. Out-of-context timing at 120 MHz

clk_core runs at 90 MHz, so the unit is timed alone at 120 MHz with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context
--placer static --seed N` and `ctx.addClock("clk", 120)`. The first
netlist failed on both seeds:

    Info: Max frequency for clock 'clk': 119.01 MHz (FAIL at 120.00 MHz)
    Info: Max frequency for clock 'clk': 115.18 MHz (FAIL at 120.00 MHz)

Its critical path ran from the VNI register through the H3 hash of the
directory address into the write-collision compare and on to the write
enable of the root table:

    Info:   clk-to-q  0.40  0.40 Source pre_vni[0]_TRELLIS_FF_Q_24.Q
    Info:      setup  0.20  8.40 Source u_roots.mem.0.0.ADA2

The node row address (base + index) now travels with the context, and a
root or directory write waits for a cycle in which its table is not read
at all instead of comparing addresses. No lookup starts while such a write
is held, so the wait is at most three cycles. Seed 3 of the next netlist
then failed at 115.97 MHz on the path from mt_outstanding through the port
arbitration to the key multiplexer and the in-flight counter, where the
select line of the 160-bit key multiplexer had a 1.88 ns route. Both
ports' keys are now registered as they arrive and chosen one stage later.
The branch stage also takes the first child row and the rows left from a
register filled in the compare stage.

| Netlist                                   | Seed 1     | Seed 2     | Seed 3     | Seed 4     |
|-------------------------------------------|------------|------------|------------|------------|
| First, address compares on the write path | 119.01 MHz | 115.18 MHz | not run    | not run    |
| Row address registered, any-read wait     | 125.82 MHz | 120.35 MHz | not run    | not run    |
| First child row a stage early             | 127.96 MHz | 122.88 MHz | 115.97 MHz | not run    |
| Keys registered before the port choice    | 126.94 MHz | 126.44 MHz | 128.21 MHz | 130.48 MHz |
| Same, decision_t with its overload bit    | 127.70 MHz | 129.10 MHz | 124.16 MHz | 130.80 MHz |

The last row is the current netlist, built again after the shared decision
format gained its overload bit (one more bit in the decision queue). Its
worst paths are the key compare of the ring (ring[2] to below_q, 7.83 ns
on seed 1) and, on seed 3, the row address into the node RAM:

    Info:   clk-to-q  0.40  0.40 Source ring[0]_TRELLIS_FF_Q.Q
    Info:      setup  0.20  8.05 Source u_nodes.mem.0.15.ADA1

The first run of ooc.sh reported a failure for the second netlist although
both seeds passed, because it searched the whole log for FAIL and matched
the estimate printed before routing. The script now reads the last report
only.

Out of context the port paths are not timed. dec_in_ready and mt_req_ready
depend in the same cycle on dec_in_valid, dec_in.action and mt_req_valid,
and that path through the miss_tracker is checked only in the full design.
nextpnr gave no hold figures in these runs.

## 3. Unit tests

`tests/unit/prefix_engine/run.sh` with seeds 1 and 2:

    PASS lint
    PASS prefix_image (22 passed in 20.10s)
    [seed 1]   1500 lookups, 1500 miss_tracker lookups, 1644 pass-through decisions
    [seed 1]   500 lookups in 3000 cycles, 6.00 cycles each
    [seed 2]   1488 lookups, 1512 miss_tracker lookups, 1571 pass-through decisions
    PASS checker rejects a corrupted expectation
    21 passed, 0 failed

The first testbench runs reported lost decisions and a rate of one lookup
in 46 cycles. The testbench dropped valid in the cycle it saw ready, before
the clock edge, so the unit never saw most transfers. It now drops valid
after the edge. With the first stimulus no write ever met a read of the
same entry, so the collision hold could be removed without a failure. The
root switch case now flips one network between two tables 25 times under
a stream of its own lookups.

To see that the checks can fail, three faults were put by hand into copies
of prefix_engine.sv and run with the vectors of seeds 1 and 2:

| Fault                                          | Seed 1                              | Seed 2                          |
|------------------------------------------------|-------------------------------------|---------------------------------|
| Lookups not held while a root write is held    | root switch never half seen, 16     | root switch never half seen, 15 |
| No fence after a root write                    | passed                              | root switch never half seen, 3  |
| Write collision hold removed                   | prefix_ram collision assertion      | passed                          |

Each fault is caught by at least one seed, but no seed catches all three,
so run.sh runs both.

## 4. Directory placement

The cuckoo placement of prefix_image.py was tried on 20 random sets of VNIs
of each size, each network with one route (Python, `PrefixImage().
set_network(vni, [(4, 0x0A000000, 8, 1, 1)])` for every VNI of
`random.Random(trial * 1000 + n).sample(range(1 << 24), n)`):

| Networks | Sets not placed |
|----------|-----------------|
| 256      | 0 of 20         |
| 384      | 0 of 20         |
| 448      | 0 of 20         |
| 480      | 0 of 20         |
| 512      | 1 of 20         |

The directory therefore does not guarantee the full 512 networks. The unit
tests place 480 networks for five seeds.

## 5. Not run

The unit has not been joined to vnet_core, so no top-level run has used
it, and no long run has measured the lookup rate against the frame rate
of the budgets. Table compaction is not implemented in the compiler.
