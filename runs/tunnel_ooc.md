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
selections, and the checksum adders. The area pass below (runs u to x)
takes the units to 4,931 and 5,069 LUT4.

## Not met and not checked

- In run q tunnel_in meets 120 MHz on all four seeds. tunnel_out meets it
  on all four seeds in run t, with 136.04 MHz at the worst (seed 2). The
  miss of run q (118.91 MHz on seed 2) belongs to the RTL before the word
  count was added, and run r of the next RTL had 0.82 MHz to spare on
  seed 3. The spread between seeds is up to 20 MHz and comes from
  routing, which is 70 to 80% of the worst paths.
- The LUT target of about 3,500 per unit is not met (4,931 and 5,069 after
  run x, 6,450 and 6,600 before it).
- Only the static placer was used, and no run placed the units with the
  rest of the core. Paths from and to the ports are not timed out of
  context, so the ready inputs (`egress_ready`, `req_ready` and others)
  were not checked.
- The frame rates of the unit documents are counted from the step
  sequences, not measured in a run.

## Area pass (runs u to x)

The whole design did not route, and the two tunnels were 78% over their
estimate in the integration count. Runs u to x make both units smaller
without changing what they do. Run u0 is main at 1ca097a, whose tunnel_out
RTL is that of run t (both seeds gave the same figures again). LUT4, CCU2C,
DPR16X4, FF and DP16KD are Yosys counts of the unit alone, read as
flow/ooc.sh reads it, and COMB and MHz come from nextpnr with the options
of flow/ooc.sh. Runs v and w were synthesized only.

| Run | Unit       | LUT4  | COMB  | CCU2C | DPR16X4 | FF    | DP16KD | MHz by seed          | Change |
|-----|------------|------:|------:|------:|--------:|------:|-------:|----------------------|--------|
| u0  | tunnel_out | 6,450 | 8,406 |   614 |      72 | 4,196 |      4 | 1: 143.58, 2: 136.04 | main 1ca097a |
| u0  | tunnel_in  | 6,600 | 7,648 |   238 |      64 | 4,072 |      8 | 1: 140.67, 2: 137.51 | |
| u   | tunnel_out | 4,930 | 6,524 |   555 |      32 | 3,719 |      7 | 1: 139.68, 2: 134.70 | tag tables in block RAM, hold copy as one run, data registers without reset (8ff67a8) |
| u   | tunnel_in  | 5,522 | 6,438 |   256 |      32 | 3,610 |     11 | 1: 129.30, 2: 129.28 | |
| v   | tunnel_out | 4,700 |     - |   555 |      32 | 3,711 |      7 | not placed           | aligned capture (withdrawn in tunnel_out) |
| v   | tunnel_in  | 5,036 |     - |   253 |      32 | 3,551 |     11 | not placed           | |
| w   | tunnel_out | 4,508 |     - |   560 |      32 | 3,711 |      7 | not placed           | shared XOR terms of H3 (withdrawn), with the aligned capture |
| w   | tunnel_in  | 4,824 |     - |   253 |      32 | 3,551 |     11 | not placed           | |
| x1  | tunnel_out | 4,691 | 6,313 |   565 |      32 | 3,737 |      6 | 1: 130.29, 2: 138.60 | flag and slot in one table, shared XOR terms, no aligned capture |
| x1  | tunnel_in  | 4,848 | 5,766 |   257 |      32 | 3,567 |     10 | 1: 128.95, 2: 128.67 | |
| x   | tunnel_out | 4,931 | 6,539 |   560 |      32 | 3,737 |      6 | 1: 145.67, 2: 142.01 | run x1 without the shared XOR terms |
| x   | tunnel_in  | 5,069 | 5,987 |   257 |      32 | 3,567 |     10 | 1: 138.27, 2: 133.46 | |

From u0 to x, LUT4 falls by 23.6% (tunnel_out) and 23.2% (tunnel_in),
COMB by 22.2% and 21.7%, and the pair uses 4 more DP16KD. Run x1 reached
27.3% and 26.5% with the shared XOR terms of H3, which were withdrawn (see
below). Seeds 1 and 2 were placed side by side with the static placer,
except those of tunnel_in in run x1, which ran one after the other while
the top-level testbench held a core. The RTL in the repository is that of
run x.

The split by module is given below (Yosys LUT4, hierarchy kept).

| Module          | tunnel_out u0 | tunnel_out x1 | tunnel_in u0 | tunnel_in x1 |
|-----------------|--------------:|-------------:|-------------:|------------:|
| tunnel_hash     |           951 |          740 |          951 |         740 |
| tunnel_emit     |           679 |          644 |          763 |         786 |
| tunnel_prefetch |            35 |           35 |           34 |          34 |
| unit top        |         4,960 |        3,486 |        4,956 |       3,493 |
| total           |         6,625 |        4,905 |        6,704 |       5,053 |

### Causes and fixes

The 128 known flags of each unit had three writers, a reset and two 128-way
reads, and job_of was held in flip-flops. Both tables now sit in block RAM
and are read a cycle ahead of their use, at the incoming decision and at
the tag that is the head in the next cycle, and a write in the cycle of the
read comes from a bypass register. A tag's entry is written with its
descriptor before the tag can be awaited or reach a head, so stale flags
are never read and the flags need no reset and no clear at retire. Run u
kept the slots in a third table written at the frame start. Run x writes
the slot with the descriptor into the decision check's table, which saves
one DP16KD per unit.

The decision word now comes first in a frame's slot, so the hold copy is
read from the buffer as one run of words and the hold format is gone from
the 128-bit header multiplexer. The emitter and the setup registers that
are loaded before use lost their reset.

In tunnel_in a frame without an outer 802.1Q tag is captured four bytes
later from its second word on, so every field past byte 15 has one
position. The 2:1 choice on the tag went from the 40 IP header bytes, the
VXLAN fields went from a 4:1 to a 2:1 choice, and the inner source from six
lane positions to four. The last four bytes of such a frame's last word are
not captured. Every field that decides an output lies before the inner
frame or inside the inner IP header, and the length checks that let it
decide put the frame's end past the lost bytes. A script that is not part
of the repository confirmed this for every length up to 1,600 bytes and
each of the eight layouts.

The same change in tunnel_out (run v, 230 LUT4) was withdrawn, because
there the IPv4 ports can lie in the lost bytes. With IHL 7 and a 46-byte
frame the ports are bytes 42 to 45 and the last word holds bytes 32 to 47,
so the flow hash would have used stale bytes. The unit testbench builds no
such frame and passed on run v.

H3 builds every hash bit as its own XOR of about 20 key bits per group.
Runs w and x1 used a generated network (commit fe8560c) in which 371 pairs
of key bits or terms that recur in several hash bits are shared (Paar's
greedy method). Alone, the four partial XORs took 589 LUT4 in place of 880,
and the network equals the matrix for every single-bit key. With it the
unchanged tunnel_in testbench failed on seeds 2 and 11, where inbound
frames came out as EXC_SOURCE_CHECK exceptions, while the same RTL with the
XOR loop passed seeds 1 to 11 and the testbench with the delayed repeats
passed both. The test counts per seed also change with the network, so the
order of events in the simulation changes with it. The cause was not found
before the end of this pass, and the network was withdrawn (98950a7).

The worst path of tunnel_in in run x1 starts at the DP16KD of the decision
check, whose output is not registered (seed 1):

```
Info:   clk-to-q  4.26  4.26 Source tag_check.0.0.DOB8
Info:      setup  0.00  7.76 Source dec_write_TRELLIS_FF_Q.DI
Info: 4.98 ns logic, 2.77 ns routing
Info: Max frequency for clock 'clk': 128.95 MHz (PASS at 120.00 MHz)
```

On seed 2 it is the emitter's source count into the output word (1.94 ns
logic, 5.83 ns routing, 128.67 MHz). In tunnel_out the same two paths are
the worst, at 130.29 MHz (seed 1) and 138.60 MHz (seed 2). Before this pass
the decision check read the flags from flip-flops. Run x gave 145.67 and 142.01 MHz for
tunnel_out and 138.27 and 133.46 MHz for tunnel_in.

### Checks and what was not run

The unit testbenches with the ignored decisions repeated one to three
cycles later, which reaches the bypasses, passed on every run. The
unchanged testbenches passed on run u (seeds 1 to 3) and on run x (seeds 1
to 11 for tunnel_in, 1 to 8 for tunnel_out), and failed on the network of
runs w and x1 as described above. The direct models of the tag tables failed
with the bypass of the decision check removed (both units) and with a wrong
slot written (tunnel_out). `TOP_TB_JOBS=1 bash tests/top/run.sh short`
passed on run u and `TOP_TB_JOBS=2` on run x1, each with 34 passed, 0
failed and the five listed misses. Run x itself, whose hash is the same
function as that of x1, was not run at the top level, nor were runs v and w.

- The whole design was not synthesized, placed or routed after this pass,
  so its effect on routing is not known. The integration count of the two
  tunnels was 12,508 LUT4.
- The pair now takes 16 DP16KD against 12 in the plan. The design total was
  146 of 208 before this pass.
- The cut in LUT4 (23.6% and 23.2%) is short of a quarter without the
  shared XOR terms.
- Seeds 3 and 4 were not placed.
