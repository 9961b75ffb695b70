# Integration of vnet_top

## 1. What was joined

vnet_core now holds every clk_core unit: tunnel_out, tunnel_in, both
lookup_chan, the miss_tracker, the prefix_engine, egress_queues and
reg_block. The joins follow the port tables of the unit chapters.

* Each tunnel's single lookup request stream goes to channel A or B by its
  `req_channel`, and its ready is taken from the channel it names.
* Both channels' completions go to the miss_tracker, its decisions to the
  prefix_engine, and the prefix_engine's decisions to tunnel_out for
  ingress 0 and to tunnel_in for ingresses 1 to 4.
* The hold streams of both tunnels go to the miss_tracker and its release
  streams come back. Its REQUEST and PUNT_QUERY streams go to the control
  and punt merges of egress_queues, which returns tokens, PUNT_ANSWER
  messages, punt-sent reports and the punt-class idle level. Its prefix
  port is joined to the prefix_engine's second port.
* reg_block drives one request port per channel, reads both channels'
  acknowledgements, serves tunnel_out's next-hop reads and writes the prefix
  tables through a 288-bit data port (PREFIX_DATA_W was 64).
* Host-bound messages reach host_link only through egress_queues: control
  from reg_block and the miss_tracker, frame from tunnel_in and tunnel_out's
  exceptions, punt from tunnel_out's punts and the miss_tracker's queries.
  tunnel_in's PUNT stream is joined to its host stream in front of the
  frame merge, because inbound punts travel in the frame class (DR-22).
  tunnel_in offers one message at a time, so the join keeps its order.
* The event counters follow register_map.rst, section 4, 149 in all.

vnet_top passes READ_LATENCY 9 to both sdram_ctrl beside the phase of the
SDRAM pin clock, and a new parameter SDRAM_FILL_WORDS (default the whole
part) sets the controllers' zero clear for simulation (units/clocking.rst,
sections 2 and 5).

## 2. Runs

The units changed while these runs were made, so each run used a copy of
the tree. Three copies were built, and the table below gives what each
showed.

| Copy            | Tree                                   | Lint        | Synthesis                  | Packing                   | Place and route               |
|-----------------|----------------------------------------|-------------|----------------------------|---------------------------|-------------------------------|
| 1, 11:06        | 84282a9, tunnels as committed          | TIMESCALEMOD| netlist, `$scopeinfo` fail | IOLOGIC clock conflict    | global clocks fail (patched)  |
| 2, 11:47        | 2add2ee and working tree               | TIMESCALEMOD| netlist, `$scopeinfo` fail | IOLOGIC clock conflict    | routing stopped (patched)     |
| 3, 12:46        | 095cbfa and working tree               | pass        | pass                       | pass                      | placed, routing stopped       |

Copies 1 and 2 were placed and routed only as diagnostic netlists, edited
by scripts under build/ that moved the 64 DQ IDDRX1F onto clk_sdram and
(after the first run) left CLK1 of both ECLKBRIDGECS open. Their faults were fixed in the units
and the flow before copy 3, as section 5 records. Copy 3 is the design
without any edit.

## 3. Lint

`bash flow/lint.sh` on copy 3 and on the working tree at 13:05:

    lint: 65 files clean

On copies 1 and 2 it failed with one TIMESCALEMOD warning for every RTL
module, because eight ECP5 models under sim/ecp5 carry a `timescale`
directive and no RTL file does. The lint script now passes a default
timescale (ece4fd1).

## 4. Synthesis

`bash flow/synth.sh` first stopped in elaboration, because sdram_pads
instantiates BB and OFS1P3DX, which Yosys defines only as mapping cells
and not among the black boxes that the script reads:

    rtl/sdram_ctrl/sdram_pads.sv:62:5: error: unknown module 'OFS1P3DX'
    rtl/sdram_ctrl/sdram_pads.sv:63:5: error: unknown module 'BB'

rtl/top/vnet_io_cells.sv now declares both as black boxes for synthesis
only, and synth_ecp5 maps them to TRELLIS_IO and an I/O flip-flop. The MDIO
pin, which was an inline tristate and left a `$_TBUF_` cell that the report
counts as unmapped, now uses BB. On copies 1 and 2 the report also failed
on four `$scopeinfo` cells, which the flow now skips (ece4fd1).

Copy 3 synthesized in 881 s on a loaded machine. The cells of each unit,
counted from the flattened netlist by instance name, are given below with
the estimates of the plan.

| Unit                  | LUT4   | CCU2C | DPR16X4 | FF     | DP16KD | Plan LUTs | Plan RAMs |
|-----------------------|-------:|------:|--------:|-------:|-------:|----------:|----------:|
| lookup_chan (2)       | 11,973 |    74 |     438 |  9,152 |     40 |     7,000 |        40 |
| miss_tracker          |  7,148 |   174 |     333 |  6,382 |     24 |     5,000 |        24 |
| tunnel_in             |  6,470 |   225 |      64 |  4,677 |      8 |           |           |
| tunnel_out            |  6,038 |   462 |      72 |  3,558 |      4 |     7,000 |        12 |
| rgmii_mac (4)         |  5,483 |   440 |       4 |  4,349 |     12 |     8,000 |        12 |
| host_link             |  5,399 |   585 |     239 |  4,157 |      8 |     4,000 |         8 |
| reg_block             |  3,980 |   443 |       0 |  6,832 |      6 |     3,000 |         8 |
| egress_queues         |  2,900 |    88 |       0 |  2,268 |     12 |     4,000 |        12 |
| sdram_ctrl (2)        |  1,871 |   334 |     172 |  4,266 |      8 |     3,000 |         8 |
| prefix_engine         |  1,715 |   301 |     190 |  3,111 |     24 |     6,000 |        24 |
| core nets, top, clocks|    590 |    31 |       0 |    124 |      0 |           |           |
| Total                 | 53,567 | 3,157 |   1,512 | 48,876 |    146 |    47,000 |       148 |

The 480 LUT4 named after core nets carry the names of the nets between the
miss_tracker's prefix port and the prefix_engine, so they belong to one of
those two units. The two tunnels together are 78% over their estimate,
lookup_chan 71%, the miss_tracker 43%, host_link 35% and reg_block 33%.
The block RAMs are 146 of 208 (70%) against the plan's 148.
`check_lpf.py --netlist` passes on this netlist (section 5).

## 5. Packing

`bash flow/pack.sh` on copy 3:

    TRELLIS_COMB      71429      83640
    TRELLIS_FF        48812      83640
    DP16KD              146        208
    IOLOGIC             147        224
    SIOLOGIC             44        141
    ECLKBRIDGECS          2          2

The design fills 85% of the logic cells (LUT4, carry, distributed RAM and
route-through cells), against 56% in the plan.

On copies 1 and 2 packing failed:

    ERROR: IOLOGIC 'u_sdram_b.u_pads.g_dq[9].u_pad$IOL' has conflicting clocks 'clk_sdram' and 'clk_sdram_capture'

An ECP5 IOLOGIC has one clock for its input and output registers, and
sdram_pads had put the DQ IDDRX1F on the capture clock and the DQ ODDRX1F
and output-enable register on clk_sdram. sdram_ctrl now captures on
clk_sdram and moves the SDRAM clock pin to a later phase of PLL A
(units/sdram_ctrl.rst, section 7), and the top level and units/clocking.rst
follow it. The generated LPF now constrains `clk_sdram_forward` in place of
`clk_sdram_capture`. The checker first failed on the rename, because it
listed the old name among the clock nets that must have a FREQUENCY:

    check_lpf: clock net clk_sdram_capture has no FREQUENCY

With its list updated (f780158), `scripts/check_lpf.py` passes on the LPF
alone and with `--netlist` on copy 3, and `gen_pinout.py --check` finds
the LPF equal to its output.

## 6. Place and route

`bash flow/pnr.sh 1` places with the static placer and then routes with
the default router. The runs are summarized below. Estimates after
placement come before any routing and serve for scale only.

| Run                     | SA refinement | Routing                                                      |
|-------------------------|--------------:|--------------------------------------------------------------|
| Copy 1, capture patched |         690 s | stopped at the global clocks (below)                         |
| Copy 1, both patches    |       1,037 s | 75,365 of 333,121 arcs routed after 974 s, stopped by hand   |
| Copy 2, both patches    |         884 s | 45,211 of 334,217 arcs routed after 2,073 s, stopped by hand |
| Copy 3, the design      |         997 s | 4,259 of 341,529 arcs routed after 524 s, stopped by hand    |

The first run stopped here:

    ERROR: Unable to route edge clock source '$PACKER_GND_NET' to pin 'u_host_link.u_io.u_tx_bridge.CLK1' using dedicated routing.

host_link_io tied the unused CLK1 input of both ECLKBRIDGECS to a
constant, which nextpnr cannot bring onto the edge clock tree. It is now
left open (1b14c52).

The router made slow progress on every run. On copy 2 each batch of 1,000
arcs took 40 to 64 s, and two thirds of the arcs routed were rip-ups:

    Info:      97000 |    17577      79422 |  318   682 |    289006|      64.14    2072.60|

On copy 3 the batches grew from 15 s to 178 s and the count of arcs left
began to rise again:

    Info:      15000 |     4886      10113 |  482   518 |    337160|      95.31     345.73|
    Info:      16000 |     5428      10571 |  542   458 |    337270|     178.02     523.75|

At 85% of the logic cells the placement leaves little room to route, and
the design will not route in the 15 to 40 minutes expected of the flow
until the units shrink towards their estimates. No bitstream was packed.

The estimates after placement were these.

| Clock          | Target  | Copy 1  | Copy 2  | Copy 3  |
|----------------|--------:|--------:|--------:|--------:|
| clk_core       |  90 MHz |   34.57 |   29.24 |   44.27 |
| clk_sdram      | 125 MHz |   56.04 |   60.23 |   68.98 |
| clk_tx125      | 125 MHz |   65.54 |   59.50 |   66.90 |
| rgmii_rxc[0]   | 125 MHz |   97.75 |   79.69 |  112.96 |
| rgmii_rxc[1]   | 125 MHz |   75.05 |  109.09 |   91.33 |
| rgmii_rxc[2]   | 125 MHz |   71.11 |   97.29 |   90.21 |
| rgmii_rxc[3]   | 125 MHz |   91.22 |  115.30 |   98.71 |
| link tx_sclk   | 150 MHz |  113.74 |  119.65 |  126.20 |
| link rx_sclk   | 150 MHz |   98.96 |   98.52 |   84.13 |

Copy 1 in this table is the run with both patches. No run reached a routed
timing report, so no path is named here and none of the figures is a
result.

## 7. Not run or not met

* No run was routed, so no clock has a routed frequency, hold was not
  checked and no bitstream exists. After placement every generated clock
  and every receive clock was estimated below its target, clk_core at
  about half of it.
* The design takes 85% of the logic cells against the plan's 56%, and
  lookup_chan, the tunnels, the miss_tracker, host_link and reg_block are
  each a third or more over their estimates.
* Copy 3 holds the tunnels of 095cbfa, which take the PUNT overload flag
  from value bit 0 and leave frame_words at zero, while the miss_tracker
  sets decision_t's overload flag and reserves frame_words. Both were being
  changed in the working tree at 13:10 and were not built here.
* No simulation of vnet_top was run for this record. tests/top/run.sh was
  not run, and the DR-22 join of tunnel_in's streams has no test of its
  own.
