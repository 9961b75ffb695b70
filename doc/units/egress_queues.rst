=============
egress_queues
=============

1. Design
=========

egress_queues holds the four port queues and joins the engine's host-bound
messages into the three transmit classes of the host link. It runs entirely
in clk_core.

Each port queue is fed by two writers: the encapsulated frames of tunnel_out,
with their port alongside, and the DIRECT frames of the punt class that the
host link receives. A frame owns its queue from its first word to its last,
so frames from the two writers interleave only at frame boundaries. The
queues share one RAM with one write port, which the two writers use in turn
when both have a word. A full queue holds its writer back and nothing is
dropped, so tunnel_out's stream stops behind a frame for a full port. The
MAC of each port reads its queue through a two-word output buffer.

The punt class is handled one message at a time, in arrival order. A DIRECT
frame is written to the queue of its port. When a DIRECT with ``returned``
has been written whole, its (entry, gen) token is passed to the
miss_tracker, and the punt class waits until the miss_tracker takes it. A
PUNT_ANSWER is passed whole to the miss_tracker. A PUNT_ANSWER therefore
reaches the miss_tracker only after every DIRECT frame received before it
has been written and its token taken. After each link-up the unit tells the
miss_tracker, with a level, when the punt-class messages received before
the link-up have all been handled.

On the host side each class has a merge that passes whole messages from its
sources in turn. While the link is down a merge takes each new message
from its source and drops it, and counts it. Each PUNT header that leaves
a merge, to the link or dropped, is reported to the miss_tracker with its
entry and generation.

Miss replies do not pass through this unit. They travel in the control
class with the updates and enter the lookup channels through reg_block
(specification 3.3), so the unit holds no refill queue, and punted frames
go to the host through the punt merge without a queue of their own. All 12
blocks of the unit's RAM budget serve the port queues.

2. Ports
========

All ports are in clk_core. Streams use vnet_pkg::fword_t with valid and
ready, and a transfer takes place in a cycle where both are high.

=======================  ====  ===========  ===================================================
Port                     Dir   Width        Description
=======================  ====  ===========  ===================================================
clk                      in    1            clk_core
rst                      in    1            Synchronized reset of clk_core
link_up                  in    1            Host link up (level from host_link)
tunnel_valid             in    1            Encapsulated frame word from tunnel_out
tunnel_ready             out   1
tunnel_word              in    fword_t
tunnel_port              in    2            Egress port, read with the first word of a frame
punt_rx_valid            in    1            Punt-class message word from host_link
punt_rx_ready            out   1
punt_rx_word             in    fword_t
token_valid              out   1            Returned-punt token to the miss_tracker
token_ready              in    1
token_entry              out   8            Miss entry of the returned punt
token_gen                out   8            Generation of the entry
answer_valid             out   1            PUNT_ANSWER message word to the miss_tracker
answer_ready             in    1
answer_word              out   fword_t      Header (length 48), then the 48-byte entry block
punt_sent_valid          out   1            PUNT header taken by the link or dropped (one-cycle
                                            pulse, no ready, section 5.2)
punt_sent_entry          out   8            Entry of the punt, with punt_sent_valid
punt_sent_gen            out   8            Generation of the punt, with punt_sent_valid
punt_idle                out   1            No punt-class message from before the last link-up
                                            is held (level, section 4.2)
port_valid               out   4            Frame word for the MAC of port p (bit p)
port_ready               in    4
port_word                out   4 fword_t    Packed array, element p for port p
request_valid            in    1            REQUEST messages from the miss_tracker
request_ready            out   1
request_word             in    fword_t
reg_valid                in    1            UPDATE_ACK, REG_DATA and STATUS from reg_block
reg_ready                out   1
reg_word                 in    fword_t
inbound_valid            in    1            INBOUND, EXCEPTION and PUNT messages from
                                            tunnel_in, joined by the core
inbound_ready            out   1
inbound_word             in    fword_t
out_exception_valid      in    1            EXCEPTION messages from tunnel_out
out_exception_ready      out   1
out_exception_word       in    fword_t
out_punt_valid           in    1            PUNT messages from tunnel_out
out_punt_ready           out   1
out_punt_word            in    fword_t
query_valid              in    1            PUNT_QUERY messages from the miss_tracker
query_ready              out   1
query_word               in    fword_t
host_control_valid       out   1            Control class to host_link
host_control_ready       in    1
host_control_word        out   fword_t
host_frame_valid         out   1            Frame class to host_link
host_frame_ready         in    1
host_frame_word          out   fword_t
host_punt_valid          out   1            Punt class to host_link
host_punt_ready          in    1
host_punt_word           out   fword_t
events                   out   7            One-cycle event pulses (section 6)
=======================  ====  ===========  ===================================================

tunnel_ready and punt_rx_ready come from registers, because both inputs pass
a two-entry register slice. The ready of a host-bound source follows the
host link's ready within a message. A source may pause inside a message and
the merge of its class then waits for it, so no source may make the end of
a message wait on another message of the same class. punt_sent_valid,
punt_sent_entry, punt_sent_gen and punt_idle are registers.

Inbound punts travel in the frame class (DR-22). The core joins tunnel_in's
PUNT stream to its host stream in front of inbound_word, which keeps
tunnel_in's own order, so the unit has no separate input for them.

3. Port queues
==============

3.1 Writing
-----------

Each port queue is a ring of 384 words in one RAM of 1,536 words of 134
bits ({data, last, empty, error}), built as three banks of 512 words (four
DP16KD each). Port p uses words 384p to 384p+383. A word is written exactly
as it arrives, so a DIRECT frame keeps the ``error`` mark that the host link
gives it and the MAC sends such a frame with an inverted FCS.

The writers are arbitrated every cycle as follows.

* A writer may write when its word's queue had two free words in the
  previous cycle and the other writer is not part way through a frame for
  the same port. The free words are judged from the previous cycle's count
  less a word granted in the cycle before, which is not yet counted, and
  this keeps the count off the arbitration path. A queue grows by one word
  a cycle at most, so the word always finds room, and a queue fills to 383
  or 384 words.
* When both may write, the one that lost the last such conflict writes.
* A writer that starts a frame owns its port until the frame's last word is
  written. A one-word frame never owns a port.

The write and the read addresses are registered in front of the RAM, so a
word is written one cycle after it wins the arbitration. It is added to its
queue's count in the cycle of that write, which keeps the count adders off
the arbitration path, and the earliest read of it reaches the RAM one
cycle after the write.

3.2 Reading
-----------

Each port owns every fourth cycle as its read slot, and is read in its slot
when its queue holds a word and its output buffer holds at most one. A read
takes two cycles from the slot to the output buffer, so it has arrived
before the port's next slot, and no read in flight needs to be counted. The
output buffer of each port holds two words, and port_word is a register.
Each port can be read at one word every four cycles, 2.88 Gb/s, against the
1 Gb/s of its MAC.

4. Punt class
=============

4.1 Messages
------------

The punt-class messages are handled as below, one at a time and in
arrival order. A message that is discarded is taken from the link at one
word a cycle and counted (PUNT_DISCARD).

======================================  ============================================================
Message                                 Handling
======================================  ============================================================
DIRECT, length 1 to 1,592               Payload written to the queue of ``port``. With ``returned``
                                        set, the token (entry, gen) is offered two cycles after the
                                        last word won the write arbitration, one cycle after it was
                                        written, and the class waits until token_ready.
DIRECT, ``returned``, length 0          Token offered at once. Nothing is written.
DIRECT, any other length                Discarded, no token.
PUNT_ANSWER, length 48                  Passed whole on answer_word, up to the word marked
                                        ``last``.
PUNT_ANSWER, other length or no words   Discarded.
Any other type                          Discarded.
======================================  ============================================================

The length is taken from the header. The frame ends at the word marked
``last``, whatever the header says. A PUNT_ANSWER of length 48 is a header
and three words holding the 48-byte entry block, whose key the miss_tracker
compares. The unit passes it to its last word without counting the words,
and the miss_tracker discards and counts an answer of any other word count
(units/miss_tracker.rst, section 2).

While a DIRECT frame waits for room in a full port queue, the whole punt
class waits behind it, and so do PUNT_ANSWER messages and other DIRECT
frames (the case of DR-03). The wait ends when the MAC has drained the
tunnel frame that owns the port, so a returned punt always reaches its port
queue ahead of the held frames that its token releases (interface O8 and
O9).

4.2 Idle level at link-up
-------------------------

At link-up the miss_tracker frees every expired outbound entry whose punt
was sent before the link-up, but only once the punt-class messages received
before it have been handled (specification 4.8, DR-27). A returned DIRECT
that still waits for port room must reach its queue first, or a frame of
the key forwarded after the free could overtake it. punt_idle tells the
miss_tracker when that point is reached.

A message is held from the cycle in which its first word enters the input
slice until it is handled. A DIRECT is handled when its last word has won
the write arbitration, or, with ``returned``, when its token has been
taken. A PUNT_ANSWER or a discarded message is handled when its last word
has been taken. At a rising edge of link_up every held message belongs to
the old link epoch, and the unit records their number. Messages are handled in arrival order, so that many
handlings later every old message has been handled, whatever has arrived
behind them. punt_idle is low from the cycle after the edge until then and
high at all other times, except in reset. It therefore does not wait for
messages of the new epoch, which may arrive at once. At most three
messages are held at a time (one in the parser and two headers in the
input slice).

The host link completes a message that it has started to deliver when the
link goes down and discards the others (units/host_link.rst, section 6.2).
A message of the old epoch whose first word is still in the host link at
the edge is counted as new. Such a message can only wait behind a DIRECT
frame that waits for port room, at most 75 us (section 7), while training
takes about 82 us or more (units/host_link.rst, section 6.1). The level
covers this unit alone, so a chain of such DIRECT frames to several full
ports that outlasts training is not covered.

5. Host-bound merging
=====================

5.1 Merges
----------

The sources of each class are listed below. Within a class the merge passes
whole messages, one source after another in turn, and never interleaves the
words of two messages.

========  =====================================================================
Class     Sources, in turn
========  =====================================================================
control   reg_block (UPDATE_ACK, REG_DATA, STATUS), miss_tracker (REQUEST)
frame     tunnel_in (INBOUND, EXCEPTION, PUNT of ingress 1 to 4), tunnel_out (EXCEPTION)
punt      tunnel_out (PUNT of ingress 0), miss_tracker (PUNT_QUERY)
========  =====================================================================

A merge chooses its next source in the cycle after the last word of a
message, so a class carries at most one message start every two cycles.
The order between sources, and between classes, is free (interface O11 and
O12), and each source's own order is kept.

The link state is read at every cycle until the header of a message is
taken. A merge that sees link_up low at that point takes the whole message
from its source and drops it, and counts it for its class. A message whose
header the link has taken is passed to its end even if the link goes down,
because the link then takes the rest and discards it (units/host_link.rst,
section 6.2). No word is offered to the link while link_up is low, so
nothing is left waiting in this unit when the link comes back. Every class
is dropped in this way, as specification 4.8 requires for every message to
the host.

5.2 Punt-sent reports
---------------------

An entry's age and its first PUNT_QUERY start only when its PUNT has left
the engine's own queues (specification 4.7, DR-23). The unit therefore
reports the entry and generation of every PUNT header that leaves the punt
merge (outbound punts) or the frame merge (inbound punts), whether the host
link takes it or the merge drops it while the link is down. A PUNT is
recognized by the type in its header, so PUNT_QUERY, INBOUND and EXCEPTION
headers give no report.

The report is a one-cycle pulse on punt_sent_valid, two cycles after the
cycle in which the header left, or three when both merges pass a PUNT
header in one cycle. The outbound report is then sent first and the
inbound one in the next cycle. Each merge passes at most one header every
two cycles, so no report waits longer and none is lost. Reports keep the
order of their class.

6. Event bits
=============

The event bits, one-cycle pulses in clk_core, are listed below.

====  ================  ==============================================================
Bit   Name              Counted when
====  ================  ==============================================================
0     CONTROL_DROP      A control message is dropped while the link is down
1     FRAME_DROP        A frame-class message is dropped while the link is down
2     PUNT_DROP         A punt-class message is dropped while the link is down
3     DIRECT_FRAME      The last word of a DIRECT frame is written to its port queue
4     TOKEN             A returned-punt token is taken by the miss_tracker
5     ANSWER            A PUNT_ANSWER has been passed to the miss_tracker
6     PUNT_DISCARD      A punt-class message is discarded for its type or length
====  ================  ==============================================================

7. Buffer sizes
===============

The RAM is sized as follows. A DP16KD holds 512 words of 36 bits in its
widest simple dual-port form, so a 134-bit word needs four blocks side by
side, and the 12 blocks give three banks of 512 words. These 1,536 words
are split equally, 384 words (6,144 bytes) a port.

==========================================  ===========================================================
Requirement                                 Figure
==========================================  ===========================================================
A maximum frame fits, so a frame can        1,592 bytes = 100 words of 384
always be written whole behind a full one
Frames of 256 bytes queued a port           24 (16 words each)
Time for the MAC to drain a full queue      6,144 bytes at 1 Gb/s = 49 us
Burst from tunnel_out to one port before    tunnel_out writes 11.52 Gb/s and the port drains 1 Gb/s,
its stream is held back                     so 6,144 x 11.52 / 10.52 = 6,728 bytes
Longest wait of a returned DIRECT frame     Sending a full queue, the rest of a tunnel frame and the
for its token (DR-03)                       DIRECT frame itself, 9,328 bytes at 1 Gb/s = 75 us
==========================================  ===========================================================

The MAC's own transmit FIFO adds 2,048 bytes a port (units/rgmii_mac.rst,
section 6). At the 114-byte frames of specification 11.5 the four queues
together take 26.1 million words a second from the write port, which
serves 90 million.

8. Resets
=========

The unit has one reset, rst, the synchronized reset of clk_core. It clears
every queue (pointers and counts, not the RAM contents), the output
buffers, the punt-class state and the merges. While it is asserted every
ready output and every valid output is low, so no transfer is taken or
offered, and punt_sent_valid and punt_idle are low. A token or a punt-sent
report not yet passed and a DIRECT frame part way through are lost, which
the host link's retraining at a clk_core reset covers (specification 4.8
and 9.3). The miss_tracker frees every entry at the same reset. A word offered on tunnel_word or punt_rx_word in the first
cycle after the reset ends is taken into the input slice in that cycle. A
host-bound source is held off with ready low for that cycle while its merge
chooses it.

A reset of clk_tx125 does not reach this unit. The MAC's clk_core side
holds its tx_ready low during that reset and then takes and drops the rest
of the frame it was writing, so the queue resumes with whole frames.

The unit has no clock crossing.

9. Verification
===============

The unit testbench (tests/unit/egress_queues/run.sh, Verilator --binary
--timing) drives every input from a source with random gaps and takes every
output through a sink with random stalls. The checks are listed below.

=======================================================================  =======================================
Check                                                                    Stimulus
=======================================================================  =======================================
Each port gives tunnel and DIRECT frames whole, each writer in order     80 tunnel frames, 40 DIRECT frames
One token per returned DIRECT, entry and gen carried, in order           Every third DIRECT returned
Token only after the returned frame is in the RAM                        Write cycle probed in the design
Each PUNT_ANSWER passed whole and after the token before it              Answer behind each returned DIRECT
Full queue holds tunnel_out back, nothing dropped                        Port 2 MAC stalled, 30 frames
No token and no answer while the returned frame waits (DR-03)            Returned DIRECT to the full port
Punted frame ahead of a frame sent after its token                       Port 2 released
Empty returned DIRECT gives its token at once                            Length 0
Wrong DIRECT length, PUNT_ANSWER length and type discarded, counted      Five messages
Each class carries whole messages in each source's order                 20 or 30 messages from each of 6
                                                                         sources, inbound PUNTs among
                                                                         tunnel_in's messages
Link down: nothing offered, every message counted in its class           35 messages
Link lost after the header: message passed whole                         800-byte INBOUND
Link lost before the header: message dropped whole                       Host link not ready
No transfer taken or offered in reset                                    Checked every cycle
Frame offered in the first cycle after reset delivered whole             Reset in mid-traffic
Tunnel stream taken at over 0.9 words a cycle                            200 frames of 256 bytes, 4 ports
PUNT headers of both classes leave in one cycle at least once            12 pairs of equal length
One report per PUNT header, in class order, 2 or 3 cycles after it       64 PUNTs, 37 outbound and 27 inbound,
                                                                         sent and dropped, among 25 PUNT_QUERY
punt_idle stays high at a link-up with no message held                   Link lost and regained
punt_idle low after link-up until old DIRECT, token and answer handled   Returned DIRECT to a full port and
                                                                         its answer across a link loss
punt_idle high at most three cycles later while a new DIRECT waits       DIRECT to another full port
punt_idle low until three held messages are handled, then high           Returned DIRECT and two empty returned
                                                                         DIRECT frames, tokens held off
A waiting inbound report is never overwritten                            Probed every cycle in the design
The count of held messages never wraps (at most three)                   Probed every cycle in the design
The checks reject a corrupted frame                                      Expected byte flipped (+break_check)
=======================================================================  =======================================

tests/unit/egress_queues/plant.sh builds the same testbench on copies of
the RTL with one planted fault each and passes only when the check named
for the fault fails. The faults are a lost inbound report, a report at the
offer of a header instead of its transfer, a level that ignores the
link-up, a level that waits for new messages too, an unchecked answer
length, a token offered before its frame is written, and a read slot that
ignores a full output buffer. The results and timing figures of the runs
are kept in runs/ports_ooc.md.
