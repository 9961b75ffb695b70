.. ===========================================================================
.. verification.rst : scenarios, run records and the reference model
.. ===========================================================================

############
Verification
############

1. Design
=========

The engine is verified against a bit-exact transaction model written in
Python (package ``vnet`` under ``model/``). A scenario file describes one
run: the configuration, the initial table contents, the host's behaviour and
the timed stimulus. The top-level testbench plays the scenario against the
RTL and writes a run record of everything that crossed the core's
boundaries, together with the decisions that depend on timing alone. The
checker replays the record through the model and compares every output
frame and message byte for byte.

The model is updated at the serialization point of the engine, which is the
order in which the miss_tracker takes channel completions. The record gives
that order, so every lookup, update and reply is applied in exactly the
order the RTL applied it. Results that depend on timing alone (OVERLOAD, a
full hold buffer or entry table, the hold bound, entry release and link
state) are taken from the record and checked against the conditions that
permit them. Everything else is predicted.

The checker is run as follows.

.. code-block:: sh

   PYTHONPATH=model python3 -m vnet.check tests/cases/ci_mixed.scn build/tb/ci_mixed.rec

It exits with status 0 only when every check passed, and it ends with one
line ``N passed, N failed``. A missing, truncated or unparsable record is a
failure.

2. Scenario Format
==================

2.1 General
-----------

A scenario is a text file in ``tests/cases/`` with the suffix ``.scn``. The
first line is ``vnet-scenario 1``. Every other line holds a keyword and a
fixed number of fields separated by blanks, so that the testbench can read
it with ``$fscanf``. Text after ``#`` is a comment. Configuration lines come
first. Event lines start with their time in nanoseconds, counted from the
end of configuration (the first link-up after power-on and the register
writes), and their times never decrease.

Field encodings are given in the table below.

==============  ==========================================================
Field           Encoding
==============  ==========================================================
KEY             40 hex digits, packed ``key_t`` (VNI, family, reserved,
                address with IPv4 in the low 32 bits)
VALUE           32 hex digits (IPv4 underlay as ``::ffff:a.b.c.d``)
META            8 hex digits, packed ``meta_t``
MAC             12 hex digits
IPV4, IPV6      8 or 32 hex digits
FRAME           hex string of the frame bytes without FCS, ``-`` if empty
decimal fields  port, slot, channel, bucket, index, times, counts
``-``           empty optional field
==============  ==========================================================

2.2 Configuration
-----------------

The configuration keywords are listed below. The testbench writes the
registers from ``port_mac`` to ``route`` before time 0. The SDRAM
controllers clear the whole part at initialization (specification 3.6), so
the testbench loads the SDRAM models from the ``slot`` and ``overflow``
lines once both controllers report initialization done, and then sets both
table-loaded bits.

=====================================================  =====================================================
Line                                                   Meaning
=====================================================  =====================================================
``name TEXT``                                          Scenario name
``port_mac PORT MAC``                                  MAC address of port 0 to 3
``underlay_ipv4 IPV4``                                 Engine's underlay IPv4 address
``underlay_ipv6 IPV6``                                 Engine's underlay IPv6 address
``vxlan_port N``                                       VXLAN UDP port (4789 when absent)
``hold_bound_ns N``                                    Hold bound register (200,000 when absent)
``table_loaded BITS``                                  Table-loaded bits written at the start (3 when
                                                       absent). A channel whose bit is clear stays in the
                                                       table-lost state, so its lookups end HOST
``nexthop INDEX PORT MAC``                             Next-hop entry: egress port and outer destination MAC
``route VNI FAMILY PREFIX LENGTH VALUE NEXTHOP``       Prefix of a network, FAMILY 4 or 6, PREFIX 32 hex
                                                       digits, route target VALUE and next hop
``key KEY CHANNEL BUCKET``                             Channel and bucket of every key the scenario uses
``slot CHANNEL BUCKET SLOT KEY VALUE META``            SDRAM slot contents at start (overflow bit clear)
``overflow CHANNEL BUCKET``                            Overflow bit of a bucket at start
``host KEY VALUE META SLOT``                           Entry held by the host at time 0, SLOT is the slot
                                                       named by ``write_slot`` in a HOST reply or ``-``
``host_reply_ns N``                                    Host reply delay (20,000 when absent)
``host_punt_ns N``                                     Delay before a punted frame is returned or delivered
``host_query_ns N``                                    Delay before a PUNT_ANSWER
``host_retry_ns N``                                    Resend time of unacknowledged table messages, 0 for
                                                       the 50 us of H8
``reply KEY DELAY LOSE``                               Reply delay of one key, and how many of its first
                                                       requests and punts the host leaves unanswered
=====================================================  =====================================================

A bucket word address, bank, row and column follow from ``slot`` lines as
in the shared SDRAM map (slot s of bucket b at words 40b+10s to 40b+10s+9,
key words first, word 9 the metadata). The overflow bit is bit 0 of word 9
of slot 0.

2.3 Events
----------

The event keywords are listed below. Every host message named here is built
as in section 4.4.

=====================================================  =====================================================
Line                                                   Action of the testbench
=====================================================  =====================================================
``T tenant VNI FRAME RPORT RFRAME``                    Host sends MSG_TENANT. If the frame is punted, the
                                                       host returns RFRAME to port RPORT (both ``-``: the
                                                       host discards it)
``T update OP SEQ KEY VALUE META``                     Host sends MSG_UPDATE, OP one of ``insert``,
                                                       ``delete``, ``set_ovf``, ``clear_ovf``. SEQ only
                                                       labels the line (section 2.4)
``T direct PORT FRAME``                                Host sends MSG_DIRECT with ``returned`` clear
``T reg_write ADDR DATA``                              Host sends MSG_REG_WRITE (4 and 8 hex digits)
``T port_in PORT FRAME FLAGS``                         PHY model sends a frame to the port, FLAGS ``-``,
                                                       ``bad_fcs`` (corrupted FCS) or ``rx_error`` (RX_ER
                                                       asserted in the frame)
``T link_drop DURATION``                               Host link clock and lanes stop for DURATION ns
``T crc_error DIRECTION CLASS COUNT``                  The next COUNT cells of CLASS in DIRECTION
                                                       (``to_core`` or ``to_host``) carry a bad CRC.
                                                       Counts still pending add up
``T reset DOMAIN DURATION``                            Reset of one domain for DURATION ns, DOMAIN one of
                                                       ``core``, ``sdram``, ``tx125``, ``rxc0`` to ``rxc3``,
                                                       ``link_rx``, ``link_tx``
``T end``                                              End of stimulus
=====================================================  =====================================================

Every tenant frame of a scenario is a distinct byte string, so the host
finds the event of a punted frame by comparing bytes.

2.4 Host Behaviour
------------------

The host model of the testbench acts on the messages it receives as given
below. Delays are counted from the arrival of the message at the host.

=================  =====================================================================
Message received   Action
=================  =====================================================================
REQUEST            After the reply delay, sends MSG_REPLY with the request's entry and
                   generation, built from the host table as it stands after every update
                   already sent. A key in the table gets its entry block, taken from the
                   mirror when the key is in its bucket there. A key that is not gets
                   ``absent`` and a block holding the key alone. With ``overload`` set
                   the reply also has ``fill_line`` and the mirror's image of the key's
                   bucket. Without it, a ``host`` line with a SLOT gives ``write_slot``,
                   naming the slot that holds the key in the mirror if one does and SLOT
                   otherwise.
PUNT (outbound)    After ``host_punt_ns`` sends MSG_DIRECT with ``returned``, the entry,
                   the generation, RPORT and RFRAME of the tenant event, then handles the
                   request as a REQUEST. A discarded frame is returned with an empty
                   payload, which carries only the token.
PUNT (inbound)     Delivers the frame to its own stack and then handles the request.
PUNT_QUERY         After ``host_query_ns`` sends MSG_PUNT_ANSWER with the entry, the
                   generation and an entry block holding the query's key, and
                   ``returned`` set only if the frame was sent back.
UPDATE_ACK         Marks the table message of that number acknowledged, and no other.
REG_DATA           Ends the TABLE_SEQ read-back after link-up (below).
=================  =====================================================================

The host numbers every UPDATE and REPLY when it sends it, from one counter
that starts at 0, the reset value of TABLE_SEQ. The SEQ field of an
``update`` line is therefore only a label. The host keeps every table
message from its oldest unacknowledged one on. When the oldest has waited
``host_retry_ns`` (50 us when the line gives 0) since it was last sent, the
host sends every unacknowledged message again, oldest first and with its
original number.

The host table starts with every valid ``slot`` line and every ``host``
line. The host also keeps a mirror of the SDRAM buckets, built from the
``slot`` and ``overflow`` lines. Both are changed by every update when it is
sent, and the mirror also by every ``write_slot`` reply, so a reply always
reflects the updates sent before it. INSERT sets the key's entry in the
table and, in the mirror, writes the slot holding the key, otherwise the
lowest invalid slot, and is FULL when neither exists. DELETE removes the
key's entry and clears the slot holding it. SET_OVF and CLEAR_OVF change
only the overflow bit. An entry block taken from the mirror has bits 7:0 of
its metadata cleared, because they belong to the bucket. A
``reply`` line with LOSE greater than zero makes the host ignore that many
requests or punts of the key, discarding the punted frames.

When the link goes down the host discards every punted frame that it has
not returned and every reply not yet sent, and it reports link-up only after
that. After link-up it writes TABLE_SEQ with one past its newest
acknowledged number when that is above its oldest unacknowledged one, and
otherwise with its oldest unacknowledged number (specification 3.5), reads
the register back, and only then sends again, in order, every
unacknowledged table message. Table messages wait from link-down until the
read-back, so the 50 us resend cannot overtake it. After a clk_sdram reset, once the STATUS
message reports the SDRAM initialized, it reloads the table by sending
INSERT for every valid slot of the mirror, slot 0 first, and SET_OVF for
every overflowed bucket, and it sets the table-loaded bit of each channel
when every reload update of that channel has been acknowledged. Replies
leave out of order because each key can have its own delay (``reply``
lines).

3. Record Format
================

3.1 General
-----------

A record is a text file whose first line is ``vnet-record 1`` and whose
last line is ``TIME end``, written when the run has ended normally. Every
other line is ``TIME KIND FIELDS`` with TIME in picoseconds of simulation
time. Frames and messages are hex byte strings without FCS. A message is
its header word followed by its payload, cut to the ``length`` field.
``cpl``, ``decide``, ``dec`` and ``rel`` carry the packed struct printed
with ``%h``.

3.2 Lines
---------

The line kinds, their fields and their probe points are listed below.

=================================  ================================================================
Line                               Probe point and contents
=================================  ================================================================
``T epoch``                        Scenario time 0 (written once, after configuration)
``T port_in PORT FRAME FLAGS``     PHY model transmit, at the SFD, FLAGS as in the scenario
``T port_out PORT FRAME FLAGS``    PHY model receive, at the SFD, FCS removed, FLAGS ``-`` or
                                   ``bad_fcs``
``T msg_in CLASS MESSAGE``         Receive message streams of host_link, when the core takes the
                                   header word (CLASS 0 control, 1 frame, 2 punt)
``T msg_out CLASS MESSAGE``        Transmit message streams of host_link, when host_link takes the
                                   header word
``T host_send CLASS MESSAGE``      Optional, host model sends a message
``T host_recv CLASS MESSAGE``      Optional, host model receives a message
``T cpl CHANNEL CPL``              ``chan_cpl_t`` when the miss_tracker takes it from channel 0 or 1
                                   (the hand-over)
``T decide CHANNEL CPL``           Completion in the miss_tracker's last pipeline stage (S3), where it
                                   is decided. CHANNEL is bit 0 of the key's H3 hash. CPL is
                                   ``chan_cpl_t`` as S3 holds it, with ``update_seq`` and every reply
                                   flag except ``absent`` zero
``T dec DECISION``                 ``decision_t`` at the miss_tracker's decision output
``T copy DESC``                    Last word of a held frame taken from the hold write stream of
                                   tunnel_out or tunnel_in, DESC its descriptor (``hold_desc``)
``T rel DECISION``                 ``decision_t`` on the first word of a released frame
``T expire ENTRY GEN N``           Entry passes the hold bound and discards N held frames
``T free ENTRY GEN``               Entry becomes free
``T token ENTRY GEN``              Returned-punt token taken by the miss_tracker
``T sent ENTRY GEN``               Punt-sent report taken by the miss_tracker (a PUNT header taken
                                   by host_link, or a PUNT dropped while the link is down)
``T link up|down``                 ``link_up`` at the miss_tracker changes
``T sdram CHANNEL valid|lost``     Table-lost state of a channel changes, and at the epoch a
                                   channel still lost
``T reset DOMAIN assert|release``  Reset of one domain asserted or released
``T end``                          Run ended with every queue empty
=================================  ================================================================

Every completion has one ``cpl`` line and, unless a clk_core reset cuts
it, one ``decide`` line later. A ``dec`` line of a HOLD or PUNT that
allocates an entry carries the entry
index and generation. The checker binds the entry from the REQUEST or PUNT
message when it is seen, and from the decision otherwise. A ``dec`` line of
a HOLD carries the descriptor of the frame in ``desc``, and its ``copy``
line follows when the tunnel has written the frame into the hold buffer.
A record without ``copy`` lines therefore fails at the first release. A
punted entry ages from its ``sent`` line, so a record without them fails
at the first expiry of a punted entry.

3.3 Order Within a Cycle
------------------------

Lines of one clk_core cycle are written in this order: ``reset``, ``link``,
``sdram``, ``msg_in``, ``port_in``, ``sent``, ``decide``, ``expire``,
``free``, ``token``, ``cpl``, ``dec``, ``copy``, ``rel``, ``msg_out``,
``port_out``. Lines of different times are in time order.

The order follows the completion point (interface section 5.1), so a
``decide`` line is judged against every line above it. S3 reads the link
level in the cycle of its decision, so a ``link`` line of that cycle comes
first. S3 holds one operation a cycle, so an ``expire`` or ``free`` line
in the cycle of a ``decide`` line can only be caused by that completion (a
reply that frees its entry), and it follows. A ``cpl`` line carries only
the channel's effects, which no other line of its cycle depends on. A copy
that ends in the cycle of a decision may or may not be seen by it, and the
checker accepts either.

4. Model
========

4.1 Tables and Lookups
----------------------

The model holds the SDRAM image of every bucket of both channels, loaded
from the scenario, and a direct-mapped cache of 256 lines per channel
(line b[7:0]). A line holds either a copy of the SDRAM bucket or the image
of a fill_line reply. Channel and bucket come from the committed H3 matrix
and the multiply-high reduction, as ``vnet_pkg::h3`` and ``bucket_of``.
Lookup results, slot writes, the overflow byte and reply forms follow
the specification (sections 3.1 to 3.3) exactly. A fill_line reply writes
its image into the line whether or not ``absent`` is set, and a write_slot
reply writes its slot only when neither flag is set. A fill_line image is
not counted as cached for the OVERLOAD check when a lookup of another
bucket of the same line filled the line after the reply was received,
because that fill may have landed after the image (interface O27).

Each ``cpl`` line is applied in record order. A lookup completion is
compared with the result that the model's bucket gives, including value
and next hop for HIT. A bucket whose last updates may have been lost in a
clk_core reset (completed but not acknowledged) holds several candidate
images until a result picks one. After ``sdram CHANNEL lost`` the channel's
images and cache lines are empty, and its lookups may complete as HOST until
``valid``, when every line is cleared again (CLEAR_LOST). From a clk_sdram
reset to ``valid`` an update or a write_slot reply may complete as HOST and
is then not applied, a fill_line image is not kept, and an acknowledgement
predicted as DONE may arrive as HOST.

4.2 Miss Tracking
-----------------

The model keeps the live entries by key, each with its index, generation,
hold list, punt state and the value that its frames will use. A lookup
completion is decided by the rows of the specification's decision table
(section 4.3) at its ``decide`` line, where replies and updates of a live
key also take effect. The decision is read from the matching ``dec`` line
and must be one that the rows permit. The set of each key comes
from the tracker hash of the specification (section 4.2), and an
allocating decision must name an entry index in its key's set that is not
live. The reference run allocates the lowest free way of the set, as the
miss_tracker does. Replies resolve an entry when key, index and
generation match, INSERT and DELETE of a live key change its value
whatever their result (DR-33), and releases, expiries and frees are taken
from ``rel``, ``expire`` and ``free`` lines and checked against the
entry's state. An entry with a punt
ages from its ``sent`` line and any other from its allocation. A
PUNT_ANSWER counts only when its entry block holds the entry's key. The
last generation of each entry index is kept across a clk_core reset, as
the engine keeps its generations. The model also keeps every reserved hold
descriptor with its frame, its ``frame_words`` from the completion, and
whether its ``copy`` line has been seen, which gives the hold space in use
(the specification, section 4.2). A lookup completion must carry
frame_words of ceil(L/16) plus 1 for an outbound frame of L bytes (the
inner frame) and plus 2 for an inbound one (the received frame).

4.3 Table Messages
------------------

The model keeps TABLE_SEQ as reg_block does (specification 3.5). It starts
at 0, is set by a REG_WRITE to its address and returns to 0 at a clk_core
reset. Each UPDATE or REPLY in a ``msg_in`` line is sorted by its number
into next, gap or earlier. A next message joins the queue of its channel,
and every update or refill completion must belong to the oldest message of
that queue, with the same number, op and key. A gap is expected neither to
complete nor to be acknowledged. A message below TABLE_SEQ is late when its
number has no applied mark, and then completes like a next message, or a
repeat when it has one. A next or late message still in its queue at the
end of the record has never completed, so it cannot be acknowledged, and it
fails unless the link went down within 20 us after its ``msg_in`` line. A
repeat must not complete, and its acknowledgement is predicted once every
table message taken before it has been acknowledged, with the result
recorded for its number. Marks and results survive a clk_core reset. A
message that completed before such a reset without its acknowledgement
being seen may or may not have its mark, so the model holds it as uncertain
until a second completion or a bare acknowledgement decides it, and fails
the run if neither comes while the link is up. A REG_DATA answer to a read
of TABLE_SEQ must carry the model's value.

4.4 Frames and Messages
-----------------------

Each input frame is parsed as the tunnel parses it. Output frames are
built byte for byte with the encapsulation of the specification (section
7), with IPv4 header checksum, IPv6 UDP checksum, flow hash, UDP source
port and flow label, and padded to 60 bytes at the ports. Host-link
messages are built from the ``hdr_*_t`` structs (first field at the top
bits, header word first), entry blocks of 48 bytes and bucket images of
160 bytes. ``vnet.pkg.check_against_sv()`` compares every struct layout
with ``rtl/common/vnet_pkg.sv``, and the checker stops when they differ.

5. Checking
===========

5.1 Matching
------------

Every prediction belongs to a flow and a destination (a port, or a class
of the host link). A flow is a key with its ingress. DIRECT frames that are
not returned punts, exceptions without a lookup, REQUEST messages of one
key, the UPDATE_ACK messages of one channel and the acknowledgement of each
repeat form flows of their own. An inbound PUNT is predicted in the frame
class as part of its flow, so it must keep its place among the INBOUND and
EXCEPTION messages of that flow. An output must equal the oldest
outstanding prediction of some flow at its destination, so flows keep
their order and different flows may leave in any order. A prediction becomes optional, so it may be missing, when the
output can be lost for reasons of timing alone. The cases are given below.

===============================================  ==========================================
Case                                             Predictions made optional
===============================================  ==========================================
Link down at prediction, or goes down later      Messages to the host
clk_core reset                                   Every outstanding prediction
clk_tx125 reset                                  Frames to the ports
rgmii_rxc reset of port n                        Exceptions of port n without a lookup
===============================================  ==========================================

An output that matches no prediction is reported as out of order when it
equals a later prediction of its flow, as differing at a byte offset when
a prediction of the same length differs in a tenth of its bytes or fewer,
and as unexpected otherwise. A required prediction left at the end of the
record is reported as missing, as is an input frame whose lookup never
completed unless a reset of clk_core or of its port's receive clock came
within 20 us of it.

5.2 Timing-Only Decisions
-------------------------

Decisions that depend on timing alone are taken from the record and
checked against the conditions that permit them, given below.

=====================================  ============================================================
Decision                               Permitted when
=====================================  ============================================================
OVERLOAD                               The frame arrived before the model cached its bucket, and at
                                       least 16 ``cpl`` lines of the channel fall between the frame's
                                       arrival and its own ``cpl`` line
DROP_LIST_FULL, or PUNT for HOST       Reserved descriptors plus frames released in the last 20 us
                                       reach 512, or fewer words are free than the frame's
                                       frame_words, with every reserved frame and every frame
                                       released in the last 20 us counted at its own frame_words
HOLD                                   Not all 512 descriptors reserved and at least the frame's
                                       frame_words free, counting the frames still held and the
                                       discarded frames whose copy has not ended, and a discarded
                                       frame whose copy ends in this cycle as freed. The descriptor
                                       is not reserved for another frame
DROP_NO_ENTRY                          The key's set holds 32 live entries (specification 4.2)
Allocation (HOLD or PUNT with no live  The key's set holds fewer than 32 live entries. The entry
entry for the key)                     index lies in the key's set (index bits 7:5) and is not live
DROP_LINK_DOWN                         The last ``link`` line before the ``decide`` line says down
``decide``                             The oldest completion of its channel with a ``cpl`` line and
                                       no ``decide`` line yet, equal to it in every field that S3
                                       holds. A completion without a ``decide`` line at the end of
                                       the record fails unless a clk_core reset came after its
                                       ``cpl`` line
HOST while table lost                  Between a clk_sdram reset and ``sdram valid``
``sent``                               Entry live with a punt that has not been reported yet
``expire``                             Entry live, not releasing, aged from one bound to 1.25 bounds
                                       plus 12 us, N equal to its held frames (specification 4.7).
                                       A punted entry must have its ``sent`` line. An entry older
                                       than 1.25 bounds plus 12 us without ``expire`` fails
``free``                               Hold list empty and released, or expired without a punt, or
                                       expired with PUNT_ANSWER or with reply and token, or expired
                                       outbound with its punt reported sent before the last link-up
                                       while the link is up. Such an outbound entry still live
                                       100 us after link-up fails
UPDATE_ACK with result HOST            A STATUS message has left since the last clk_sdram reset
``copy``                               Descriptor reserved by a HOLD and not yet copied
``rel``                                Entry resolved (and token arrived for an outbound punt),
                                       frame at the head of its list and copied, value as the
                                       model gives
``port_out`` with ``bad_fcs``          A clk_core or clk_tx125 reset asserted from 160 ns before
                                       the SFD to the end of the byte after those received, and
                                       the bytes begin a frame predicted for the port
                                       (specification 9.2). The frame is not delivered, so it
                                       neither matches nor removes a prediction
``link down``                          A link drop, CRC errors or a reset of clk_core or a link
                                       domain in the scenario within the preceding 1 ms, and link-up
                                       within 1 ms after the cause ends
=====================================  ============================================================

Every condition on entries, hold space and link state is taken at the
``decide`` line. A ``free`` or ``expire`` line after it has not been seen
by the decision, even when it comes before the ``dec`` line, because a
decision can wait in the decision queue after S3 has made it. The
condition on the table (the lookup result and OVERLOAD) is taken at the
``cpl`` line, because the channel has finished with the completion when it
hands it over.

5.3 Result
----------

The checker prints one line per failure and ends with ``N passed, N
failed``. Passed counts the frames and messages that matched. Failed counts
every output that did not match, every missing prediction and every
broken rule of section 5.2 or of the result comparison. The exit status is
0 only with no failure and at least one match. STATUS messages are parsed
and counted but not compared, and REG_DATA is compared without its data
field except for a read of TABLE_SEQ.

6. Reference Run
================

``python3 -m vnet.play SCENARIO RECORD`` plays a scenario through the same
rules with a simple timing model (an SDRAM read of 460 ns, a host link
latency of 1 us, ports at 1 Gb/s, and a hold copy of one word per clk_core
cycle that starts at the decision) and the host behaviour of section 2.4,
and writes a record that a correct engine could produce. It gives the
testbench an example of every line kind and checks the checker. Its
reg_block applies the TABLE_SEQ rule, and its host numbers table messages,
sends them again after 50 us and writes TABLE_SEQ after link-up, so a CRC
error on a table message or its acknowledgement is followed through the
gap, the resend and the repeat. Its reg_block also holds the port MAC,
underlay, VXLAN port and hold-bound registers, which a clk_core reset
returns to their reset values. After the link-up that follows such a reset
its host holds the ports and the scenario as the testbench does (section
9), waits until every port has been idle for 20 us, writes these registers
and the table-loaded bits, and then writes TABLE_SEQ. Frames received
before the writes are therefore classified as not VXLAN. The next-hop and
prefix tables keep their contents over the reset and are not written
again, although the testbench writes them. A punt is reported sent when
its header leaves, so the reference run never shows a punt held back in
the engine.
It does not play CRC errors on cells (the next messages of the class are
lost whole instead), clk_sdram or clk_tx125 resets (only their ``reset``
lines are written), MAC overflow or stalls. Host messages are not queued
on the link, so frames that a scenario sends at one time reach the core
together, though each class keeps its order. A reference run that is still
busy 10 ms after its last event stops with an error, so a lock-up of the
table-message protocol fails instead of running on.

Every committed scenario was played and checked with the commands below
(``bash tests/model/reference.sh`` runs them all), and all 32 ended with 0
failed. The checker was also run on records changed by hand: a missing
record, a record cut short, an unparsable line, one flipped byte of a port
frame, two frames of one flow swapped, and a HIT turned into an OVERLOAD on
a cached bucket. Each one ended with exit status 1 and named the fault.
The model tests (``bash tests/model/run.sh``) change reference records of
small cases in the same way for the table-message and punt rules: a
completion of a gap, two completions swapped, an acknowledgement repeated,
an acknowledgement of a gap, a repeat acknowledged with a new result or
applied again, a wrong TABLE_SEQ read-back, a HOST acknowledgement before
the STATUS of the loss, a fill_line reply completing as HOST, a removed or
late ``sent`` line, a refill completion removed with its acknowledgement, a PUNT_ANSWER with another key, a generation reused
after a clk_core reset, a free moved before link-up, an OVERLOAD after an
absent fill_line reply, an absent write_slot reply whose slot the checker
would have written, a changed frame_words, a DROP_LIST_FULL for a frame
that fitted the last 63 words, an expiry 1 ns before one bound or 1 ns
after 1.25 bounds plus 12 us (from the completion, or from the ``sent``
line of a punt), a punted entry expiring one bound after its allocation,
a held entry that never expires, and port frames with a bad FCS that no
reset cut, that ended before their reset, that began more than 160 ns
after it, or whose bytes begin no predicted frame, as well as a cut frame
with a good FCS. Each one was reported as a failure. Scenarios with three
UPDATE events within 4.5 us were refused by the generator. The
hand-changed hold records listed in earlier versions of this section
(DROP_LIST_FULL with 179 words free, HOLD after the space had filled, a
second HOLD at a descriptor in use, a ``copy`` behind its release and a
``copy`` into a free descriptor) were run under the earlier reservation of
a maximum frame and have not been repeated since.

.. code-block:: sh

   export PYTHONPATH=model
   python3 -m vnet.play tests/cases/ci_mixed.scn build/model/ci_mixed.rec
   python3 -m vnet.check tests/cases/ci_mixed.scn build/model/ci_mixed.rec

7. Service-Rate Mode
====================

``python3 -m vnet.rates`` runs the lookup path alone for a traffic mix and
reports hit, punt and drop rates. Each of the eight port directions
carries frames of one size at a fraction of line rate (20 bytes of
preamble and gap per frame). Keys are drawn with Zipf popularity and are
in SDRAM, at the host only (overflowed bucket) or in neither. Each channel
has a 256-line direct-mapped cache filled at read issue, a 16-deep read
queue (a lookup that finds 16 reads outstanding is OVERLOAD) and an SDRAM
that holds the bus for 40 words at 70% efficiency (57.1 cycles at
125 MHz), plus 9 cycles for a bucket that crosses a 2 KB row. Misses live
one host round trip (20 us), held frames take their words of the 2,048
and entries are placed in the 8 sets of 32 ways of the specification
(section 4.2). The options are the fields of
``vnet.rates.Mix``.

The rates below were produced by ``python3 -m vnet.rates --size S
--duration-ms 10 --seed 1`` with the default mix (100,000 keys, Zipf 0.9,
80% in SDRAM, 5% at the host only), and the last row by adding
``--keys 3000000 --zipf 0 --sdram-fraction 1 --host-fraction 0``.

======================  =========  =========  =========  =========  ========  ============
Run                     Cache hit  SDRAM hit  Prefix     Host miss  Punt      p99.9 read
======================  =========  =========  =========  =========  ========  ============
256 B, default mix      21.1 %     60.7 %     13.4 %     4.8 %      0.0 %     2.90 us
114 B, default mix      21.5 %     46.3 %     10.8 %     3.9 %      17.4 %    7.57 us
256 B, every lookup     0.1 %      99.9 %     0          0          0.0 %     4.37 us
misses
======================  =========  =========  =========  =========  ========  ============

At 114 bytes the two channels read 4.33 million buckets a second and the
excess is punted, as the budget expects. No run dropped a frame. With the
earlier 32 sets of 8 ways, one lookup of 74,624 in the 114-byte run was
dropped as DROP_NO_ENTRY on a signature clash.

8. Scenarios
============

``scripts/gen_cases.py`` writes the scenarios below into ``tests/cases/``
(``--check`` fails when a committed file differs from its output). Long
runs are generated on demand with ``--long NAME --frames N --seed S``
into ``build/cases/``. The generator keeps the host's view of the table, so
each tenant event carries the frame that the host would return if it were
punted, and it builds overflowed buckets from keys that share one H3 hash
(H3 is linear, so keys that differ by a kernel vector of the matrix
collide).

==========================  ===========================================================
Scenario                    Contents
==========================  ===========================================================
ci_mixed                    210 tenants, IPv4 and IPv6 inner and outer, cache and SDRAM
                            hits, routes, host misses, unknown keys, source-check
                            failures, per-key reply delays, updates, one link drop
dr01_update_lookup          Update and lookup of one bucket, uncached and cached
dr02_hold_full              Hold space full while keys are held, then new misses punted
dr03_punt_port_full         Outbound punt returned while its port queue is full
dr04_entries_full           Misses of 276 keys while the hold space is full, so that sets
                            of the entry table fill
dr05_overload_flow          Burst of uncached lookups, then one flow continues
dr06_crc_errors             More bad cells than the class has credits in five class and
                            direction pairs, in bursts of 8 among good cells, then
                            traffic in every class
dr07_late_reply             Reply after a 50 us bound, with entries reused meanwhile
dr08_reset_DOMAIN           One scenario per domain (core, sdram, tx125, rxc0, rxc2,
                            link_rx, link_tx), traffic before, during and right after
a1_overload_refill          OVERLOAD punts answered with fill_line images
a2_reply_order              Out-of-order replies, updates of live keys, an outbound
                            punt with the hold space full and frames of its key held
                            behind it
a3_lost_punt                A punt the host loses, PUNT_QUERY and PUNT_ANSWER
a4_overflow_bit             Slot writes in an overflowed bucket, SET_OVF, CLEAR_OVF
a5_ack_after_write          FULL and NOT_FOUND among writes, link drop, resent updates
a6_core_reset_punt          clk_core reset with punts outstanding
dr21_lost_table_message     An UPDATE, a write_slot REPLY and an UPDATE_ACK lost to CRC
                            errors, a later UPDATE of the same channel discarded as a
                            gap, the resend from the lost one and a repeat
dr22_inbound_punt_order     Inbound flows through a burst of uncached lookups, so some
                            of their frames are punted in the frame class
dr24_reset_stale_reply      Replies in flight and unacknowledged at a clk_core reset,
                            sent again after link-up, then new misses of the same keys
dr26_sdram_reset_update     Two updates outstanding at a clk_sdram reset, an UPDATE 4.9
                            us after it, lookups of both channels meanwhile
dr27_link_loss_punt         Outbound punt outstanding during a link loss longer than
                            the 50 us bound, then frames of its key after link-up
dr28_absent_fill_line       Keys routed by prefix that get OVERLOAD, absent fill_line
                            replies, then the same keys again
dr29_hold_exact             A burst of 240 small held frames, then inbound held frames
                            of 1,522 inner bytes (101 words each) and one of 366 that
                            take the last 28 words, and one frame that finds no room
dr36_clash_pair             Two host-only IPv4 keys of one tenant, K and K XOR 0x68CB1,
                            that share the miss_tracker's set and signature, 40 frames
                            each, one every 2 us in turn. Each key takes its own entry
                            and every frame is held
miss_backlog_inbound        Table lost, 50 VXLAN frames of 256 bytes a port back to
                            back on all four ports over 24 host-only IPv4 keys,
                            replies after 2 us, then a frame of a new key on each port
miss_backlog_outbound       Table lost, 300 tenant frames of 200 bytes over 32
                            host-only keys as fast as the frame class takes them,
                            replies after 20 us, then a frame of a new key
miss_backlog_cached         32 host-only keys, each in an overflowed bucket of its own
                            cache line that a hit has cached, 300 tenant frames of 60
                            to 160 bytes, replies after 2 us, then a frame of a new key
==========================  ===========================================================

The miss_backlog scenarios keep the release engine busy while the
lookups behind it wait for their decisions, because every lookup ends HOST
and each reply releases a list while frames of other keys keep arriving.
Every frame must leave in its flow's order or be dropped as the decision
table permits, every REPLY must complete and be acknowledged, and the
frames of the last key, which the engine has not seen before, must draw a
request and leave. The reference run, which queues no host message on the
link, drops 154 frames of miss_backlog_outbound and 55 of
miss_backlog_cached as DROP_LIST_FULL, because their frames arrive faster
than the replies free the hold space.

Every scenario keeps H9 for its own UPDATE events. The generator places
an UPDATE no earlier than 5 us after the one two before it, which leaves
0.5 us for queueing on the link, and it stops with an error, with or
without ``--check``, when three UPDATE events of a scenario start within
4.5 us. Replies and resends are timed by the host model, which keeps H9
for them. This spacing moved the third update of dr01's cached case, the
updates of a5, the update after the reset of dr26 and one update of
ci_mixed (by 102 ns) to later times.

dr06 corrupts cells in five pairs of direction and class (frame and
control both ways, punt toward the engine), 72 of the frame class with its
64 credits and 40 of the control and punt classes with their 32. The cells
go in bursts of 8, and every burst is followed by at least four good
cells of its class before the next one, so each class gets its credits
back and keeps flowing. The control bursts are 200 us apart, which leaves
time for two resends of 50 us (a lost UPDATE, then a lost UPDATE_ACK).
The punt class toward the host is not covered, because the engine sends
punts only for OVERLOAD or a full hold space, which a scenario cannot
force.

OVERLOAD, a full hold space and entry reuse depend on the RTL's timing, so
the scenarios that aim at them (dr02 to dr05, dr07, dr22, dr28, dr29, a1 to
a3) create the load that causes them but cannot force them. The hold space
is filled with 24 frames of 1,400 bytes sent at the link rate. Each
reserves 89 words (88 of frame and the descriptor word), 23 of them leave 1
word free, and the copy of each has ended before the next frame is
decided, because the hold copy runs at 11.5 Gb/s against the link's 9.6
Gb/s. dr03 fills it with 22 such frames and one of 600 bytes, which leaves
51 words. Its punted frame of 1,400 bytes then finds no room, and the three
frames of 200 bytes (14 words each) behind it are held. Its reply returns
after 5 us and the returned frame after 10 us, when 12 hits of 1,400 bytes
behind the held frames have filled the port queue, so only the token keeps
the held frames back. The reference run reached OVERLOAD, DROP_LIST_FULL, DROP_NO_ENTRY,
punts of HOST results with the hold space full (dr02, dr03, a2, a3, dr27),
expiries and PUNT_QUERY in them. In dr21 it discarded one gap, sent one
repeat and applied the lost messages after the resend, in dr22 it punted 4
inbound frames in the frame class, in dr24 two replies from before the
reset completed unmatched, in dr27 the expired punted entries were freed
at link-up, in dr28 16 absent replies carried fill_line images, and in
dr29 the frame of 366 bytes was held and the last one dropped as
DROP_LIST_FULL. Whether the RTL does the same is seen in the checker's
counters (``--counters``). The reference run cannot starve the punt class,
so nothing here holds a PUNT in the engine past the bound (DR-23), and it
does not play the clk_sdram reset of dr26 (DR-26, DR-30 and DR-31 are seen
only in the RTL run).

9. Decisions Taken Here
=======================

The rules below were fixed for verification where the other documents
were silent at the time of writing.

* Scenario times are counted from the end of configuration, marked by the
  ``epoch`` line of the record.
* The host matches a punted tenant frame by its bytes, and returns a
  discarded outbound punt as a returned DIRECT with an empty payload.
* An inner frame whose TCP or UDP ports are cut off after its fixed IP
  header, or whose IPv4 options run past its end, is looked up with zero
  ports. Only a frame shorter than the 20 or 40 bytes of the fixed header
  is EXC_MALFORMED.
* An inbound EXC_MALFORMED carries the VNI of the VXLAN header.
* A receive frame whose SFD falls in a reset of clk_core or of its port's
  receive clock is dropped at the MAC.
* PUNT_QUERY is predicted with the ingress of the allocating frame and
  ``overload`` clear, once at the expiry and then any number of times until
  the entry is freed.
* The host's INSERT mirror takes the slot holding the key, else the lowest
  invalid slot, the same rule as the channel.
* The host table holds every valid ``slot`` line as well as the ``host``
  lines, since SDRAM mirrors the host's table (H1). A ``write_slot`` reply
  names the slot that already holds the key when an update has placed it
  there, to keep one slot per key (H2).
* The model's host writes TABLE_SEQ at register address 0x000A, because
  the register map does not list the register yet. The testbench takes the
  address from ``+table_seq``.
* The host numbers its first table message 0 and ignores the SEQ field of
  ``update`` lines.
* After link-up the host sets TABLE_SEQ by the applied-mark rule of the
  specification (section 3.5) and resends only its unacknowledged
  messages. A message below the new TABLE_SEQ is then either a repeat,
  acknowledged again with its first result, or a late message that is
  applied. The earlier rule, which rewound TABLE_SEQ to the oldest
  unacknowledged number and resent everything after it, is kept in the
  model tests as strict expected failures.
* An expired outbound entry whose punt was sent before link-up must be
  freed within 100 us of link-up. The specification gives no time, and
  100 us covers the 75 us that a DIRECT can wait for room in its port
  queue (units/egress_queues.rst, section 7).
* A HOST acknowledgement is accepted once any STATUS message has left
  after the clk_sdram reset. The checker does not read the STATUS word.
* The age of an entry without a punt counts from the ``decide`` line that
  allocated it, which is the completion point of the specification.
* A port frame counts as cut by a reset when the reset of clk_core or
  clk_tx125 is asserted no earlier than 160 ns before its SFD (the
  inter-frame gap, preamble and SFD) and no later than the end of the
  byte after those received, and its bytes must begin a frame predicted
  for the port. The specification fixes neither time. A clk_tx125 reset
  stops the MAC without an FCS, so the PHY model's frame then loses its
  last four real bytes, which keeps it the start of the predicted frame,
  and the reset falls in the byte after them.
* An rgmii_rxc reset of port n loses every waiting frame of the port that
  clk_core had not read whole, so the frames that survive are the oldest
  waiting frames of the port. The checker takes the number that survive
  in each flow from the record, as the flow's lookup completions up to the
  next reset of the port or of clk_core less the frames of the flow that
  arrive after the reset. A surviving frame that was still on the line at
  the reset, or that is younger than a lost frame of the port, fails.
* After a clk_core reset the port MAC, underlay and VXLAN port registers
  hold their reset values until the host's first write to one of them, so
  a frame received in that time is predicted as an exception to the host
  (optional while the link is down). The PHY models start no new frame
  from link-up until the configuration has been written, and the host
  writes it only after 20 us without a frame on any port, so no frame is
  classified with only some of the registers written.
* An rgmii_rxc reset event makes the port's PHY model end the frame it is
  sending when the MAC's receive reset is released and start a frame in
  the first cycle after it, the cut frame again or else the next queued
  one. The run fails when there is no frame to start, when a MAC takes a
  frame word while its clk_tx125 side is in reset, or when no MAC takes
  one in the first clk_core cycle after that reset ends.

10. Limitations
===============

The points below are not checked, or are checked more loosely than the
specification states.

* Order within a flow is checked per destination. Frames of one flow that
  change port after an update are not compared in time across ports.
* The OVERLOAD check is a necessary condition, not an exact one, because
  the model does not know when a frame entered its channel.
* The hold-space checks are exact for the frames still held and the
  discarded frames, given the ``copy`` lines. A released frame may keep its
  space for up to 20 us in the DROP_LIST_FULL check and none in the HOLD
  check, because the record does not show when its release has read its
  last word.
* An entry that should have expired is found late only at the next
  ``cpl`` or ``token`` line, at its own ``expire`` line or at the end of
  the record.
* A frame cut by a reset must begin some frame predicted for its port, not
  necessarily the oldest one of its flow, and a reset may cut a frame on
  every port.
* The generator checks H9 for the UPDATE events of a scenario only.
  Replies and resends depend on the run and are timed by the host model.
* A table message whose header was taken (``msg_in``) and which was then
  cut by the link going down is still counted as taken. The record does
  not show the cut, so a message taken less than 20 us before a link-down
  need not complete.
* The reference run reports each punt sent as its header leaves, so its
  records never exercise the age of a punt held back in the engine.
* The reference run decides every completion in the cycle of its
  hand-over, so its records never put a line between a ``cpl`` line and
  its ``decide`` line. The model tests move lines to make such records.
* After a clk_tx125 reset every outstanding port prediction becomes
  optional, not only the frame that was cut.
* STATUS contents, register reads, counters, prefix root switches and
  next-hop writes during a run are not modelled. Routes and next hops are
  the scenario's for the whole run.
* The service-rate mode has no update engine beyond a read and a slot
  write per update, no hazard stalls, and no host link limit. Its held
  frames take ceil(L/16) words without the descriptor words, and entries
  live one round trip whatever the reply acceptance (DR-25), so its punt and
  drop counts at 114 bytes are not a cover of DR-25.
