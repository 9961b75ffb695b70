# lookup_chan and sdram_ctrl: synthesis and out-of-context timing

Tools: Yosys 0.69 (read_slang, synth_ecp5 -nowidelut), nextpnr-ecp5 0.11.1,
LFE5U-85F, CABGA756, speed 8. Targets are a third above the operating clock:
lookup_chan at 120 MHz (clk_core 90 MHz), sdram_ctrl at 166 MHz (clk_sdram
125 MHz) with its clk_core side at 120 MHz.

## Commands

```
yosys -p "read_slang rtl/common/h3_pkg.sv rtl/common/vnet_pkg.sv \
  rtl/sdram_ctrl/sdram_pkg.sv rtl/common/sdp_ram.sv rtl/lookup_chan/lookup_chan.sv \
  --top lookup_chan; synth_ecp5 -nowidelut -top lookup_chan -json lookup_chan.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
  --json lookup_chan.json --freq 120 --seed 1

yosys -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
  read_slang rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/common/cdc_fifo.sv \
  rtl/sdram_ctrl/sdram_pkg.sv rtl/sdram_ctrl/sdram_pads.sv rtl/sdram_ctrl/sdram_ctrl.sv \
  --top sdram_ctrl; synth_ecp5 -nowidelut -top sdram_ctrl -json sdram_ctrl.json"
```

The timed sdram_ctrl netlist replaces rtl/sdram_ctrl/sdram_pads.sv with
tests/unit/sdram_ctrl/ooc_pads.sv, which holds plain flip-flops in place of
the IOLOGIC cells. With the real pad module, nextpnr refuses the run because
every I/O cell must be located in the LPF, and an LPF makes it treat the
clk_core ports as pins too. The clocks were set with a pre-pack script:

```
ctx.addClock("sdram_clk", 166)
ctx.addClock("capture_clk", 166)
ctx.addClock("core_clk", 120)
```

## Synthesis

| Unit | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | IOLOGIC cells |
|---|---|---|---|---|---|---|
| lookup_chan | 9,994 | 27 | 206 | 7,115 | 19 | none |
| sdram_ctrl with pads | 1,215 | 149 | 86 | 2,028 | 4 | 57 ODDRX1F, 32 IDDRX1F, 32 TRELLIS_IO |

In sdram_ctrl, the 32 DQ output-enable flip-flops (OFS1P3DX) carry
syn_useioff, so nextpnr is asked to pack them into IOLOGIC. That packing was
not exercised, because no run placed the pads.

lookup_chan uses 9,994 LUT4 against the estimate of 3,500 per channel. The
largest contributors are the 1,280-bit image paths of the back end (update
application, the write image register with two sources, and the row select
in front of the cache write port), the two 4 x 160-bit key comparators (one
on the cache rows, one on the fetched bucket), and the 32-entry completion
queue of 394-bit entries in distributed RAM. The cache takes 19 DP16KD, not
20, because 61 bits of row 0 and 80 bits of row 1 are constant.

## Timing

sdram_ctrl went through three fixes on seed 1. The first netlist decoded the
command (bucket times 40, which Yosys mapped to a MULT18X18D, plus the slot
offset and the row-end split) between the command FIFO output and the
next-job register. A decode register was added. The second critical path ran
from the job swap through the burst decision and a variable word select into
the write data register. A staging register for decided commands was added,
so the write data word is selected from registered indices, which moved
READ_LATENCY from 8 to 9. The remaining path runs from the current-job
registers through the burst and activate decision to the clock enable of the
command staging register.

| Run | Change | sdram_clk | core_clk |
|---|---|---|---|
| seed 1 | first netlist | 80.85 MHz | 133.14 MHz |
| seed 1 | command decode register | 111.92 MHz | 161.42 MHz |
| seed 1 | command staging register | 133.10 MHz | 136.76 MHz |
| seed 2 | same netlist | 125.60 MHz | 141.90 MHz |

Report lines of the last seed 1 run:

```
Info: Max frequency for clock  'core_clk': 136.76 MHz (PASS at 120.00 MHz)
ERROR: Max frequency for clock 'sdram_clk': 133.10 MHz (FAIL at 166.00 MHz)
Info: Max delay posedge capture_clk -> posedge sdram_clk  : 1.12 ns
Info: 	        TRELLIS_COMB:    2153/  83640     2%
```

sdram_ctrl misses its 166 MHz target. It passes the 125 MHz operating clock
by 0.49 ns on seed 1 and by 0.04 ns on seed 2, which is no margin. The fix is
to register the per-bank readiness and the next burst's eligibility one cycle
ahead, so that the decision is a few LUT levels from flip-flops. This was not
done.

The capture_clk to sdram_clk path is reported by nextpnr as a cross-clock
delay (1.12 ns in the stand-in netlist) and is not checked against the phase
relation. Its budget is in doc/units/sdram_ctrl.rst section 7.3, and it must
be read from the routed top-level design.

lookup_chan was placed on seed 1 at 120 MHz and did not finish routing.
Placement estimated 57.28 MHz. The router was stopped after 1,158 s with
8,279 arcs still unrouted and its rate of progress falling, so there is no
routed figure and no critical path. Report lines:

```
Info: 	              DP16KD:      19/    208     9%
Info: 	        TRELLIS_COMB:   11322/  83640    13%
Info: 	        TRELLIS_RAMW:     206/  10455     1%
Info: Max frequency for clock 'clk': 57.28 MHz (FAIL at 120.00 MHz)
Info:     143000 |    43749      99237 |  579   421 |      8279|      65.12    1158.22|
```

The likely cause is the width of the cache paths rather than logic depth:
the 720-bit write data of one port fans out to 19 DP16KD spread over the
block RAM rows, each bit selected between row 0 and row 1 of a 1,280-bit
image with two sources, and the 720-bit read data returns to one set of row
registers. This is an inference from the netlist, not from a timing report.
The fixes to try are a registered, row-shaped write image (so that the RAM
inputs come straight from flip-flops), the DP16KD output register on the
read side, one key comparator shared by the front and back ends, and
placement of the channel beside its block RAM columns.

## Not run or not met

* lookup_chan: routing not finished, no routed frequency, 120 MHz not shown.
* sdram_ctrl: 166 MHz not met, 133.10 MHz best.
* sdram_ctrl with its IOLOGIC cells was synthesized but not placed, so the
  IOLOGIC packing of the ODDRX1F, IDDRX1F and output-enable registers is
  unchecked.
* Only seeds 1 and 2 were run for sdram_ctrl and seed 1 for lookup_chan.
