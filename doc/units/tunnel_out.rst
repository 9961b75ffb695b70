==========
tunnel_out
==========

1. Function
===========

tunnel_out takes outbound tenant frames from the host link, looks them up
and sends each one as VXLAN to its port, to the hold buffer, to the host or
nowhere, in the order in which they arrived. It runs in clk_core (90 MHz)
on the 128-bit frame bus.

Every TENANT message is written into the ingress buffer while its inner
frame is parsed and summed. When the last word is in, the key (VNI and
inner destination address) and the flow hash are computed with the shared
H3 function and one lookup request goes to the channel named by hash bit 0.
Decisions come back for frame tags in any order and are stored beside their
frames. The output side waits until the oldest frame has its decision and
then encapsulates it (FORWARD), copies it to the hold write stream (HOLD),
sends it to the host as MSG_PUNT (PUNT) or MSG_EXCEPTION (NOROUTE), or
discards it (DROP). Frames that are not IPv4 or IPv6, that are longer than
the specification's maximum or that carry an error mark get no lookup.
Released frames from the miss_tracker are encapsulated by the same output
side and are taken between whole frames, alternating with the buffer when
both are waiting.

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
port_mac           in     [3:0][47:0]       MAC address of each egress port
underlay_ipv4      in     32                Engine's underlay IPv4 address
underlay_ipv6      in     128               Engine's underlay IPv6 address
vxlan_port         in     16                VXLAN UDP port (4789 after reset of reg_block)
tenant_valid       in     1                 TENANT message word valid (frame class)
tenant_ready       out    1                 TENANT word taken
tenant_word        in     fword_t           Header word, then inner frame words
req_valid          out    1                 Lookup request valid
req_ready          in     1                 Lookup request taken by the channel
req                out    chan_req_t        OP_LOOKUP with key, bucket, ingress 0, frame tag
req_channel        out    1                 Channel of the request (hash bit 0)
decision_valid     in     1                 Decision for ingress 0 valid
decision_ready     out    1                 High whenever ``rst`` is low
decision           in     decision_t        Decision, any order by frame tag
release_valid      in     1                 Released word valid
release_ready      out    1                 Released word taken
release_word       in     fword_t           Held copy as written on the hold stream
release_decision   in     decision_t        Decision of the released frame, on every word
nexthop_read       out    1                 Next-hop table read strobe
nexthop_index      out    10                Next-hop table index
nexthop_port       in     2                 Egress port, valid the cycle after the strobe
nexthop_mac        in     48                Outer destination MAC, valid the cycle after
egress_valid       out    1                 Encapsulated frame word valid
egress_ready       in     1                 Egress word taken
egress_word        out    fword_t           Encapsulated frame
egress_port        out    2                 Egress port, constant over a frame
hold_valid         out    1                 Hold write word valid
hold_ready         in     1                 Hold write word taken
hold_word          out    fword_t           Descriptor word, then the inner frame
hold_desc          out    9                 Hold descriptor from the decision, every word
punt_valid         out    1                 MSG_PUNT word valid (punt class)
punt_ready         in     1                 MSG_PUNT word taken
punt_word          out    fword_t           MSG_PUNT message
exception_valid    out    1                 MSG_EXCEPTION word valid (frame class)
exception_ready    in     1                 MSG_EXCEPTION word taken
exception_word     out    fword_t           MSG_EXCEPTION message
events             out    14                One-cycle event pulses (section 8)
================== ====== ================= ===============================================

At most one of the four output streams is valid in a cycle, and a frame or
message is never interleaved with another on any of them. The error bit of
every output word is zero. Bytes past the end of a last word are undefined.

3. Parsing and classes
======================

The TENANT header gives the VNI. Its length field is not used; the length
is taken from the frame bus (words and ``empty`` of the last word). The inner
frame is classified as shown below, first match wins.

============ =========================================================== =====================
Class        Condition                                                   Action
============ =========================================================== =====================
ERROR        ``error`` set on the last word                              Discarded, counted
TOO_LONG     More than 1,522 bytes                                       EXC_TOO_LONG
MALFORMED    EtherType (after at most one 802.1Q tag) is not 0x0800      EXC_MALFORMED
             with at least 20 IP bytes, nor 0x86DD with at least 40
LOOKUP       Otherwise                                                   Lookup request
============ =========================================================== =====================

An EXC_TOO_LONG message carries the first 1,522 bytes and gives 1,522 as
its length. Words past the 96th are taken from the host and dropped.
A message whose type is not MSG_TENANT is taken to its last word and
dropped without a buffer slot (event 13).

No IP field is checked beyond the EtherType and the length. For the flow
hash the protocol is the IPv4 protocol field or the IPv6 next header. The
L4 ports are used only when the protocol is 6 or 17, the frame is not an
IPv4 fragment (MF set or offset non-zero), IHL is at least 5 and the frame
holds all four port bytes at 14 (or 18) plus 4 times IHL, or plus 40 for
IPv6. Otherwise the port field of the flow word is zero. No IPv6 extension
header is followed. The key's address is the inner destination (IPv4 in
bits 31:0, upper bits zero) and its ``ipv6`` bit is set for IPv6.

4. Output formats
=================

4.1 VXLAN
---------

A FORWARD decision gives the value (outer destination address) and the
next-hop index. The next-hop table gives the egress port and the outer
destination MAC. A value in ::ffff:0:0/96 gives an IPv4 outer header (50
bytes in front of the inner frame), any other value an IPv6 outer header
(70 bytes). The fields that are not constant are listed below, with L the
inner frame length.

==================== ===================================================================
Field                Value
==================== ===================================================================
Source MAC           ``port_mac`` of the egress port
IPv4 total length    36 + L
IPv4 checksum        Computed over the 20-byte header (ID 0, DF set, TTL 64, protocol 17)
IPv6 first word      Version 6, traffic class 0, flow label = flow hash [31:12]
IPv6 payload length  16 + L (next header 17, hop limit 64)
UDP source port      0xC000 or flow hash [13:0]
UDP destination      ``vxlan_port``
UDP length           16 + L
UDP checksum         0 over IPv4; over IPv6 the full checksum, 0xFFFF when it computes to 0
VXLAN                0x08, three zero bytes, VNI, one zero byte
==================== ===================================================================

The IPv6 UDP checksum uses the sum of the inner frame that was formed while
the frame entered the buffer, so the header is complete before the first
inner word is read back.

4.2 Messages and the hold stream
--------------------------------

The messages and the hold copy are laid out as follows. Header structs are
those of vnet_pkg.

=============== ================================================================================
Output          Layout
=============== ================================================================================
MSG_PUNT        hdr_request_t (length 48 + L, ingress 0, entry, gen, overload), entry block
                {key, 16 zero bytes of value, 4 zero bytes of metadata, 8 zero bytes}, frame
MSG_EXCEPTION   hdr_exception_t (length L, ingress 0, reason, VNI), inner frame
Hold copy       One descriptor word (out_desc_t of tunnel_pkg), then the inner frame
=============== ================================================================================

The hold copy must come back on the release stream word for word, with
``last`` on the final word. The descriptor word holds the VNI, length, word
count, flow hash and inner sum, so a released frame is encapsulated without
parsing it again. A held frame of the maximum size is 97 words.

decision_t has no overload flag, so for ACT_PUNT the flag is taken from
``value[0]``, which PUNT leaves unused. PUNT entry block keys use the
decision's address with the frame's own VNI and family.

4.3 Released frames
-------------------

A released frame with ACT_FORWARD is encapsulated as in 4.1 with the
release decision's value and next hop. ACT_NOROUTE gives EXC_NO_ROUTE and
ACT_DROP discards it. Any other action, or an ingress other than 0, drains
the frame and counts event 12.

5. Ingress buffer
=================

The buffer is a 512 x 144 simple dual-port RAM (4 DP16KD). Each frame
occupies a decision word, a descriptor word and ceil(L/16) data words, in
arrival order, so a hold copy is read out as one run of words. Up to 128
frames are outstanding, and frame tags count modulo 128 (bit 7 of the tag
is zero).

Two 128-entry tag tables are held in block RAM (2 DP16KD). job_of holds
each tag's known flag and job and is read at the head, and tag_check holds
the flag again with the frame's slot and is read by the decision check.
Both are written with the descriptor, which sets the flag only for a frame
that needs no lookup, and again with the decision. Each table is read a
cycle ahead, and a write in the cycle of the read is taken from a bypass
register. A tag's entry is written before the tag can be awaited or reach
the head, and it is read only inside that window, so the tables need
neither a reset nor a clear when a frame retires.

The size follows from the requirement of one maximum frame plus 5 us of
9.6 Gb/s:

* 5 us of 9.6 Gb/s is 6,000 bytes, or 375 words of 16 bytes.
* Every message brings a 16-byte header on the link that is not stored,
  and every frame stores two extra words and rounds up to whole words, so
  a frame of L bytes stores at most (L + 47) / 16 words against (L + 16)
  / 16 words of link traffic.
* At 256 bytes this is 18 words per 17, so 5 us fills 397 words. With a
  maximum frame of 98 words on top the total is 495 of 512 words.
* The ratio stays at 1.104 or below for every L of 282 bytes and above,
  which also fits. At 60-byte frames the buffer holds 4.4 us, at a rate the
  four ports could not drain in any case.

The space and tag checks of the input use the pointers of the previous
cycle. A cycle adds at most two words and one tag, so a header is taken
only with 508 words or fewer in use and fewer than 127 tags out, and a data
word only with 509 words or fewer in use. This leaves 510 usable words,
above the 495 derived here.

6. Pipeline and rates
=====================

Input takes one word per cycle. Each frame costs one cycle more when its
descriptor is written and one for each decision written, because both use
the RAM write port and decisions have priority. The inner frame sum for the
IPv6 UDP checksum is kept in eight 16-bit lane accumulators, which take
each word one cycle after it is taken. After the last word the
finalize sequence below runs once per frame, and the last word of the next
frame waits until it is over. The next frame's other words are taken
meanwhile, and its capture words are written no earlier than two cycles
after the last word, which is why every read of them falls in the first two
steps.

===== ============ ===========================================================
Cycle Step         Work
===== ============ ===========================================================
1     F_PARSE      802.1Q tag, EtherType, IP header bytes from l3, IPv6 port
                   word, IPv4 port lane
2     F_FIELDS     Family and length checks, IPv4 port word, port conditions,
                   lane sums to four
3     F_CLASSIFY   Flow word into the hash, kind, lane sums to two
4     F_KEY        Key into the hash, lane total
5-6   H3           Partial XOR of four 40-bit groups, then their XOR (inner
                   sum folded in cycle 5)
6     F_FLOW       Flow hash taken
7-9   Reduction    3h and 51h, 13107h, 209715h (bucket = bits 48:30)
10    F_WRITE      Descriptor written and request raised (waits for the port
                   and until the previous request has been taken)
===== ============ ===========================================================

The bucket reduction uses shifts and adds, because 419,430 is 2 x 3 x
0x11111, and no multiplier is used. The last words of two frames are at
least 11 cycles apart. A 256-byte
frame takes 19 cycles at the input, 211 ns against 227 ns on a 9.6 Gb/s
link, and a 60-byte frame 11 cycles (8.2 million frames a second). A
decision is registered, checked and written to the buffer two cycles after
it is taken. Buffer writes reach the RAM one cycle after they are decided,
because its write port is registered.

The output side spends nine cycles on each frame besides its words
(decision and descriptor reads, next-hop read, three checksum stages with
at most four terms added per stage, the zero check of the UDP checksum,
start and a settling cycle after the frame) and two more inside the
emitter. It then emits the header words and the body at one word per
cycle. Header words are built one at a time from registered fields as the
emitter asks for them. A 256-byte frame to an IPv4 underlay takes 31 cycles,
which is 2.9 million frames a second against the 1.8 million that four
ports carry at that size. The cycle counts of this section are counted
from the RTL states, not measured in a run.

7. Reset
========

``rst`` clears the buffer pointers, the tag counters, the request and
every output valid. While it is high, ``tenant_ready``, ``decision_ready``
and ``release_ready`` are low, and from the second cycle of the reset no
output is valid. Frames in the buffer are lost, a message being sent stops
without its last word, and decisions and releases that arrive for frames
before the reset are counted as event 11 or drained. Every unit that takes
these outputs shares the reset, so the cut message is dropped there. A
TENANT header offered in the first cycle after ``rst`` falls is taken in
that cycle. The buffer and the tag tables are not cleared, and no entry is
used before it is written. The emitter's data registers are not reset
either, because they are loaded before an output word is valid.

8. Event bits
=============

Each bit is a one-cycle pulse. The bits are listed below.

=== ================== ==========================================================
Bit Name               Pulse when
=== ================== ==========================================================
0   frame              A TENANT frame is complete in the buffer
1   lookup             A lookup request is taken
2   forward            A buffered frame starts on the egress stream
3   release_forward    A released frame starts on the egress stream
4   hold               A frame starts on the hold stream
5   punt               A MSG_PUNT starts
6   no_route           An EXC_NO_ROUTE starts (buffered or released frame)
7   malformed          An EXC_MALFORMED starts
8   too_long           An EXC_TOO_LONG starts
9   drop               A frame is discarded for ACT_DROP (buffered or released)
10  error              A frame with an error mark is discarded
11  bad_decision       A decision is ignored (wrong ingress, tag not awaited)
12  bad_action         A frame is discarded for an action it cannot take
13  bad_message        A non-TENANT message is dropped
=== ================== ==========================================================

9. Verification
===============

tests/unit/tunnel_out/run.sh lints the unit with ``verilator --lint-only
-Wall`` and runs tb_tunnel_out (Verilator ``--binary --timing``) on three
seeds. The testbench builds IPv4 and IPv6 inner frames with and without
802.1Q, IPv4 options and fragments, and compares every output byte with its
own encapsulation, whose checksums are computed byte by byte and also
verified on each egress frame. Its decision driver answers requests in a
random order. It covers FORWARD to IPv4 and IPv6 underlays, HOLD with
release as FORWARD, NOROUTE or DROP merged with buffered frames, PUNT,
NOROUTE, DROP, non-IP, short, too-long and error-marked frames, a non-TENANT
message, and random back-pressure on every stream. Request keys, buckets and
channels are compared with vnet_pkg's H3 and range reduction, and every
event count is checked. A run with one corrupted output byte must fail. In
the shuffled phases one decision in twenty is one that the unit must ignore
and count as event 11 (a repeat one to three cycles later, another
ingress, or a tag with bit 7 set). This check was seen to fail with the ingress test left
out of the decision check.

The last phase resets the unit while a message is partly sent and a frame
is entering, with decisions and releases outstanding. The testbench drops
everything in flight, as the units around it would, checks that no port is
ready and, from the second reset cycle, no output is valid, offers a new
frame in the first cycle after the reset and then sends random traffic.
Every item after the reset must match whole, and no stream may end inside a
message. The check was seen to fail with the emitter's output valid left out
of its reset. The buffer RAM reports a read and a write of one word in one
cycle in simulation, and run.sh checks that report on a colliding access.
In simulation the unit compares the head readiness and the decision check
every cycle with direct models of the known flags, and the slot of every
written decision with the slot taken at the header. These checks were seen
to fail with the bypass of the decision check removed, and separately with
a wrong slot written into tag_check.

Resource and timing figures are recorded in runs/tunnel_ooc.md.
