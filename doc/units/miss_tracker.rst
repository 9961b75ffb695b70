=============================================
miss_tracker: outstanding misses and hold lists
=============================================

1. Design
=========

The miss_tracker is the completion point of the engine. It takes both
channels' completions, one per cycle, and decides every lookup in channel
order. A key that waits on the host has a live entry, and a live entry takes
precedence over every lookup result, so every later frame of the key is
appended to the entry's hold list behind the frames already held. The first
HOST result of a key allocates an entry and sends one MSG_REQUEST, and
repeated misses of the key are merged into it. An OVERLOAD result, or a HOST
result when the hold buffer is full, allocates an entry and punts only the
allocating frame.

A reply resolves its entry only when key and generation match. Held frames
are then released in order with the entry's newest value, or through the
prefix port when the reply was ABSENT, and the entry is freed when its list is
empty. For an outbound punt the release also waits for the returned-punt
token. Updates that complete while their key is live change the value used by
frames not yet released. The hold bound discards held frames, and an entry
with an unanswered punt sends PUNT_QUERY every bound until PUNT_ANSWER frees
it.

The unit has 256 entries (32 sets of 8 ways), a hold buffer of 2,048 words of
144 bits in blocks of 8 words, and 512 hold descriptors. It runs in clk_core.

2. Ports
========

All ports are in clk_core and every stream is valid/ready. The port list is
given below. The parameter TAG_W (default 16) is the prefix port's tag width
and EVENTS (17) the width of ``events``.

==================  ===  =====================  ====================================================
Port                Dir  Type                   Description
==================  ===  =====================  ====================================================
clk                 in   logic                  clk_core
rst                 in   logic                  Synchronized clk_core reset, active high
link_up             in   logic                  Host link up (level)
hold_bound_us       in   logic [15:0]           Hold bound in microseconds (200 after reset)
cpl_a_valid         in   logic                  Completion of channel 0 offered
cpl_a_ready         out  logic                  Completion taken (section 4.1)
cpl_a               in   chan_cpl_t             Completion in channel order
cpl_b_valid         in   logic                  Completion of channel 1 offered
cpl_b_ready         out  logic                  Completion taken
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
answer_word         in   fword_t                hdr_punt_answer_t header first
token_valid         in   logic                  Returned-punt token from egress_queues
token_ready         out  logic                  Token taken
token_entry         in   logic [7:0]            Entry of the returned punt
token_gen           in   logic [7:0]            Generation of the returned punt
mt_req_valid        out  logic                  Prefix lookup for an ABSENT release
mt_req_ready        in   logic                  Request taken
mt_req_key          out  key_t                  Key of the entry
mt_req_tag          out  logic [TAG_W-1:0]      Zero, one request is outstanding at a time
mt_rsp_valid        in   logic                  Prefix answer
mt_rsp_ready        out  logic                  Answer taken
mt_rsp_tag          in   logic [TAG_W-1:0]      Not compared
mt_rsp_action       in   action_t               ACT_FORWARD or ACT_NOROUTE
mt_rsp_value        in   value_t                Route value
mt_rsp_nexthop      in   logic [9:0]            Route next hop
events              out  logic [16:0]           One-cycle event pulses (section 7)
==================  ===  =====================  ====================================================

cpl_a_ready and cpl_b_ready depend on both valids, because the unit takes one
completion a cycle and alternates between the channels. Every input is
not-ready during reset and for 512 cycles after it (section 6). MSG_REQUEST
and MSG_PUNT_QUERY carry hdr_request_t with length 48, ingress, entry,
generation and the overload flag, then the entry block {key, 28 zero bytes}.
For ACT_PUNT the decision carries entry and generation, and value[0] holds
the overload flag.

3. Decisions
============

A completion of OP_LOOKUP gives one decision, chosen in the order below.

=============================================  ==============================  ===============
Condition at S3                                Decision                        Entry
=============================================  ==============================  ===============
Live entry of the key, expired or discarding   ACT_DROP, DROP_EXPIRED          unchanged
Live entry, no descriptor or 13 blocks free    ACT_DROP, DROP_LIST_FULL        unchanged
Live entry                                     ACT_HOLD with descriptor        appended
RES_HIT                                        ACT_FORWARD, value, next hop    none
RES_PREFIX                                     ACT_PREFIX                      none
HOST or OVERLOAD, link down                    ACT_DROP, DROP_LINK_DOWN        none
HOST or OVERLOAD, set full or signature clash  ACT_DROP, DROP_NO_ENTRY         none
RES_HOST, descriptor and 13 blocks free        ACT_HOLD, MSG_REQUEST sent      allocated
RES_OVERLOAD, or RES_HOST with hold full       ACT_PUNT, entry, generation     allocated, punt
=============================================  ==============================  ===============

Other operations change entries as follows.

==========================================  ========================================================
Operation                                   Effect
==========================================  ========================================================
OP_REFILL, key and generation match         Value (or ABSENT) stored, reply done, release if ready
OP_REFILL, no match                         Counted, nothing else (the channel has refilled)
INSERT or DELETE, RES_DONE, live key        Value replaced (DELETE marks it ABSENT)
Token, generation match, outbound punt      Token seen, release if the reply is done
PUNT_ANSWER, generation match, expired      Entry freed
Sweep, age of 5 quarters, not ready         Held frames discarded, punted entry expires and sends
                                            PUNT_QUERY, any other entry is freed
Sweep, expired punt, 4 quarters since query PUNT_QUERY repeated
==========================================  ========================================================

An entry is ready when its reply is done and, for an outbound punt, its token
has been seen. A generation advances on every allocation and survives a
clk_core reset. An entry's age is kept in quarters of the bound, so an entry
expires between 1.0 and 1.25 bounds after allocation. The sweep visits one
entry every four cycles (11.4 us for all 256), so a bound below 46 us can
expire late by up to one sweep.

4. Completion pipeline
======================

4.1 Stages
----------

The pipeline has four stages after the input choice. Every change of an
entry goes through it, so S3 is the only writer of tags and entry state.

=====  ===========================================================================
Stage  Work
=====  ===========================================================================
Q      One op chosen: release check, token, answer, sweep (every 4th cycle), then
       the channels alternately. Set (5 bits) and signature (16 bits) are taken
       from H3 of the key with its halves swapped. Ops that name an entry use its
       upper 5 bits as the set.
S1     The 8 tags of the set are read from LUT RAM. A signature hit gives the
       way, otherwise the lowest free way. The entry number is registered.
S2     Entry state (36 bits), key and ingress are addressed in block RAM.
R      The RAM outputs are held and the 160-bit key is compared. The result is
       registered, because the RAM's clock-to-output delay (4.26 ns) leaves no
       room for the compare in S3.
S3     The decision is made, and tags, state, key, value and descriptor links
       are written. Outputs are pushed.
=====  ===========================================================================

A signature hit with a different key is a clash. The key is then treated as
having no entry and cannot allocate one, so its misses are dropped as
DROP_NO_ENTRY and counted in event 16. Two live entries of one set never
share a signature.

4.2 Stalls and bypasses
-----------------------

The pipeline has exactly two stalls and no bypass. The first is the rule the
pipeline model checks (protocol_models section 4.2), and the second freezes
every stage at once, so it changes no order.

* S1 waits while S2, R or S3 holds an op of the same set, because S3 writes
  the tags that S1 reads and the state that S2 reads. A run of ops in one set
  moves at one op per four cycles, 22.5 million a second, against at most 7.5
  million frames a second at 114 bytes.
* The whole pipeline waits while S3 holds an op and any of the decision,
  request, query or release queues is full.

The entry lookup is a tag compare of 8 signatures and one 160-bit key compare
a cycle later, so no stage holds a compare against 256 entries.

4.3 Release engine
------------------

The release engine takes one resolved or expired entry at a time from a queue
of 8. It walks the list in order, waits for each descriptor's copy to have
arrived, reads the entry's value when the frame starts (an S3 write to the
same entry in that cycle makes it read again), asks the prefix port for an
ABSENT entry, and sends the words on the release stream of the frame's
ingress, one word every two cycles. After the last word it sends a release
check through the pipeline. S3 frees the entry when the released descriptor
is still the tail, otherwise the engine follows the link to the next one. The
descriptor is returned to the free list after that check, so it cannot be
appended to the same list again while its check is pending. An expired
entry's frames are walked the same way without output.

4.4 Hold buffer
---------------

A hold copy is written in blocks of 8 words taken from a free list at the
first word of each block, and blocks are linked in a block RAM of 256 links.
At a HOLD decision 13 blocks are reserved (the largest copy, 97 words), and
the unused part is returned at the copy's last word. The two hold streams are
served a whole frame at a time.

5. Resources
============

The RAMs and the figures from the out-of-context run (runs/miss_tracker_ooc.md)
are given below.

=====================  ===============  ============================
Store                  Size             Mapping
=====================  ===============  ============================
Hold buffer            2,048 x 144      16 DP16KD
Entry key and ingress  256 x 164        block RAM
Entry value            256 x 139        block RAM
Entry state            256 x 36         block RAM
Descriptor links       512 x 9          block RAM
Descriptor ingress     512 x 11         block RAM
Descriptor first block 512 x 8          block RAM
Free descriptors       512 x 9          block RAM FIFO
Free blocks            256 x 8          LUT RAM FIFO
Tags                   8 x 32 x 17      LUT RAM
Block links            256 x 8          LUT RAM
=====================  ===============  ============================

Synthesis maps the unit to 31 DP16KD, 6,095 LUT4, 300 TRELLIS_DPR16X4 and
4,013 flip-flops (run 4 of runs/miss_tracker_ooc.md). That exceeds the unit's
estimate of 24 RAMs and 5,000 LUTs, because the entry tables use 256-deep
blocks at half depth. The same run reaches 92.3 MHz out of context, above
the 90 MHz clock but short of the 120 MHz check, so the unit does not yet close with margin.

6. Reset
========

A clk_core reset empties every queue and pipeline stage, frees every entry
and clears the arrival marks. For 512 cycles after it ends the free lists are
refilled and the tags cleared, and every input port is not-ready. Held frames
and frames in the hold buffer are lost. Generations are kept in block RAM and
survive, so a reply to an allocation made before the reset does not match a
new one of the same entry. The reset takes the host link down (engine rule),
so the host has discarded every punt of the old entries before link-up.

7. Events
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
10   answer_unmatched     PUNT_ANSWER matched no expired entry
11   hold_discarded       Held frame discarded at the bound
12   punt_query           PUNT_QUERY queued
13   entry_freed          Entry freed
14   update_live          Update changed the value of a live entry
15   released             Held frame released
16   signature_clash      DROP_NO_ENTRY caused by a signature clash
===  ===================  ==================================================

8. Verification
===============

tests/unit/miss_tracker/run.sh builds a Verilator testbench of the unit and
runs a smoke sequence: a hit without entry, a miss with a merged miss and a
merged hit, a mismatched reply, release of two held frames (one of 11 words
over two blocks), an outbound punt whose release waits for the token and
takes a later update's value, a drop while the link is down, an ABSENT
release through the prefix port on the inbound stream, expiry of a held miss
and a new allocation with the next generation, and an expired punt that
sends PUNT_QUERY, drops its key and is freed by PUNT_ANSWER. It checks 51
conditions. With the token wait removed from a copy of the RTL, it fails two
of them (no release before the token, release with the update's value).
Reset in mid-traffic, both channels at once, back-pressure on the outputs, a
full hold buffer and the signature clash are not covered by it.
