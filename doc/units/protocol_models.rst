==================================================
protocol_models: message and pipeline model checks
==================================================

1. Design
=========

Two Murphi models check the rules that keep a flow in order while its misses
wait on the host. The message model (murphi/protocol.m) holds the engine's
miss entries and the host as two state machines joined by the host link's
credit classes, each class an ordered channel per direction. The pipeline
model (murphi/pipeline.m) holds one lookup channel and the miss_tracker's
completion pipeline, stepped one clk_core cycle per rule. Both run at the
smallest size at which requests collide: two keys in one bucket, one cache
line, two entries, three or four frames and one update.

Both are run with rumur. ``make -C murphi model`` generates the verifier, compiles
it with ``-O2 -mcx16``, runs it on two threads with deadlock detection set to
``stuck`` and fails when a verifier reports an error, prints no status line or
runs past 300 s. Idle fields (free entries, empty queue slots, unused message
fields) are undefined so that equal states are stored once.
``make -C murphi faults`` plants each fault of section 5 and fails unless every one
is caught.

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
             removed, nor with the mapping of another key. In the pipeline
             model a HIT carries the version written by the last update that
             passed the arbiter before it, and a valid cache line is never
             older than the table at the write point.
Order        Frames of one flow leave (port queue, or delivery at the host)
             in arrival order. Dropped frames are gaps.
Deadlock     No reachable state other than the settled state has no enabled
             rule, and from every reachable state the settled state (every
             frame left or dropped, the update acknowledged, every entry free,
             every channel empty) can be reached (rumur ``liveness``).
===========  =================================================================

3. Message model
================

3.1 Contents
------------

The engine side holds the exact table of the bucket, two miss entries with
key, generation (four values), punt flags, reply, token, expiry, newest value
and a hold list of two frames. With one channel, a lookup completes at the
step at which it arrives, because the channel's order equals arrival order
and it adds only latency. A lookup ends in HIT (when the table has the key),
HOST (when it does not) or OVERLOAD (at any time), and a hold can fail at any
time (hold buffer or list full).

The host holds its table, one record per request or punt (packed, up to
three) and the update state. It replies in any order, returns outbound punts
as DIRECT frames with (entry, gen), answers PUNT_QUERY at once after it has
returned or discarded the punted frame of that entry, and sends one update
(key 0 to a new version).

The link has three ordered channels per direction (control, frame and punt,
two messages each). One cell loss drops the head message of any channel. One
link loss empties every channel. At link-up the host first discards every
punted frame it holds. One clk_core reset frees every entry, drops every held
frame and takes the link down. Generations survive the reset.

Two flow sets are run, because three frames is the size that finishes in
time. Flow set 0 has two outbound frames of key 0 and one inbound frame of key
1, flow set 1 one outbound frame of key 0 and two inbound frames of key 1.

3.2 Rules found
---------------

The runs fixed the rules below. Section 6 gives the counterexamples.

* An inbound punt travels in the frame class. In the punt class it overtakes
  an earlier MSG_INBOUND frame of its own flow, which the host then delivers
  after it.
* The host delivers an inbound punt when it takes it from the frame class,
  before the next frame message. When it held the punt and delivered it
  later, a PUNT_QUERY overtook the punt, its answer freed the entry, and a
  later frame of the flow, behind the punt in the frame class, was delivered
  first.
* The host repeats an unacknowledged update after its own time-out as well as
  after link-up. With the repeat at link-up only, one lost UPDATE or
  UPDATE_ACK cell with the link up leaves the update unacknowledged for good.
* Only PUNT_ANSWER or a completed release frees an expired punted entry.
  Link-up frees nothing, because a returned frame taken before the link went
  down can still be waiting for its port queue.
* The host answers a query only after it has returned or discarded the punted
  frame of that (entry, gen), so the answer follows the frame in the punt
  class.

3.3 Leaves out
--------------

The model leaves out the second channel (keys of one bucket share one
channel, and per-key order is per channel), tenant frames on the host link
(an outbound frame arrives at its tunnel directly), the tunnel's merge of
released frames with head frames (a release is taken to be handed over whole
before the entry is freed), more than one query in flight for one entry
(the bound is taken to be longer than the host's answer time) and the
contents of a fill_line image (it writes the replied key only).

4. Pipeline model
=================

4.1 Contents
------------

The channel has an input queue of two lookups and two control operations, an
arbiter that serves control operations first, a one-bucket hazard flag, one
cache line holding both keys, a cache stage, an in-order completion queue of
three, an SDRAM command queue of three holding reads and writes in order, and
two read slots (a lookup that misses with both in use ends in OVERLOAD). SDRAM
finishes its head command on any cycle. An update reads its bucket when the
line is invalid, and at its write point writes the line, queues its SDRAM
write, clears the hazard and marks every read issued before it to drop its
fill. A fill_line reply writes the host's image into the line only, with the
same hazard and fill-drop effect.

The miss_tracker part is the completion pipeline of the RTL (miss_tracker
section 4): S1 reads the tags, S2 the entry state, S3 decides and writes. The
RTL has one more stage (R, the registered RAM output and key compare) between
S2 and S3, which only delays an op, because S1 waits for every stage after it.
Returned-punt tokens enter S1 ahead of completions. A HOST or OVERLOAD lookup
with no live entry allocates one and punts the frame (outbound), later frames
are held, and a release needs the reply and the token. The update is
acknowledged when its SDRAM write is done and its completion has passed S3.
Frames 0 and 3 are one flow of key 0 and frames 1 and 2 one flow of key 1.
Both runs use four frames, one with the update on key 1 and one on key 0.

4.2 Stalls and bypasses
-----------------------

The model holds exactly one stall and no bypass. S1 waits while any stage
after it holds an op of its own set. Both keys are in one set, so every op of the model
waits for the one ahead to leave S3. There is no forwarding from S3 to S1 or
S2.

4.3 Rules found
---------------

* An update's acknowledgement must wait until its completion has passed S3 of
  the miss_tracker, not only for the SDRAM write-done. Otherwise a token taken
  ahead of the update's completion releases held frames with the removed
  value after the host has the acknowledgement. lookup_chan acknowledges at
  write-done, and the miss_tracker writes the value at most three cycles after
  it takes the completion, so lookup_chan must not send the acknowledgement
  before the completion has been taken.

4.4 Leaves out
--------------

The model leaves out lookup_chan's own queue structure (updates there are
applied at the head of the completion queue, and the model applies them at
the cache stage or on read return), bucket compare (a key is present or not),
more than one bucket and line (eviction is a free event), generations (they
are covered by the message model), expiry, queries and answers, the hold
buffer and the release engine's walk (a release is one step at S3).

5. Planted faults
=================

Each fault below is planted by setting the model's FAULT constant, and each
is caught. The figures are from the run recorded in runs/murphi.md.

==========================================  ===========  =============================================
Fault                                       Property     Caught as
==========================================  ===========  =============================================
protocol 1: a HIT passes a live entry       Order        flow reordered
protocol 2: inbound punt in the punt class  Order        flow reordered
protocol 3: update repeated at link-up only Deadlock     deadlock
protocol 4: release without the token       Unexpected   returned frame for an entry that is not live
protocol 5: generation fixed, key unchecked Data         frame sent with the mapping of another key
protocol 6: update leaves live entry alone  Data         mapping removed by an acknowledged update
protocol 7: bound frees a punted entry      Unexpected   returned frame for an entry that is not live
protocol 8: HOST allocates a second entry   Ownership    one live entry per key
protocol 9: query not repeated              Deadlock     deadlock
pipeline 1: no set interlock                Ownership    one live entry per key
pipeline 2: no fill drop                    Data         cache never older than the table
pipeline 3: no hazard table                 Data         lookup missed an update before it
pipeline 4: update leaves live entry alone  Data         mapping removed by an acknowledged update
pipeline 5: acknowledgement at write-done   Data         mapping removed by an acknowledged update
pipeline 6: a HIT passes a live entry       Order        flow reordered
pipeline 7: reply does not release          Deadlock     liveness violated
==========================================  ===========  =============================================

6. Runs and findings
====================

The table below gives the models as designed, from the run recorded in
runs/murphi.md. Run times are on two threads.

================  ======  ==========  =============  ======  ======
Run               Frames  States      Rules fired    Time    Result
================  ======  ==========  =============  ======  ======
protocol_set0     3       4,856,062   27,005,726     185 s   pass
protocol_set1     3       2,902,011   16,383,385     110 s   pass
pipeline_key1     4       29,994      133,688        5 s     pass
pipeline_key0     4       30,048      134,262        3 s     pass
================  ======  ==========  =============  ======  ======

The two message-model runs take 295 s together, under the five minutes of
the model target. The message model with four frames, three messages a channel and unpacked
host records passed 56 million states in 15 minutes without finishing. It was
cut to three frames in two flow sets, two messages a channel, packed host
records and one frame state for sent and dropped. That cut leaves out a flow
of three frames and any interleaving that needs a third message in a channel.

Every counterexample is kept as a top-level scenario in tests/cases/murphi/,
written by murphi/gen_scenarios.py. The table below links them.

=================================  ======================================================
Scenario                           Counterexample
=================================  ======================================================
mc_inbound_punt_class              protocol fault 2, inbound punt overtakes INBOUND
mc_inbound_punt_after_answer       host held an inbound punt past its query's answer
mc_update_lost_link_up             protocol fault 3, lost UPDATE with the link up
mc_ack_before_tracker              pipeline fault 5, acknowledgement before S3
=================================  ======================================================

An OVERLOAD result depends on timing, so these scenarios create it with a
burst of uncached lookups. Whether each one meets its counterexample's
condition at the top level has not been run.
