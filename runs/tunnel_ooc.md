# tunnel_out and tunnel_in out of context

Both units run in clk_core (90 MHz), so each was placed and routed alone at
120 MHz. Neither closes at 120 MHz yet, and tunnel_in does not reach 90 MHz.
The runs below are the whole history; every one used seed 1 only, so the
spread between seeds is unknown.

Commands, per unit (`u` is tunnel_out or tunnel_in):

```
yosys -p "read_slang rtl/common/h3_pkg.sv rtl/common/vnet_pkg.sv \
  rtl/tunnel_common/tunnel_pkg.sv rtl/common/sdp_ram.sv \
  rtl/tunnel_common/tunnel_inner_parse.sv rtl/tunnel_common/tunnel_emit.sv \
  rtl/tunnel_common/tunnel_prefetch.sv rtl/$u/$u.sv --top $u; \
  synth_ecp5 -nowidelut -top $u -json $u.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
  --json $u.json --freq 120 --seed 1
```

Run a used `--placer static`; runs b to d used the default placer.

## Results

| Run | Unit       | Fmax (MHz) | LUT4 (nextpnr) | DP16KD | MULT18X18D | FF    | Critical path                                   |
|-----|------------|-----------:|---------------:|-------:|-----------:|------:|-------------------------------------------------|
| a   | tunnel_out |      77.78 |          8,285 |      5 |          2 | 3,519 | capture to inner parse to flow word             |
| a   | tunnel_in  |      57.98 |          8,018 |      8 |          2 | 3,443 | capture to inner offset to inner parse to kind  |
| b   | tunnel_out |      85.60 |          8,562 |      4 |          2 | 3,814 | decision tag check to the tag flags             |
| b   | tunnel_in  |      63.61 |          7,982 |      8 |          2 | 3,930 | round-robin modulo 5 to tag table to job        |
| c   | tunnel_out |      96.17 |              - |      4 |          2 |     - | parse stage 2 to kind and flow word             |
| c   | tunnel_in  |          - |              - |      - |          - |     - | did not elaborate (name used before declaration)|
| d   | tunnel_out |      80.56 |          8,470 |      4 |          2 | 4,422 | parse stage 2 (VLAN, family, ports)             |
| d   | tunnel_in  |      67.53 |          7,807 |      8 |          2 | 4,370 | capture to early inner offset to inner words    |

Yosys counts 7,380 LUT4 for tunnel_out and 7,053 for tunnel_in in run d,
against 7,000 LUTs planned for the two units together. The 12 DP16KD of
the plan are met from run b on (4 plus 8).

Run a, tunnel_out:

```
Info:   clk-to-q  0.40  0.40 Source capture[0]_TRELLIS_FF_Q_17.Q
...
Info: 4.36 ns logic, 8.49 ns routing
ERROR: Max frequency for clock 'clk': 77.78 MHz (FAIL at 120.00 MHz)
```

Run d, tunnel_in:

```
Info: 4.21 ns logic, 10.60 ns routing
ERROR: Max frequency for clock 'clk': 67.53 MHz (FAIL at 120.00 MHz)
```

## Causes and fixes

Run a put the whole inner parse between the header capture and the key and
flow registers. Run b split it into a field-selection stage and a decision
stage, and moved the tag-to-slot table out of a DP16KD (yosys had merged the
decision register into it) into LUT RAM. In run b the critical paths moved to
the decision check, where a 128-way flag read fanned out to the flag writes,
and to the tunnel_in output selection, whose `% 5` built a divider. Run c
registered the decision check one stage later, replaced the modulo with a
compare and subtract, registered head readiness with a settling cycle after
each frame, added a selection state before the tag-table read, balanced the
checksum adder trees and gave the IPv6 checksum total its own stage.
tunnel_in failed to elaborate in read_slang in run c because a signal was
used before its declaration, which Verilator had accepted. Run d fixed that
and registered the outputs of the inner parse as well.

tunnel_out fell from 96.17 to 80.56 MHz between c and d although d only
added registers, and its path in d lies inside the second parse stage. The
routing share (8.47 of 12.4 ns) points at placement. Without other seeds
this cannot be separated from a real regression.

## Not done

- No run meets 120 MHz. The next steps are a register on the early inner
  offset in tunnel_in (its path in d), a third parse stage or a narrower
  length compare in tunnel_out, and runs on seeds 2 to 4.
- The H3 trees and the bucket reduction (two MULT18X18D, against zero
  multipliers in the plan's table) have not been critical yet, and were not
  pipelined.
- LUT use is about twice the plan's 7,000 for both units. No reduction was
  attempted.
- The RTL in the repository is that of run d.
