=========
tunnel_in
=========

1. Function
===========

tunnel_in takes the frames received on the four ports, recognizes VXLAN
addressed to the engine, looks up each one's VNI and inner source address
and passes the decapsulated inner frame to the host when the outer source
matches the mapping. It runs in clk_core (90 MHz) on the 128-bit frame bus.

The ports are served one whole frame at a time in round-robin order. A
frame is written into its port's ring in the ingress buffer while its outer
headers are captured and its inner frame start is realigned from pairs of
words. After the last word the frame is classified, and a VXLAN frame with
an IPv4 or IPv6 inner frame gets one lookup request on the channel named by
hash bit 0. Decisions for ingresses 1 to 4 come back for frame tags in any
order and are stored beside their frames. The output side takes, in
round-robin order, the oldest frame of any port whose decision is known or
the next released frame, so a port waiting for a decision never holds up
another. FORWARD checks the outer source against the value and sends
MSG_INBOUND or MSG_EXCEPTION EXC_SOURCE_CHECK. HOLD, PUNT, NOROUTE and DROP
act as in tunnel_out, with the whole received frame.

2. Ports
========

All ports are synchronous to ``clk``. Streams are valid/ready and a
transfer takes place on a rising edge with both asserted. The ports are
listed below.

================== ====== ================= ===============================================
Port               Dir    Width / type      Description
================== ====== ================= ===============================================
clk                in     1                 clk_core
rst                in     1                 Synchronous active-high reset of clk_core
port_mac           in     [3:0][47:0]       MAC address of each port
underlay_ipv4      in     32                Engine's underlay IPv4 address
underlay_ipv6      in     128               Engine's underlay IPv6 address
vxlan_port         in     16                VXLAN UDP port
rx_valid           in     [3:0]             Received frame word valid, per port
rx_ready           out    [3:0]             Received frame word taken, per port
rx_word            in     fword_t [3:0]     Received frame without FCS, per port
req_valid          out    1                 Lookup request valid
req_ready          in     1                 Lookup request taken by the channel
req                out    chan_req_t        OP_LOOKUP with key, bucket, ingress 1..4, tag
req_channel        out    1                 Channel of the request (hash bit 0)
decision_valid     in     1                 Decision for ingress 1 to 4 valid
decision_ready     out    1                 High whenever ``rst`` is low
decision           in     decision_t        Decision, any order by ingress and tag
release_valid      in     1                 Released word valid
release_ready      out    1                 Released word taken
release_word       in     fword_t           Held copy as written on the hold stream
release_decision   in     decision_t        Decision of the released frame, on every word
hold_valid         out    1                 Hold write word valid
hold_ready         in     1                 Hold write word taken
hold_word          out    fword_t           Source word, descriptor word, received frame
hold_desc          out    9                 Hold descriptor from the decision, every word
punt_valid         out    1                 MSG_PUNT word valid (punt class)
punt_ready         in     1                 MSG_PUNT word taken
punt_word          out    fword_t           MSG_PUNT message
host_valid         out    1                 MSG_INBOUND or MSG_EXCEPTION word valid
host_ready         in     1                 Host message word taken (frame class)
host_word          out    fword_t           MSG_INBOUND or MSG_EXCEPTION message
events             out    15                One-cycle event pulses (section 8)
================== ====== ================= ===============================================

At most one of the three output streams is valid in a cycle and messages
are never interleaved. The error bit of every output word is zero. A port's
``rx_ready`` is high only while that port's frame is being taken.

3. Classification
=================

A received frame of L bytes is classified as shown below, first match wins.
Offsets are from the first byte of the frame, and l3 is 14, or 18 behind one
802.1Q tag (0x8100).

============ ================================================================== ==================
Class        Condition                                                          Action
============ ================================================================== ==================
ERROR        ``error`` set on the last word                                     Discarded
TOO_LONG     More than 1,592 bytes (only the first 100 words are stored)        Discarded
NOT_VXLAN    Any check of the VXLAN table below fails                           EXC_NOT_VXLAN
MALFORMED    The inner frame is not IPv4 or IPv6 as defined for tunnel_out      EXC_MALFORMED
LOOKUP       Otherwise                                                          Lookup request
============ ================================================================== ==================

The VXLAN checks are listed below. No checksum or IP length field is
checked, and the VXLAN flag bits other than I are ignored.

==================== =================================================================
Field                Required
==================== =================================================================
Destination MAC      Equal to ``port_mac`` of the receiving port
EtherType            0x0800 or 0x86DD after at most one 802.1Q tag
IPv4                 Byte l3 is 0x45, MF and fragment offset zero, protocol 17,
                     destination equal to ``underlay_ipv4``
IPv6                 Version 6, next header 17, destination equal to ``underlay_ipv6``
UDP                  Destination port equal to ``vxlan_port``
VXLAN                I flag (0x08 in the first byte) set
Length               L at least the inner offset (50, 54, 70 or 74)
==================== =================================================================

The key is the VXLAN VNI, the inner family and the inner source address.
The outer source is kept in value form, ::ffff:a.b.c.d for IPv4.

4. Output formats
=================

The outputs are laid out as follows, with L the received length and
L - off the inner length.

=============== ================================================================================
Output          Layout
=============== ================================================================================
MSG_INBOUND     hdr_inbound_t (length L - off, port 0 to 3, VNI), inner frame
MSG_EXCEPTION   hdr_exception_t (length L, ingress 1 to 4, reason, VNI or 0 for EXC_NOT_VXLAN),
                received frame
MSG_PUNT        hdr_request_t (length 48 + L, ingress, entry, gen, overload), entry block of the
                key, received frame
Hold copy       Outer source word, descriptor word (in_desc_t of tunnel_pkg), received frame
=============== ================================================================================

FORWARD sends MSG_INBOUND when the decision's value equals the outer source
in value form, and otherwise MSG_EXCEPTION EXC_SOURCE_CHECK. NOROUTE gives
EXC_NO_ROUTE. The overload flag of MSG_PUNT comes from ``value[0]`` of the
PUNT decision, as in tunnel_out. A held frame of the maximum size is 102
words. Released frames take the same actions as buffered ones for
ACT_FORWARD, ACT_NOROUTE and ACT_DROP, and are drained with event 14 for any
other action or ingress.

5. Ingress buffer
=================

The buffer is a 1,024 x 144 simple dual-port RAM (8 DP16KD) split into a
256-word ring per port. Each frame occupies a decision word, the outer
source word, a descriptor word and ceil(L/16) data words, so a hold copy is
read out as one run of words. A port's frame
is started only when its ring has 104 free words and fewer than 32 of its
frames are outstanding, so a frame is never stopped halfway for space and a
full port never blocks the others. The 104 words are a maximum frame of 100
words, the three extra words and one word because the check uses the
pointers of the previous cycle, which can be one data word behind.

Two 128-entry tag tables, indexed by port and tag, are held in block RAM
(2 DP16KD). job_of holds each tag's known flag and job and is read at a
port's head, and tag_check holds the flag again with the frame's slot and
is read by the decision check. Both are written with the descriptor, which
sets the flag only for a frame that needs no lookup, and again with the
decision. Each table is read a cycle ahead, and a write in the cycle of the
read is taken from a bypass register. A tag's entry is written before the
tag can be awaited or reach its port's head, and it is read only inside
that window, so the tables need neither a reset nor a clear when a frame
retires.

The size follows from the requirement of one maximum frame plus 5 us of
1 Gb/s:

* 5 us of 1 Gb/s is 625 bytes, or 40 words.
* A frame of L bytes stores at most (L + 63) / 16 words and takes L + 24
  bytes on the wire (preamble, FCS and gap). At 60 bytes this is 7 words
  per 5.25, so 5 us fills 54 words.
* Admission leaves up to 152 words for frames waiting on decisions, which
  covers 5 us at every frame size, and 32 tags cover 21 us of 60-byte
  frames.

6. Pipeline and rates
=====================

A frame costs a selection cycle, a start cycle in which the chosen port's
pointers move, and one cycle per word. After the last word the finalize
sequence below runs once per frame, and the last word of the next frame
waits until it is over. The next frame is selected and its other words are
taken meanwhile. Its capture words are written no earlier than two cycles
after the last word, which bounds the steps that may read them. Words after
the first are captured four bytes later when the frame has no outer 802.1Q
tag, so every field past byte 15 depends only on the outer family, and the
inner IP header starts at one of four 32-bit lanes. The last four bytes of
such a frame's last word are not captured. The length checks that let a
field decide an output also put the end of the frame past those bytes.

===== ============== ==========================================================
Cycle Step           Work
===== ============== ==========================================================
1     F_PARSE        Outer 802.1Q tag, EtherType, MAC check, IP header bytes
2     F_FIELDS       IPv4 and IPv6 checks, UDP port, VXLAN flags and VNI,
                     inner EtherType bytes, inner length, outer source
3     F_CLASSIFY     VXLAN check, inner family, kind, inner IP lane. The
                     outer source word is written from here on.
4     F_LANES        Inner source from four aligned 32-bit lanes, key into
                     the hash
5-6   H3             Partial XOR of four 40-bit groups, then their XOR
7-9   Reduction      3h and 51h, 13107h, 209715h (bucket = bits 48:30)
10    F_WRITE_DESC   Descriptor written and request raised (waits for the
                     port and until the previous request has been taken)
===== ============== ==========================================================

A frame that gets no lookup goes from F_LANES to F_WRITE_DESC at cycle 5.
The source and descriptor writes hold the input off for one cycle each, as
does a written decision, two cycles after it is taken. A VXLAN frame thus
costs at least 11 cycles, 8.2 million frames a second against 3.7 million
for four ports at 114 bytes, and a 60-byte frame that is not VXLAN costs 8
cycles, 11.2 million a second against 5.95 million. These counts hold because
each MAC offers a committed frame at one word a cycle. Four ports at line
rate then take at most 52.7% of the input cycles from 114 bytes up
(rgmii_mac chapter, section 6.2), and a testbench of four MACs feeding this
unit measured fewer input cycles a frame than the counts above (rgmii_mac
chapter, section 10).

The output side spends nine cycles on each frame besides its words, then
emits the message header, skips the outer header words, and emits the inner
frame realigned by 2, 6 or 10 bytes at one word per cycle. Header words are
built one at a time from registered fields as the emitter asks for them. A
114-byte VXLAN frame takes about 20 cycles, 4.5 million frames a second
against 3.7 million for four ports. A 60-byte frame sent to the host as
EXC_NOT_VXLAN takes 16 cycles, 5.6 million a second, which is below the
5.95 million of four ports at that size, so a sustained flood of
minimum-size frames that are not VXLAN backs up into the MAC receive FIFOs.
The output cycle counts of this section are counted from the RTL states,
not measured in a run.

7. Reset
========

``rst`` clears every ring pointer and tag counter, the request and every
output valid. While it is high ``rx_ready``, ``decision_ready`` and
``release_ready`` are low, and from the second cycle of the reset no output
is valid. Frames in the buffer are lost and a message being sent stops
without its last word. Every unit that takes these outputs shares the
reset, so the cut message is dropped there. A frame offered in the first
cycle after ``rst`` falls is held off for two cycles (selection and start)
and then taken. The buffer and the tag tables are not cleared, and no
entry is used before it is written. The emitter's data registers are not
reset either, because they are loaded before an output word is valid.

8. Event bits
=============

Each bit is a one-cycle pulse. The bits are listed below.

=== ================== ==========================================================
Bit Name               Pulse when
=== ================== ==========================================================
0   frame              A received frame is complete in the buffer
1   lookup             A lookup request is taken
2   inbound            A buffered frame starts as MSG_INBOUND
3   release_inbound    A released frame starts as MSG_INBOUND
4   source_check       An EXC_SOURCE_CHECK starts (buffered or released frame)
5   not_vxlan          An EXC_NOT_VXLAN starts
6   malformed          An EXC_MALFORMED starts
7   no_route           An EXC_NO_ROUTE starts (buffered or released frame)
8   hold               A frame starts on the hold stream
9   punt               A MSG_PUNT starts
10  drop               A frame is discarded for ACT_DROP (buffered or released)
11  error              A frame with an error mark is discarded
12  too_long           A frame longer than 1,592 bytes is discarded
13  bad_decision       A decision is ignored (wrong ingress, tag not awaited)
14  bad_action         A frame is discarded for an action it cannot take
=== ================== ==========================================================

9. Verification
===============

tests/unit/tunnel_in/run.sh lints the unit with ``verilator --lint-only
-Wall`` and runs tb_tunnel_in (Verilator ``--binary --timing``) on three
seeds. The testbench builds VXLAN frames over IPv4 and IPv6 underlays, with
and without 802.1Q outside and inside, drives all four ports at once and
answers requests in a random order across ports. It compares every output
byte with frames it builds itself. It covers matching and mismatching
sources, HOLD with release as FORWARD, source mismatch, NOROUTE or DROP,
PUNT, NOROUTE, DROP, ten kinds of frame that are not VXLAN to the engine
(MAC, broadcast, UDP port, fragment, IHL, I flag, underlay address, next
header, EtherType, short frame), inner ARP, error-marked and too-long
frames, and random back-pressure on every stream. Request keys, buckets and
channels and every event count are checked. A run with one corrupted output
byte must fail. In the shuffled phases one decision in twenty is one that
the unit must ignore and count as event 13 (a repeat one to three cycles
later, another port's or an invalid ingress, or a tag above 31). This check was
seen to fail with the descriptor window left out of the awaited test.

The last phase resets the unit while a message is partly sent and frames
are entering on all four ports, with decisions and releases outstanding.
The testbench drops everything in flight, as the MACs and the units that
take the outputs would, checks that no port is ready and, from the second
reset cycle, no output is valid, offers a new frame on port 2 from the
first cycle after the reset and then sends random traffic. Every item after
the reset must match whole, and no stream may end inside a message. The
check was seen to fail with the emitter's output valid left out of its
reset. The buffer RAM reports a read and a write of one word in one cycle
in simulation. The unit compares each port's head readiness and the
decision check every cycle with direct models of the known flags, and the
slot of every written decision with the slot taken at the frame start.

Resource and timing figures are recorded in runs/tunnel_ooc.md.
