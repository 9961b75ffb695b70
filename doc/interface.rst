.. ===========================================================================
.. interface.rst : ports, messages, registers and ordering
.. ===========================================================================

################################
aquiline-vnet Interface
################################

=========
1. Design
=========

The engine is seen from outside through its package pins (four RGMII
ports, the host link, two SDRAMs, the SPI flash and board signals), the
messages that it exchanges with the host over the host link, and its
registers, which the host reaches with register messages. This document
gives each of them, and the outcome wherever two requests can meet on one
address or resource. Formats, lookup results and the miss ordering rules
are those of the specification, and section numbers of the form
"specification 4.3" refer to it.

===================
2. Top-Level Ports
===================

Every top-level port with its pin, bank and I/O standard is listed below.
The SDRAM, RGMII and link pins are registered in the I/O logic. Board
reset (``reset_n``) acts on every domain (specification 9.1).
``host_alert_n`` is low while the host link is down. ``led[0]`` is high
while all PLLs are locked, ``led[1]`` while the link is up, and ``led[2]``
follows the led_user bit of BOARD_CONTROL.

.. include:: pinout.rst

========================
3. Host-Link Messages
========================

3.1 Framing
===========

A message is a 128-bit header word followed by its payload, on the frame
bus of the core (first byte in data[127:120], ``last`` and ``empty`` on the
final word). Header bits 127:120 hold the type and bits 119:104 the payload
length in bytes, not counting the header. The other header bits are the
type's own fields, given below with the first field of each ``hdr_*_t``
struct in the top bits. Bits marked zero are sent as zero and ignored on
receive. A message is carried in cells of the host link (units/host_link.rst,
section 4), whole and in order within its credit class, and is at most
2,048 bytes including the header.

The message types are listed below. Lengths outside the given range are
discarded whole by the receiving unit and counted.

================  =====  ===========  =======  ==================  ======================================
Type              Code   Direction    Class    Header              Payload (length in bytes)
================  =====  ===========  =======  ==================  ======================================
MSG_TENANT        0x01   to engine    frame    hdr_tenant_t        Inner frame (0 to 2,032)
MSG_DIRECT        0x02   to engine    punt     hdr_direct_t        Frame without FCS (1 to 1,592), or
                                                                   empty for a returned punt (0)
MSG_UPDATE        0x03   to engine    control  hdr_update_t        Entry block (48)
MSG_REPLY         0x04   to engine    control  hdr_reply_t         Entry block (48), then the bucket
                                                                   image with fill_line (208)
MSG_REG_WRITE     0x05   to engine    control  hdr_reg_t           None (0)
MSG_REG_READ      0x06   to engine    control  hdr_reg_t           None (0)
MSG_PUNT_ANSWER   0x07   to engine    punt     hdr_punt_answer_t   Entry block with the key (48)
MSG_INBOUND       0x81   to host      frame    hdr_inbound_t       Inner frame (up to 1,522)
MSG_EXCEPTION     0x82   to host      frame    hdr_exception_t     Frame, section 3.4 (up to 1,592)
MSG_PUNT          0x83   to host      punt or  hdr_request_t       Entry block with the key, then the
                                      frame                        frame (up to 1,640)
MSG_REQUEST       0x84   to host      control  hdr_request_t       Entry block with the key (48)
MSG_UPDATE_ACK    0x85   to host      control  hdr_ack_t           None (0)
MSG_REG_DATA      0x86   to host      control  hdr_reg_t           None (0)
MSG_STATUS        0x87   to host      control  hdr_status_t        None (0)
MSG_PUNT_QUERY    0x88   to host      punt     hdr_request_t       Entry block with the key (48)
================  =====  ===========  =======  ==================  ======================================

The class of MSG_PUNT depends on its ingress. A punt of ingress 0 travels
in the punt class, and a punt of ingress 1 to 4 in the frame class, behind
the earlier INBOUND and EXCEPTION messages of its port (specification
4.5). A message of a type that does not belong to the receiving end or
class is discarded whole and counted. A TENANT shorter than its headers or
longer than 1,522 bytes is not discarded but answered with an exception
(specification 7.1). A REPLY must have length 208 when fill_line is set
and 48 otherwise, and a PUNT_ANSWER length 48.

3.2 Payload Blocks
==================

An entry block is 48 bytes, laid out as below. In REQUEST, PUNT,
PUNT_QUERY and PUNT_ANSWER only the key is filled and the rest is zero, in
a REPLY with absent only the key is used, and an UPDATE uses the fields
given in specification 3.2.

=======  =========  ===========================================
Bytes    Field      Contents
=======  =========  ===========================================
0-19     key        key_t, vni first (specification 2.1)
20-35    value      Physical address, most significant byte first
36-39    meta       meta_t, bit 31 in byte 36
40-47    zero       Zero
=======  =========  ===========================================

A bucket image is 160 bytes: slot s in bytes 40s to 40s+39, each slot
{key, value, meta} in the byte order above, so it equals the 40 SDRAM
words of the bucket in address order, each most significant byte first.

3.3 Headers
===========

MSG_TENANT uses ``hdr_tenant_t``.

========  ==========  ============================================================
Bits      Field       Meaning
========  ==========  ============================================================
127:120   kind        Message type
119:104   length      Payload length in bytes
103:80    vni         Network ID
79:0      zero        Zero
========  ==========  ============================================================

MSG_DIRECT uses ``hdr_direct_t``. With ``returned`` clear the frame is the
host's own and entry and gen are zero. With ``returned`` set the frame (or
an empty payload) returns the punt of entry and gen.

========  ==========  ============================================================
Bits      Field       Meaning
========  ==========  ============================================================
127:120   kind        Message type
119:104   length      Payload length in bytes
103:102   port        Port 0 to 3
101       returned    Frame is a returned punt of entry and gen
100:93    entry       Miss entry index
92:85     gen         Generation of the entry
84:0      zero        Zero
========  ==========  ============================================================

MSG_UPDATE uses ``hdr_update_t``. The op field holds OP_INSERT (1),
OP_DELETE (2), OP_SET_OVF (4) or OP_CLEAR_OVF (5). Any other op is
discarded and counted.

========  ==========  ============================================================
Bits      Field       Meaning
========  ==========  ============================================================
127:120   kind        Message type
119:104   length      Payload length in bytes
103:101   op          Update operation (op_t)
100:85    seq         Table-message number (specification 3.5)
84:0      zero        Zero
========  ==========  ============================================================

MSG_REPLY uses ``hdr_reply_t``. Entry and gen are those of the request or
punt that it answers, the flags are those of specification 3.3, and seq
is numbered with the UPDATE messages.

========  ==========  ============================================================
Bits      Field       Meaning
========  ==========  ============================================================
127:120   kind        Message type
119:104   length      Payload length in bytes
103:96    entry       Miss entry index
95:88     gen         Generation of the entry
87:83     flags       reply_flags_t: absent (87), write_slot (86), fill_line (85), slot (84:83)
82:67     seq         Table-message number (specification 3.5)
66:0      zero        Zero
========  ==========  ============================================================

MSG_REG_WRITE, MSG_REG_READ and MSG_REG_DATA use ``hdr_reg_t``. REG_DATA
echoes the address and tag of its REG_READ and carries the data read.

========  ==========  ============================================================
Bits      Field       Meaning
========  ==========  ============================================================
127:120   kind        Message type
119:104   length      Payload length in bytes
103:88    addr        Register address (32-bit words)
87:56     data        Write data (REG_WRITE), read data (REG_DATA), zero (REG_READ)
55:40     tag         Host tag, echoed in REG_DATA
39:0      zero        Zero
========  ==========  ============================================================

MSG_PUNT_ANSWER uses ``hdr_punt_answer_t``, followed by an entry block
holding the key of the PUNT_QUERY that it answers. Entry, gen and key
together select the entry (specification 4.7).

========  ==========  ============================================================
Bits      Field       Meaning
========  ==========  ============================================================
127:120   kind        Message type
119:104   length      Payload length in bytes
103:96    entry       Miss entry index
95:88     gen         Generation of the entry
87        returned    Host sent the punted frame back before this answer
86:0      zero        Zero
========  ==========  ============================================================

MSG_INBOUND uses ``hdr_inbound_t``. The port is the one on which the frame
arrived.

========  ==========  ============================================================
Bits      Field       Meaning
========  ==========  ============================================================
127:120   kind        Message type
119:104   length      Payload length in bytes
103:102   port        Port 0 to 3
101:78    vni         Network ID
77:0      zero        Zero
========  ==========  ============================================================

MSG_EXCEPTION uses ``hdr_exception_t``. The reason codes are
EXC_NOT_VXLAN (1), EXC_SOURCE_CHECK (2), EXC_NO_ROUTE (3), EXC_MALFORMED
(4) and EXC_TOO_LONG (5). The VNI is zero for EXC_NOT_VXLAN.

========  ==========  ============================================================
Bits      Field       Meaning
========  ==========  ============================================================
127:120   kind        Message type
119:104   length      Payload length in bytes
103:101   ingress     Ingress: 0 host, 1 to 4 ports 0 to 3
100:97    reason      exception_t
96:73     vni         Network ID
72:0      zero        Zero
========  ==========  ============================================================

MSG_REQUEST, MSG_PUNT and MSG_PUNT_QUERY use ``hdr_request_t``. The
ingress is that of the frame that allocated the entry, and ``overload`` is
set only for a punt of an OVERLOAD result.

========  ==========  ============================================================
Bits      Field       Meaning
========  ==========  ============================================================
127:120   kind        Message type
119:104   length      Payload length in bytes
103:101   ingress     Ingress: 0 host, 1 to 4 ports 0 to 3
100:93    entry       Miss entry index
92:85     gen         Generation of the entry
84        overload    Result was OVERLOAD (reply must use fill_line)
83:0      zero        Zero
========  ==========  ============================================================

MSG_UPDATE_ACK uses ``hdr_ack_t`` and acknowledges one UPDATE or REPLY.
The result of an update is DONE (4), FULL (5), NOT_FOUND (6), or HOST (2)
when it was not applied because its channel's SDRAM was lost or
initializing (specification 3.6). The result of a reply is DONE, or HOST
for a write_slot reply in the same case. The acknowledgement of a repeat
carries the result of the first application.

========  ==========  ============================================================
Bits      Field       Meaning
========  ==========  ============================================================
127:120   kind        Message type
119:104   length      Payload length in bytes
103:88    seq         Number of the acknowledged UPDATE or REPLY
87:85     result      result_t of that message
84:0      zero        Zero
========  ==========  ============================================================

MSG_STATUS uses ``hdr_status_t``. Its header carries the status word of
the register map in bits 87:72, and bits 103:88 and 71:0 are zero. It is
sent at every link-up and whenever the status word changes while the link
is up, and one STATUS carries every change since the last one.

3.4 Frames in Messages
======================

The frame carried by each message is given below. Every frame is without
FCS.

====================================  ====================================================
Message                               Frame
====================================  ====================================================
TENANT                                Inner Ethernet frame from the tenant
DIRECT                                Complete outer frame, sent to the port unchanged
INBOUND                               Decapsulated inner frame
EXCEPTION, ingress 0                  Inner frame as received in TENANT, its first 1,522
                                      bytes for EXC_TOO_LONG
EXCEPTION, ingress 1 to 4             Frame as received from the port
PUNT, ingress 0                       Inner frame as received in TENANT
PUNT, ingress 1 to 4                  Frame as received from the port
====================================  ====================================================

3.5 Cells
=========

The cell format, the CRCs, the credit counts and the training pattern are
given in units/host_link.rst, sections 3 to 5.

=================
4. Register Map
=================

The registers are reached with REG_WRITE and REG_READ messages. Each
register is a 32-bit word at a 16-bit word address, and the map below gives
every register, its reset value and its access.

.. include:: register_map.rst





=====================
5. Meeting Requests
=====================

5.1 Completion Point
====================

The miss_tracker's completion point decides every order that section 5.2
does not leave free. It is the last stage (S3) of the unit's pipeline,
which holds one operation a cycle: a lookup, update or reply completion,
or one of the unit's own operations (release check, sweep, token,
PUNT_ANSWER and link-up scan). Every decision and every change of an entry
is made there, in pipeline order (specification 4.1). A completion
therefore sees exactly the frees, expiries, tokens and answers that reached
S3 before it, and the link level of its own cycle. A free caused by a
completion itself, as when a reply finds its hold list empty, is made in
the same cycle.

The order at S3 is not the order in which the channels hand their
completions over. Each channel keeps its own order, but the two input
slots take turns and the unit's own operations go ahead of a waiting
completion. A completion handed over before a free, an expiry or a link
change can therefore be decided after it, and a completion of channel 1
can be decided ahead of one of channel 0 that was handed over earlier
(DR-37, DR-38). The channel's own effects of a completion (cache and SDRAM
contents, the acknowledgement of an update or reply) are made in the
channel and do not wait for S3. Tokens and PUNT_ANSWER messages are taken
at their ports at once and act when their operation reaches S3, and a
punt-sent report acts when the sweep takes it up (specification 4.7).

5.2 Outcomes
============

The outcome wherever two requests meet on one address or resource is given
below. Where the table says the order is free, the testbench must accept
either order.

====  ==================================  ===================================================================
No.   Requests                            Outcome
====  ==================================  ===================================================================
O1    Update and lookup of one bucket     The order in which they enter the channel decides. A lookup that
                                          enters after the update sees it, even when its bucket was being
                                          read, and one that entered before completes with the old contents.
                                          When both reach the arbiter in one cycle the update enters first.
O2    Two updates, or an update and a     Applied in their number order (one control class, one channel).
      reply, of one key                   The last one written stands in SDRAM and cache, and the last to
                                          complete gives the value of a live entry (specification 4.6).
O3    Table messages of two channels      Each channel's acknowledgements leave in its completion order. The
                                          interleaving of the two channels' acknowledgements is free, and a
                                          message for one channel may reach it before an earlier message for
                                          the other.
O4    Two replies for one entry           The first that matches key and generation resolves the entry. The
                                          second is counted as unmatched and has only its channel effect.
O5    Reply and hold-bound expiry         Decided at the completion point (5.1). A reply completing after
                                          the expiry of an unpunted entry is unmatched. For a punted entry it
                                          counts towards freeing the expired entry (specification 4.7).
O6    Reply and token of one punt         Either order. The entry releases when it has both.
O7    PUNT_ANSWER and reply or token      Whichever completes the freeing condition of specification 4.7
      of an expired entry                 first frees the entry. The other is counted and ignored, and so is
                                          a PUNT_ANSWER whose key differs from the entry's.
O8    Punted frame and held frames of     The punted frame leaves first: written to its port queue before the
      its key                             first held frame is released (outbound), delivered by the host
                                          before the reply (inbound).
O9    Direct and released frames at one   A returned DIRECT is written before the released frames of its
      port queue                          entry. DIRECT frames keep their host order among themselves, and
                                          tunnel frames keep their order. Between a DIRECT frame that is not
                                          a returned punt and tunnel frames the order is free.
O10   Frames of one key from two          Each flow (key and ingress) keeps its order. The order between the
      ingresses                           two flows is free.
O11   Frames to the host from several     Order is kept within each flow and free between flows and between
      ports                               message classes. An inbound PUNT is in the frame class, so it keeps
                                          its place among the INBOUND and EXCEPTION messages of its port.
O12   PUNT_QUERY, REQUEST and PUNT        Order between classes is free. Within the punt class messages keep
                                          the order in which they were sent. An entry's first PUNT_QUERY is
                                          sent only after the header of its PUNT has been taken by the link,
                                          and its age runs from that point.
O13   STATUS and UPDATE_ACK               A STATUS reporting table loss is sent before any acknowledgement of
                                          result HOST. Otherwise the order is free.
O14   Register write and traffic          A write takes effect in one cycle. Frames in flight at that cycle
                                          may use the old or the new value, so the order is free. A register
                                          of several words changes word by word.
O15   Register write and read             Applied in control-class order. A read after a write to the same
                                          address returns the written value, and REG_DATA messages leave in
                                          the order of their REG_READ messages.
O16   Next-hop or prefix write and        A next-hop entry is never rewritten while it may be used (H12 of
      traffic                             specification 4.9), because a read in the cycle of its write returns
                                          undefined data. A decision entering the prefix engine after a root
                                          switch uses the new table, and one in flight at the switch uses
                                          either.
O17   Counter read and events             The read returns the count at its cycle. The order against events
                                          in flight is free.
O18   Table-loaded write and lookups      The lost state clears once the SDRAM controller has served every
                                          write queued before the table-loaded write. Lookups complete as
                                          HOST before that point and use the table after it, and the cycle of
                                          the change is free.
O19   Flash commands                      One command at a time. A command written while the master is busy
                                          is refused. Flash reads and programs of one address take effect in
                                          host order. The device reads the flash itself only while it
                                          configures.
O20   Link-down and a message in flight   A message cut by the link going down is discarded whole. A message
                                          already delivered to the core is acted on.
O21   SDRAM read and write of one         Served in the order they were queued in the channel.
      bucket
O22   A lost table message and later      A message whose number is ahead of TABLE_SEQ is discarded and not
      ones                                acknowledged. The lost message and every later one are applied only
                                          when the host sends them again from the lost one.
O23   A repeat and its first copy         The repeat is not applied. Its acknowledgement, with the result of
                                          the first copy, leaves after every table message taken before it
                                          has been acknowledged.
O24   TABLE_SEQ write and table           Applied in control-class order. A table message taken after the
      messages                            write is checked against the written number.
O25   Register message and earlier        The register message is handled only after every earlier UPDATE
      table messages                      and REPLY has been taken by its channel.
O26   Update or write_slot reply and      Completes at once as HOST and is not applied while the SDRAM is
      an SDRAM reset                      initializing. One whose SDRAM access was outstanding at the reset
                                          is acknowledged as HOST after the STATUS that reports the loss.
O27   fill_line reply and lookups of      The image is written when the reply enters the channel, and a
      its bucket                          lookup that enters after it sees the image. A read of the bucket
                                          issued before the reply has its fill dropped, and a fill of
                                          another bucket of the same cache line evicts the image.
O28   Link-up and expired outbound        Once every punt-class message received before link-up has been
      entries                             handled, each expired outbound entry whose punt was sent before
                                          link-up is freed. A token or PUNT_ANSWER for it arriving later is
                                          counted and ignored.
O29   Acknowledgement of an update and    The acknowledgement leaves only after the miss_tracker has taken
      a token or release of its key       the update's completion, so every frame released after the host
                                          can see the acknowledgement uses the new value.
====  ==================================  ===================================================================

