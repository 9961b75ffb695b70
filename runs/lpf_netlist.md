# LPF against the synthesized netlist

The run below was made on commit 9871c90 with the netlist of 42a25fb
(`bash flow/synth.sh`, 5 min 44 s), Yosys 0.69 with read_slang and the
Trellis I/O database of LFE5U-85F.

## 1. Cause

scripts/check_lpf.py compared the netlist's top-level ports and nets with
the LPF only when it was given `--netlist`, and neither CI nor the release
flow gave it one. nextpnr-ecp5 stops on a port without LOCATE, but it
gives a port without IOBUF its default I/O standard and leaves a clock
unconstrained when its FREQUENCY NET names a net that no longer exists, so
neither would have been seen.

## 2. Fix

flow/pack.sh (CI check synth-pack) runs the netlist mode with its
self-test before packing, and flow/pnr.sh runs the netlist mode before
placement. The netlist mode also fails on a placed port that the netlist
lacks. The self-test plants four netlist faults beside the nine LPF
faults:

```
check_lpf: PASS, 212 ports in constraints/vnet_top.lpf
check_lpf: planted 'port added without LOCATE': caught (top-level port new_port is not placed)
check_lpf: planted 'port clk_25m without IOBUF': caught (line 9: clk_25m has no IO_TYPE)
check_lpf: planted 'FREQUENCY NET naming no net': caught (FREQUENCY NET clk_core is not a net of the netlist)
check_lpf: planted 'LOCATE of a port clk_25m the netlist lacks': caught (clk_25m is placed but is not a top-level port)
check_lpf: self-test PASS
```

Every one of the 212 top-level ports has its LOCATE and IO_TYPE, and all
seven FREQUENCY NET names are nets of the netlist. The check takes 1.9 s.
