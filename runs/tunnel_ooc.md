# tunnel_out and tunnel_in out of context

Both units run in clk_core (90 MHz), so each is placed and routed alone at
120 MHz. From run e on, every run places two seeds side by side with the
static placer, and the last runs add seeds 3 and 4. Runs a to d used seed 1
only and are kept as they were recorded.

Commands, per unit (`u` is tunnel_out or tunnel_in, `N` the seed):

```
yosys -p "read_slang rtl/common/h3_pkg.sv rtl/common/vnet_pkg.sv \
  rtl/tunnel_common/tunnel_pkg.sv rtl/tunnel_common/tunnel_emit.sv \
  rtl/tunnel_common/tunnel_hash.sv rtl/tunnel_common/tunnel_prefetch.sv \
  rtl/tunnel_common/tunnel_ram.sv rtl/$u/$u.sv --top $u -DSYNTHESIS; \
  synth_ecp5 -nowidelut -top $u -json $u.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
  --placer static --json $u.json --freq 120 --seed N --report $u.sN.json
```

The per-module figures come from the same read with `--keep-hierarchy` and
`synth_ecp5 -noflatten`. Run e synthesized the RTL of run d with the old
file list (sdp_ram and tunnel_inner_parse in place of tunnel_ram and
tunnel_hash).

Runs r to t of tunnel_out used the flow script instead, which reads every
RTL file with the ECP5 cell library (`--empty-blackboxes`) and sets the
clock in a pre-pack script. For tunnel_out both reads give the same netlist
and the same figures (checked on seed 2 of run r and seeds 1 and 2 of run
t). Seeds 3 and 4 were placed afterwards from the same netlist with the
same nextpnr options.

```
SEEDS="1 2" bash flow/ooc.sh tunnel_out
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
  --placer static --seed N --json tunnel_out.json --pre-pack clock.py \
  --report report_N.json --log pnr_N.log
```

## Results

LUT4 is the Yosys count after flattening (CCU2C not included), COMB the
nextpnr TRELLIS_COMB cells, which also hold the CCU2C halves and the
distributed RAM. Each run is listed with the change it tried.

| Run | Unit       | LUT4  | COMB  | CCU2C | DP16KD | MULT | FF    | MHz by seed                          | Change |
|-----|------------|------:|------:|------:|-------:|-----:|------:|--------------------------------------|--------|
| d   | tunnel_out | 7,380 | 8,470 |     - |      4 |    2 | 4,422 | 1: 80.56                             | last recorded RTL before this work |
| d   | tunnel_in  | 7,053 | 7,807 |     - |      8 |    2 | 4,370 | 1: 67.53                             | |
| e   | tunnel_out | 7,440 | 8,706 |   329 |      4 |    2 | 4,422 | 1: 92.68, 2: 94.30                   | run d RTL, static placer |
| e   | tunnel_in  | 7,090 | 8,012 |   183 |      8 |    2 | 4,370 | 1: 69.97, 2: 75.62                   | |
| f   | tunnel_out | 6,634 | 8,504 |   585 |      4 |    0 | 4,284 | 1: 109.53, 2: 102.11                 | staged parse, pipelined H3 and reduction, lane sums, header words built one at a time |
| f   | tunnel_in  | 7,101 | 8,105 |   226 |      8 |    0 | 4,293 | 1: 80.26, 2: 77.92                   | staged parse, inner source from aligned lanes, finalize overlaps the next frame |
| g   | tunnel_out | 6,612 | 8,496 |   590 |      4 |    0 | 4,287 | 1: 124.64, 2: 118.01                 | space and tag checks from last cycle's pointers |
| g   | tunnel_in  | 7,088 | 8,084 |   222 |      8 |    0 | 4,301 | 1: 105.02, 2: 108.01                 | same, per port |
| h   | tunnel_out | 6,637 | 8,521 |   590 |      4 |    0 | 4,288 | 1: 123.89, 2: 129.62                 | registered store flag |
| h   | tunnel_in  | 7,066 | 8,062 |   222 |      8 |    0 | 4,303 | 1: 109.58, 2: 107.99                 | one-hot round-robin of the output side |
| i   | tunnel_out | 6,567 | 8,451 |   590 |      4 |    0 | 4,280 | 1: 118.60, 2: 123.64                 | emitter keeps the raw previous word (one funnel shift) |
| i   | tunnel_in  | 7,055 | 8,051 |   222 |      8 |    0 | 4,299 | 1: 130.45, 2: 125.75                 | port pick registered before the pointers move |
| j   | tunnel_out | 6,460 | 8,344 |   590 |      4 |    0 | 3,981 | 1: 130.57, 2: 119.92                 | buffer RAM without the collision bypass |
| j   | tunnel_in  | 6,910 | 7,906 |   222 |      8 |    0 | 3,999 | 1: 120.83, 2: 116.50                 | |
| k   | tunnel_out | 6,479 | 8,363 |   590 |      4 |    0 | 3,990 | 1: 133.64, 2: 116.09                 | decision address read during the check |
| k   | tunnel_in  | 6,941 | 7,937 |   222 |      8 |    0 | 4,007 | 1: 131.37, 2: 122.71                 | |
| l   | tunnel_out | 6,427 | 8,311 |   590 |      4 |    0 | 3,992 | 1: 124.77, 2: 129.68, 3: 130.82, 4: 127.02 | finalize state copied into fin_idle and fin_writing |
| l   | tunnel_in  | 6,910 | 7,906 |   222 |      8 |    0 | 4,009 | 1: 130.62, 2: 134.59, 3: 113.48, 4: 126.17 | |
| m   | tunnel_out | 6,023 | 7,955 |   606 |      4 |    0 | 3,872 | 1: 129.94, 2: 116.21, 3: 125.52, 4: 116.20 | awaited tags from a descriptor counter, request loaded while empty |
| m   | tunnel_in  | 6,635 | 7,671 |   234 |      8 |    0 | 3,907 | 1: 124.21, 2: 124.92, 3: 102.92, 4: 129.22 | |
| n   | tunnel_out | 6,006 | 7,938 |   606 |      4 |    0 | 3,872 | 1: 126.06, 2: 132.80                 | last-word hand-over written from flip-flops |
| n   | tunnel_in  | 6,599 | 7,635 |   234 |      8 |    0 | 3,907 | 1: 126.94, 2: 130.43                 | |
| o   | tunnel_out | 6,160 | 8,092 |   606 |      4 |    0 | 4,410 | 1: 111.58, 2: 110.29                 | registered RAM write port, one-hot tag decodes (decodes dropped) |
| o   | tunnel_in  | 6,781 | 7,817 |   234 |      8 |    0 | 4,446 | 1: 121.14, 2: 132.21                 | |
| p   | tunnel_out | 5,975 | 7,907 |   606 |      4 |    0 | 4,026 | 1: 115.25, 2: 129.52                 | registered RAM write port only |
| p   | tunnel_in  | 6,565 | 7,601 |   234 |      8 |    0 | 4,062 | 1: 120.53, 2: 134.72                 | |
| q   | tunnel_out | 6,293 | 8,225 |   606 |      4 |    0 | 4,156 | 1: 127.08, 2: 118.91, 3: 120.95, 4: 126.92 | capture on offer, lane sums a cycle later |
| q   | tunnel_in  | 6,566 | 7,602 |   234 |      8 |    0 | 4,062 | 1: 139.72, 2: 136.65, 3: 129.23, 4: 139.68 | |
| r   | tunnel_out | 6,293 | 8,237 |   610 |      4 |    0 | 4,166 | 1: 127.58, 2: 129.62, 3: 120.82, 4: 132.70 | run q and the word count of the lookup request |
| s   | tunnel_out | 6,449 | 8,405 |   614 |      4 |    0 | 4,195 | 1: 127.24, 2: 130.19, 3: 130.51, 4: 125.08 | head readiness read in two registered steps |
| t   | tunnel_out | 6,450 | 8,406 |   614 |      4 |    0 | 4,196 | 1: 143.58, 2: 136.04, 3: 141.68, 4: 147.21 | descriptor write from flip-flops |

The tunnel_out RTL in the repository is that of run t. tunnel_in gained
the word count of its lookup request after run q and was not placed again.
Seeds 1 and 2 of each run were placed side by side, and seeds 3 and 4 of
runs l, m, q, r, s and t afterwards.

The per-module split of run q is given below (Yosys LUT4, hierarchy kept).

| Module          | tunnel_out | tunnel_in |
|-----------------|-----------:|----------:|
| tunnel_hash     |        951 |       951 |
| tunnel_emit     |        679 |       763 |
| tunnel_prefetch |         35 |        34 |
| unit top        |      4,847 |     4,994 |
| total           |      6,512 |     6,742 |

## Critical paths

Run e put the inner parse and the classification between the capture
registers and the next register. Seed 1 of tunnel_out, then of tunnel_in:

```
Info:   clk-to-q  0.40  0.40 Source u_parse.vlan_TRELLIS_FF_Q.Q
Info: 3.82 ns logic, 6.97 ns routing

Info:   clk-to-q  0.40  0.40 Source capture[0]_TRELLIS_FF_Q_20.Q
Info:    routing  1.70  6.92 Net early_ipv6 (47,54) -> (66,44)
Info: 4.21 ns logic, 10.08 ns routing
```

From run l on, the worst paths are short in logic and long in routing, and
they move with the seed: the input ready of tunnel_out (flags,
`tenant_ready`, accept, state), the 128-way reads of the `known` flags
(decision check and head readiness), and the buffer RAM addresses. Run q,
tunnel_out seed 2:

```
Info:   clk-to-q  0.40  0.40 Source store_TRELLIS_FF_Q.Q
Info:    routing  1.97  2.36 Net store (61,56) -> (65,35)
Info:      setup  0.00  8.41 Source write_state_TRELLIS_FF_Q_1.DI
Info: 2.02 ns logic, 6.39 ns routing
ERROR: Max frequency for clock 'clk': 118.91 MHz (FAIL at 120.00 MHz)
```

After run q the unit gained the hold word count in its lookup request,
which changed the netlist (610 CCU2C and 4,166 flip-flops against 606 and
4,156). Run r placed that RTL. It met 120 MHz on all four seeds, and its
worst path on seeds 1 to 3 was the head readiness, a read of the 128
`known` flags at the head tag in nine LUT levels. Run r, seed 3:

```
Info:   clk-to-q  0.40  0.40 Source tag_head_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.28 Source head_ready_TRELLIS_FF_Q.DI
Info: 2.02 ns logic, 6.26 ns routing
Info: Max frequency for clock 'clk': 120.82 MHz (PASS at 120.00 MHz)
```

In run t the worst paths are the emitter's source count into the prefetch
pop (seed 2) and the input length into the too-long flag (seed 1):

```
Info:   clk-to-q  0.40  0.40 Source u_emit.source_left_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  7.35 Source u_prefetch.pop_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI
Info: 1.84 ns logic, 5.52 ns routing
Info: Max frequency for clock 'clk': 136.04 MHz (PASS at 120.00 MHz)
```

## Causes and fixes

The parse read up to six captured words through two levels of byte
selection, compared the length against offsets that depended on the
selections, and fed the result straight into the key and flow registers.
It now runs in three registered steps, and every field position is a
2:1 choice on the 802.1Q tag (tunnel_out) or a choice on the lane index
(IPv4 ports at 4 x (IHL + tag) after byte 14). tunnel_in takes the inner
source as four aligned 32-bit lanes, because every inner IP header starts
at a multiple of 4, so the realignment of the inner words is gone. The next
frame may enter while a frame is being finalized; only its last word waits.

H3 is split into four 40-bit partial XORs and their XOR, one cycle each.
The reduction uses shifts and adds, since 419,430 = 2 x 3 x 0x11111, in three
registered steps, so the units use no MULT18X18D. The IPv6 UDP checksum adds
at most four terms per cycle, and the inner sum is kept in eight lane
accumulators. The emitter no longer holds a 640-bit header. It asks for one
header word at a time, and its body shift is a single funnel over the raw
previous word.

After these the paths were control: the space checks (pointer subtraction
into ready), the round-robin and pick logic, the decision address read from
distributed RAM, and the RAM collision bypass that Yosys adds when one clock
drives both ports. Each got a register or was removed (runs g to n). The
collision bypass cost 107 to 145 LUT4 and about 300 flip-flops per unit
(runs i and j). The
buffer RAM now has no bypass and a registered write port, with a simulation
check that no word is read in the cycle it is written.

Run o added one-hot registers for the three tag decodes of the `known`
flags. It made tunnel_out slower (111.58 and 110.29 MHz) and larger, so it
was dropped in run p.

Run s reads the head's flag in two registered steps. The first registers
the flags of the head's group of eight, those of the next group, and
whether the cycle sets the flag of the next cycle's head. The second picks
the bit, from the next group right after a retire that crosses into it.
A retire clears only the old head's flag, so the result equals the direct
read in every cycle and the output side keeps its cycle counts. A
simulation check compares the two every cycle. The path then moved to the
descriptor write, which decoded the 4-bit finalize state and the frame
kind before driving the buffer write, the tag counters and the `known`
writes. Run t takes it from the registered F_WRITE copy and a registered
flag for kinds that need no lookup, also checked in simulation. The two
changes cost 157 LUT4 and 30 flip-flops.

## LUT use

The units fell from 7,440 and 7,090 LUT4 (run e) to 6,293 and 6,566 (run q),
against about 3,500 each in the plan. The H3 tree alone takes 951, the XOR
of about 80 of the 160 key bits for each of 32 hash bits. The rest of the
top level is spread over many wide structures: the 128-bit header word
multiplexer over five message formats, the 144-bit write data multiplexer
of the buffer RAM (decision payload, descriptor, source word, frame data),
the 128 `known` flags with three writers and two 128-way reads, the parse
selections, and the checksum adders.

## Not met and not checked

- In run q tunnel_in meets 120 MHz on all four seeds. tunnel_out meets it
  on all four seeds in run t, with 136.04 MHz at the worst (seed 2). The
  miss of run q (118.91 MHz on seed 2) belongs to the RTL before the word
  count was added, and run r of the next RTL had 0.82 MHz to spare on
  seed 3. The spread between seeds is up to 20 MHz and comes from
  routing, which is 70 to 80% of the worst paths.
- The LUT target of about 3,500 per unit is not met (6,450 and 6,566).
- Only the static placer was used, and no run placed the units with the
  rest of the core. Paths from and to the ports are not timed out of
  context, so the ready inputs (`egress_ready`, `req_ready` and others)
  were not checked.
- The frame rates of the unit documents are counted from the step
  sequences, not measured in a run.
