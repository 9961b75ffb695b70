# miss_tracker out-of-context timing

Target: clk_core 90 MHz, checked at 120 MHz (a third above). Commands:

    yosys -p "read_slang rtl/common/h3_pkg.sv rtl/common/vnet_pkg.sv \
              rtl/miss_tracker/mt_fifo.sv rtl/miss_tracker/miss_tracker.sv --top miss_tracker; \
              synth_ecp5 -nowidelut -top miss_tracker -json miss_tracker.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
      --json miss_tracker.json --freq 120 --placer static --seed 1

Lint: `verilator --lint-only -Wall` clean (in-line waivers for unused bits
only). Only seed 1 was run.

## Runs

| Run | Change | LUT4 | DPR16X4 | FF | DP16KD | Fmax (routed) | Result |
|-----|--------|------|---------|----|--------|---------------|--------|
| 1 | first RTL | 5,560 | 300 | 3,441 | 31 | 55.48 MHz | FAIL at 120 and at 90 |
| 2 | RAM output stage R, key compare registered, block count sums precomputed | 5,484 | 300 | 4,011 | 31 | 76.09 MHz | FAIL |
| 3 | queue room registered, hashes of both channels computed before the choice | 6,114 | 300 | 4,012 | 31 | 84.40 MHz | FAIL |
| 4 | release stream's ingress registered | 6,095 | 300 | 4,013 | 31 | 92.33 MHz | FAIL at 120, above 90 |

Run 1 critical path (18.0 ns, 16 logic levels): the key RAM output
(`clk-to-q 4.26 key_mem.0.0.DOB6`) through the 160-bit key compare, the
decision, the hold reservation and the 9-bit block counter:

    Info:   clk-to-q  4.26  4.26 Source key_mem.0.0.DOB6
    Info:      setup  0.00 18.02 Source avail_blocks_TRELLIS_FF_Q_7.DI

Fix: a stage R holds the RAM outputs and registers the key compare, and the
reservation only selects between two sums of registered terms.

Run 2 critical path (13.1 ns): a queue count through the S3 stall, S1's load,
the op choice and the H3 hash of the chosen completion into the tag RAM
address (synthesis moved the S1 register behind the tag RAM). Fix: the room
check is registered with a margin of one entry, and both channels are hashed
before the choice.

Run 3 critical path (11.85 ns): the descriptor RAM output
(`clk-to-q 4.26 desc_info.0.0.DOB10`) through the release stream's
ingress select, the release handshake and the block link read:

    Info:   clk-to-q  4.26  4.26 Source desc_info.0.0.DOB10
    Info:      setup  0.00 11.85 Source block_next.0.0_DOB4_TRELLIS_FF_Q.DI

Fix (run 4): the ingress select is registered one state after the RAM read.
Run 4 reaches 92.33 MHz after routing, above the 90 MHz clock but without
the margin that the 120 MHz check asks for.

## Status

The unit does not meet 120 MHz. Run 4 closes 90 MHz with 2.6% margin on
one seed, which is not the margin the check asks for. The RAM clock-to-output delay of 4.26 ns is the recurring cause:
every path that starts at an unregistered DP16KD output and feeds control
logic is short of time. The remaining candidates are the descriptor and value
RAM reads of the release engine and the S3 decision into the queue pushes.
The resources exceed the unit's estimate of 24 RAMs and 5,000 LUTs (31
DP16KD, 6,095 LUT4 and 300 LUT RAMs in run 4).

Run 4 critical path (10.83 ns): the hold buffer output
(`clk-to-q 4.26 hold_mem.0.14.DOB7`, the word's `last` bit) through the
release handshake into the free block list count. The next step is to take
`last` and the block end from a register rather than from the RAM output.
