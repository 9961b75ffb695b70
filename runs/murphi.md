# Murphi model runs

Models murphi/protocol.m and murphi/pipeline.m, rumur v2025.02.02, verifier
compiled with `gcc -std=c11 -O2 -mcx16`, two threads, `--deadlock-detection
stuck`, `--pack-state off`, limit 300 s a run. The machine was shared, with a
load average of 13 to 17 on 15 cores during these runs. Commands:

    make -C murphi model       # murphi/models.list, each run must pass
    make -C murphi faults      # murphi/faults.list, each fault must be caught
    make -C murphi probes      # murphi/probes.list, checks beyond the specification
    make -C murphi scenarios   # committed scenarios equal the generator output

## Run after the specification took the applied-mark rule

After DR-32 the specification takes the applied-mark rule (SEQ_RULE 1).
The two runs of the earlier rule, protocol_seq_specified (SEQ_RULE 0) and
protocol_seq_testbench (SEQ_RULE 2) below, moved to murphi/faults.list as
protocol_f16_rewind_without_marks and protocol_f17_resend_acknowledged with
the same constants; they were not run again as faults. `make -C murphi
model` on the files of commit 0f1174b ran every remaining run, each with no error found,
in 750 s in all on a machine with a load average near 15:

| Run                  | States    | Time   |
|----------------------|-----------|--------|
| protocol_outbound    | 4,251,245 | 48.2 s |
| protocol_mixed       | 4,642,645 | 53.4 s |
| protocol_set0_link   | 7,826,588 | 90.6 s |
| protocol_set0_reset  | 2,792,595 | 37.6 s |
| protocol_set0_cell   | 7,426,320 | 88.0 s |
| protocol_set1_link   | 4,569,101 | 49.7 s |
| protocol_set1_reset  | 1,737,502 | 19.9 s |
| protocol_set1_cell   | 5,035,416 | 54.0 s |
| protocol_late_answer | 8,068,762 | 99.0 s |
| pipeline_key1        | 329,307   | 28.2 s |
| pipeline_key0        | 323,052   | 27.9 s |
| pipeline_absent_key1 | 553,596   | 55.1 s |
| pipeline_absent_key0 | 519,588   | 49.7 s |

## Second pass

The second pass added the rules of DR-21 and DR-23 to DR-28 to both models
(doc/units/protocol_models.rst gives their contents, runs and cuts).

### make model

`make -C murphi model` (exit 2, 13 of 15 runs pass):

| Run                    | States    | Rules fired | Time    | Result |
|------------------------|-----------|-------------|---------|--------|
| protocol_seq_specified | 164,494   | 598,870     | 1.4 s   | deadlock (spec fault, below) |
| protocol_seq_testbench | 188,757   | 586,917     | 1.3 s   | invariant "table keeps every acknowledged update" failed (spec fault, below) |
| protocol_outbound      | 4,251,245 | 20,634,860  | 48.6 s  | No error found |
| protocol_mixed         | 4,642,645 | 22,564,969  | 63.7 s  | No error found |
| protocol_set0_link     | 7,826,588 | 35,705,919  | 105.0 s | No error found |
| protocol_set0_reset    | 2,792,595 | 13,137,263  | 36.9 s  | No error found |
| protocol_set0_cell     | 7,426,320 | 33,207,664  | 93.4 s  | No error found |
| protocol_set1_link     | 4,569,101 | 20,864,678  | 56.4 s  | No error found |
| protocol_set1_reset    | 1,737,502 | 8,152,464   | 20.4 s  | No error found |
| protocol_set1_cell     | 5,035,416 | 22,309,588  | 62.2 s  | No error found |
| protocol_late_answer   | 8,068,762 | 39,451,833  | 107.7 s | No error found |
| pipeline_key1          | 329,307   | 1,005,398   | 34.0 s  | No error found |
| pipeline_key0          | 323,052   | 1,002,204   | 32.2 s  | No error found |
| pipeline_absent_key1   | 553,596   | 1,680,679   | 55.0 s  | No error found |
| pipeline_absent_key0   | 519,588   | 1,578,579   | 51.7 s  | No error found |

The two failing runs model the table-message rule as specified and stay in
the list as misses until that rule is decided. The other protocol runs use
the proposed rule (SEQ_RULE 1). The whole target took about 14 minutes.

### make faults

`make -C murphi faults` (exit 0, 26 of 26 caught):

    protocol_f1_hit_passes_entry fail      0.1 s  6284 states, 15259 rules fired in 0s.  flow reordered
    protocol_f2_inbound_punt_class fail      0.0 s  136 states, 281 rules fired in 0s.  flow reordered
    protocol_f3_no_resend        fail      0.0 s  5832 states, 13105 rules fired in 0s.  deadlock
    protocol_f4_release_no_token fail      0.0 s  1953 states, 4641 rules fired in 0s.  returned frame for an entry that is not live
    protocol_f5_no_gen_no_key    fail      0.1 s  6149 states, 17280 rules fired in 0s.  punt sent for an entry that is not live
    protocol_f6_update_misses_entry fail      2.2 s  268143 states, 901199 rules fired in 3s.  frame sent with a mapping removed by an acknowledged update
    protocol_f7_bound_frees_punt fail      0.0 s  1837 states, 4288 rules fired in 0s.  returned frame for an entry that is not live
    protocol_f8_second_entry     fail      0.0 s  6 states, 8 rules fired in 0s.  invariant "one live entry per key" failed
    protocol_f9_no_query_repeat  fail      1.9 s  249085 states, 814804 rules fired in 2s.  deadlock
    protocol_f10_no_seq_check    fail      0.5 s  63161 states, 180938 rules fired in 1s.  frame sent with a mapping removed by an acknowledged update
    protocol_f11_repeat_not_acked fail      1.2 s  149367 states, 462237 rules fired in 1s.  deadlock
    protocol_f12_age_before_punt_sent fail      0.0 s  1441 states, 3450 rules fired in 0s.  punt sent for an entry that is not live
    protocol_f13_gen_cleared_by_reset fail      0.6 s  84053 states, 258066 rules fired in 0s.  punt answer for an entry that sent no query
    protocol_f14_answer_without_gen fail      0.2 s  29156 states, 91869 rules fired in 0s.  punt answer for an entry that sent no query
    protocol_f15_free_before_egress_idle fail      0.3 s  35900 states, 110324 rules fired in 1s.  returned frame for an entry that is not live
    pipeline_f1_no_interlock     fail      0.1 s  7720 states, 16162 rules fired in 0s.  invariant "one live entry per key" failed
    pipeline_f2_no_fill_drop     fail      0.0 s  935 states, 1559 rules fired in 0s.  invariant "cache never older than the table" failed
    pipeline_f3_no_hazard        fail      4.6 s  311101 states, 937912 rules fired in 5s.  invariant "acknowledged update is in SDRAM" failed
    pipeline_f4_update_misses_entry fail      3.8 s  258132 states, 748709 rules fired in 4s.  frame sent with a mapping removed by an acknowledged update
    pipeline_f5_ack_before_tracker fail      0.8 s  59463 states, 162051 rules fired in 1s.  frame sent with a mapping removed by an acknowledged update
    pipeline_f6_hit_passes_entry fail      1.4 s  108736 states, 278499 rules fired in 2s.  flow reordered
    pipeline_f7_reply_no_release fail     74.9 s  355825 states, 1065991 rules fired in 75s.  liveness property "frames, update and entries settle" violated:
    pipeline_f8_slot_reply_no_hazard fail      2.5 s  204279 states, 543357 rules fired in 2s.  invariant "acknowledged update is in SDRAM" failed
    pipeline_f9_absent_skips_fill_line fail      0.7 s  61463 states, 158990 rules fired in 1s.  invariant "fill_line image stays in its line until evicted or updated" failed
    pipeline_f10_update_waits_for_sdram fail     26.3 s  138923 states, 536281 rules fired in 27s.  liveness property "frames, update and entries settle" violated:
    pipeline_f11_ack_before_write_done fail      0.1 s  5365 states, 12421 rules fired in 0s.  invariant "acknowledged update is in SDRAM" failed
    faults.list: 26 of 26 runs as expected (fail)

After the probe constants (WIDE_DATA, ANY_RESULT, default 0) were added to
pipeline.m and a no-op term was taken out of its cache-stage guard, the four
pipeline runs were repeated with the same state counts (pipeline_key1
329,307, pipeline_key0 323,052, pipeline_absent_key1 553,596,
pipeline_absent_key0 519,588) and the eleven pipeline faults were caught
again. The protocol runs were not repeated, because protocol.m did not
change.

### make probes

`make -C murphi probes` (exit 2, 2 of 4 pass):

    pipeline_probe_host_key1     fail      2.8 s  211288 states, 609141 rules fired in 3s.  frame sent with a mapping removed by an acknowledged update
    pipeline_probe_host_key0     fail      0.9 s  72891 states, 204209 rules fired in 1s.  frame sent with a mapping removed by an acknowledged update
    pipeline_probe_host_any_key1 pass     32.5 s  347232 states, 1049769 rules fired in 33s.
    pipeline_probe_host_any_key0 pass     29.7 s  341177 states, 1047294 rules fired in 30s.

### Counterexamples and fixes

**TABLE_SEQ rewind after a lost acknowledgement (protocol_seq_specified,
protocol_seq_testbench).** The first sizing run of the rule as specified
(two frames, every budget) stopped at 8,179 states on "table keeps every
acknowledged update". The host sent REPLY 0 (write_slot, value 1) and INSERT
1 (value 2) of one key. Both were applied, the UPDATE_ACK of 0 was lost to a
CRC error and that of 1 arrived. The link went down, and at link-up the host
wrote TABLE_SEQ = 0 and sent REPLY 0 again, which was applied over the
acknowledged INSERT. The recorded run found the other symptom first: with
INSERT 0 and REPLY 1, the acknowledgement of 0 lost and that of 1 received,
a link loss and a core reset, the host rewound to 0 and then sent REPLY 2,
which was a gap at every resend because number 1 was never sent again
(deadlock once the host's one time-out for the lost cell was spent). With
the testbench's reading, which also resends acknowledged messages, the
invariant failed after a core reset instead. Fix in the model (SEQ_RULE 1, a
proposal, the specification is unchanged): an applied mark per number that
survives a clk_core reset, a message not above TABLE_SEQ with its mark set is
a repeat, and TABLE_SEQ is written one past the newest acknowledged number
when that is above the oldest unacknowledged one. Every other protocol run
passes with it. Scenario: tests/cases/murphi/mc_seq_rewind_after_lost_ack.scn.

**Generations cleared at a core reset (fault 13).** Not caught with an
H7-abiding host: two frames with every budget (5,806,526 states, 75 s) and
three frames with a reset (3,574,597 states, 45 s) passed. With HOST_LATE,
where the host answers a query from before the link loss afterwards, the
fault gives "punt answer for an entry that sent no query" in 84,053 states,
and the same host with kept generations passes (protocol_late_answer). The
fault row uses HOST_LATE.

**Answer match (fault 14).** The first version of the fault dropped the key
half of the PUNT_ANSWER match and was not caught (7,826,588 states, the same
space as the fault-free run), because generations do not wrap in the model.
The fault now drops the generation half and is caught.

**HOST results and live entries (probe).** With the data check widened to an
update acknowledged as HOST: F1 of key 1 misses and allocates, F2 is held,
the reply sets value 1, clk_sdram is reset, INSERT of value 2 completes at
once as HOST and leaves the entry, and the token releases F2 with value 1
after the acknowledgement. With the entry taking the INSERT's value whatever
its result the probe passes. Not a property of the specification, reported
as a finding.

### Model corrections

| Change | Before | After |
|--------|--------|-------|
| Message model liveness removed, environment budgets finite | protocol 2 frames set 1: liveness pass with 15.4 M states left after 600 s | 15,428,615 states, 204 s, deadlock check only |
| Query repeat after a lost query or answer only, not a global budget of 2 | false deadlock at 13,836,110 states (inbound entry without a query) | pass |
| Cache stage waits for a command slot only when it queues one | OVERLOAD unreachable (a probe error on fill_line was never hit) | fill_line reached at 154,709 states |
| Update waits for a free read slot (READS 1) | "write of out-of-range value into reads_out" at 60 states | pass, 519,588 states |
| Runs split by environment event, acknowledged table messages undefined at the host | three frames with every budget: over 100 M states in 600 s (time-out) | largest run 8,068,762 states, 108 s |

The first pipeline model never reached OVERLOAD, so its fill_line rules and
its first-pass figures checked nothing of fill_line.

### Sizing runs

| Run | Frames, set | Budgets | States | Time | Result |
|-----|-------------|---------|--------|------|--------|
| p_try0s1 | 3, 0 | all | > 100,000,000 | 600 s | time-out |
| s3_f2set0_all | 2, 0 | all | 3,201,460 | 40 s | pass |
| s3_f3set0_nocell | 3, 0 | link, reset | 18,371,311 | 269 s | pass, too close to the limit |
| s4_f2set1_all | 2, 1 | all | 15,428,615 | 204 s | pass, too close, early time-out removed |
| s4_f3set0_link | 3, 0 | link | 7,826,588 | 102 s | pass |
| s4_f3set0_cell | 3, 0 | cell | 6,848,796 | 88 s | pass |

### Not checked

A cell loss together with a link loss or a reset with three frames, the
second channel, liveness of the message model, and the new scenarios at the
top level (they parse and match their generator, they were not run).

## First pass

### Final runs of the first pass

`make -C murphi model` (exit 0):

| Run           | Constants  | States    | Rules fired | Time  | Result |
|---------------|------------|-----------|-------------|-------|--------|
| protocol_set0 | FLOW_SET=0 | 4,856,062 | 27,005,726  | 185 s | No error found |
| protocol_set1 | FLOW_SET=1 | 2,902,011 | 16,383,385  | 110 s | No error found |
| pipeline_key1 | UPD_KEY=1  | 29,994    | 133,688     | 5 s   | No error found |
| pipeline_key0 | UPD_KEY=0  | 30,048    | 134,262     | 3 s   | No error found |

`make -C murphi faults` (exit 0, every fault caught):

    protocol_f1_hit_passes_entry    fail  17245 states  flow reordered
    protocol_f2_inbound_punt_class  fail   2666 states  flow reordered
    protocol_f3_no_update_retry     fail  33238 states  deadlock
    protocol_f4_release_no_token    fail   6322 states  returned frame for an entry that is not live
    protocol_f5_no_gen_no_key       fail  30740 states frame sent with the mapping of another key
    protocol_f6_update_misses_entry fail 261530 states frame sent with a mapping removed by an acknowledged update
    protocol_f7_bound_frees_punt    fail   2806 states returned frame for an entry that is not live
    protocol_f8_second_entry        fail      8 states invariant "one live entry per key" failed
    protocol_f9_no_query_repeat     fail 727652 states deadlock
    pipeline_f1_no_interlock        fail   1156 states  invariant "one live entry per key" failed
    pipeline_f2_no_fill_drop        fail    254 states  invariant "cache never older than the table" failed
    pipeline_f3_no_hazard           fail  50234 states  lookup missed an update that entered the channel before it
    pipeline_f4_update_misses_entry fail  29942 states  frame sent with a mapping removed by an acknowledged update
    pipeline_f5_ack_before_tracker  fail  29874 states  frame sent with a mapping removed by an acknowledged update
    pipeline_f6_hit_passes_entry    fail  29959 states  flow reordered
    pipeline_f7_reply_no_release    fail  31120 states  liveness property violated

### Counterexamples and fixes of the first pass

**Host delivered an inbound punt late (protocol, run 3).** Flow set with two
inbound frames. F2 got OVERLOAD and was punted in the frame class, the entry
passed the bound and sent PUNT_QUERY in the punt class. The query overtook
the punt, the host answered it as unknown and the answer freed the entry. F3
then hit and went to the host as MSG_INBOUND behind the punt. The host had
recorded the punt to deliver it later, delivered F3 first, then F2: "flow
reordered". Fix: the host delivers an inbound punt when it takes it from the
frame class. Scenario: tests/cases/murphi/mc_inbound_punt_after_answer.scn.

**Inbound punt in the punt class (protocol fault 2).** The model was written
with inbound punts in the frame class. Planting the class of the current
message table (MSG_PUNT in the punt class) gives: F2 hits and is sent as
MSG_INBOUND, F3 gets OVERLOAD and its MSG_PUNT overtakes F2 in the punt
class, and the host delivers F3 first. Fix: an inbound punt travels in the
frame class. Scenario: mc_inbound_punt_class.scn.

**Update lost with the link up (protocol fault 3).** With the host
repeating updates only after link-up, one lost UPDATE cell leaves the update
unacknowledged while the link stays up, and the run ends in a state with no
enabled rule. Fix: the host also repeats an unacknowledged update after its
own time-out. Scenario: mc_update_lost_link_up.scn.

**Acknowledgement before the tracker (pipeline fault 5).** The model was
written with the acknowledgement waiting for the write-done and for the
update's completion to pass S3. Planting an acknowledgement at write-done
alone (lookup_chan's rule): an outbound punt has its reply, the update of its
key is written and acknowledged while its completion waits behind a token in
S1, and the token releases the held frame with the removed value. Fix: the
acknowledgement must not leave before the miss_tracker has taken the update's
completion. Scenario: mc_ack_before_tracker.scn.

### Sizing runs of the first pass

| Run | Change | States | Time | Result |
|-----|--------|--------|------|--------|
| 1 | first model | 143 | 0 s | read of undefined value in a guard (model fix) |
| 2 | | 259,269 | 3 s | host record bound 3 exceeded, raised to 4 |
| 4, 5 | host queries kept in records | 1,994,656 | 27 s | host query bound exceeded (stale queries across a reset); queries answered at once instead |
| 6 | 4 frames, 3 messages a channel | > 56,290,000 | 900 s | time-out, not finished |
| 7 | 2 messages a channel | > 19,770,000 | 300 s | time-out, not finished |
| 8 | 3 frames, flow set 0, packed state | 4,856,062 | 227 s | No error found |
| 9 | 3 frames, flow set 1, packed state | 2,902,011 | 143 s | No error found |
| pipeline 1 | first model | 2,317 | 0 s | read of undefined value (model fix) |
| pipeline 2 | | 4,473 | 0 s | second token for one entry (model fix) |
| pipeline 3 | 3 frames | 9,653 | 1 s | No error found |

The cut from four to three frames is recorded in doc/units/protocol_models.rst
section 6. Not checked: a flow of three frames in the message model, and the
counterexample scenarios at the top level (they parse, they were not run).
