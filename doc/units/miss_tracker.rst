.. ===========================================================================
.. miss_tracker.rst : miss tracker datasheet
.. ===========================================================================

===============================================
miss_tracker: outstanding misses and hold lists
===============================================

1. Design
=========

The miss_tracker is the completion point of the engine. It takes both
channels' completions, at most one per cycle, and decides every lookup in
channel order. A key that waits on the host has a live entry, and a live
entry takes precedence over every lookup result, so every later frame of the
key is appended to the entry's hold list behind the frames already held. The
first HOST result of a key allocates an entry and sends one MSG_REQUEST, and
repeated misses of the key are merged into it. An OVERLOAD result, or a HOST
result when the hold space is full, allocates an entry and punts only the
allocating frame.

A reply resolves its entry only when key and generation match. Held frames
are then released in order with the entry's newest value, or through the
prefix port when the entry has the absent mark, and the entry is freed when
its list is empty. For an outbound punt the release also waits for the
returned-punt token. Updates that complete while their key is live change
the value used by frames not yet released. A punted entry starts to age when
egress_queues reports its PUNT sent. At the hold bound the held frames are
discarded, and an entry with a punt sends PUNT_QUERY every bound until a
PUNT_ANSWER with its key and generation, its reply and token, or a link-up
frees it.

The unit has 256 entries (8 sets of 32 ways), a hold buffer of 2,048 words
of 144 bits kept in single words, and 512 hold descriptors. It runs in
clk_core.

2. Ports
========

All ports are in clk_core and every stream is valid/ready. The parameter
TAG_W (default 16) is the prefix port's tag width and EVENTS (18) the width
of ``events``. The port list is given below.

==================  ===  =====================  ====================================================
Port                Dir  Type                   Description
==================  ===  =====================  ====================================================
clk                 in   logic                  clk_core
rst                 in   logic                  Synchronized clk_core reset, active high
link_up             in   logic                  Host link up (level)
punt_idle           in   logic                  egress_queues holds no punt-class message (level)
hold_bound_us       in   logic [15:0]           Hold bound in microseconds (200 after reset)
cpl_a_valid         in   logic                  Completion of channel 0 offered
cpl_a_ready         out  logic                  Completion taken, from a register
cpl_a               in   chan_cpl_t             Completion in channel order
cpl_b_valid         in   logic                  Completion of channel 1 offered
cpl_b_ready         out  logic                  Completion taken, from a register
cpl_b               in   chan_cpl_t             Completion in channel order
dec_valid           out  logic                  Decision to the prefix_engine (dec_in)
dec_ready           in   logic                  Decision taken
dec                 out  decision_t             One decision per completed lookup
hold_out_valid      in   logic                  Hold copy word from tunnel_out
hold_out_ready      out  logic                  Word taken
hold_out_word       in   fword_t                Hold copy, ``last`` on its final word
hold_out_desc       in   logic [8:0]            Descriptor of the ACT_HOLD decision, every word
hold_in_valid       in   logic                  Hold copy word from tunnel_in
hold_in_ready       out  logic                  Word taken
hold_in_word        in   fword_t                Hold copy
hold_in_desc        in   logic [8:0]            Descriptor, every word
rel_out_valid       out  logic                  Released word for tunnel_out (ingress 0)
rel_out_ready       in   logic                  Word taken
rel_out_word        out  fword_t                Hold copy as written
rel_out_decision    out  decision_t             Decision of the released frame, every word
rel_in_valid        out  logic                  Released word for tunnel_in (ingress 1 to 4)
rel_in_ready        in   logic                  Word taken
rel_in_word         out  fword_t                Hold copy as written
rel_in_decision     out  decision_t             Decision, every word
request_valid       out  logic                  MSG_REQUEST word (control class)
request_ready       in   logic                  Word taken
request_word        out  fword_t                Header, then 48-byte entry block, 4 words
query_valid         out  logic                  MSG_PUNT_QUERY word (punt class)
query_ready         in   logic                  Word taken
query_word          out  fword_t                Header, then 48-byte entry block, 4 words
answer_valid        in   logic                  PUNT_ANSWER message word from egress_queues
answer_ready        out  logic                  Word taken
answer_word         in   fword_t                hdr_punt_answer_t header, then the entry block
token_valid         in   logic                  Returned-punt token from egress_queues
token_ready         out  logic                  Token taken
token_entry         in   logic [7:0]            Entry of the returned punt
token_gen           in   logic [7:0]            Generation of the returned punt
punt_sent_valid     in   logic                  PUNT header taken by host_link, or dropped while the
                                                link is down (one-cycle pulse, always taken)
punt_sent_entry     in   logic [7:0]            Entry of the punt
punt_sent_gen       in   logic [7:0]            Generation of the punt
mt_req_valid        out  logic                  Prefix lookup for a frame with the absent mark
mt_req_ready        in   logic                  Request taken
mt_req_key          out  key_t                  Key of the entry
mt_req_tag          out  logic [TAG_W-1:0]      Zero, one request is outstanding at a time
mt_rsp_valid        in   logic                  Prefix answer
mt_rsp_ready        out  logic                  Answer taken
mt_rsp_tag          in   logic [TAG_W-1:0]      Not compared
mt_rsp_action       in   action_t               ACT_FORWARD or ACT_NOROUTE
mt_rsp_value        in   value_t                Route value
mt_rsp_nexthop      in   logic [9:0]            Route next hop
events              out  logic [17:0]           One-cycle event pulses (section 8)
==================  ===  =====================  ====================================================

cpl_a_ready, cpl_b_ready, token_ready and answer_ready come from registers.
hold_out_ready and hold_in_ready depend on the valids, because a copy is
taken a whole frame at a time from one stream. Every input is not-ready
during reset and for 8 cycles after it, and every output valid is low
during reset (section 7). punt_sent_valid has no ready, and a report may
come every cycle. MSG_REQUEST and MSG_PUNT_QUERY
carry hdr_request_t with length 48, ingress, entry, generation and the
overload flag, then the entry block {key, 28 zero bytes}. For ACT_PUNT the
decision carries entry, generation and ``overload``, and its value and next
hop are zero.

A PUNT_ANSWER is taken whole. It must be a header of type MSG_PUNT_ANSWER
and length 48 followed by exactly three words, whose first 20 bytes are the
key. Any other answer is counted in event 10 and changes nothing.

3. Decisions
============

A completion of OP_LOOKUP gives one decision, chosen in the order below.

==================================================  ==============================  ===============
Condition at S3                                     Decision                        Entry
==================================================  ==============================  ===============
Live entry of the key, expired or discarding        ACT_DROP, DROP_EXPIRED          unchanged
Live entry, no descriptor or fewer free words than  ACT_DROP, DROP_LIST_FULL        unchanged
frame_words
Live entry                                          ACT_HOLD with descriptor        appended
RES_HIT                                             ACT_FORWARD, value, next hop    none
RES_PREFIX                                          ACT_PREFIX                      none
HOST or OVERLOAD, link down                         ACT_DROP, DROP_LINK_DOWN        none
HOST or OVERLOAD, 32 live entries in the set        ACT_DROP, DROP_NO_ENTRY         none
RES_HOST, descriptor and frame_words free           ACT_HOLD, MSG_REQUEST sent      allocated
RES_OVERLOAD, or RES_HOST with hold space full      ACT_PUNT, entry, generation     allocated, punt
==================================================  ==============================  ===============

A HOLD reserves a descriptor and exactly ``frame_words`` words of hold space
at once. Free words are counted in words, so the hold space is full for a
frame when fewer unreserved words remain than its frame_words. The words are
returned when the frame has been released or discarded.

Other operations change entries as follows.

===============================================  ========================================================
Operation                                        Effect
===============================================  ========================================================
OP_REFILL, key and generation match              Value and next hop stored, or the absent mark when the
                                                 reply is absent or has prefix_flag, reply done. Release
                                                 starts when ready, or an expired entry is freed when
                                                 its token is in (or it is inbound)
OP_REFILL, no match, or expired unpunted         Counted, nothing else (the channel has refilled)
INSERT, any result, live key                     Value and next hop stored, or the absent mark when
                                                 prefix_flag is set
DELETE, any result, live key                     Absent mark stored
Token, generation match, outbound punt           Token seen. Release when the reply is done, or an
                                                 expired entry is freed
PUNT_ANSWER, key and generation match, expired   Entry freed
Sweep, punted and not yet sent, report found     Punt marked sent, age starts
Sweep, age of 5 quarters, not releasing          Held frames discarded, a punted entry expires and sends
                                                 PUNT_QUERY, any other entry is freed at once, before
                                                 its list has been walked
Sweep, expired punt, 4 quarters since query      PUNT_QUERY repeated when the query queue has a place
Link-up scan, expired outbound punt sent in      Entry freed
an earlier link epoch
===============================================  ========================================================

An entry is ready when its reply is done and, for an outbound punt, its
token has been seen. A generation advances on every allocation and survives
a clk_core reset. prefix_flag comes from ``chan_cpl_t.prefix_flag``, which
the channel copies from the update's or reply's metadata.

The age is kept in quarters of the bound against a 6-bit epoch. The epoch
advances when a cycle count, stepped by 4 every cycle, reaches the bound in
cycles (90 a microsecond), so any four quarters in a row last exactly one
bound, whatever the bound is modulo 4 us. An entry's stamp is the epoch at
its allocation or at the sweep that takes up its punt-sent report, and the
entry passes the bound at the first sweep visit that finds five quarters
since the stamp, between 1.0 and 1.25 bounds plus 1 cycle after it. The sweep
visits one entry every three cycles, 768 cycles (8.5 us) for all 256, and is
never held back by a full output queue (section 4.2), which leaves 3.5 us of
the 12 us margin for sweep slots taken by the link-up scan and by set
stalls.

A new bound applies to the quarter in progress. When the bound is lowered to
or below the count, that quarter has lasted at least a quarter of the new
bound, so it ends at once and the next quarter starts from a count of zero.
Subtracting the bound instead would leave a surplus that ends further
quarters within a few cycles and ages every entry by them (DR-42). When the
bound is lowered from 1,000 to 100 us 222 us into a quarter, the count of
80,052 holds eight quarters of the new bound. 49 us into a quarter, one
subtraction leaves 8,640 of 9,000, and the next quarter ends 1 us later. A
change of the bound therefore ends at most one quarter early, and every
quarter after an entry's stamp lasts at least a quarter of the lower and at
most a quarter of the higher of the two bounds. In steady state the count
stays below the bound, and the rule never acts.

The epoch width follows from the shortest bound. With a bound of 1 us, up to
48 quarters pass in the 12 us between two visits of an entry, and an entry
not yet due at one visit is at most 4 quarters old there, so the difference
at the next visit is at most 52 (53 across a change of the bound) and never
wraps 64. A bound of 0 us would advance the epoch every cycle, so it makes
every aging entry due at its next visit instead. The stamps are kept in LUT
RAM (section 6), because with them a row of the entry RAM would need 218
bits, two more than its six blocks hold.

4. Completion pipeline
======================

4.1 Stages
----------

Completions wait in one register slot per channel, and the slots take turns
to fill a candidate register, which also holds the set and signature hashed
from the key. Direct ops (link-up scan, sweep, release check, token and
answer) fill a register of their own, highest first, and take precedence
over the candidate. The chosen op waits in a two-entry queue in front of S1,
so every choice is made from registers and S1's load only pops the queue.
The pipeline has six stages after the queue. Every change of an entry goes
through it, so S3 is the only writer of tags, entry rows and descriptor
links.

=====  ===========================================================================
Stage  Work
=====  ===========================================================================
Q      The direct op, else the candidate completion, joins the queue. Set (3
       bits) and signature (15 bits) come from H3 of the key with its halves
       swapped. Ops that name an entry use its upper 3 bits as the set.
S1     The 32 tags of the set are read from LUT RAM, compared with the
       signature, and the hits and valid bits registered into T.
T      The lowest signature hit gives the way, otherwise the lowest free way.
       Ops that name an entry take its way.
S2     The entry row {state, key} is addressed in block RAM, and the punt-sent
       report and age stamp of the entry are read.
R      The block RAM's own output register.
F      The row is copied into fabric registers. The key, generation, report and
       age compares are made here and registered into S3.
S3     The decision is made, the descriptor link and counters are written,
       and outputs are pushed. The tag, entry row, value row and stamp writes
       are registered and made in the next cycle (W).
=====  ===========================================================================

The signature only picks the row to compare, and live entries of one set
may share one. When F finds that a lookup's or update's signature hit holds
another key, S3 makes no decision and no write. The op goes back into T in
the next cycle (a replay), reads the tags of its set again and skips every
way up to the one it has compared, so it reaches the next hit or, with none
left, the lowest free way. S1 does not load T in that cycle. Each replay is
counted in event 16 and adds five cycles. An op replays at most once for
each live entry of its set that shares its signature, and with random keys
about one lookup in 4,000 replays at the rated load (specification, section
11.6).

4.2 Stalls and bypasses
-----------------------

Nothing after S1 ever stalls. The pipeline has exactly one interlock and no
bypass, and it is the rule that the pipeline model checks
(units/protocol_models.rst, section 4.2): S1 waits while T, S2, R, F, S3 or
W holds an op of its own set, because W writes the tags that S1 reads and
the rows that S2 reads. T and W add stages between the reads and the writes
without changing the rule. A replay keeps its set busy, because it leaves
S3 for T without passing S1, so no op of its set can enter between its
passes and the order of the set's ops is kept. A reply waits in S1 while F
holds an op with a signature hit, so that no replay can take the empty S3
cycle behind the reply (a testbench assertion checks this). The busy sets
are kept in a register one cycle ahead. A run of ops in one set moves at one op per seven cycles, 12.8
million a second, against
at most 7.5 million frames a second at 114 bytes. A channel's slot takes a
completion every second cycle at most, 45 million a second, and both
together one a cycle. S1 also waits in three cases that only delay an op:
one cycle behind a reply, whose value row is written in the empty S3 cycle
that follows it, while the release engine reads an entry row or a value row,
and in the cycle in which a replay takes T.

Only lookups push into the decision and request queues (16 deep each). A
lookup is admitted only while each of them has 10 free places (registered),
because up to nine admitted ops can still push ahead of it. A replay adds no
op to these, because it takes T in place of the op that S1 would have
loaded, and it can let later ops of other sets push first, so the argument
counts ops in the pipeline and not their order. A lookup is also admitted
only while 10 descriptors are ready or no other descriptor is free. Every
push at S3 therefore finds room. Replies, updates, tokens, answers, release
checks and the link-up scan are admitted without a check.

Replies and tokens push release tasks. The task queue has a place for each
of the 256 entries, because an entry pushes one task when it becomes ready
and is freed only by the release of its own list, so the queue never fills.
No admission therefore depends on the release engine, which waits for the
hold copies of the tunnels. A tunnel writes a copy when the frame reaches
the head of its ingress buffer, which needs only the decisions of the frames
ahead of it, and those come from completions that are admitted whatever the
release engine does. The decision queue drains to the
prefix_engine, whose outputs the tunnels always take, and the request queue
drains to the host link. A task holds only the entry number. The release
engine reads the head descriptor, its ingress and frame tag, and the key
from the entry row when it takes the task, and none of these change while
the entry is ready.

The sweep needs no room in the output queues, so the hold bound does not
depend on the release engine or on the punt class. Its discard walks go to a
discard queue of 256 places. Every queued walk holds at least one descriptor,
and the sweep waits only while fewer than 10 places are free, which needs
more than 246 lists waiting for their walk. Its queries go to the query
queue only when S3 finds a free place there. A first query that finds none is owed, and the entry's stamp is set
four quarters back so that the next visit sends it.

A completion is applied at S3, some cycles after the channel handed it
over. A direct op chosen in the meantime can reach S3 first and take effect
first, so an entry freed by a release check can be allocated again by a
completion taken before the free.

4.3 Release engine
------------------

The release engine takes one resolved entry at a time from the release task
queue, or one expired entry from the discard queue, in turn when both wait.
For a task it first reads the entry row, in a cycle in which S2 is empty,
and reads it again when a write to the row met the read. For each
descriptor it waits for the copy's arrival mark, reads the first
word address, reads the entry's value row when the frame starts
(again when a value write to the entry met the read), asks the prefix port
for a frame with the absent mark, and sends the words on the release stream
of the frame's ingress, one word every two cycles. Each word is read on
port B of the hold buffer and registered before it is offered. After the last
word the frame's words are returned (section 4.4) and a release check goes
through the pipeline. S3 frees the entry when the released descriptor is
still the tail, otherwise the engine reads the descriptor link for the next
frame. The descriptor is freed after the check and the link read, so it
cannot join the same list again while its check is pending. An expired
entry's frames are walked the same way without output. An entry without a
punt is freed at the bound, so its list is walked from the head to the tail
that its discard names, without release checks, and frames of its key that
complete meanwhile find no entry.

4.4 Hold buffer
---------------

The hold buffer is a true dual-port RAM of 2,048 words of 144 bits. Each word
holds 128 data bits and a 16-bit tag, laid out as below.

==========  ===============  ======================================================
Bits        Word             Contents
==========  ===============  ======================================================
143         Every            ``last``
138:128     Not last, free   Address of the next word of the frame, or of the free
                             list
132:129     Last             ``empty``
128         Last             ``error``
==========  ===============  ======================================================

A copy is written one word a cycle on port A into single free words, each
word naming the next. Words not used since reset are handed out in order.
Freed frames are spliced whole onto one of three free lists by one write of
their last word. A write on port A returns the word's old contents (read
before write), which name the next free word of the list that the word came
from, so the list's head is known again two cycles after it was used. With
three lists taken in turn one head is always known, and a copy is taken at
one word a cycle while the lists hold words. When the only free words are
behind the head just taken, that head's word is read on port A without a
write. The two hold streams are served a whole frame at a time.

4.5 Descriptors
---------------

A descriptor's link row (desc_link) holds the next descriptor of its list and
that frame's ingress and frame tag, and the entry row holds those of the head
frame, so an append is one write at the tail. The first word address of each
copy is held in desc_first, written at the copy's last word, and its arrival
mark is set from registers one cycle later. Free descriptors are handed out
from a ready queue of 12. Descriptors not used since reset fill it in
order, freed ones go straight to it or, when it is full, onto a list linked
through desc_link that is read back one descriptor at a time.

5. Punts, the Hold Bound and Link-Up
====================================

A report on punt_sent sets the entry's report mark and stores its
generation. The sweep takes the report up when the generation matches the
entry's, marks the punt sent with the current link epoch and starts the age
there, so an entry whose punt has not been reported never expires. The
report can be taken up as late as one sweep (8.5 us) after it arrived,
which only delays the first PUNT_QUERY. An allocation clears the mark.

Every rising edge of link_up advances a two-bit link epoch. Once punt_idle is
high after the edge, every entry is visited through the pipeline (one a
cycle, sets in turn), and an expired outbound entry whose punt was marked
sent in an earlier epoch is freed (event 17). A link-down during the visit
stops it, and the next link-up starts it again. An entry that lives through
four link-ups without being visited can be missed by the epoch compare and
then waits for its next query and answer.

6. Resources
============

The stores and their mapping from the synthesis of run 20 in
runs/miss_tracker_ooc.md (commit debe5a0) are given below.

=======================  ===============  ============================
Store                    Size             Mapping
=======================  ===============  ============================
Hold buffer              2,048 x 144      16 DP16KD, true dual port
Entry rows               512 x 216        6 DP16KD
Descriptor links         512 x 20         1 DP16KD
Descriptor first words   512 x 11         1 DP16KD
Punt-sent generations    256 x 8          LUT RAM
Age stamps               256 x 6          LUT RAM
Tags                     32 x 8 x 16      LUT RAM
Output queues            16 deep          LUT RAM
Release task queue       256 x 8          LUT RAM
Discard queue            256 x 27         LUT RAM
=======================  ===============  ============================

Row {0, e} of the entry RAM holds entry e's state (48 bits) and key, ingress
and overload flag (164 bits), and row {1, e} its value, next hop and absent
mark. The unit uses exactly its 24 blocks. Run 20 maps the unit to 9,929
LUT4, 512 TRELLIS_DPR16X4 and 7,460 flip-flops, over the unit's estimate of
5,000 LUTs. Out of context it reaches 120.39 MHz (seed 1) and 113.87 MHz
(seed 2), above the 90 MHz clock, and seed 2 is short of the 120 MHz check.
The worst path of seed 2 runs from S1 into the tag compares
(runs/miss_tracker_ooc.md, sections 3 and 6).

7. Reset
========

A clk_core reset empties every queue, slot and pipeline stage, frees every
entry, holds every output valid low from its first cycle, and clears the
arrival and report marks, the free word lists and the descriptor queue. For 8 cycles after it ends the tags are cleared, one set a cycle, and every
input port is not-ready, so a transfer offered in the first cycle after the
reset is held off and taken whole later. Held frames and frames in the hold
buffer are lost. Generations are kept in the entry rows, which the reset does
not clear, so a reply, token or answer for an allocation made before the
reset does not match a new allocation of the same entry. The reset takes the
host link down, so the host has settled every punt of the old entries before
link-up.

8. Events
=========

The event bits are listed below in order.

===  ===================  ==================================================
Bit  Name                 Pulse
===  ===================  ==================================================
0    alloc_request        Entry allocated, MSG_REQUEST queued
1    alloc_punt           Entry allocated, frame punted
2    merged               Frame held behind a live entry
3    drop_list_full       DROP_LIST_FULL decision
4    drop_no_entry        DROP_NO_ENTRY decision
5    drop_link_down       DROP_LINK_DOWN decision
6    drop_expired         DROP_EXPIRED decision
7    reply_matched        Reply matched its entry
8    reply_unmatched      Reply counted only
9    token_unmatched      Token matched no outbound punt
10   answer_unmatched     PUNT_ANSWER matched no expired entry, or malformed
11   hold_discarded       Held frame discarded at the bound
12   punt_query           PUNT_QUERY queued
13   entry_freed          Entry freed
14   update_live          Update changed the value of a live entry
15   released             Held frame released
16   signature_replay     Signature hit on another key's entry, op replayed
17   linkup_freed         Expired outbound entry freed at link-up
===  ===================  ==================================================

9. Verification
===============

tests/unit/miss_tracker/run.sh builds a Verilator testbench of the unit. The
cases and what each checks are listed below.

=======================================  ==============================================================
Case                                     Checks
=======================================  ==============================================================
Basic rules                              Hit, merged miss and hit, mismatched reply, release in order
                                         over many words, outbound punt waiting for reply and token with
                                         a later update's value, link-down drop, absent release through
                                         the prefix port, expiry of a held miss, expired punt with query,
                                         DROP_EXPIRED and answer
Punt-sent report                         No query and no ageing before the report, report with another
                                         generation ignored, discards at expiry after the report
PUNT_ANSWER                              Answers with another key, generation, length or word count
                                         counted and ignored, the matching one frees
Link-up                                  No free while punt_idle is low, only the expired outbound entry
                                         reported before the link-up is freed, late token counted, the
                                         entry reported after it is freed at the next link-up
Full hold buffer                         Frames of 100 and 48 words fill 2,048 words exactly, the next
                                         1-word frame is dropped before and after the copies, every frame
                                         released intact, then a second fill of uneven frames through the
                                         free lists on both hold streams
All descriptors                          512 distinct descriptors, the 513th frame dropped, 512 frames
                                         released in order, descriptors reused. Then 64 one-word misses
                                         are released one at a time through the free lists, some of
                                         them spliced while the shortest list has no known head
Both channels, back-pressure             40 completions on each channel at once with every output
                                         stalled at random, one decision each in channel order, both hold
                                         streams and both release streams at once, absent releases
Updates of a live key                    INSERT completing HOST after the reply sets the value, DELETE
                                         completing NOT_FOUND and INSERT with prefix_flag set the absent
                                         mark, a reply with prefix_flag releases through the prefix
                                         port, an update of a key without an entry changes nothing
Update meeting a value read              An INSERT offered from 8 cycles before to 10 cycles after the
                                         token that starts a release. A frame carries the new value when
                                         the write lands no later than two edges after the frame's last
                                         value read, and at least one offset makes the engine read again
Hold bound window                        24 misses each allocated 11.5 us after the epoch advances with a
                                         51 us bound, then twenty 97-word misses and eight reported punts
                                         allocated together with a 20 us bound, whose discard walks take
                                         about 45 us, then twelve misses spread over a sweep round with
                                         each of the bounds 2 us and 0 us. Every expiry comes between one
                                         bound and 1.25 bounds plus 12 us after its age starts (S3, the
                                         epoch and the expiry read by name). The bound is then lowered
                                         from 1,000 to 100 us 222 us and 49 us into a quarter, and the
                                         miss held before the write is discarded between 8,900 and
                                         10,080 cycles after it
clk_core reset                           Reset in mid-traffic with back-pressure, no transfer in reset,
                                         completions, a stale reply and a stale token offered in the first
                                         cycle after it, held off and then taken whole, generation kept
Release engine waiting for a copy        The copy of the first resolved entry's frame is held back. The
                                         replies of 40 more held misses, the token of an outbound punt,
                                         an unmatched token, a hit and a new miss are all taken and
                                         decided meanwhile and nothing is released. Once the copy is
                                         written, the 43 frames leave in the order of their replies and
                                         token
Release rate at 256 bytes                16 inbound copies of 18 words and 16 outbound copies of 14
                                         words, each the only frame of its entry, are resolved together
                                         and leave in the order of their replies. Their spacing against
                                         the 24.84 cycles a frame of eight port directions at 256 bytes
                                         is a listed miss (DR-49)
Full set                                 32 OVERLOAD keys of one set take ways 0 to 31 in order, a 33rd
                                         key of the set is dropped as DROP_NO_ENTRY while a key of
                                         another set takes way 0 of its own set, freed ways 2 and 5 are
                                         taken again lowest first
Shared signature                         Three keys with one set and signature (tracker hash bits 20:0
                                         equal). The second takes way 1 beside the first, each key's
                                         frames join its own list and leave on its own reply, the third
                                         passes the second's way and takes the freed way 0, the second
                                         key's lookup and INSERT reach its entry past the third's way,
                                         and event 16 counts exactly the five replays
Replays beside replies                   Eleven hits of a key that shares its signature with a live
                                         entry, each beside a reply on the other channel 0 to 10 cycles
                                         later. Every hit forwards after one replay and every reply frees
                                         its entry, and the assertion that no replay takes the empty
                                         cycle behind a reply holds
Crafted signature                        33 keys of one set and signature, 32 of them live, then 16
                                         lookups of the 33rd beside 16 hits of other sets. Each lookup
                                         replays 32 times and all forward. The completion budget of
                                         11.0 million a second for the 32 and for the other hits, and
                                         the expiry of a held miss of another set within 1.25 bounds
                                         plus 12 us while 40 more such lookups pass, are listed misses
                                         (DR-46)
Wrap of way 0                            A late PUNT_ANSWER of an earlier punt of key K, after 256
                                         allocations of way 0 have brought K's generation round again,
                                         leaves K's expired punt in place (listed miss, DR-48)
=======================================  ==============================================================

Sixteen faults were planted in copies of the RTL over two passes, and the
test caught fifteen (runs/miss_tracker_ooc.md, section 5). The one missed,
a value row never read again after a write met the read, was planted again
in the RTL of run 16 and is caught by the case of an update meeting a value
read. The other fifteen were not planted again in that RTL. A hold word offered in the first
cycle after the reset is not tested, because no descriptor can be live
then.
