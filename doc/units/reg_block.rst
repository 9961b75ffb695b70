=========
reg_block
=========

1. Design
=========

reg_block is the engine's register bus. It takes the control-class receive
stream of the host link, checks the number of every UPDATE and REPLY
against TABLE_SEQ and its applied mark, turns the messages to be applied
into channel requests, serves REG_WRITE and REG_READ, and sends UPDATE_ACK,
REG_DATA and STATUS messages on the control-class transmit stream. It holds
the configuration registers, the next-hop table, the staging registers of
the prefix table, the result RAM of the table messages, the fill_line
images of both channels, the event counters of every unit and the SPI
flash master. Everything runs in clk_core. The register map is given in
register_map.rst.

The unit uses 7 DP16KD: 3 for the next-hop table, 2 for the event counters
and their state table, 1 for the flash page buffer and 1 for the result
RAM, which holds the applied marks.

2. Ports
========

The ports are listed below. Every stream is valid/ready.

==============  ====  ====================  =====================================================
Port            Dir   Width                 Description
==============  ====  ====================  =====================================================
clk             in    1                     clk_core
rst             in    1                     Synchronized reset of clk_core
ctl_rx_data     in    fword_t               Control-class messages from host_link
ctl_rx_valid    in    1
ctl_rx_ready    out   1                     Low during reset
ctl_tx_data     out   fword_t               UPDATE_ACK, REG_DATA and STATUS, one word each
ctl_tx_valid    out   1
ctl_tx_ready    in    1
upd_valid       out   2                     Request for channel A (bit 0) or B (bit 1)
upd_ready       in    2
upd_req         out   2 x chan_req_t        Request of each channel, held while its upd_valid
                                            is high
upd_row         in    2 x 3                 Row of the fill_line image asked for, per channel
upd_row_data    out   2 x 160               Image row asked for in the cycle before, per
                                            channel (section 3.7)
ack_valid       in    2                     Acknowledgement of channel A or B
ack_ready       out   2
ack_seq         in    2 x 16                Number of the acknowledged message, per channel
ack_result      in    2 x result_t          Result per channel
nh_rd_en        in    1                     Next-hop read enable (tunnel_out)
nh_rd_addr      in    10                    Next-hop index
nh_rd_port      out   2                     Egress port, the cycle after nh_rd_en
nh_rd_mac       out   48                    Outer destination MAC, the cycle after nh_rd_en
pfx_wr_valid    out   1                     Prefix table write
pfx_wr_ready    in    1
pfx_wr_addr     out   PREFIX_ADDR_W
pfx_wr_data     out   PREFIX_DATA_W
port_mac        out   4 x 48                MAC address of ports 0 to 3
underlay_ipv4   out   32                    Underlay IPv4 source address
underlay_ipv6   out   128                   Underlay IPv6 source address
vxlan_port      out   16                    VXLAN UDP port
hold_bound_us   out   16                    Hold bound in microseconds
table_loaded    out   2                     Table-loaded bit of channel A and B
table_reloaded  out   2                     One-cycle pulse per channel when the host writes 1
link_up         in    1                     Host link state
sdram_ready     in    2                     Controller initialized, per channel
sdram_lost      in    2                     Contents lost, per channel (level), the same net as
                                            the channel's sd_lost
board_status    in    8                     PLL locks and host presence, synchronized
reset_request   out   RESET_DOMAINS         Domain reset requests, held 16 cycles
phy_reset       out   4                     PHY reset, per port
led_user        out   1                     User LED
mdc             out   1                     MDIO clock, written by the host
mdio_out        out   1                     MDIO data out
mdio_oe         out   1                     MDIO output enable
mdio_in         in    1                     MDIO pin, synchronized inside
flash_sck       out   1                     Flash clock, to USRMCLK
flash_cs_n      out   1
flash_mosi      out   1
flash_miso      in    1
count_events    in    EVENT_COUNT           Event pulses of every unit
events          out   6                     The unit's own event pulses (section 9)
==============  ====  ====================  =====================================================

Channel c connects upd_valid[c], upd_ready[c], upd_req[c], upd_row[c] and
upd_row_data[c] to the update port of lookup_chan c, and ack_valid[c],
ack_ready[c], ack_seq[c] and ack_result[c] to its acknowledgement port.

The parameters are listed below.

==============  ===========  ==========================================================
Parameter       Default      Meaning
==============  ===========  ==========================================================
EVENT_COUNT     64           Number of counters, 3 to 512
PREFIX_ADDR_W   12           Width of the prefix table address, set by prefix_engine
PREFIX_DATA_W   64           Width of a prefix table word, at most 512
RESET_DOMAINS   9            Bits of the reset request register
SHIPPED_OFFSET  0x400000     First byte above the golden region, a multiple of 64 KB
SPI_DIVIDER     2            Half period of the flash clock in clk_core cycles
==============  ===========  ==========================================================

3. Control Messages
===================

3.1 Receive
-----------

Messages are handled one at a time in arrival order. The header decides the
expected payload, as listed below. A message that breaks any rule of its
row, ends early, runs past its length or carries ``error`` or a nonzero
``empty`` on its last word is dropped whole and counted (MALFORMED), and so
is a message of any other type. A dropped table message takes no number.

=============  ==================================  ============================================
Message        Rule                                Action
=============  ==================================  ============================================
UPDATE         Length 48, op INSERT, DELETE,       Numbered, then a request for the channel of
               SET_OVF or CLEAR_OVF                the key
REPLY          Length 48, or 208 with fill_line    Numbered, then an OP_REFILL request with
                                                   entry, gen and flags, and the bucket image
                                                   with fill_line
REG_WRITE      Length 0, header word only          Register write
REG_READ       Length 0, header word only          Register read and one REG_DATA
=============  ==================================  ============================================

For UPDATE and REPLY the entry block (three words) is followed, with
fill_line, by the bucket image (ten words, slot 0 first). The key's hash is
taken with ``vnet_pkg::h3`` in the cycle after the entry block and reduced
with ``vnet_pkg::bucket_of`` in the next, so the channel (hash bit 0) is
known before the image arrives. The image rows are written straight into
the image RAM of that channel (section 3.7). A request carries ingress 0,
frame tag 0, frame words 0 and the message's own number in
``update_seq``, for a REPLY as for an UPDATE, and the channel returns that
number with the acknowledgement.

With ready channels and back-to-back words, the receive stage takes an
UPDATE or a REPLY without image every 7 cycles, and a fill_line REPLY every
17 cycles (header, three entry words, two hash cycles, ten image words and
the load). At the control-class load of specification 11.5 (3.09 million
fill_line replies and 0.44 million updates a second) that is 55.6 million
of the 90 million cycles a second.

3.2 Table-Message Numbers
-------------------------

TABLE_SEQ (register 0x000A) holds the number expected next. A REG_WRITE
sets it, a REG_READ returns it, and a reset sets it to 0. Every well-formed
UPDATE and REPLY is sorted by d = (seq - TABLE_SEQ) modulo 65,536, with seq
from its header, and by the applied mark of its number in the result RAM
(section 3.4), as below.

================  ======  ========  =====================================================  ============
d                 Mark    Kind      Handling                                               Event
================  ======  ========  =====================================================  ============
0                 Clear   Next      Loaded into its channel's request register once        UPDATE or
                                    that is empty. TABLE_SEQ advances by one.              REPLY
0                 Set     Repeat    Not passed to a channel. Acknowledged with the         TABLE_REPEAT
                                    stored result. TABLE_SEQ advances by one.
1 to 32,767       Any     Gap       Dropped. Not acknowledged.                             TABLE_GAP
32,768 to 65,535  Clear   Late      Loaded into its channel's request register as a        UPDATE or
                                    next message is. TABLE_SEQ is kept.                    REPLY
32,768 to 65,535  Set     Repeat    As a repeat above, and TABLE_SEQ is kept.              TABLE_REPEAT
================  ======  ========  =====================================================  ============

A next message is sorted without delay (the fast path) when its number is
not in flight, and the mark read from the RAM while its entry block
arrives decides it. Every late message, every repeat and a next message
that may still be in flight take the slow path of section 3.4. A next
number can be in flight only after a write of TABLE_SEQ has moved the
register back over messages still owed an acknowledgement. A write
therefore sends every next message through the slow path until the
in-flight counter has once reached zero. The host writes TABLE_SEQ only
after link-up, so at most one next message per link-up waits there.

3.3 Channel Requests
--------------------

Each channel has one request register, made of its upd_valid and upd_req,
and one image RAM. A message sorted next or late is loaded into the
register of its channel when that register is empty, and the register empties when the
channel raises upd_ready. A message for a full register waits in the
receive stage together with every message behind it. A busy channel
therefore holds back the other channel's messages only once a second
message for it arrives, and the messages of one channel reach it in
number order. A fill_line reply that is not a gap waits before its image
for the register to empty, because the channel reads the image RAM for as
long as the reply before is offered.

A REG_WRITE or REG_READ is handled only when both request registers are
empty, so every earlier table message has been taken by its channel. A
write of TABLE_SEQ or of the table-loaded bits therefore keeps its place
behind the table messages sent before it.

3.4 Acknowledgements, Marks and Repeats
---------------------------------------

An acknowledgement taken from a channel is sent as one UPDATE_ACK with its
number and result, and the number's entry in the result RAM is written at
that take. The two channels are served in turn. The RAM holds 4,096
entries of 4 bits in one DP16KD, indexed by bits 11:0 of the number, in
the format below.

======  ========  ====================================================================
Bits    Field     Meaning
======  ========  ====================================================================
3       seq_12    Bit 12 of the number acknowledged
2:0     result    Result of that acknowledgement, 0 when the entry was never written
======  ========  ====================================================================

The applied mark of number n is set when the entry at n[11:0] has a
nonzero result and seq_12 equal to n[12]. A channel never acknowledges
with result 0 (HIT), and the RAM is zero at configuration, so no number
starts marked. The entry of the number 4,096 below n has the other value
of bit 12, so it reads as clear for n and is overwritten when n is
acknowledged. Under H13 of specification 4.9 the host never holds numbers
further apart than 4,096, so an entry 8,192 numbers old, which would read
as set, has always been overwritten by the number 4,096 after it. A
clk_core reset does not clear the RAM, so a message acknowledged before the
reset is a repeat after it, with the result stored before the reset.

The mark is written at the take rather than when the message enters its
channel. A message cut by a clk_core reset therefore leaves no mark and is
applied again when the host sends it again. Its channel order guarantees
that no later message of that channel was acknowledged.

A counter holds the table messages that have been taken and not yet
acknowledged. It counts up when a message is loaded into a request register
and down when an acknowledgement is taken from a channel. A message on the
slow path waits in the receive stage until both request registers are
empty and the counter is zero, so every table message taken before it has
been acknowledged and the mark and result of its first copy, if any, are
in the RAM. The RAM is then read in two cycles. With the mark set the
message is a repeat, and its acknowledgement is sent with the stored
result. With the mark clear the message is loaded into its channel's
request register, which is empty. Messages behind it wait until it has
been sent or loaded. No acknowledgement is taken from the channels during
the read, and the fast path reads a number that is not in flight, so a
read never meets a write of the same entry. The RAM is built without
read-during-write bypass (``no_rw_check``).

A fill_line REPLY on the slow path has its image written into the image
RAM of its channel as a next message does, because the mark is known
only after the image has arrived. The image is used only if the message is
loaded.

3.5 Transmit
------------

Every message sent is one header word with ``last`` set. REG_DATA echoes
the address and tag of its REG_READ, and STATUS carries the status word
(register 0x0002, bits 15:0) in header bits 87:72. The priority is REG_DATA,
then STATUS, then the acknowledgement of a repeat, then the channels'
acknowledgements.

A STATUS is due while the link is up and the status word differs from the
last one sent. The sent copy is cleared while the link is down, so every
link-up sends one. A loss of SDRAM contents also makes a STATUS due, from
the cycle in which the channel's sdram_lost input rises until a STATUS has
been loaded. No acknowledgement is loaded while a STATUS is due, so the
STATUS that reports a loss leaves before every acknowledgement of result
HOST that follows the loss (DR-31).

While the link is down no STATUS is due, and acknowledgements keep flowing
so that the channels never stall. One of result HOST is taken and dropped
in reg_block, with its result still written into the RAM, because it could
otherwise wait in the transmit register and leave at link-up ahead of the
STATUS. The others are sent and dropped by egress_queues. The host sends
again every table message whose acknowledgement it has not seen (H8).

The rule needs one property of lookup_chan. An acknowledgement of RES_HOST
must be offered no earlier than the first cycle in which the channel's
sd_lost is high, and sd_lost must be the same net as reg_block's sdram_lost
of that channel. The rise holds every acknowledgement in its own cycle, so an
offer in that cycle or any later one is sent after the STATUS, and no fixed
delay between the two is needed. During the seven cycles after a clk_core
reset, in which the lost inputs are ignored (section 3.6), acknowledgements
of result HOST are held. units/lookup_chan.rst, section 3.6, offers such
an acknowledgement only after sd_lost has been high for one cycle, which
meets the rule.

3.6 Table Loss
--------------

The lost input of a channel rises at a clk_sdram reset and stays high until
the channel, on its table_reloaded pulse, has sent CLEAR_LOST to its
controller. Its rising edge clears the table-loaded bit and sets the
channel's contents-lost bit. The host's write of table-loaded then takes
effect even while the input is still high, and clears the contents-lost
bit. The lost inputs read 1 for a few cycles after a clk_core reset, so
they are ignored for 7 cycles after it, and a level still high then counts
as a loss. A clk_core reset alone therefore leaves contents-lost at 0 and
table-loaded at 0, and the host sets table-loaded again without a reload.

3.7 fill_line Images
--------------------

Each channel's image is kept in a distributed RAM of 8 rows of 160 bits
(40 DPR16X4). Row r holds image bytes 20r to 20r + 19 with the first byte
in bits 159:152, so row 2s is the key of slot s and row 2s + 1 its value
and metadata. A row is written when its last byte arrives, in image words
1, 2, 3, 4, 6, 7, 8 and 9, and is cut from that word and the one before,
starting 4 x (r mod 4) bytes into the earlier word. The words of a gap are
not written.

The channel puts a row number on upd_row[c] and receives the row on
upd_row_data[c] in the next cycle. The RAM is written only while the
channel's request register is empty, so an offered reply's rows do not
change until the channel takes it, and a row may be read any number of
times.

4. Next-Hop Table
=================

The table holds 1,024 entries of 50 bits (egress port in bits 49:48, MAC in
47:0) in 3 DP16KD of 1,024 x 18. Port A serves the host's writes and
read-back through the NH registers, port B the read port of tunnel_out. The
read data appears in the cycle after ``nh_rd_en`` and holds until the next
read. It comes straight from the block RAM, whose clock-to-output delay
(about 4 ns at speed grade 8 in the place-and-route timing model) must be
allowed for by the reader.

A read of an entry by port B in the same cycle as its write by port A
returns undefined data. The host must therefore never rewrite an entry that
a mapping points to. It writes a free index and then updates the mappings.
The table is not cleared by a reset.

5. Prefix Table Writes
======================

The host writes the data words (PREFIX_DATA, word *k* holding bits
32\ *k*\ +31 to 32\ *k*) and the address, then writes 1 to PREFIX_COMMAND.
The write port is driven by the staging registers themselves. While a
prefix write is pending, a write to PREFIX_ADDR, PREFIX_DATA or
PREFIX_COMMAND waits in the control stream until the prefix_engine has
taken it, so the port holds its address and data and no register value
seen by the host changes.

6. Event Counters
=================

Every bit of ``count_events`` has a 32-bit counter, kept in one DP16KD of
512 x 32. Each bit first counts in a pre-counter of P bits, which is a
maximal-length LFSR with XNOR feedback. An event advances it by one state
and a visit returns it to the all-zero state through the flip-flops'
reset, so a pre-counter needs one LUT for its feedback and no carry chain.
A second DP16KD holds the table that turns an LFSR state and the event of
the visit cycle into a count.

A sweep visits one counter a cycle, chosen by a one-hot ring. At the visit
the state and the event of that cycle are taken and the pre-counter is
cleared. The count is looked up, and the counter is read one cycle after
the visit and written with the sum three cycles after it.

A register read of a counter does not wait for the sweep. The ring holds
for one cycle (the pause), and the read's own counter is visited in that
cycle through the same pipeline, so the value returned is the count at
the pause. The pause is made only while no clearing sweep runs, and only
when the read's counter is neither of the two counters visited last, nor
the one that the ring holds or the one after it. A visit of those would
read or write the counter RAM in the cycle of a sweep access to the same
word, or before the sweep's own write of it. The pause comes in the second
cycle after the request, or up to 4 cycles later near the sweep, and the
value is returned with the counter's write, three cycles after the pause.
A read in the first EVENT_COUNT + 1 cycles after a clear or a reset also
waits for the clearing sweep. A REG_READ of a counter is answered 12
cycles after its message is offered, and a poll of the core's 149 counters
with back-to-back messages takes 1,501 cycles (unit testbench tb_reg_poll).

A read is answered before the next one is taken, so pauses are at least
six cycles apart and fewer than one cycle in four is a pause. Two visits of
a counter are then at most G = EVENT_COUNT + floor((EVENT_COUNT + 2) / 3)
cycles apart, and its pre-counter sees at most G - 1 events between them
and the event of the visit itself. With P = ceil(log2(G + 1)) these are fewer than the 2^P - 1
states of the LFSR, so no event is lost. The table below gives P.

=============  =====  =====
EVENT_COUNT    G      P
=============  =====  =====
64 (default)   86     7
149 (core)     199    8
512            683    10
=============  =====  =====

Counters wrap at 2^32. A reset or a write of 1 to COUNTER_CLEAR starts a
clearing sweep, which writes each counter with the events of its
pre-counter alone. The counter order is set where the units are joined in
vnet_core.

7. Flash Master
===============

7.1 Layout
----------

The flash (128 Mbit, assumed) is divided as listed below.

========  ==========  ===========  ===================================================
Region    Offset      Size         Contents
========  ==========  ===========  ===================================================
Golden    0x000000    4 MB         Golden image, with the dual-boot arrangement
Shipped   0x400000    4 MB         Shipped image
User      0x800000    8 MB         Host data
========  ==========  ===========  ===================================================

7.2 Operations
--------------

The host sets FLASH_ADDR and FLASH_LENGTH, fills the page buffer for a
program, and writes the operation code to FLASH_COMMAND. The operations and
the flash commands they send are listed below (a common SPI NOR command set
is assumed).

=========  ====  ===================================  ============================================
Operation  Code  Flash commands                       Refused when
=========  ====  ===================================  ============================================
Read       1     READ (0x03), address, data           Length 0 or above 256
Erase      2     WREN (0x06), SECTOR ERASE (0xD8),    Sector base below SHIPPED_OFFSET
                 then RDSR (0x05) until WIP clears
Program    3     WREN (0x06), PAGE PROGRAM (0x02),    Start address below SHIPPED_OFFSET, length
                 data, then RDSR until WIP clears     0 or above 256
=========  ====  ===================================  ============================================

A command written while the master is busy is refused, and so is every
other value of the register (all 32 bits are decoded). A refused command sends nothing to the flash, sets the refused bit of
FLASH_STATUS and is counted (FLASH_REFUSED). An accepted command clears the
refused and done bits, and done is set when the operation ends. A program
that crosses a page boundary wraps within the page, as the flash does. The
master sends no other command, so the golden region can be read but never
erased or programmed.

Read data is stored big-endian, byte 4\ *k* of the operation in bits 31:24
of buffer word *k*, and the last word is left-aligned with its unused low
bytes zero. The engine owns the buffer while busy, so buffer accesses are
made only while FLASH_STATUS shows idle.

7.3 Timing
----------

SCK runs at clk_core / (2 x SPI_DIVIDER), 22.5 MHz by default, in SPI mode
0. MOSI changes after a falling edge and MISO is sampled in the cycle that
raises SCK, half a period (22 ns) after the falling edge on which the flash
drives it. SCK may pause between bytes. CS_n stays high for 16 cycles
(178 ns) between commands. SCK leaves on the CCLK pin through USRMCLK,
instantiated in vnet_top.

8. Resets
=========

A clk_core reset returns every register to its reset value (register map),
TABLE_SEQ to 0 among them, drops a message in progress and the requests
held for the channels, clears the in-flight counter and the transmit
register, and starts a clearing sweep of the counters. The next-hop table
and the result RAM, with its applied marks, keep their contents. A flash operation in progress is
cut with CS_n raised, so an erase or program already sent completes in the
flash while the master reads idle. Every
stream port is not-ready, and upd_valid low, while reset is high. A message
offered in the first cycle after the reset is taken.

The reset request register holds its bits for 16 cycles (178 ns) after a
write, so the request outlives a clk_core reset that it causes. The
reference-clock domain in vnet_top catches it and holds the domain reset.

9. Event Bits
=============

The unit's own event bits, one-cycle pulses in clk_core, are listed below.

====  ===============  ===========================================================
Bit   Name             Counted when
====  ===============  ===========================================================
0     UPDATE           An UPDATE sorted next or late is loaded into a request register
1     REPLY            A REPLY sorted next or late is loaded into a request register
2     MALFORMED        A control message is dropped (section 3.1)
3     FLASH_REFUSED    A flash command is refused (section 7.2)
4     TABLE_GAP        A table message is dropped as a gap (section 3.2)
5     TABLE_REPEAT     A table message is sorted as a repeat, next or earlier (section 3.2)
====  ===============  ===========================================================

10. Verification
================

The unit testbench (tests/unit/reg_block/run.sh, Verilator --binary
--timing) drives the control stream with random ready on the transmit side,
models both channels and the prefix port, and connects a behavioural SPI
flash that checks write enable, command framing and busy polling. Expected
channels and buckets come from gen_vectors.py, which computes H3 and the
range reduction from the model's matrix, apart from the RTL.

Each channel model takes requests with random, stuck or constant ready and
acknowledges them in order after random delays, with a result that it
chooses itself. It raises ready only for a request that it has already
seen, and for a fill_line reply only after it has read all eight rows
through the row port while the reply was offered, so every image checked
is the one the port returns. The testbench keeps its own TABLE_SEQ and
sorts every table message it sends into next, gap, late or repeat. It keeps the marks as the
result RAM holds them once every message sent so far has been
acknowledged, undoes those of messages cut by a reset, and keeps the last
result given for each number index. Every UPDATE_ACK on the transmit side
must be the next acknowledgement taken from a channel, or the
acknowledgement of the oldest repeat, with the stored result, sent only
when every message taken before the repeat has been acknowledged. The
checks are listed below.

=====================================================================  ==========================================
Check                                                                  Stimulus
=====================================================================  ==========================================
Register write and read-back, defaults, configuration outputs          Every configuration register, TABLE_SEQ
Write in effect three cycles after its message is taken                VXLAN_PORT
UPDATE to the right channel, bucket, op, own number, key, value and    48 keys, IPv4 and IPv6, all four ops
metadata
REPLY with entry, gen, flags and own number, bucket image slot 0       8 replies with and without fill_line
first
Malformed messages dropped and counted, taking no number               Bad length, early last, bad op, TENANT,
                                                                       short image, error mark
UPDATE_ACK for every applied message, own number and result            Every case, random acknowledgement delay
Gaps dropped, not acknowledged, counted, TABLE_SEQ kept                +1 and +32,767
Resend from the lost number applied once, in order                     Lost number, two gaps, then all three
Repeats not applied, acknowledged with the first result after every    Three repeats, +32,768, a repeat while two
earlier message, and the messages behind them held                     acknowledgements are owed, a repeat of a
                                                                       message in flight
Next number in flight after a TABLE_SEQ write waits and repeats        TABLE_SEQ moved back over a held message
Earlier marked number repeated, next one applied                       TABLE_SEQ one past the newest acknowledged
Earlier unmarked number applied late, TABLE_SEQ kept, copy repeated    Number 4 below TABLE_SEQ
Entry of the number 4,096 below reads as clear                         n + 4,096 after n, then n again
Unmarked +32,768 applied late, and its entry marks 0x1234              0x9234 then 0x1234
Number wrap                                                            0xF000, then 65,535 and 0
Busy channel A does not hold channel B, a second message for A holds   Channel A stuck, B always ready
the one behind it, A's requests in order
Register messages wait for the held table message                      Write and read behind a held UPDATE
fill_line images held per channel, read through the row ports          Images for A, B and A with A stuck
Receive rate with ready channels                                       Six fill_line replies, six updates
Event counters of UPDATE, REPLY, MALFORMED, gap and repeat             All table cases above
STATUS at link-up, on table-loaded and on a loss                       Link-up, table-loaded write, two losses
HOST acknowledgement after the STATUS of its loss                      Offered in the cycle of the loss and one
                                                                       cycle after it
HOST acknowledgement dropped while the link is down, others sent,      Link down, then a repeat after link-up
its repeat after the link-up STATUS
Next-hop read port and read-back                                       16 entries
Prefix write port with address and data held                           3 writes, ready mostly low
Prefix data read-back, write-only and unlisted addresses read zero     3 words, 6 addresses
Reset request held for 16 cycles                                       One request
Counters equal to the pulses sent, clear                               18 bits, one firing every cycle
149 counters equal to their pulses (tb_reg_counters)                   Every bit every cycle, random and bursty
                                                                       traffic, a read in mid-traffic, clear,
                                                                       reset in mid-traffic, an event in the
                                                                       first cycle after a reset
Every counter read in mid-traffic lies between the totals before and   A poll of 149 counters in order and 300
after it (tb_reg_counters)                                             random reads, every bit every cycle
Read at once after a clear waits for the clearing sweep, totals exact  Clear, then every bit every cycle, a
(tb_reg_counters)                                                      counter half a sweep ahead read
Visits of a counter at most G cycles apart (tb_reg_counters)           Every case of tb_reg_counters
A table message behind a poll of 149 counters reaches its channel      149 back-to-back REG_READ, then an
within 4,500 cycles (tb_reg_poll), one read answered in 20 cycles      UPDATE
Flash erase, program and read-back of the shipped region               One sector, one page, a 13-byte read
Golden-region erase and program refused and counted, read allowed      Erase at 0, program and erase below it
Undefined command codes refused and counted, refused bit set, nothing   0, 4 to 9, 0x101, 0x80000002 and
framed on the flash pins                                               0xFFFFFFFF, shipped address, length 16
Reset in mid-message with a held request, access in the first cycle    Half an UPDATE, then REG_READ, TABLE_SEQ,
after it, marks kept, the held message applied again                   number 0 (a repeat), the held number and
                                                                       its repeat
Loss pending across a clk_core reset reported, none without one        Two resets
No result RAM write during a repeat's read                             Assertion over the whole run
=====================================================================  ==========================================

Three checks of the rule before the applied marks stay in and must fail.
They expect +32,768 to be a repeat, 0x1234 to be applied after it, and
number 0 to be applied after a clk_core reset. A pass of any of them fails
the run.

The results and the out-of-context timing are kept in runs/top_ooc.md,
and those of the smaller counters, prefix staging and fill_line images in
runs/reg_block_ooc.md.
