# Top-level testbench runs

## 1. Run of `tests/top/run.sh short` with every unit joined

The run was made on HEAD 2add2ee with the working tree of 11:47, in which
vnet_core (md5 8dfe6d0f) joins the host link, the four MACs, both SDRAM
controllers and lookup channels, tunnel_out, tunnel_in, the miss_tracker,
the prefix engine, egress_queues and reg_block. The RTL files of
lookup_chan, miss_tracker, sdram_ctrl, the tunnels, vnet_core and vnet_top
were uncommitted at the time. Verilator 5.046 built the testbench from
every file under `rtl/` and `sim/ecp5/`, and all 28 scenarios of
`tests/cases/` ran four at a time.

```
PASS link_model: 153 passed, 0 failed
PASS sdram_model: 166 passed, 0 failed
FAIL dr01_update_lookup: checker: 25 passed, 11 failed, first: ... lookup 1007/10.239.0.2 ingress 0 carries frame_words 0, the copy of 128 bytes takes 9
FAIL dr02_hold_full: simulation exit 1 (TIMEOUT, not quiet 600 us after the last event, 5 table messages unacknowledged, oldest REPLY seq 1, 20 resends)
...
PASS bad_input_reference: wrong next-hop MACs fail (6 passed, 10 failed)
FAIL bad_input_testbench: not run, because no scenario passed
3 passed, 29 failed
```

Every scenario failed. Three ran to their end (dr01, a5, dr27). The others
stopped at the drain deadline because table messages stayed unacknowledged,
and dr29 at the 3 ms limit of the run, which its 1 ms hold bound exceeds
(the limit is now 6 ms). A record cut short fails the checker as a whole, so
each one was also checked with an end line added by hand, which gives the
counts and causes in the table below. The first failing line of every
scenario is the same: a lookup completion with `frame_words` 0.

The scenarios and their causes are listed below.

| Scenario | End of run | Checked as ended | Causes after frame_words |
|---|---|---|---|
| a1_overload_refill | time-out, REPLY | 323 passed, 1,646 failed | none seen |
| a2_reply_order | time-out, REPLY | 63 passed, 94 failed | refill with seq 0 |
| a3_lost_punt | time-out, REPLY | 45 passed, 981 failed | punted entries never expire |
| a4_overflow_bit | time-out, REPLY | 23 passed, 127 failed | refill with seq 0 |
| a5_ack_after_write | ended | 32 passed, 17 failed | resent updates applied again |
| a6_core_reset_punt | time-out, REPLY | 61 passed, 383 failed | refill with seq 0 |
| ci_mixed | time-out, REPLY | 353 passed, 2,235 failed | refill with seq 0 |
| dr01_update_lookup | ended | 25 passed, 11 failed | none |
| dr02_hold_full | time-out, REPLY | 15 passed, 235 failed | refill with seq 0 |
| dr03_punt_port_full | time-out, REPLY | 34 passed, 58 failed | refill with seq 0 |
| dr04_entries_full | time-out, REPLY | 113 passed, 156 failed | none seen |
| dr05_overload_flow | time-out, REPLY | 463 passed, 2,155 failed | none seen |
| dr06_crc_errors | time-out, UPDATE | 213 passed, 204 failed | control class starved |
| dr07_late_reply | time-out, REPLY | 329 passed, 4,569 failed | late expiry, refill with seq 0 |
| dr08_reset_core | time-out, REPLY | 82 passed, 293 failed | none seen |
| dr08_reset_link_rx | time-out, REPLY | 95 passed, 226 failed | none seen |
| dr08_reset_link_tx | time-out, REPLY | 95 passed, 226 failed | none seen |
| dr08_reset_rxc0 | time-out, REPLY | 202 passed, 812 failed | none seen |
| dr08_reset_rxc2 | time-out, REPLY | 204 passed, 811 failed | none seen |
| dr08_reset_sdram | time-out, REPLY | 371 passed, 4,599 failed | none seen |
| dr08_reset_tx125 | time-out, REPLY | 202 passed, 813 failed | none seen |
| dr21_lost_table_message | time-out, REPLY | 18 passed, 70 failed | resent update applied again |
| dr22_inbound_punt_order | time-out, REPLY | 375 passed, 1,685 failed | none seen |
| dr24_reset_stale_reply | time-out, REPLY | 43 passed, 1,077 failed | refill with seq 0, bad FCS at the reset |
| dr26_sdram_reset_update | time-out, REPLY | 161 passed, 1,582 failed | refill with seq 0 |
| dr27_link_loss_punt | ended | 43 passed, 33 failed | none |
| dr28_absent_fill_line | time-out, REPLY | 343 passed, 1,373 failed | none seen |
| dr29_hold_exact | 3 ms limit | 258 passed, 944 failed | none seen |

### 1.1 Lookup requests without a word count

tunnel_out and tunnel_in leave `chan_req_t.frame_words` at zero, and
lookup_chan passes it on, so every lookup completion breaks the hold
reservation rule of the second review (DR-29). No file under
`rtl/tunnel_out`, `rtl/tunnel_in` or `rtl/tunnel_common` assigns the field.

```
FAIL line 341 (265126968 ps cpl): lookup 1007/10.239.0.2 ingress 0 carries frame_words 0, the copy of 128 bytes takes 9
```

### 1.2 Replies acknowledged with number 0

reg_block passes a REPLY to its channel with `update_seq` 0
(`upd_req.update_seq = is_reply ? 16'd0 : update_header.seq`, reg_block.sv
line 307 at the time), and the channel acknowledges the refill with that
number. The host keeps every REPLY from number 1 on as unacknowledged and
sends its window again every 50 us until the drain deadline, which is why
23 runs end in a time-out. reg_block also had no TABLE_SEQ check, so the
resent updates of a5 and dr21 were applied a second time.

```
FAIL line 967 (657502800 ps cpl): refill completion seq 0 differs from the oldest table message of channel 0 (seq 1, refill 7275129/189.24.110.53)
FAIL line 968 (657547248 ps msg_out): message differs from ack seq 1 first at byte 4: 0080000000000000 for 0180000000000000
FAIL line 397 (408216192 ps cpl): insert completion seq 0 on channel 0 without a table message taken for it
```

### 1.3 Ageing of miss entries

vnet_core ties the miss_tracker's punt-sent report to zero, so the record
has no `sent` line and a punted entry never starts to age (a3). An entry
without a punt expires late: in dr07 entry 248 was allocated at 266.9 us
and expired at 331.9 us with a 50 us bound. The miss_tracker keeps ages in
quarters of the bound and sweeps one entry every four cycles, so it
expires between 1.0 and 1.25 bounds plus up to 11.4 us, while the checker
fails an entry more than 5 us past the bound. The unit chapter and the
verification document disagree here.

### 1.4 Scenario and checker points

dr06 corrupts the next 40 control cells in each direction. The class has
32 credits, and a credit lost to a bad cell returns only with the next good
cell, so the control class toward the engine stops after 32 bad cells and
comes back only with the retrain at the starvation bound, after the drain
deadline. The bad cells need to be spread among good ones to test DR-06.
In dr24 ports 2 and 0 sent frames with an inverted FCS that the clk_core
reset at 295.2 us cut, as the specification (section 9.2) requires, and
the checker reports them as bad frames. The scenarios a5 and dr01 send
three updates within 4.5 us, more than H9 allows, and the testbench plays
them at the scenario's times.

## 2. Testbench changes

The host model now numbers UPDATE and REPLY messages from one counter
that starts at 0, keeps each until its own UPDATE_ACK arrives, and sends
every kept message again from the oldest when that one has waited 50 us
since it left the host chip (`host_retry_ns` when a scenario gives it).
After link-up it writes TABLE_SEQ (0x000A) with its oldest number, reads it
back and then sends again. Replies, resends and reload updates keep H9.
A reply takes its entry block from the host table after every INSERT and
DELETE already sent, and from the mirror when the key is in its bucket
there, so a fill_line image and its entry block agree. PUNT_ANSWER carries
the query's key. The record gained `copy` lines from the hold write
streams of both tunnels, `dec`, `sent`, `expire` and `free` lines from the
miss_tracker, and `rel` lines from tunnel_in.

Several failures found on the way were the testbench's own. They are
listed below with the run before and after the fix.

| Fault | Before | After |
|---|---|---|
| SDRAM model without board delays | every bucket read gave the inverted next word (dr01: 6 lookups HOST for HIT) | clock path 3.5 ns and return path 1.6 ns as in the read budget, dr01 lookups as the model |
| Lost level read in a clk_core reset | `sdram lost` and `valid` lines at the reset, a6: lookups HOST for PREFIX | level ignored in the reset and 8 cycles after it |
| Message probes not reset | a6 record unparsable (TENANT length 1400, 1216 bytes) | open line dropped at a clk_core reset |
| Open record line kept as a class handle | null handle at the message's end in Verilator 5.046 | line kept by serial number |
| Table-loaded written before the preload | lost state cleared while the SDRAM initialized | written after the preload (H10) |
| Full SDRAM clear at every initialization | 134 ms of simulation, about 3.5 h a run | clear ended after 4,096 words by forcing `fill_more`, words above read as zero |

The earlier finding that the controller captured reads wrongly (section 3)
came from the missing board delays, not from the controller.

## 3. Second run

A second run was started at 12:14 on HEAD 6c08cb8. The top level did not
build, because vnet_core connects `in_punt_valid`, `in_punt_ready` and
`in_punt_word` of egress_queues, which the working tree no longer has.
sdram_ctrl had replaced its capture clock by a forwarded clock, so the
SDRAM model check was moved to `forward_clk` at 2.8 ns with READ_LATENCY 9,
as vnet_top sets them. It then passed (166 passed, 0 failed).

```
%Error-PINNOTFOUND: rtl/top/vnet_core.sv:540:6: Pin not found: 'in_punt_valid'
FAIL tb_top: build (see build/top_tb/build.log)
```

To try the host's table-message handling against the new reg_block, which
holds TABLE_SEQ at 0x000A, four scenarios were run by hand on a copy of
that working tree with egress_queues taken from HEAD. After the link-up of
a5 the host wrote TABLE_SEQ and read it back as written, and no run timed
out. dr21 failed only on `frame_words` (24 passed, 9 failed). a5 and a6
also showed each table message completing in both channels, because the
new reg_block drives one request per channel (`chan_req_t [1:0] upd_req`)
while vnet_core still connects one shared `chan_req_t`. The testbench
builds with `-Wno-lint`, so the width mismatch gave no message.

```
267527160 cpl 0 35ad5ee8...   INSERT 7034810/4.38.176.156, FULL
267627168 cpl 1 31ad5ee8...   the same INSERT, DONE
```

## 4. Not run or not checked

- TABLE_SEQ was written only in the hand runs of section 3, because it
  entered the register map after run 1 and the top level did not build for
  run 2.
- The `expire` count is kept by the probe from HOLD decisions and released
  frames, and the probe reads the miss_tracker's S3 stage and release
  engine by name.
- The SDRAM clear is cut short, so the top level never runs the full clear.
- `run.sh long` was not run, and the bad-input check on a testbench record
  was not run because no scenario passed.

## 5. Earlier run on 25f950d

The first run, with the host link, MACs, SDRAM controllers, reg_block and
the lookup channels only, stopped in configuration in every scenario. The
host link wrote the punt class's returned credit total into the control
field of its cell headers and read the host's fields the same way round,
so a host that follows the cell format ran out of control credit after 32
cells. A copy with the fields swapped passed the link model check (153
passed, 0 failed), and the host link has since been corrected.

```
tb_top: 48 register writes still waiting for link credit after 200 us
```

## 6. Run at 882ee48

`bash tests/top/run.sh short` was run on commit 882ee48 from 13:35 to
13:52, with every unit joined in vnet_core. It ended with 20 passed and 12
failed (exit 1). Both model checks and both bad-input checks passed, so the
checker now fails a testbench record with wrong next-hop MACs.

The result of each check is given below, with its first failing line.

| Check | Result | First failure |
|---|---|---|
| link_model | PASS | none |
| sdram_model | PASS | none |
| a1_overload_refill | PASS | none |
| a2_reply_order | FAIL | FAIL line 973 (312708552 ps cpl): entry 144 allocated while live |
| a3_lost_punt | FAIL | FAIL line 582 (376013616 ps cpl): entry 192 (1035/fd00:0:0:40b:e735:ba2a:131c:67c7) passed the hold bound without expiring by an age of 87.000 us |
| a4_overflow_bit | PASS | none |
| a5_ack_after_write | PASS | none |
| a6_core_reset_punt | PASS | none |
| ci_mixed | PASS | none |
| dr01_update_lookup | PASS | none |
| dr02_hold_full | PASS | none |
| dr03_punt_port_full | FAIL | simulation exit 1 (TIMEOUT, not quiet 600 us after the last event), checker: 0 passed, 1 failed |
| dr04_entries_full | FAIL | FAIL line 1829 (321298128 ps cpl): decision DROP/NO_ENTRY for 2753311/152.254.183.69 ingress 0, permitted PUNT/NONE |
| dr05_overload_flow | PASS | none |
| dr06_crc_errors | PASS | none |
| dr07_late_reply | FAIL | FAIL line 1515 (345577848 ps cpl): entry 8 allocated while live |
| dr08_reset_core | FAIL | FAIL line 906 (312034000 ps port_out): port 1 sent a frame cut by a core reset whose 106 bytes begin no frame predicted for the port: 106 bytes 02aa0000000d0200 |
| dr08_reset_link_rx | PASS | none |
| dr08_reset_link_tx | PASS | none |
| dr08_reset_rxc0 | FAIL | FAIL line 999 (325787376 ps msg_out): unexpected message INBOUND length=160 port=0 vni=1014 |
| dr08_reset_rxc2 | PASS | none |
| dr08_reset_sdram | FAIL | simulation exit 1 (device model violations), checker: 477 passed, 0 failed |
| dr08_reset_tx125 | FAIL | FAIL line 906 (312034000 ps port_out): port 1 sent a frame with a bad FCS (99 bytes) that no clk_core or clk_tx125 reset cut |
| dr21_lost_table_message | PASS | none |
| dr22_inbound_punt_order | PASS | none |
| dr24_reset_stale_reply | FAIL | FAIL line 534 (295738000 ps port_out): port 2 sent a frame cut by a core reset whose 128 bytes begin no frame predicted for the port: 128 bytes 02aa000000060200 |
| dr26_sdram_reset_update | FAIL | simulation exit 1 (device model violations), checker: 205 passed, 0 failed |
| dr27_link_loss_punt | FAIL | FAIL line 533 (324509496 ps expire): entry 201 expired after 49.304 us, permitted from 50.000 to 74.500 us |
| dr28_absent_fill_line | PASS | none |
| dr29_hold_exact | PASS | none |
| bad_input_reference | PASS | none |
| bad_input_testbench | PASS | none |

Every failing scenario is listed in tests/top/known_misses.txt with its
first cause. The runner at this commit did not play the Murphi
counterexample scenarios of tests/cases/murphi/.

A later run of those scenarios with the model and bad-input checks, whose
commit is not recorded, ended with 8 passed and 3 failed.
murphi_mc_link_up_direct_waiting and murphi_mc_punt_sent_before_query
failed on the expiry window (entry 168 expired after 52.360 us against 30.0
to 49.5 us, entry 202 after 38.259 us against 20.0 to 37.0 us), and both
are listed misses. bad_input_testbench failed there because its unchanged
scenario did not pass. The runner also printed
`sed: can't read .../tests/cases/murphi_mc_ack_before_tracker.scn`, so one
step looked for a Murphi scenario under the wrong path. `run.sh long` was
not run.

## 7. Run on the miss_tracker of commit 784763d

`TOP_TB_JOBS=3 bash tests/top/run.sh short` was run from 17:57 to 18:19 on
commit 5b5f302, whose RTL is that of 784763d (6-bit age stamps in the
miss_tracker). It ended with 38 passed and 0 failed (exit 0), and the one
listed miss, dr29_hold_exact, failed as listed:

```
PASS a3_lost_punt: 73 passed, 0 failed
PASS dr27_link_loss_punt: 45 passed, 0 failed
MISS dr29_hold_exact: checker: 285 passed, 1 failed, first: FAIL frame of 5128945/147.240.86.75 ingress 4 arriving at 517575549 ps never completed its lookup
PASS murphi_mc_link_up_direct_waiting: 45 passed, 0 failed
PASS murphi_mc_punt_sent_before_query: 111 passed, 0 failed
PASS bad_input_reference: wrong next-hop MACs fail (6 passed, 10 failed)
PASS bad_input_testbench: wrong next-hop MACs fail (80 passed, 294 failed)
38 passed, 0 failed
```

Every one of the 28 scenarios of tests/cases/ and the 7 Murphi
counterexample scenarios but dr29_hold_exact passed, as did both model
checks. The four expiry-window scenarios had failed at 1ca097a and left the
miss list with this run. Their 121 expiries came between 0.6 us after the
start and 4.8 us before the end of their windows.

The DR-33 change of the model's checker and reference run (commit ff83ec7)
came after this run. Every record of the run was checked again with it and
gave the same counts, dr29_hold_exact included, because no scenario
completes an INSERT or DELETE without DONE while its key is live. The
bad-input check of the reference record also gave the same counts (6
passed, 10 failed). `run.sh long` was not run.

## 8. Run with the host_link area pass (364d3d6)

`TOP_TB_JOBS=2 bash tests/top/run.sh short` was first run on the area pass of
host_link with the miss list of 1ca097a. It ended with 34 passed, 2 failed
and 3 listed misses, because two listed scenarios passed:

    FAIL dr27_link_loss_punt: passes but is listed in known_misses.txt (43 passed, 0 failed)
    FAIL murphi_mc_link_up_direct_waiting: passes but is listed in known_misses.txt (44 passed, 0 failed)

The four expiry-window scenarios were then played at 1ca097a on the same
machine (`ONLY=...`), and all four failed with their listed causes:

| Scenario | First failure at 1ca097a |
|---|---|
| a3_lost_punt | entry 192 passed the hold bound without expiring by an age of 87.000 us |
| dr27_link_loss_punt | entry 201 expired after 49.215 us, permitted from 50.000 to 74.500 us |
| murphi_mc_link_up_direct_waiting | entry 168 expired after 52.271 us, permitted from 30.000 to 49.500 us |
| murphi_mc_punt_sent_before_query | entry 202 expired after 38.170 us, permitted from 20.000 to 37.000 us |

The area pass centers the receive lanes one at a time, so the host link
comes up 101.8 us after reset in place of 90.0 us. Every scenario therefore
meets the engine later (the first link-up of dr27 is at 114.4 us in place of
101.2 us), and the events around each link loss interleave differently. In
dr27 entries 200 and 201 now expire in the other order, and entry 201 is
inside its window. No unit that ages, expires or frees entries was changed,
so the expiries outside the window that these two scenarios showed are
hidden by the new timing and not fixed. Both scenarios were taken off
tests/top/known_misses.txt, since a listed check that passes fails the run.
The first causes of a3_lost_punt and murphi_mc_punt_sent_before_query moved
with the same timing, and the list now gives the new ones:

| Scenario | First failure at 364d3d6 |
|---|---|
| a3_lost_punt | entry 208 passed the hold bound without expiring by an age of 87.000 us |
| murphi_mc_punt_sent_before_query | entry 112 passed the hold bound without expiring by an age of 37.000 us |

With that list `TOP_TB_JOBS=2 bash tests/top/run.sh short` was run again on
364d3d6 from 18:14 to 18:45 and ended with 36 passed, 0 failed and 3 listed
misses (a3_lost_punt, dr29_hold_exact, murphi_mc_punt_sent_before_query),
exit 0. Both model checks and both bad-input checks passed. The unit tests
of every cdc_fifo user (tests/unit/host_link, common, rgmii_mac and
sdram_ctrl) passed on the same commit with 59, 124, 30 and 13 checks.
`run.sh long` was not run.

This run was made on a branch from 1ca097a without the miss_tracker of
section 7. With both joined, the four expiry-window scenarios pass for the
cause fixed there, and the joined design is run in a later section.

## 9. Run on the joined design (04d3249)

The miss_tracker of section 7, the host_link of section 8, the reg_block
and lookup_chan area pass, the MAC receive path of whole frame-bus words
(DR-40), the tunnels' area pass and the clk_core reset on a primary clock
network were joined on main. `TOP_TB_JOBS=3 bash tests/top/run.sh short`
was run on 63f1998 (before the tunnels' pass) and again on 04d3249, whose
RTL is that of 96060b0. Both ended with 39 passed, 0 failed and no listed
miss, and tests/top/known_misses.txt is empty. From the run on 04d3249:

```
PASS a3_lost_punt: 72 passed, 0 failed
PASS dr08_reset_core: 88 passed, 0 failed
PASS dr27_link_loss_punt: 43 passed, 0 failed
PASS dr29_hold_exact: 282 passed, 0 failed
PASS murphi_mc_link_up_direct_waiting: 44 passed, 0 failed
PASS murphi_mc_punt_sent_before_query: 108 passed, 0 failed
PASS bad_input_reference: wrong next-hop MACs fail (6 passed, 10 failed)
PASS bad_input_testbench: wrong next-hop MACs fail (83 passed, 293 failed)
39 passed, 0 failed
```

All 28 scenarios of tests/cases, the 7 Murphi counterexample scenarios, both
model checks and both bad-input checks passed. The model's reference run
passed all 28 scenarios on the same commit. `run.sh long` was not run.

## 10. Run with the entry table of 8 sets of 32 ways (8b44151)

The miss_tracker of commit 8b44151 places its entries in 8 sets of 32
ways and compares the full key behind every signature hit, replaying the
op through the way choice when the row holds another key (specification
4.2, DR-35 and DR-36). `TOP_TB_JOBS=3 bash tests/top/run.sh short` was run
on that commit from 20:03 to 20:24 and ended as below, exit 0:

```
PASS dr04_entries_full: 738 passed, 0 failed
MISS dr29_hold_exact: checker: 284 passed, 1 failed, first: FAIL frame of 5128945/147.240.86.75 ingress 4 arriving at 510094999 ps never completed its lookup
PASS bad_input_reference: wrong next-hop MACs fail (6 passed, 10 failed)
PASS bad_input_testbench: wrong next-hop MACs fail (83 passed, 293 failed)
38 passed, 0 failed
```

Every scenario passed except the listed miss dr29_hold_exact, whose first
failure is the tunnel_in overflow of its listed cause. The checker now also
requires each allocation to take the lowest free way of its key's set. In
dr04_entries_full the reference run still fills sets (33 of its 280
decisions are DROP_NO_ENTRY), so the scenario keeps its purpose. `run.sh
long` was not run.

That set had no scenario with two live keys that share set and signature,
so dr36_clash_pair was added afterwards (K and K XOR 0x68CB1, 40 host-only
frames each, one every 2 us in turn) and run alone with
`ONLY=dr36_clash_pair TOP_TB_JOBS=1 bash tests/top/run.sh short`. On the
miss_tracker of 8b44151 it passed with 101 checks, and the reference run
holds all 80 frames in entries 128 and 129. In an export of the same tree
with the miss_tracker of d6e177f it failed 46 of 101 checks, first at the
set rule:

```
PASS dr36_clash_pair: 101 passed, 0 failed
FAIL dr36_clash_pair: checker: 55 passed, 46 failed, first: FAIL line 120 (272383104 ps decide): entry 96 (set 3) allocated for 1500/10.0.1.1, whose set is 4
```

The full short run was then repeated on 73a2518, whose RTL is that of
8b44151, with dr36_clash_pair in the set (`TOP_TB_JOBS=3`, 20:42 to
20:59). It ended with 39 passed, 0 failed and the one listed miss
dr29_hold_exact with the same first failure, exit 0.

This run was made on a branch from d6e177f without the MAC receive path of
section 9, which is why dr29_hold_exact still failed there. The joined
design is run by CI on the commit that carries this record.

## 11. Release backlog scenarios (4600c95)

The three miss_backlog scenarios (verification plan, section 8) were added
with the `table_loaded` scenario line and the checker rule that a table
message passed to its channel must complete. `TOP_TB_JOBS=3 bash
tests/top/run.sh short` was run on the tree of 4600c95 (15 min 41 s) and
ended as below, exit 1:

```
PASS dr36_clash_pair: 101 passed, 0 failed
FAIL miss_backlog_cached: simulation exit 1 (TIMEOUT, not quiet 600 us after the last event, 13 table messages unacknowledged, oldest REPLY seq 16, 4 resends), checker: 0 passed, 1 failed
FAIL miss_backlog_inbound: simulation exit 1 (TIMEOUT, not quiet 600 us after the last event, 6 table messages unacknowledged, oldest REPLY seq 71, 7 resends), checker: 0 passed, 1 failed
FAIL miss_backlog_outbound: simulation exit 1 (TIMEOUT, not quiet 600 us after the last event, 11 table messages unacknowledged, oldest REPLY seq 41, 5 resends), checker: 0 passed, 1 failed
PASS murphi_mc_ack_before_tracker: 366 passed, 0 failed
40 passed, 3 failed
```

Every earlier scenario, the Murphi scenarios and both bad-input checks
passed with the new rule. The three new ones stopped on the miss_tracker
of this commit. A copy of tb_top that prints the miss_tracker state at the
drain deadline (not committed) showed the same state in all three: the
release engine in R_ARRIVE, 8 or 9 free places in the release task
queue, `room` low, both completion slots full, the decision queue empty
and neither hold write stream valid. With an end line added by hand the
checker names what stopped, for example in miss_backlog_inbound:

```
FAIL REPLY seq 71 of 14680065/10.1.0.1 taken at 428362248 ps never completed, so it is never acknowledged
FAIL line 2151 (441107712 ps cpl): completion of 14680069/10.5.0.1 handed over and never decided
FAIL frame of 14680069/10.5.0.1 ingress 2 arriving at 401317180 ps never completed its lookup
324 passed, 13 failed
```

The last line is the new key of the scenario, which drew no request. In
the same records the entries whose replies were stuck still expired at the
bound (7, 13 and 14 expiries), so the sweep kept running.

To see that the scenarios can pass, the testbench was also built in the
build folder from a copy of rtl/ whose release task queue had 256 places,
with `room` judged on it (a trial, not committed). The three scenarios then
passed, the hold-full decisions being permitted by the decision table:

| Scenario | Current miss_tracker | Wall time | Trial queue of 256 | Wall time |
|---|---|---|---|---|
| miss_backlog_inbound | stopped, 6 REPLY unacknowledged | 69 s | 286 passed, 0 failed (17 DROP_LIST_FULL, 2 PUNT) | 45 s |
| miss_backlog_outbound | stopped, 11 REPLY unacknowledged | 72 s | 298 passed, 0 failed (92 DROP_LIST_FULL, 6 PUNT) | 53 s |
| miss_backlog_cached | stopped, 13 REPLY unacknowledged | 64 s | 381 passed, 0 failed (33 DROP_LIST_FULL) | 50 s |

Wall times are for three runs at once on the shared machine. Of the
trial's 142 DROP_LIST_FULL and 8 PUNT decisions, 10 were permitted only
because frames released less than 0.35 us earlier may still hold their
words, which the checker allows for 20 us (verification plan, section 10).
The drop counters were not read, and `run.sh long` was not run.

## 12. Run with the release task queue of 256 entries (debe5a0)

The miss_tracker of debe5a0 admits every op other than a lookup without a
room check and gives the release task queue a place for each entry
(units/miss_tracker.rst, section 4.2). `TOP_TB_JOBS=3 bash tests/top/run.sh
short` was run on the tree of that commit from 16:02 to 16:20 and ended as
below, exit 0:

```
PASS dr36_clash_pair: 101 passed, 0 failed
PASS murphi_mc_update_lost_link_up: 12 passed, 0 failed
PASS bad_input_reference: wrong next-hop MACs fail (6 passed, 10 failed)
PASS bad_input_testbench: wrong next-hop MACs fail (83 passed, 293 failed)
40 passed, 0 failed
```

Every scenario of tests/cases and every Murphi counterexample scenario
passed, with no listed miss. Two scenarios that were generated with the
Builder of scripts/gen_cases.py and not committed reproduced the deadlock
first: 300 tenant frames of 200 bytes at the link rate over 32 host-only
keys with replies 20 us after each request, and 50 inbound frames (inner
frames of 186 bytes) back to back on each port over 24 host-only keys with
replies after 2 us. On an export of 42a25fb both stopped with table messages never
acknowledged:

```
FAIL p_outbound: simulation exit 1 (TIMEOUT, not quiet 600 us after the last event, 11 table messages unacknowledged, oldest REPLY seq 30, 4 resends), checker: 0 passed, 1 failed
FAIL p_inbound: simulation exit 1 (TIMEOUT, not quiet 600 us after the last event, 9 table messages unacknowledged, oldest REPLY seq 47, 5 resends), checker: 0 passed, 1 failed
```

On debe5a0 they passed with 330 and 271 checks. The frames that did not
leave were dropped as DROP_LIST_FULL (69 of 300 outbound and 18 of 200
inbound) where the hold space ran out. Those two scenarios were not
committed; the miss_backlog scenarios of section 11 cover the deadlock.
`run.sh long` was not run.
