# Reset levels across domains: rgmii_mac and sdram_ctrl

The runs below were made on commits 0e7f449 (rgmii_mac) and eaa3efe
(sdram_ctrl), against 42a25fb before them, with Verilator 5.046 and Yosys
0.69 with read_slang. The top-level runs used `TOP_TB_JOBS=3`.

## 1. Cause

A `reset_sync` output rises between two edges of the clock that samples
it, so it is fit only for asynchronous resets. Four of them were used as
data by logic that they do not reset: the rgmii_rxc and clk_tx125 resets
seen from clk_core (rgmii_rx_read, rgmii_tx_narrow and the receive slice),
the clk_core reset seen from clk_tx125 (transmit slice) and seen from
clk_sdram (job_ready and the drop counts of sdram_ctrl). Registers fed
from such a net through different paths can take it at different edges.
In rgmii_rx_read, current_valid and started could clear while aborting
missed the reset, so the error word was never sent and the port's next
frame followed the head of the cut one. In rgmii_tx_narrow, hold_valid and
frame_open could clear while discard missed it, and the tail of the frame
was sent as a frame with a good FCS.

The same holds one step further. The joint reset of cdc_fifo clears a FIFO
side between two edges of the other side's clock, so the FIFO's valid or
ready falls between edges into the logic that outlives the reset. The
receive slice, the transmit slice, tx_ready (through the FIFO's room) into
egress_queues, the status FIFO into the reader, the event pulses into
reg_counters, the command FIFO into sdram_ctrl's decode stage and counters,
and ready and lost into lookup_chan and reg_block all carried such a fall
into several registers.

Zero-delay simulation shows none of this, with one exception: the SDRAM
controller set its sticky overrun flag when bucket words met the read FIFO
cleared by a clk_core reset. The unit testbench now resets four times a
cycle apart and found it on 42a25fb.

```
  ERROR [core_reset_mid_traffic] 309508000: overrun reported for words that the reset cleared
FAIL core_reset_mid_traffic (1 errors)
11 passed, 1 failed
```

## 2. Fix

Each of the four resets now reaches the logic that outlives it as a level
from a two-register `sync_bit` on that logic's clock (rxc_in_reset,
tx_in_reset, core_in_reset_at_tx in each MAC, core_in_reset in each SDRAM
controller), high during the user's own reset. The slices are emptied by
the level instead of being reset by the other domain, and load their data
whenever free, so one valid flag alone takes the FIFO's valid. The reader
does the same with the status FIFO. tx_ready no longer depends on the
FIFO's room, at one idle cycle a word, and the transmit side decides to
drop the rest of a cut frame from frame_open, which only words taken from
tx_word change. Event pulses pass one register on rst_core. In sdram_ctrl
the decode stage loads whenever empty and jobs are counted from the rise
of dec_valid, a refused push is judged three cycles late and ignored while
core_in_reset is high, and ready, lost and overrun are reset by core_rst
alone.

## 3. Netlist trace

The whole design was read with read_slang, elaborated with `proc` and
flattened, and each net was traced forward through combinational cells.
The first table counts cell inputs other than an asynchronous reset that
a `reset_sync` output of another domain reaches, for all instances.

| reset_sync output | 42a25fb | 0e7f449 + eaa3efe |
|---|---|---|
| rxc_rst_at_core (4 MACs) | 96 | removed |
| tx_rst_at_core (4 MACs) | 88 | removed |
| core_rst_at_tx (4 MACs) | 32 | removed |
| core_rst_at_sd (2 controllers) | 26 | removed |

The second table counts registers, in the same clock domain, whose data
or enable input a register cleared by another domain's reset reaches,
when that register is not reset by it.

| From, to | Reset | 42a25fb | 0e7f449 + eaa3efe |
|---|---|---|---|
| Receive slice to reader | rgmii_rxc | 40 | 0 |
| Status FIFO to reader | rgmii_rxc | 12 | 8, one per state |
| Data FIFO to receive slice | rgmii_rxc | 0 (slice reset with it) | 8, one per state |
| Event pulses to reg_counters | rgmii_rxc, clk_tx125 | 5 | 0 |
| Transmit FIFO room to egress_queues | clk_tx125 | 36 | 0 |
| Transmit FIFO room to transmit side | clk_tx125 | 36 | 16, settled when the level rises |
| Transmit slice to transmitter | clk_core | 28 | 0 |
| Transmit FIFO to transmit slice | clk_core | 0 (slice reset with it) | 8, one per state |
| FIFOs to sdram_ctrl, clk_sdram side | clk_core | 16 | 4 (dec_valid, refusal) |
| ready, lost, FIFOs to sdram_ctrl, clk_core side | clk_sdram | 6 | 2 (event bits) |
| ready, lost to reg_block | clk_sdram | 16 | 0 |
| ready, lost, FIFOs to lookup_chan | clk_sdram | 124 | 104 |

The 104 registers of lookup_chan take sdram_ctrl's cmd_ready, rd_valid
and wr_done, which the joint reset still clears between edges. The trace
also still finds host_link's clk_core side taking its crossing FIFOs at a
link reset. Both stay open (README, known issue 17). Uses of a domain's
own reset as data inside that domain (1,119 cell inputs of the clk_core
reset, 26 of clk_sdram's, 50 of the link domains') are not part of this
fix, because the registers that take them are reset by the same reset or
hold values that a register reset by it qualifies. The trace also reaches
the reset pins of IDDRX1F and ODDRX1F, which are asynchronous.

## 4. Tests

| Run | 42a25fb | 0e7f449 + eaa3efe |
|---|---|---|
| `bash flow/lint.sh` | not run | 68 files clean |
| `bash tests/unit/rgmii_mac/run.sh` | 58 passed, 0 failed | 70 passed, 0 failed |
| `bash tests/unit/rgmii_mac/plant.sh` | not run | 11 passed, 0 failed |
| `bash tests/unit/sdram_ctrl/run.sh` | 11 of 12 simulated (new testbench) | 13 passed, 0 failed |
| dr08_reset_* (7 scenarios) | not run | 7 passed |
| `bash tests/top/run.sh short` | not run | 40 passed, 0 failed (14 min 32 s) |
| `bash flow/synth.sh && bash flow/pack.sh` | not run | pass: 46,669 LUT4, 44,353 flip-flops, 62,053 of 83,640 logic cells packed |

The two new rgmii_mac testbenches sweep the FIFO clear over every cycle of
traffic with the level 0 to 3 cycles late.

```
  640 cases, 134 with a frame cut, 184 with a word taken between the clear and the level
  480 cases, 471 with a frame cut, 22 frames started between the clear and the level
```

They catch a slice that the level does not empty and a transmit side that
continues a cut frame, and they pass with the transmit side of 42a25fb,
whose fault needs a netlist to show.

The first dr08 run on the new RTL failed in dr08_reset_core with
`no frame word taken in the first cycle after the clk_tx125 reset`. The
probe followed tx_in_reset, which reads high through a clk_core reset, and
took its fall for the end of a clk_tx125 reset. It now counts only an
episode in which rst_tx125 was high. None of the top-level scenarios took
a word between a clk_tx125 reset and its level (`0 frame words taken after
a clk_tx125 reset asserted and before clk_core saw it`), so that window is
covered by the unit testbench alone.

Not checked: the single-register decisions hold in the netlist only, and
no simulation with delays was run. The bounds of the new level crossings
(8.00 ns) have no routed figure, because the design does not route.
