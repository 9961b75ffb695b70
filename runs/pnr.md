# Full-size place and route of vnet_top

## 1. Flow

`make pnr SEED=n` runs `flow/pnr.sh`: nextpnr-ecp5 0.11.1 for the
LFE5U-85F-8BG756 with the committed LPF and the static placer. P1 to P10
used router2 with `--threads 4`, P11 and P12 router1 started by hand, and
P13 and P14 the flow's default since 9871c90, router1 (PNR_ROUTER), after
a netlist check of the LPF. It reports every
clock's achieved frequency and the hold result with `scripts/pnr_report.py`
whether or not timing is met, and packs the bitstream when the route is
complete. No allow-fail or allow-unconstrained option is given.

The earlier runs of the default router on 85% fill are in
runs/integration.md, section 6.

## 2. Runs

Every run below was placed to the end and routed with router2 until the
count of overused wires had risen for three or more iterations in a row,
or (P2, P9) until it was plainly above the least of another seed. No run
completed routing, so no clock has a routed figure, hold was not reported
and no bitstream was packed. The figures in the clock table are nextpnr's
estimates after placement.

| Run | RTL     | LUT4   | CCU2C | DPR16X4 | DP16KD | Logic cells  | Placer          | Least overused wires (iteration), last |
|-----|---------|-------:|------:|--------:|-------:|--------------|-----------------|----------------------------------------|
| P1  | a82a52a | 53,939 | 3,189 | 1,520   | 146    | 71,939 (86%) | static, seed 1  | 48,735 (6), 50,086 at 7                |
| P2  | a82a52a | 53,939 | 3,189 | 1,520   | 146    | 71,939 (86%) | static, seed 2  | 53,848 at 7                            |
| P3  | 1ca097a | 50,769 | 3,151 | 1,160   | 166    | 66,519 (79%) | static, seed 1  | 54,039 (5), 58,162 at 8                |
| P4  | 1ca097a | 50,769 | 3,151 | 1,160   | 166    | 66,519 (79%) | static, seed 2  | 43,365 (6), 51,310 at 10               |
| P5  | 58d32ad | 50,779 | 3,151 | 1,160   | 166    | 66,519 (79%) | static, seed 1  | 48,478 (5), 56,770 at 10               |
| P6  | 58d32ad | 50,779 | 3,151 | 1,160   | 166    | 66,519 (79%) | heap β 0.8, s 2 | 47,025 (5), 51,987 at 8                |
| P7  | be1eacd | 49,468 | 2,593 | 1,384   | 167    | 64,856 (77%) | static, seed 1  | 36,143 (6), 39,616 at 9                |
| P8  | be1eacd | 49,468 | 2,593 | 1,384   | 167    | 64,856 (77%) | static, seed 2  | 49,362 at 5                            |
| P9  | 96060b0 | 46,553 | 2,564 | 1,316   | 179    | 61,523 (73%) | static, seed 1  | 44,894 at 6                            |
| P10 | 96060b0 | 46,553 | 2,564 | 1,316   | 179    | 61,523 (73%) | static, seed 2  | 36,703 (6), 42,257 at 10               |

58d32ad puts the clk_core reset (9,322 flip-flop resets and 584 LUT
inputs) on a primary clock network through a DCCA, and every later run
keeps it. P6 places with the analytic placer at a maximum density of 0.8
in place of 0.9. be1eacd adds the area passes of lookup_chan, reg_block
and host_link and the fourth miss_tracker pass, and 96060b0 adds the
tunnels' area pass and the MAC receive path of whole frame-bus words.

The estimates after placement are these (MHz).

| Clock             | Target | P3     | P4     | P5     | P6     | P7     | P8     | P9     | P10    |
|-------------------|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|
| clk_core          |  90.00 |  48.48 |  45.98 |  49.22 |  44.97 |  48.55 |  45.92 |  41.10 |  47.63 |
| clk_sdram         | 125.00 |  67.82 |  68.98 |  49.05 |  62.08 |  69.58 |  71.75 |  52.06 |  57.23 |
| clk_tx125         | 125.00 |  92.00 |  78.98 |  93.12 |  45.54 |  67.75 |  87.09 |  65.02 |  66.59 |
| rgmii_rxc[0]      | 125.00 | 121.45 | 146.69 | 113.62 | 129.25 |  79.69 | 114.55 |  84.94 |  80.85 |
| rgmii_rxc[1]      | 125.00 | 129.25 | 122.99 | 113.47 | 103.53 | 128.88 | 120.54 |  92.67 |  84.09 |
| rgmii_rxc[2]      | 125.00 |  93.34 | 118.78 |  80.45 | 111.40 | 100.25 | 105.14 |  76.39 |  70.72 |
| rgmii_rxc[3]      | 125.00 | 117.69 | 127.02 | 148.30 | 116.21 | 127.86 | 136.74 |  84.03 |  92.17 |
| link tx_sclk      | 150.01 | 123.14 | 122.77 | 119.49 | 150.22 | 132.89 | 132.89 | 115.21 | 156.62 |
| link rx_sclk      | 150.01 |  99.51 |  95.96 | 116.89 | 101.45 | 103.34 | 116.05 | 107.03 | 104.74 |
| clk_25m           |  25.00 | 157.70 | 153.21 | 151.77 |  93.62 | 167.53 | 142.39 |  95.85 | 122.87 |

The placement of P13 is drawn in runs/pictures/placement_42a25fb_seed1.png
(each 4 x 4 pixel block shaded by the share of its bels in use).

## 3. Cause

Router2 lowers the overused wires for five or six iterations and then
loses ground on every run. The congestion map of P6 (`--router2-heatmap`)
shows it spread over the whole die, with the worst block about three times
the mean and no single hot spot. By wire type, at its third iteration, the
overuse falls on the tile-local wires that nextpnr files as WIRE_TYPE_NONE
(the connection-box inputs of the slices, 18,863 wires used twice), then
V02 (11,789), H06 (8,325), H02 (4,741) and H01 (3,882). The router cannot
bring enough signals into tiles that are nearly full. The reset on a
global network (P5) and a lower placement density (P6) each moved the
least overuse by less than the spread between two seeds of one netlist
(P3, P4). The area passes took the least overuse from about 43,000 to
about 36,000 (P7, P10), but the step from 77% to 73% of the logic cells
(P7 to P10) did not lower it further, while the block RAMs rose from 167
to 179. The fill is the main limit, and the runs do not show how far it
must fall or how much the block RAM columns add.

The estimates put clk_core at about half its target on every run. Out of
context every clk_core unit but the miss_tracker meets 120 MHz, so the loss
is in the routes between units across the die, which no routed run has yet
named.

## 4. Router1 from the same placements

The default router (router1) was run from the placements of P9 and P10
(96060b0, static placer, seeds 1 and 2; the placement of seed 2 is the
same as P10's, with the same estimates). In P12 a third of the routed
arcs were rip-ups, against two thirds at 85% fill (runs/integration.md
section 6), but neither run had ended when the runs were stopped:

| Run | Seed | Arcs    | Time    | Arcs left | Arcs routed, with rip-up / without |
|-----|-----:|--------:|--------:|----------:|------------------------------------|
| P11 | 1    | 295,153 | 6,261 s | 138,005   | 125,216 / 323,603                  |
| P12 | 2    | 295,153 | 6,337 s | 32,879    | 400,358 / 712,348                  |

P12 lowered the arcs left from 78,546 at 2,449 s to 32,879 at 6,337 s,
about 11,700 every 1,000 s, so it might have completed in about another
hour had that rate held. Neither run reached a routed timing report.

## 5. First routed run

`bash flow/pnr.sh 1` and `bash flow/pnr.sh 2` were run side by side from
15:45 on the netlist of 42a25fb (47,882 LUT4 before packing, 63,192 of
83,640 logic cells, 75%). Router1 completed seed 1 (P13) after 14,147 s,
with 300,739 arcs (688,490 arc routes with rip-up and 1,032,987 without over the run).
Seed 2 (P14) had 32,342 arcs left after 15,465 s and was stopped there.

```
Info: Routing complete.
Info: Router1 time 14146.88s
ERROR: Max frequency for clock                   '$glbnet$clk_core': 71.34 MHz (FAIL at 90.00 MHz)
pnr: nextpnr-ecp5 exit 1 on seed 1
```

Every clock of P13, routed, against its target, with the estimate after
placement beside it:

| Clock        | Target MHz | Routed MHz | After placement | Result |
|--------------|-----------:|-----------:|----------------:|--------|
| clk_core     |  90.00 |  71.34 |  54.55 | missed |
| clk_sdram    | 125.00 | 115.26 |  75.76 | missed |
| clk_tx125    | 125.00 | 100.60 |  65.78 | missed |
| rgmii_rxc[0] | 125.00 |  97.90 |  75.00 | missed |
| rgmii_rxc[1] | 125.00 | 105.63 |  82.27 | missed |
| rgmii_rxc[2] | 125.00 |  90.16 |  68.96 | missed |
| rgmii_rxc[3] | 125.00 | 111.11 |  98.90 | missed |
| link tx_sclk | 150.01 | 170.62 | 145.33 | met    |
| link rx_sclk | 150.01 | 139.14 | 100.82 | missed |
| clk_25m      |  25.00 | 213.36 | 151.77 | met    |

The routed log prints no hold violation count, which nextpnr prints only
when there is a violation, so hold is met on P13 (scripts/pnr_report.py:
`hold violations: 0`). The bitstream packed with ecppack (not kept). The
edge clocks carry no fabric path and have no figure. Only set-up and hold
within each clock are judged; the cross-domain paths that nextpnr lists
are not bounded by any constraint.

The worst clk_core path, 14.02 ns, runs from the read pointer of the
miss_tracker's query queue through its LUT RAM and the host link's
crossing-FIFO write data into the transmit scheduler's msg_active, with
3.34 ns of logic and 10.68 ns of routing over 25 nets. It is a
combinational path between two units, which the out-of-context runs
cannot see. The other clocks' misses are likewise mostly routing.

| Run | RTL     | Logic cells  | Placer, seed   | Router  | Result                               |
|-----|---------|--------------|----------------|---------|--------------------------------------|
| P13 | 42a25fb | 63,192 (75%) | static, seed 1 | router1 | routed in 14,147 s, clk_core 71.34 MHz, hold met, 8 clocks missed |
| P14 | 42a25fb | 63,192 (75%) | static, seed 2 | router1 | 32,342 of 300,885 arcs left at 15,465 s, stopped |

The later RTL of this record (adbc96d, 62,139 logic cells, 74%) was not
placed.

## 6. Next

Register the unit-to-unit buses, starting with the miss_tracker's request
and query queues into the host link, so that no path crosses two units
combinationally, and route again from the current RTL on seeds 1 to 4.
Bring the fill towards the plan's 56%, where the miss_tracker (9,929
LUT4 against 5,000) is the largest excess left.
