# Top-level reset scenarios: cut frames, lost receive frames, reset registers

The runs below were made on a working tree based on a82a52a with
`TOP_TB_JOBS=2 bash tests/top/run.sh short`, narrowed with `ONLY` except
for run 3, which played every scenario. Verilator 5.046 built the testbench.

## 1. Causes and fixes

dr08_reset_core and dr24_reset_stale_reply. A transmitter whose FIFO was
cleared by a clk_core reset sent a zero byte before its uncomplemented CRC,
so the bytes of the cut frame were not the start of any predicted frame.
rgmii_tx now starts the CRC at the next byte, as the unit chapter says.

```
FAIL line 534 (295738000 ps port_out): port 2 sent a frame cut by a core reset whose 128 bytes begin no frame predicted for the port
```

dr08_reset_core then showed 56 more failures. After a clk_core reset the
port MAC, underlay and VXLAN port registers read their reset values until
the host writes them after link-up, 93 us later, so every received frame
went to the host as EXC_NOT_VXLAN, while the checker predicted lookups
with the scenario's registers. The checker now predicts those exceptions
until the first write of a classify register. Frames that arrived just
before the writes were still classified after them (port 2 at 402.63 us,
looked up at 408.41 us after the PORT_MAC write at 405.70 us), so the
testbench holds the PHY models idle from link-up until 20 us have passed
and the configuration is written.

dr08_reset_tx125. A clk_tx125 reset stops the line at once, and the reset
falls in the byte after the last four that the PHY takes as the FCS. The
checker's window ended one byte early (reset at 312,860,000 ps, window end
312,858,000 ps). It now ends one byte later.

dr08_reset_rxc0. The frame that arrived on port 0 at 309.27 us was complete
in the MAC's receive FIFO but not yet read when the rgmii_rxc[0] reset came
at 312.86 us, and the reset cleared it, as the unit chapter allows. The
checker kept it and paired the next completion of its key (the frame of
320.82 us) with it. The checker now finds the surviving frames of the port
from the completions that follow the reset, and fails a survivor that was
still on the line or is younger than a lost frame.

The PHY models ran their receive clock at 62.5 MHz (four quarter periods
of 4 ns a byte), so every port received at half the line rate. They now
run at 125 MHz.

## 2. First cycle after a reset

The PHY model of a port whose rgmii_rxc reset is played ends its frame at
the release of the MAC's receive reset and starts one in the next cycle.
A probe counts the frame words that each MAC takes while its clk_tx125 side
is in reset and in the first clk_core cycle after it. The run fails when a
MAC takes a word during that reset, when no MAC takes one in the first
cycle after it, or when no frame is ready to start after an rgmii_rxc
reset. Run 4 reported the lines below.

```
dr08_reset_rxc0   tb_top: 1 rgmii_rxc resets asserted with a frame on the line
dr08_reset_rxc0   tb_top: 1 frames started in the first cycle after an rgmii_rxc reset, 0 resets without one
dr08_reset_tx125  tb_top: 1 MACs took a frame word in the first cycle after the clk_tx125 reset, at 313719744
```

A copy of rgmii_tx_narrow whose tx_ready ignores the clk_tx125 reset made
dr08_reset_tx125 stop with `a MAC took 8 frame words while its clk_tx125
side was in reset`, and the checker reported the lost frame as missing.

## 3. Results

The results of the reset scenarios and of the scenarios that run 3 changed
are given below. Run 1 is the unchanged tree, run 4 the final one.

| Scenario | Run 1 | Run 4 |
|---|---|---|
| dr08_reset_core | 88 passed, 57 failed | 88 passed, 0 failed |
| dr24_reset_stale_reply | 85 passed, 2 failed | 85 passed, 0 failed |
| dr08_reset_tx125 | 215 passed, 1 failed | 209 passed, 0 failed |
| dr08_reset_rxc0 | 215 passed, 2 failed | 211 passed, 0 failed |
| dr08_reset_rxc2 | not run | 210 passed, 0 failed |
| dr08_reset_link_rx | not run | 94 passed, 0 failed |
| a6_core_reset_punt | not run | 70 passed, 0 failed |
| ci_mixed | not run | 389 passed, 0 failed |

Run 3 played all 35 scenarios with the PHY models at 125 MHz and ended with
24 passed and 5 failed, the four reset scenarios above among the failures
only because they are listed. Two results changed for other reasons.
dr29_hold_exact failed, because tunnel_in takes one port's frame at a time
and the MACs deliver 360 MB/s between them against 500 MB/s of four ports
at line rate, so a receive FIFO overflowed during the run of maximum
frames (`frame of 5128945/147.240.86.75 ingress 4 arriving at 517575549 ps
never completed its lookup`). A build with a probe on the MAC event bits
showed the drop as `530270400 RX_OVERFLOW tb_top.u_dut.g_mac[3].u_mac`. dr08_reset_sdram, a listed miss, also failed
the checker with 8 failures from `entry 56 freed with 1 frames still held`
on, which the unchanged checker reports the same way.

## 4. Not run or not checked

- The first-cycle check of an rgmii_rxc reset was not seen to fail.
- No scenario offers a transfer in the first cycle after a clk_core reset.
- Frames classified while the classify registers are being written are
  not tested, because the PHY models are held idle then.
- `run.sh long` was not run.
