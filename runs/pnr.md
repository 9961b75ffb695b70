# Full-size place and route of vnet_top

## 1. Flow

`make pnr SEED=n` runs `flow/pnr.sh`: nextpnr-ecp5 0.11.1 for the
LFE5U-85F-8BG756 with the committed LPF, the static placer and, from this
record on, router2 with `--threads 4` (PNR_THREADS). It reports every
clock's achieved frequency and the hold result with `scripts/pnr_report.py`
whether or not timing is met, and packs the bitstream when the route is
complete. No allow-fail or allow-unconstrained option is given.

The earlier runs of the default router on 85% fill are in
runs/integration.md, section 6.

## 2. Runs

Every run below was placed to the end and routed with router2 until the
count of overused wires had risen for three or more iterations in a row.
No run completed routing, so no clock has a routed figure, hold was not
reported and no bitstream was packed. The figures in the clock table are
nextpnr's estimates after placement.

| Run | RTL        | LUT4   | CCU2C | DPR16X4 | DP16KD | Logic cells     | Placer          | Least overused wires (iteration) |
|-----|------------|-------:|------:|--------:|-------:|-----------------|-----------------|----------------------------------|
| P1  | a82a52a    | 53,939 | 3,189 | 1,520   | 146    | 71,939 (86%)    | static, seed 1  | 48,735 (6), rising after         |
| P2  | a82a52a    | 53,939 | 3,189 | 1,520   | 146    | 71,939 (86%)    | static, seed 2  | 53,848 (7), stopped              |
| P3  | 1ca097a    | 50,769 | 3,151 | 1,160   | 166    | 66,519 (79%)    | static, seed 1  | 54,039 (5), 58,162 at 8          |
| P4  | 1ca097a    | 50,769 | 3,151 | 1,160   | 166    | 66,519 (79%)    | static, seed 2  | 43,365 (6), 51,310 at 10         |
| P5  | 58d32ad    | 50,779 | 3,151 | 1,160   | 166    | 66,519 (79%)    | static, seed 1  | 48,478 (5), 56,770 at 10         |
| P6  | 58d32ad    | 50,779 | 3,151 | 1,160   | 166    | 66,519 (79%)    | heap β 0.8, s 2 | 47,025 (5), 51,987 at 8          |

58d32ad puts the clk_core reset (9,322 flip-flop resets and 584 LUT
inputs) on a primary clock network through a DCCA. P6 places with the
analytic placer at a maximum density of 0.8 in place of 0.9.

The estimates after placement are these (MHz).

| Clock             | Target | P3     | P4     | P5     | P6     |
|-------------------|-------:|-------:|-------:|-------:|-------:|
| clk_core          |  90.00 |  48.48 |  45.98 |  49.22 |  44.97 |
| clk_sdram         | 125.00 |  67.82 |  68.98 |  49.05 |  62.08 |
| clk_tx125         | 125.00 |  92.00 |  78.98 |  93.12 |  45.54 |
| rgmii_rxc[0]      | 125.00 | 121.45 | 146.69 | 113.62 | 129.25 |
| rgmii_rxc[1]      | 125.00 | 129.25 | 122.99 | 113.47 | 103.53 |
| rgmii_rxc[2]      | 125.00 |  93.34 | 118.78 |  80.45 | 111.40 |
| rgmii_rxc[3]      | 125.00 | 117.69 | 127.02 | 148.30 | 116.21 |
| link tx_sclk      | 150.01 | 123.14 | 122.77 | 119.49 | 150.22 |
| link rx_sclk      | 150.01 |  99.51 |  95.96 | 116.89 | 101.45 |
| clk_25m           |  25.00 | 157.70 | 153.21 | 151.77 |  93.62 |

## 3. Cause

Router2 lowers the overused wires for four or five iterations and then
loses ground on every run, so the runs were stopped. The congestion map of
P6 (`--router2-heatmap`) shows it spread over the whole die, with the
worst block about three times the mean and no single hot spot. By wire
type, at its third iteration, the overuse falls on the tile-local wires that
nextpnr files as WIRE_TYPE_NONE (the connection-box inputs of the slices,
18,863 wires used twice), then V02 (11,789), H06 (8,325), H02 (4,741) and
H01 (3,882). The router cannot bring enough signals into tiles whose eight
LUTs and eight flip-flops are all used, which is a matter of fill rather
than of any one net or placer setting: the reset on a global network (P5)
and a lower placement density (P6) each moved the least overuse by less
than the spread between two seeds of the same netlist (P3, P4).

The design fills 79% of the logic cells against the plan's 56%. Of the
66,519 cells, 50,769 are LUT4 and 6,302 carry halves, and the other 9,448
are the slots of 1,160 DPR16X4 with their write ports and route-through
cells.

## 4. Next

The units over their estimates are being made smaller without removing
function: lookup_chan, reg_block and host_link (merged in be1eacd), the
tunnels, and the miss_tracker.
