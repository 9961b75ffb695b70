# Murphi model runs

Models murphi/protocol.m and murphi/pipeline.m, rumur v2025.02.02, verifier
compiled with `gcc -std=c11 -O2 -mcx16`, two threads, `--deadlock-detection
stuck`, `--pack-state off` unless noted. Commands:

    make -C murphi model     # models as designed
    make -C murphi faults    # planted faults, each must fail

## Final runs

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

## Counterexamples and fixes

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

## Model sizing runs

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
