==================================================
protocol_models: message and pipeline model checks
==================================================

1. Design
=========

Two Murphi models check the rules that keep a flow in order while its misses
wait on the host. The message model (murphi/protocol.m) holds the engine's
miss entries, reg_block's table-message check and the host as state machines
joined by the host link's credit classes, each class an ordered channel per
direction. The pipeline model (murphi/pipeline.m) holds one lookup channel
and the miss_tracker's completion pipeline, stepped one clk_core cycle per
rule. Both run at the smallest size at which requests collide: two keys in
one bucket, one cache line, two entries, two to four frames, one update and
one or two replies.

Both are run with rumur v2025.02.02. The verifier is generated with
``--deadlock-detection stuck``, compiled with ``gcc -std=c11 -O2 -mcx16`` and
run on two threads. A run passes only when the verifier reports no error
within 300 s. A verifier error, a time-out, a compile failure or a log
without a status line fails it. Idle fields (free entries, empty queue slots,
acknowledged table messages, unused message fields) are undefined so that
equal states are stored once. The commands are listed below.

============================  =================================================
Command                       Work
============================  =================================================
``make -C murphi model``      Every run of murphi/models.list, each must pass
``make -C murphi faults``     Every planted fault of murphi/faults.list, each
                              must be caught
``make -C murphi probes``     The checks of murphi/probes.list, which go beyond
                              the specified properties (section 6.4)
``make -C murphi scenarios``  Fails when a committed counterexample scenario
                              differs from murphi/gen_scenarios.py
============================  =================================================

2. Properties
=============

Each model checks the properties below. A message or event that the
receiving state does not expect is an error, and every such case is written
as an ``error`` statement in the rule that takes it.

===========  =================================================================
Property     Check
===========  =================================================================
Ownership    At most one live entry per key. Every held frame is in the list
             of the live entry of its own key. An expired entry holds no
             frame.
Data         No frame is decided with a mapping that an acknowledged update
             removed, nor with the mapping of another key. The table never
             loses an acknowledged update. In the pipeline model a HIT
             carries the version written by the last update that passed the
             arbiter before it, a valid cache line is never older than the
             table at the write point, a fill_line image stays in its line
             until the line is evicted or updated, and an update acknowledged
             DONE is in SDRAM.
Order        Frames of one flow leave (port queue, or delivery at the host)
             in arrival order. Dropped frames are gaps.
Deadlock     Every reachable state other than the settled state (every frame
             left or dropped, every table message acknowledged, every entry
             free, every queue empty) has an enabled rule. The pipeline model
             also checks that the settled state can be reached from every
             state (rumur ``liveness``).
===========  =================================================================

The message model has no liveness property, because its liveness pass over
some 10 million states did not finish in the time limit. Its environment
budgets (cell losses, link losses, core resets, early time-outs) are finite,
a time-out that finds its message and acknowledgement gone is allowed once
per cell loss, and a query is repeated only after its query or answer was
lost. No rule can then repeat without progress, so a livelock ends in a state
with no enabled rule, which the deadlock check reports (planted faults 3, 9
and 11 of section 5).

3. Message model
================

3.1 Contents
------------

The engine side holds the exact table of the bucket, TABLE_SEQ, two miss
entries and the host-bound streams of the tunnels. An entry holds key,
generation (four values), punt state (punted, outbound, sent, sent before the
last link-up), reply, token, expiry, query state, newest value and a hold
list of two frames. With one channel a lookup completes at the step at which
it arrives, because the channel's order equals arrival order and adds only
latency. A lookup ends in HIT (when the table has the key), HOST (when it
does not) or OVERLOAD (at any time), and a hold can fail at any time (hold
buffer or list full).

A PUNT first waits in its tunnel's host stream (tunnel_out's punt stream or
tunnel_in's frame-class stream, behind and ahead of the INBOUND frames of its
port) and is reported sent when the link takes it, or when it is dropped
because the link is down. An entry's hold bound runs from its allocation, or
from that report for a punted entry. egress_queues handles the punt class one
message at a time, and a returned DIRECT waits there for its port queue
before its token is given, across a link loss. At link-up the engine marks
the punted entries already reported sent, and once egress_queues holds no
DIRECT it frees those that are expired and outbound.

reg_block checks every UPDATE and REPLY number against TABLE_SEQ and applies
the next one, discards a gap and acknowledges a repeat again without
applying it. A clk_core reset frees every entry, keeps the generations,
empties the tunnels' streams and egress_queues, sets TABLE_SEQ to 0 and takes
the link down.

The host holds its table, one record per request or punt (packed, up to
three) and its table messages, numbered from 0. It replies in any order,
returns outbound punts as DIRECT frames with (entry, gen), delivers an
inbound punt when it takes it from the frame class, answers PUNT_QUERY at
once with entry, generation and key after it has returned or discarded the
punted frame, and sends one update (key 0 to a new version). It sends table
messages in number order and goes back to its oldest unacknowledged one on a
time-out. Before link-up it settles every punted frame, drops the records of
inbound punts it has not replied to (H7) and writes TABLE_SEQ.

The link has three ordered channels per direction (control, frame and punt,
two messages each). A cell loss drops the head message of any channel. A link
loss empties every channel.

The TABLE_SEQ rule at link-up is a constant of the model with the three
values below.

========  ====================================================================
SEQ_RULE  Rule
========  ====================================================================
0         As specified (specification 3.5, H8): TABLE_SEQ is set to the
          oldest unacknowledged number, and the unacknowledged messages are
          sent again from it.
2         As the testbench's host reads H8: the same, and the messages
          acknowledged meanwhile are sent again too.
1         Proposed (section 6.2): reg_block keeps an applied mark per
          number across a clk_core reset and never applies a number twice,
          and the host sets TABLE_SEQ one past its newest acknowledged
          number when that is above its oldest unacknowledged one.
========  ====================================================================

3.2 Runs
--------

A run of three frames with every environment event takes more than 100
million states, so the runs are split as below. Flow set 0 has two outbound
frames of key 0 and one inbound frame of key 1, flow set 1 one outbound frame
of key 0 and two inbound frames of key 1. With two frames, flow set 0 is one
outbound flow of two frames and flow set 1 one outbound and one inbound
frame. An early time-out is one that expires while the first copy or its
acknowledgement is still in flight.

======================  ======  ===  =========  =========  =====  ==============  ===========
Run                     Frames  Set  Cell loss  Link loss  Reset  Early time-out  Other
======================  ======  ===  =========  =========  =====  ==============  ===========
protocol_seq_specified  2       0    1          1          1      1               SEQ_RULE 0
protocol_seq_testbench  2       0    1          1          1      1               SEQ_RULE 2
protocol_outbound       2       0    1          1          1      1
protocol_mixed          2       1    1          1          1      0
protocol_set0_link      3       0    0          1          0      0
protocol_set0_reset     3       0    0          0          1      0
protocol_set0_cell      3       0    1          0          0      0
protocol_set1_link      3       1    0          1          0      0
protocol_set1_reset     3       1    0          0          1      0
protocol_set1_cell      3       1    1          0          0      0
protocol_late_answer    3       0    0          0          1      0               HOST_LATE 1
======================  ======  ===  =========  =========  =====  ==============  ===========

Every run but the first two uses SEQ_RULE 1, so that the other rules are
checked behind a table-message rule that holds.

3.3 Rules found
---------------

The first pass fixed the rules below, and the second pass kept them.

* An inbound punt travels in the frame class. In the punt class it overtakes
  an earlier MSG_INBOUND frame of its own flow.
* The host delivers an inbound punt when it takes it from the frame class,
  before the next frame message.
* The host sends an unacknowledged table message again after its own
  time-out as well as after link-up.
* The host answers a query only after it has returned or discarded the
  punted frame of that (entry, gen), so the answer follows the frame in the
  punt class.

The second pass found the rules below (section 6.2 gives the traces).

* The TABLE_SEQ rewind at link-up of specification 3.5 and H8 lets an older
  table message be applied again after a newer one that the host has seen
  acknowledged, so the table loses an acknowledged update. Both readings of
  H8 fail. The proposed rule of SEQ_RULE 1 holds in every run.
* Generations kept across a clk_core reset (DR-24) are needed only against a
  host that answers a query from before a link loss. With an H7-abiding host,
  numbered replies and inbound punts in the frame class, clearing them at the
  reset breaks no property at these sizes (section 6.3).
* The link-up free of DR-27 must wait for egress_queues. Freeing at link-up
  while a returned DIRECT waits for its port queue lets a later frame of the
  key leave ahead of it (planted fault 15).

3.4 Leaves out
--------------

The model leaves out the second channel (keys of one bucket share one
channel, and per-key order is per channel), so acknowledgements of two
channels never interleave and a table message is applied and acknowledged in
one step. It also leaves out tenant frames on the host link (an outbound
frame arrives at its tunnel directly), the tunnel's merge of released frames
with head frames (a release is handed over whole before the entry is freed),
query repeats while the last query is still unanswered (the bound is taken to
be longer than the host's answer time), the contents of a fill_line image (a
reply writes the replied key only), the empty returned DIRECT (the host
discards a punted frame only when it answers its query or before link-up),
result codes other than DONE, the
register read-back of TABLE_SEQ (the write at link-up takes effect before any
table message is sent), and generations that wrap (four values against at
most three allocations), so the key half of the answer match is not
exercised. The three-frame runs each allow one kind of loss, so a cell loss
together with a link loss or a reset is checked with two frames only.

4. Pipeline model
=================

4.1 Contents
------------

The channel has an input queue of two lookups and two control operations, an
arbiter that serves control operations first, a one-bucket hazard flag, one
cache line holding both keys, a cache stage, an in-order completion queue of
three, an SDRAM command queue of three holding reads and writes in order, and
one or two read slots (a lookup that misses with every slot in use ends in
OVERLOAD). SDRAM finishes its head command on any cycle. An update, or a
write_slot reply, reads its bucket when the line is invalid, waiting for a
free read slot, and at its write point writes the line, queues its SDRAM
write, clears the hazard and marks every read issued before it to drop its
fill. A fill_line reply writes its image into the line when the arbiter
accepts it, marks the earlier reads the same way and takes no hazard. The
host builds the image from its mirror of the bucket, after every update it
sent before, and the model checks that it equals the table in arbiter order.
An absent reply writes nothing unless it has fill_line.

A clk_sdram reset can happen between any two cycles. It clears SDRAM and the
line, abandons every read and write outstanding, and completes their ops as
HOST. The SDRAM clear is taken to outlast the run, so the channel stays in
the table-lost state. There, lookups complete as HOST, updates and write_slot
replies complete at once as HOST without a write, and a fill_line reply
writes nothing.

The miss_tracker part is the completion pipeline of the RTL (miss_tracker
section 4): S1 reads the tags, S2 the entry state, S3 decides and writes. The
RTL has one more stage (R, the registered RAM output and key compare) between
S2 and S3, which only delays an op, because S1 waits for every stage after it.
Returned-punt tokens enter S1 ahead of completions. A HOST or OVERLOAD lookup
with no live entry allocates one and punts the frame (outbound), later frames
are held, and a release needs the reply and the token. An update with result
DONE changes a live entry's value, and one with HOST leaves it. The update is
acknowledged when its completion has passed S3 and its SDRAM write is done,
or when it completed as HOST. Frames 0 and 3 are one flow of key 0 and frames
1 and 2 one flow of key 1. Key 1 is held by the host only, or by nobody in the
runs with absent replies.

The runs are listed below.

====================  =======  ==========  =====  ===============
Run                   Update   Host has    Reads  clk_sdram reset
                      key      key 1
====================  =======  ==========  =====  ===============
pipeline_key1         1        yes         2      one
pipeline_key0         0        yes         2      one
pipeline_absent_key1  1        no          1      one
pipeline_absent_key0  0        no          1      one
====================  =======  ==========  =====  ===============

With two read slots an OVERLOAD of key 1 always finds the live entry of the
key's earlier frame, so the absent fill_line reply is reached only with one
read slot.

4.2 Stalls and bypasses
-----------------------

The model holds exactly one stall and no bypass. S1 waits while any stage
after it holds an op of its own set. Both keys are in one set, so every op of
the model waits for the one ahead to leave S3. There is no forwarding from S3
to S1 or S2.

4.3 Rules found
---------------

* An update's acknowledgement must wait until its completion has passed S3 of
  the miss_tracker, not only for the SDRAM write-done. Otherwise a token taken
  ahead of the update's completion releases held frames with the removed
  value after the host has the acknowledgement (first pass).
* The acknowledgement must also wait for the write-done. Acknowledged at
  completion, the update is not yet in SDRAM (planted fault 11).
* A write_slot reply must hold its hazard entry until its write point like an
  update. Without it an update of the same key that entered after the reply
  writes SDRAM first, and the reply's later write replaces the acknowledged
  value (planted fault 8).
* An update that arrives while the table is lost must complete at once.
  Waiting for the SDRAM stops every later lookup of the channel (planted
  fault 10).

4.4 Leaves out
--------------

The model leaves out lookup_chan's own queue structure (updates there are
applied at the head of the completion queue, and the model applies them at
the cache stage or on read return), bucket compare (a key is present or not),
more than one bucket and line (eviction is a free event), the second channel
and reg_block's holding register per channel, generations (they are covered
by the message model), expiry, queries and answers, the hold buffer, the
release engine's walk (a release is one step at S3), the end of the SDRAM
clear and the reload, and CLEAR_LOST.

It also leaves out the T stage and the signature replay of the miss_tracker
(units/miss_tracker.rst, section 4.1), in which an op whose signature hit
holds another key goes from S3 back to T without a decision. The replay
keeps its set busy until the op's last pass has left W, so in this model,
where every op is in one set, it only lengthens the time for which an op
holds the set. The model was not run again for the replay.

5. Planted faults
=================

Each fault below is planted by setting the model's FAULT constant, and each
is caught. The figures are from the run recorded in runs/murphi.md.

==============================================  ==========  ============================================
Fault                                           Property    Caught as
==============================================  ==========  ============================================
protocol 1: a HIT passes a live entry           Order       flow reordered
protocol 2: inbound punt in the punt class      Order       flow reordered
protocol 3: no resend on time-out               Deadlock    deadlock
protocol 4: release without the token           Unexpected  returned frame for an entry that is not live
protocol 5: generation fixed, key unchecked     Unexpected  punt sent for an entry that is not live
protocol 6: update leaves live entry alone      Data        mapping removed by an acknowledged update
protocol 7: bound frees a punted entry          Unexpected  returned frame for an entry that is not live
protocol 8: HOST allocates a second entry       Ownership   one live entry per key
protocol 9: query not repeated                  Deadlock    deadlock
protocol 10: no table-message number check      Data        mapping removed by an acknowledged update
protocol 11: repeat not acknowledged            Deadlock    deadlock
protocol 12: age runs before punt sent          Unexpected  punt sent for an entry that is not live
protocol 13: generations cleared by reset       Unexpected  punt answer for an entry that sent no query
protocol 14: answer matched by key alone        Unexpected  punt answer for an entry that sent no query
protocol 15: link-up free before egress idle    Unexpected  returned frame for an entry that is not live
pipeline 1: no set interlock                    Ownership   one live entry per key
pipeline 2: no fill drop                        Data        cache never older than the table
pipeline 3: no hazard table                     Data        acknowledged update is in SDRAM
pipeline 4: update leaves live entry alone      Data        mapping removed by an acknowledged update
pipeline 5: acknowledgement before S3           Data        mapping removed by an acknowledged update
pipeline 6: a HIT passes a live entry           Order       flow reordered
pipeline 7: reply does not release              Deadlock    liveness violated
pipeline 8: write_slot reply takes no hazard    Data        acknowledged update is in SDRAM
pipeline 9: absent suppresses fill_line         Data        fill_line image stays in its line
pipeline 10: update waits while table lost      Deadlock    liveness violated
pipeline 11: acknowledgement before write-done  Data        acknowledged update is in SDRAM
==============================================  ==========  ============================================

Fault 13 is run with a host that answers a query late (HOST_LATE), because
with an H7-abiding host it is not caught (section 6.3).

6. Runs and findings
====================

6.1 Runs
--------

The table below gives the runs of ``make -C murphi model`` recorded in
runs/murphi.md. Run times are on two threads of a shared machine.

======================  ==========  ===========  =======  =====================
Run                     States      Rules fired  Time     Result
======================  ==========  ===========  =======  =====================
protocol_seq_specified     164,494      598,870    1.4 s  deadlock
protocol_seq_testbench     188,757      586,917    1.3 s  table lost an update
protocol_outbound        4,251,245   20,634,860   48.6 s  pass
protocol_mixed           4,642,645   22,564,969   63.7 s  pass
protocol_set0_link       7,826,588   35,705,919  105.0 s  pass
protocol_set0_reset      2,792,595   13,137,263   36.9 s  pass
protocol_set0_cell       7,426,320   33,207,664   93.4 s  pass
protocol_set1_link       4,569,101   20,864,678   56.4 s  pass
protocol_set1_reset      1,737,502    8,152,464   20.4 s  pass
protocol_set1_cell       5,035,416   22,309,588   62.2 s  pass
protocol_late_answer     8,068,762   39,451,833  107.7 s  pass
pipeline_key1              329,307    1,005,398   34.0 s  pass
pipeline_key0              323,052    1,002,204   32.2 s  pass
pipeline_absent_key1       553,596    1,680,679   55.0 s  pass
pipeline_absent_key0       519,588    1,578,579   51.7 s  pass
======================  ==========  ===========  =======  =====================

The two failing runs model the table-message rule as specified and stay in
the list as misses until that rule is decided (section 6.2). The other
protocol runs take 697 s together and the pipeline runs 173 s. The message
model with three frames and every environment event passed 100 million
states in 600 s without finishing, which is why the runs are split
(section 3.2). The split leaves out a cell loss together with a link loss or
a reset at three frames.

6.2 Table messages after a lost acknowledgement
-----------------------------------------------

The first sizing run of the specified rule (two frames, flow set 0, every
budget, runs/murphi.md) found the trace below in 8,179 states. The host
replies to a HOST request with REPLY number 0 (write_slot, value 1), then
sends INSERT number 1 of the same key (value 2). The engine applies both and
acknowledges both. The acknowledgement of number 0 is lost to a CRC error,
and that of number 1 arrives. The link goes down before the host's time-out.
At link-up the host writes TABLE_SEQ = 0, its oldest unacknowledged number,
and sends number 0 again. The engine applies it, so the table holds value 1
although the INSERT of value 2 is acknowledged, and every later lookup of the
key forwards to value 1. The recorded run protocol_seq_specified found the
second symptom first (164,494 states). There the acknowledged message was
the later one, it is not sent again after the rewind, and the next new table
message is a gap at every resend, so the table stops taking updates for
good. Run protocol_seq_testbench, where the host also sends the acknowledged
messages again, lost the update after a clk_core reset (188,757 states). The
table is restored when the later message is applied again, but lookups in
between forward to the old value. The specification then took the
applied-mark rule (SEQ_RULE 1, DR-32), and both runs of the earlier rule
are kept as planted faults, protocol_f16_rewind_without_marks and
protocol_f17_resend_acknowledged.

With two channels the same rewind needs no CRC error. An UPDATE of channel B
acknowledged while an earlier one of channel A waits behind 16 reads leaves
the host with an acknowledged number above an unacknowledged one when the
link drops, and the rewind applies the earlier one a second time while its
first copy may still be in flight. The model has one channel and does not
show this case.

The rule of SEQ_RULE 1 holds in every run. reg_block keeps an applied mark
with each stored result, in RAM that a clk_core reset does not clear, and a
message whose number is not above TABLE_SEQ and whose mark is set is a repeat.
The host writes TABLE_SEQ one past its newest acknowledged number when that
is above its oldest unacknowledged one. In the RTL the mark must be written
when the message completes, with a separate in-flight mark that the reset
clears, so that a message cut by a clk_core reset is applied again and a
repeat of a message still in its channel is not. The model applies a message
in one step and does not check that part.

6.3 Generations across a clk_core reset
---------------------------------------

With generations cleared at the reset (planted fault 13) and the host
keeping H7, runs of two frames with every budget (5,806,526 states) and of
three frames with a reset (3,574,597 states) found no error (runs/murphi.md,
second pass). A stale REPLY
that matches a new allocation is one that the engine never applied, so no
later update of its key has been applied either, and its value is current. A
stale PUNT_ANSWER or DIRECT is excluded by H7. With a host that answers a
query from before the link loss after link-up (HOST_LATE), the stale answer
matches the new allocation and is caught. With the generations kept, the same
host passes (run protocol_late_answer). The generation rule therefore guards
against a breach of H7, which the engine is not required to detect.

6.4 Updates that complete without effect
----------------------------------------

Specification 4.6 lets only an INSERT or DELETE with result DONE change a
live entry. The probe runs widen the data check to an update acknowledged as
HOST (runs/murphi.md, second pass). Run pipeline_probe_host_key1 found this
trace in 211,288 states. F1 of key 1 misses and allocates an entry, F2 is
held, and the reply sets value 1. clk_sdram is reset, INSERT of value 2
completes at once as HOST and leaves the entry, and the token then releases
F2 with value 1 after the host has the acknowledgement. The host reloads the
table after the clear, but nothing corrects the live entry. The same rule
lets a DELETE of a key held only by the host complete as NOT_FOUND and leave
a live entry with the deleted value, so the held frames leave with a mapping
that an acknowledged update removed. That case needs a DELETE, which the
model does not hold, and was worked by hand. With a live entry taking the
value of every INSERT and the absent mark of every DELETE whatever the
result, both probe runs pass (pipeline_probe_host_any_key1 and _key0).

6.5 Model corrections
---------------------

The first pipeline model never reached OVERLOAD. Its cache stage waited for
two free command slots, and with both reads outstanding two slots were
always taken, so no lookup reached the OVERLOAD test and the fill_line path
was never run. The stage now waits for a command slot only when the op
queues a command. The first figures for fill_line in the pipeline model
(runs pipeline_key1 and pipeline_key0 of the first pass) therefore checked
nothing of fill_line.

7. Scenarios
============

Every counterexample is kept as a top-level scenario in tests/cases/murphi/,
written by murphi/gen_scenarios.py. The table below links them.

==================================  ======================================================
Scenario                            Counterexample
==================================  ======================================================
mc_inbound_punt_class               protocol fault 2, inbound punt overtakes INBOUND
mc_inbound_punt_after_answer        host held an inbound punt past its query's answer
mc_update_lost_link_up              protocol fault 3, lost UPDATE with the link up
mc_ack_before_tracker               pipeline fault 5, acknowledgement before S3
mc_seq_rewind_after_lost_ack        protocol_seq_specified, rewind after a lost
                                    acknowledgement
mc_punt_sent_before_query           protocol fault 12, PUNT_QUERY ahead of its PUNT
mc_link_up_direct_waiting           protocol fault 15, link-up free while a returned DIRECT
                                    waits for its port
==================================  ======================================================

An OVERLOAD result and a full hold buffer depend on timing, so these
scenarios create them with bursts of uncached lookups or held misses. Whether
each one meets its counterexample's condition at the top level has not been
run. mc_seq_rewind_after_lost_ack is expected to fail at the top level until
the table-message rule of section 6.2 is decided.
