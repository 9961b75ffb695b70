# Top-level testbench runs

## Run of `tests/top/run.sh short`

The run was made on commit 25f950d with the working tree of that time, in
which the top level holds the host link, the four MACs, both SDRAM
controllers, reg_block and one lookup channel per SDRAM, while tunnel_in,
the miss_tracker, the prefix engine and egress_queues are not yet wired in.
Verilator 5.046 built the testbench against every source under `rtl/`, the
primitive models under `sim/ecp5` and the OFS1P3DX stand-in of
`tests/top/prim`.

```
FAIL link_model: 66 passed, 15 failed (see build/top_tb/link_model/run.log)
FAIL sdram_model: 6 passed, 160 failed (see build/top_tb/sdram_model/run.log)
FAIL dr01_update_lookup: simulation exit 1, checker: 0 passed, 1 failed
...
FAIL ci_mixed: simulation exit 1, checker: 0 passed, 1 failed
PASS bad input (reference): wrong next-hop MACs fail (6 passed, 10 failed)
FAIL bad input (testbench): not run, because dr01_update_lookup did not pass
1 passed, 24 failed
```

All 21 scenarios stop in the same place, 200 us after link-up, with the
line below. The record holds the link-up and exactly 32 control messages.

```
tb_top: 48 register writes still waiting for link credit after 200 us
```

## Host link credit returns in the wrong classes

The engine writes the punt class's returned total into the `ret_ctl` field
of its cell headers and the control total into `ret_pnt`, and it reads the
host's fields the same way round. The host link chapter (section 4.1) puts
control in bits 39:32 and punt in bits 23:16. In `host_link_tx` the header
takes `returned_q[23:16]`, which is element 2 (punt) of the packed class
array, as `ret_control`, and `host_link_rxbuf` builds `partner_returned`
from `{ret_control, ret_frame, ret_punt}`, which puts control into element
2. Two engines would agree with each other, but a host that follows the
chapter runs out of control credit after 32 cells and never gets punt
credit. The link model shows it directly.

```
dbg host sent 32/132/0 returned 0/116/31 queued 28
```

A copy of the two files with the fields swapped, built under `build/` only,
was used to check the host chip model itself.

| Build                          | link_model              | dr01 at the top level                     |
|--------------------------------|-------------------------|-------------------------------------------|
| RTL as committed               | 66 passed, 15 failed    | stops after 32 REG_WRITE messages         |
| Returned totals swapped (copy) | 153 passed, 0 failed    | all 79 writes taken, REG_DATA round trips |

With the copy the link model trains, carries 150 messages of all three
classes through the core loopback with random stalls, drops the cells it
corrupts (5 control and 5 punt towards the engine, 6 frame towards the
host) with the loss of exactly their messages, and is up again 76 us after
a 20 us stop of its receive clock.

## SDRAM read capture

The SDRAM model drives each read word from tAC (5.4 ns, assumed) after a
clock edge to tOH (2.7 ns, assumed) after the next one and drives the
inverted word in between, because the specification's SDRAM table gives
neither figure. Against sdram_ctrl as it stood at the run, the reads come
back wrong with the default READ_LATENCY of 9 and the capture clock in
phase with clk_sdram, which is the default of the clock unit.

```
FAIL bucket 0 word 0 read a5fffffe stored 5a000000 written 5a000000
```

Writes, DQM masking of byte lane 0, the flag write, the initialization
sequence and refresh were all correct in that run (every stored word equal
to what was written, no timing violation in 200 us). A sweep over the
capture delay and READ_LATENCY gave the table below.

| READ_LATENCY | Capture 0 ns  | 2 ns   | 4 ns   | 6 ns       |
|--------------|---------------|--------|--------|------------|
| 8            | inverted word | passes | passes | bus idle   |
| 9            | inverted word | next   | next   | bus idle   |

An earlier version of the controller passed with READ_LATENCY 7 and a
4 ns capture delay, so the figure has moved with the RTL, and the capture
phase and latency need the part's output timing written into the
specification.

## Bad input

The checker was run on the model's own reference record of
dr01_update_lookup against a copy of the scenario with every next-hop MAC
changed. It failed as it must (6 passed, 10 failed). The same check on a
testbench record was not run, because no scenario reached its end.

## Not run or not checked

- No scenario has reached its first event, so none of DR-01 to DR-08 or
  A1 to A6 has been checked at the top level.
- Once the link is fixed, every run will wait 16 ms of simulated time for
  the SDRAM initialization clear, because the top level keeps the
  controller's full FILL_WORDS. The short runs need a smaller figure for
  simulation.
- Routes are not loaded, because no prefix table image compiler exists,
  so every PREFIX result will be predicted wrongly.
- `run.sh long` was not run.
- The dec, expire and free lines and the rel line of inbound frames have no
  probe yet, because the miss_tracker, the prefix engine and tunnel_in are
  not in the tree.
