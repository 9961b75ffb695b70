# Reset level windows: held first word and sdram_ctrl outputs

The runs below were made on commits 230c18f (rgmii_tx_narrow) and fb56ed1
(sdram_ctrl), against ca94ced before them, with Verilator 5.046. The
top-level runs used `TOP_TB_JOBS=3`.

## 1. Cause

A synchronized reset level rises two or three cycles after the FIFO that
it guards is cleared. In those cycles rgmii_tx_narrow could take the first
word of a frame waiting whole in its port queue into its empty hold, and
when tx_in_reset rose the frame was cut and counted as TX_ABORT, so the
port queue lost it (DR-60). In sdram_ctrl, cmd_ready, rd_valid and wr_done
were FIFO outputs that a clk_sdram reset clears between two clk_core
edges, and lookup_chan takes each into several registers. A done that
reached credit_done and not writes_out left a lost write credit that
stopped the channel's SDRAM writes for good (DR-61).

## 2. Fix

rgmii_tx_narrow marks a word taken with frame_open low as the only word
of its frame taken (hold_first). When the level rises with such a word
held, the hold is kept with its index and quad count restarted and no
TX_ABORT, and the frame is written whole once the FIFO is back.

sdram_ctrl's clk_core outputs are registers. Commands enter a register
whose ready is `ready && !cmd_held`, read words pass a one-entry register
whose data loads whenever free, and wr_done is registered on core_rst.
ready, the sync_bit level of initialization, empties the command and read
registers. lookup_chan is unchanged.

## 3. Tests

| Run | ca94ced | 230c18f + fb56ed1 |
|---|---|---|
| `bash flow/lint.sh` | not run | 68 files clean |
| `bash tests/unit/rgmii_mac/run.sh` | not run, two testbenches below | 74 passed, 0 failed |
| `bash tests/unit/sdram_ctrl/run.sh` (new testbench) | 15 passed, 2 failed | 17 passed, 0 failed |
| `bash tests/unit/lookup_chan/run.sh` | not run | 22 passed, 0 failed |
| dr08_reset_* and dr26_sdram_reset_update (8 scenarios) | not run | 8 passed |
| `bash tests/unit/rgmii_mac/plant.sh` | not run | 11 passed, 0 failed |
| `bash tests/top/run.sh short` | not run | 43 passed, 0 failed (14 min 25 s) |

The DR-60 checks fail on the previous transmit side and pass now.

```
  53 cases, 23 with B queued whole at the reset, 3 of them with B's first word taken within three cycles
FAIL tx window: a frame queued whole at a clk_tx125 reset is sent after it (3 of 23 lost)
  480 cases, 330 with a frame cut, 141 with a held first word kept, 22 frames started between the clear and the level
FAIL tx reset window: every frame not cut is written after the reset, in order (141 cases not)
```

The sdram_ctrl testbench now fails when an output that lookup_chan
decides on changes between two clk_core edges. On the previous controller
cmd_ready fell at the assertion of every clk_sdram reset.

```
  12 resets, 12 with cmd_ready high, 3 with rd_valid or wr_done high at the assertion
FAIL sdram_reset_at_every_core_phase (1 errors)
FAIL outputs changed between clk_core edges 17 times
```

Not checked: the single-register decisions hold in the netlist only, and
no simulation with delays was run. No synthesis was run for these commits.
`scripts/check_reset_use.py` fails on 230c18f and on fb56ed1 with the
same counts (256 rejected level uses, 136 rejected sinks), none of them in
the changed lines. Its rejections are data registers of lookup_chan,
miss_tracker, the tunnels, reg_block, prefix_engine, host_link and the
clk_sdram side of sdram_ctrl.
