=========
rgmii_mac
=========

1. Design
=========

rgmii_mac is one Gigabit Ethernet port. Four instances serve ports 0 to 3.
Each has three clock domains: receive runs on the port's own receive clock
(rgmii_rxc[n]), transmit runs on clk_tx125, and the frame-bus side runs on
clk_core. Only 1000 Mb/s operation is supported, so every RGMII clock cycle
carries one byte, its low nibble on the rising edge and its high nibble on
the falling edge.

Receive captures RXD[3:0] and RX_CTL with IDDRX1F, finds the preamble and
SFD, checks the FCS, strips it and checks the length. It gathers the frame
into 128-bit frame-bus words in rgmii_rxc and writes them into a
clock-crossing FIFO (rtl/common/cdc_fifo.sv) that makes a frame visible to
clk_core only at its last word. A one-bit status FIFO beside it carries the
verdict of each frame. The clk_core side reads the verdict first, then
either passes the frame's words to rx_word or reads and discards them, one
word a cycle in both cases. The tunnels therefore see only good frames
(specification 7.3).

Transmit narrows 128-bit frame-bus words to 32-bit words in clk_core and
writes them into a second clock-crossing FIFO that also commits at the last
word. The transmitter in clk_tx125 starts a frame only when the FIFO shows
a word, and by then the whole frame is in the FIFO, so it cannot underrun.
It sends seven preamble bytes and the SFD, the frame, zero padding up to 60
bytes, the FCS and a gap of 12 idle bytes. TXD[3:0], TX_CTL and TXC leave
through ODDRX1F.

The output of each data FIFO passes a two-entry register slice before any
decision is taken on it, because the block RAM's clock-to-output delay
leaves too little of the cycle otherwise. rx_word leaves through a second
slice, because tunnel_in decodes rx_ready from the word on offer and that
path must end at registers next to the port rather than run on into the
FIFO read. Event pulses from the two line
domains reach clk_core as gray-coded counts (section 8), so bursts of events
are never lost.

2. Ports
========

The ports are listed below. The RGMII signals are the fabric side of the
pad buffers, which vnet_top places, and each must connect to its pad with
nothing in between so that the DDR cells are placed in the I/O logic.

=============  ====  ========  ===========  =================================================
Port           Dir   Width     Clock        Description
=============  ====  ========  ===========  =================================================
clk_core       in    1         -            Core clock, 90 MHz
rst_core       in    1         clk_core     Synchronized reset of clk_core
rgmii_rxc      in    1         -            Receive clock of the port, 125 MHz, from its PCLK pin
rst_rxc        in    1         rgmii_rxc    Synchronized reset of the port's receive domain
clk_tx125      in    1         -            Transmit clock, 125 MHz
rst_tx125      in    1         clk_tx125    Synchronized reset of clk_tx125
rgmii_rxd      in    4         rgmii_rxc    RXD[3:0] from the pad
rgmii_rx_ctl   in    1         rgmii_rxc    RX_CTL from the pad
rgmii_txd      out   4         clk_tx125    TXD[3:0] to the pad
rgmii_tx_ctl   out   1         clk_tx125    TX_CTL to the pad
rgmii_txc      out   1         clk_tx125    TXC to the pad, edge-aligned with the data
rx_word        out   fword_t   clk_core     Received frames to tunnel_in
rx_valid       out   1         clk_core     rx_word valid
rx_ready       in    1         clk_core     tunnel_in takes rx_word
tx_word        in    fword_t   clk_core     Frames to send, from egress_queues
tx_valid       in    1         clk_core     tx_word valid
tx_ready       out   1         clk_core     The MAC takes tx_word
events         out   9         clk_core     One-cycle event pulses (section 5)
=============  ====  ========  ===========  =================================================

3. Receive
==========

3.1 Framing
-----------

A frame starts when RX_DV is asserted with 0x55 or 0xD5 on the line. Any
number of 0x55 bytes may precede the SFD (0xD5). Any other byte before the
SFD discards the event until RX_DV falls. The frame runs from the byte after
the SFD to the fall of RX_DV. RX_DV is the value on the rising edge of RX_CTL,
and RX_ER is the exclusive OR of its two edges.

The bytes after the SFD pass a four-byte delay line, so the four bytes left
in it when RX_DV falls are the FCS and are never written. The CRC-32 is run
over every byte after the SFD, and the frame is good when the register holds
the residue 0xDEBB20E3 at the end. The checks applied, in order of priority,
are listed below. Each frame gives exactly one event.

========  =====================================================  ==============
Priority  Condition                                              Event bit
========  =====================================================  ==============
1         Not admitted to the FIFO, or cut by a full FIFO        RX_OVERFLOW
2         Under 60 bytes or over 1,592 bytes without the FCS     RX_LENGTH
3         RX_ER asserted while RX_DV was high                    RX_CODE
4         FCS residue wrong                                      RX_FCS
5         None of the above                                      RX_FRAME
========  =====================================================  ==============

Only a frame that ends with RX_FRAME reaches rx_word. An over-length frame
stops writing at 1,592 bytes.

3.2 FIFO admission
------------------

A frame is admitted at its first write to the data FIFO, when the status
FIFO and the data FIFO both have room and no terminator is pending. A frame
that is refused is not written at all. A frame whose later write finds the
data FIFO full is cut, and its words already in the FIFO must still be
closed so that the reader stays in step. The receiver then writes one last
word with a bad verdict as soon as there is room, and refuses new frames
until it has done so. The data FIFO holds more than two maximum frames, so
the words of one cut frame can never fill it.

Admission at the first write, rather than at the SFD, gives the FIFO about
30 cycles to leave reset when a frame starts in the first cycle after an
rgmii_rxc reset, against the 7 or so cycles that the FIFO needs. A word is
written when the first byte of the next word leaves the four-byte FCS delay
line or the frame ends, so the first write of a frame comes with its 17th
byte, or at the end of a shorter frame.

3.3 clk_core side
-----------------

The reader takes one verdict, then the frame's words up to the one marked
last. The words of a good frame go to rx_word unchanged, first byte in
data[127:120], with ``empty`` set on the last word. A bad frame is read and
dropped at one word a cycle. The next verdict is taken while the current
frame is still being read, so the first word of the next frame can follow
the last word of the current one in the next cycle. ``error`` is never set
except by the reset case of section 7.

4. Transmit
===========

The clk_core side takes one 128-bit word and writes it as one to four 32-bit
words, one a cycle. It takes the next word in the cycle after the last of
these, because tx_ready must not depend on the FIFO's room (section 7).
``error`` on the last word is carried to the last 32-bit word. A frame that reaches 1,592 bytes and goes on is ended there with an
error mark, and its remaining words are taken and dropped, so a frame never
exceeds the FIFO.

The transmitter sends each frame as below. After the twelfth gap byte the
next frame starts at once if the FIFO shows a word.

======================  =======================================================
Field                   Bytes
======================  =======================================================
Preamble                7 of 0x55
SFD                     0xD5
Frame                   As given, 1 to 1,592 bytes
Padding                 Zero bytes up to 60 bytes of frame
FCS                     Complement of the CRC-32, least significant byte first
Gap                     12 idle bytes (TX_EN low)
======================  =======================================================

A frame marked ``error`` is sent with the CRC not complemented, which is
never a valid FCS, so the link partner drops it (TX_STOMP). A frame whose
FIFO is cleared by a clk_core reset while it is being sent is ended the
same way, with the uncomplemented CRC of the bytes already sent starting at
the next byte. The bytes before that FCS are therefore the start of the
frame.

TXC is the output of an ODDRX1F with D0 = 1 and D1 = 0, so it leaves with
the same delay as the data and edge-aligned with it. The design relies on
the PHY running in RGMII-ID mode and adding the 2 ns clock delay at its
TXC input, and no delay is added in the FPGA.

5. Event bits
=============

The event bits, one-cycle pulses in clk_core, are listed below.

====  =============  ==========  ===============================================================
Bit   Name           Source      Counted when
====  =============  ==========  ===============================================================
0     RX_FRAME       rgmii_rxc   A good frame is committed to the receive FIFO
1     RX_FCS         rgmii_rxc   A frame is dropped for its FCS
2     RX_LENGTH      rgmii_rxc   A frame is dropped for its length
3     RX_CODE        rgmii_rxc   A frame is dropped for RX_ER
4     RX_OVERFLOW    rgmii_rxc   A frame is dropped because the receive FIFO was full
5     RX_ABORT       clk_core    A good frame is cut by an rgmii_rxc reset after a word of it was forwarded
6     TX_FRAME       clk_tx125   A frame is sent with a good FCS
7     TX_STOMP       clk_tx125   A frame is sent with an inverted FCS
8     TX_ABORT       clk_core    A frame is cut by a clk_tx125 reset while clk_core writes it
====  =============  ==========  ===============================================================

6. Buffers
==========

6.1 Sizes
---------

Each port uses five DP16KD, so the four MACs use 20 against the
requirements' estimate of 12 for the unit. The receive FIFO carries whole
frame-bus words (section 6.2), and a word of 134 bits needs four blocks of
512 x 36 whatever the depth. The whole design then holds 174 of the
device's 208 blocks, against 166 with 32-bit receive words (synthesis of
commits ad97300 and 1ca097a, runs/ports_ooc.md). The FIFOs are sized as
follows.

================  =================  ==========  ========================================================
FIFO              Words              DP16KD      Derivation
================  =================  ==========  ========================================================
Receive data      512 x 134 bits     4           8,192 bytes, over five maximum frames (5 x 100 words)
Receive status    32 x 1 bit         0 (LUT)     One verdict per frame in the data FIFO
Transmit data     512 x 36 bits      1           2,048 bytes, one maximum frame plus 456 bytes
================  =================  ==========  ========================================================

Receive. A receive word is one fword_t (128 data bits, ``last``, ``empty``
and ``error``). While tunnel_in keeps up, a committed frame waits at most
for one frame of each other port, 3 x 105 cycles or 3.5 us at 1,596 bytes,
in which 440 more bytes of its own line arrive. The FIFO therefore fills
only when tunnel_in stops reading for its own reasons, such as a full ring. It then absorbs
8,192 bytes, 65.5 us of line rate, before frames are counted as
RX_OVERFLOW. A frame is also refused while the status FIFO holds 32
verdicts, which can happen before the data FIFO is full only when the
frames waiting average 256 bytes or less.

Transmit. A frame can be committed only when all of it fits, so the FIFO
must hold a maximum frame. The clk_core side writes 16 bytes every five
cycles at 90 MHz (288 MB/s, 2.3 times the line rate), so a 1,592-byte frame
is written in 498 cycles (5.5 us) while the frame before it takes 12.9 us
to send. The next frame is therefore
whole in the FIFO before the current one ends, and frames of 256 bytes and
up leave back to back at line rate.

6.2 Receive read rate
---------------------

tunnel_in reads one port's frame at a time, so each port must deliver a
frame much faster than the line brings it. While rx_ready is high the MAC
gives one 128-bit word a clk_core cycle (1,440 MB/s, 11.5 times the 125
MB/s of the line). A committed frame is read without a gap, because the
write pointer shown to clk_core steps one word per rgmii_rxc cycle after
the commit, faster than the reader takes words, and the next verdict is
taken ahead (section 3.3).

tunnel_in spends a selection cycle and a start cycle on each frame, one
cycle per word, and one cycle each on the source, descriptor and decision
writes, which refuse input (tunnel_in chapter, section 6). A VXLAN frame of
W words therefore costs W + 5 cycles while the lookup channel takes each
request at once, and at least 11 because its last word waits for the
finalize sequence of the frame before. A frame that is not
VXLAN has no decision write and costs W + 4 cycles, at least 8. The load of
four ports at line rate is given below for the smallest frame, the
smallest VXLAN frame of the specification's frame-rate table (section
11.1), the line-rate target and the largest frame. Between these sizes the
share is highest for a frame one byte into a new word, so the worst such
frame of each range is listed as well (69, 117 and 261 bytes).

==========  ======  =====  ============  ==========  ==========  ==========
On wire     Read    Words  Frames/s,     Cycles a    Cycles/s    Share of
(bytes)     bytes          four ports    frame                   90 M
==========  ======  =====  ============  ==========  ==========  ==========
64          60      4      5,952,381     8           47.6 M      52.9%
69          65      5      5,617,978     9           50.6 M      56.2%
114         110     7      3,731,343     12          44.8 M      49.8%
117         113     8      3,649,635     13          47.4 M      52.7%
256         252     16     1,811,594     21          38.0 M      42.3%
261         257     17     1,779,359     22          39.1 M      43.5%
1,596       1,592   100    309,406       105         32.5 M      36.1%
==========  ======  =====  ============  ==========  ==========  ==========

From 114 bytes up, four ports at line rate need at most 52.7% of the
input cycles, and from 256 bytes up at most 43.5%, so tunnel_in may refuse
a port in close to every other cycle and still keep up. Frames under 114
bytes, which are never VXLAN, fit the input as well (at most 56.2%), but
tunnel_in's output side limits them (tunnel_in chapter, section 6).

A 32-bit crossing gives one frame-bus word every four cycles, so a frame
would cost ceil(L/4) + 2 cycles for L bytes, 124% of the cycles at 114
bytes and 137% at 1,596 bytes. A 64-bit crossing would keep two blocks a
port, but a frame would cost 19 cycles at 114 bytes and 204 at 1,596
bytes, 79% and 70% of the cycles. Whole frame-bus words therefore cross
the clocks, at the cost of two more blocks a port.

7. Resets
=========

Each domain's reset acts on its own side of the unit, and a reset on either
side of a FIFO clears the whole FIFO (specification 9.2). The effect of each
reset alone is given below.

=============  ===========================================================================
Reset          Effect
=============  ===========================================================================
rst_rxc        Receive framing restarts and the receive FIFOs are cleared. The frame on
               the line is lost, and so are committed frames not yet read. A frame that
               clk_core was forwarding is ended with a last word marked ``error``
               (RX_ABORT) as soon as rx_ready allows, and tunnel_in drops it. A frame
               whose verdict was taken but none of whose words was forwarded (the
               first cycle of its read, or a wait behind a full output slice) is
               cleared with no error word and not counted. A frame that starts in the
               first cycle after the reset ends is received.
rst_tx125      The transmitter and its FIFO are cleared. The frame on the line is cut by
               the ODDRX1F reset and not counted. The clk_core side holds tx_ready low
               during the reset, then takes and drops the rest of the frame it was
               writing (TX_ABORT). A frame whose first word alone was taken and is
               still held is not cut, and is written whole after the reset. Frames
               already committed to the FIFO are lost. egress_queues keeps its queued
               frames.
rst_core       The clk_core side and both FIFOs are cleared, and the receive framing is
               reset with them so that the tail of a cleared frame is never committed.
               A frame being sent is ended with an inverted FCS. tx_ready is low and
               rx_valid is low during the reset.
=============  ===========================================================================

Logic that outlives a reset of another domain never takes that reset as its
asynchronous reset or straight from a ``reset_sync``. It takes a level from
a two-register ``sync_bit`` on its own clock, so every register that decides
on the reset sees it in the same cycle. Each level reads high during the
reset of its own clock. The levels are listed below.

===================  ===========  ===================  ==================================
Level                Clock        Follows              Used by
===================  ===========  ===================  ==================================
rxc_in_reset         clk_core     rst_rxc              Receive reader, receive slice
tx_in_reset          clk_core     rst_tx125            Transmit narrowing (tx_ready)
core_in_reset_at_tx  clk_tx125    rst_core             Transmit slice
===================  ===========  ===================  ==================================

A level rises two or three cycles after its reset asserts and falls two or
three cycles after the release. The FIFO is cleared at once by its joint
reset, so in the cycles before the level rises the surviving side sees the
FIFO's valid or ready fall between two edges. Each decision on such an
output is therefore taken by one register. A register slice loads its data
registers whenever they are free and takes the FIFO's valid into one valid
flag, the receive reader does the same with the status FIFO, and the
transmit side takes tx_word only into an empty hold, so tx_ready never
depends on the FIFO's room. Whether the rest of a frame is dropped after a
clk_tx125 reset depends only on the words taken from tx_word, never on the
words that the FIFO took, and the event pulses pass one register on
rst_core alone before they leave the unit.

In those cycles the receive reader may still forward the word that its
slice took, and the frame then ends with the error word. The transmit side
may take a word into its hold. A word taken with frame_open low is marked
as the only word of its frame taken (hold_first), and when the level rises
with such a word held, the hold is kept with its index and quad count
restarted and no TX_ABORT is counted. The FIFO's clear removed any quads
of it already written, so the frame is written whole once the FIFO is
back. A frame with a later word taken is cut, counted as TX_ABORT and its
rest dropped. After a clk_core reset the
transmitter sends at most three more bytes from its slice before the
uncomplemented CRC, so the bytes on the wire are still the start of the
frame. A level falls before the FIFO behind it has left reset, which takes
at least five cycles, so no word is taken and lost in between. tx_ready is
low from the rise of tx_in_reset to its fall, and a word offered in the
first cycle after the fall is taken.

8. Clock crossings
==================

The crossings of one port are listed below. The bound is the largest routed
delay allowed from the launching register to the first synchronizer
register.

====  =====================  ======================  ======================================  ========
No.   From, to               Carries                 Synchronizer                            Bound
====  =====================  ======================  ======================================  ========
1     rgmii_rxc, clk_core    Receive data words      cdc_fifo 512 deep, commit at last       8.00 ns
2     rgmii_rxc, clk_core    Frame verdicts          cdc_fifo 32 deep, commit at each word   8.00 ns
3     rgmii_rxc, clk_core    Five receive events     4-bit gray count per event, sync_bit    8.00 ns
4     clk_core, clk_tx125    Transmit data words     cdc_fifo 512 deep, commit at last       8.00 ns
5     clk_tx125, clk_core    Two transmit events     4-bit gray count per event, sync_bit    8.00 ns
6     rgmii_rxc, clk_tx125,  Domain resets as         reset_sync, 3 stages                    none
      clk_core (each way)    asynchronous resets
7     rgmii_rxc, clk_core    rgmii_rxc reset level   sync_bit, high during rst_core          8.00 ns
8     clk_tx125, clk_core    clk_tx125 reset level   sync_bit, high during rst_core          8.00 ns
9     clk_core, clk_tx125    clk_core reset level    sync_bit, high during rst_tx125         8.00 ns
====  =====================  ======================  ======================================  ========

The largest routed cross-domain delays of the out-of-context runs are 1.51
ns for one MAC and 1.73 ns for four MACs placed with tunnel_in
(runs/ports_ooc.md, run M6).

An event is counted in its line domain, and clk_core emits one pulse for
each step of the synchronized count, at most one a cycle, one cycle after
the step. A line domain
produces at most one event of a kind every two of its cycles (16 ns), and
clk_core takes one every 11.1 ns,
so the count never runs more than a few steps ahead of its 16-step range.

9. RGMII timing budget
======================

9.1 Receive
-----------

The PHY must run in RGMII-ID mode, so it delays RXC against the data and
each edge of RXC falls near the middle of the data eye. The budget for one
DDR half period (4.0 ns) is given below. Figures marked A are assumed and
must be checked against the PHY and board finally used. The PHY figures
are the integrated-delay transmitter figures of "Reduced Gigabit Media
Independent Interface (RGMII)", version 2.0, timing table.

=======================================================  ===========  ===========
Item                                                     Setup (ns)   Hold (ns)
=======================================================  ===========  ===========
Data valid around the RXC edge at the PHY pins (A)       1.20         1.20
Board skew between RXC and RXD or RX_CTL (A)             -0.10        -0.10
Available at the FPGA pins                               1.10         1.10
IDDRX1F needs, clock on a PCLK pin, data centered (A)    0.60         0.60
Margin                                                   0.50         0.50
=======================================================  ===========  ===========

The IDDRX1F figures must be replaced by those of "ECP5 and ECP5-5G Family
Data Sheet", section on generic DDR input timing, for speed grade 8 with
the clock on a PCLK pin. The receive clock stays on its PCLK pin and the
primary clock network, and RXD and RX_CTL go straight from their pads into
the IDDRX1F, so the figure holds whatever the placement.

9.2 Transmit
------------

TXD, TX_CTL and TXC leave through ODDRX1F cells of one bank from the same
clock, so they are edge-aligned at the pins. The PHY's internal delay of
TXC provides the setup, and the rest of the 4.0 ns half period the hold
(4.0 less the longest delay of 2.5).

=======================================================  ===========  ===========
Item                                                     Setup (ns)   Hold (ns)
=======================================================  ===========  ===========
PHY internal TXC delay, 1.5 to 2.5 (A)                   1.50         1.50
Output skew between ODDRX1F pins of one bank (A)         -0.30        -0.30
Board skew between TXC and TXD or TX_CTL (A)             -0.10        -0.10
Available at the PHY                                     1.10         1.10
PHY needs, integrated delay, RGMII version 2.0 (A)       1.00         1.00
Margin                                                   0.10         0.10
=======================================================  ===========  ===========

The transmit margin is small and depends on the PHY's delay range, so the
PHY chosen must state its TXC delay and receive setup and hold.

10. Verification
================

The unit testbench (tests/unit/rgmii_mac/run.sh, Verilator --binary
--timing) connects the MAC to a behavioural PHY that loops transmitted
frames back. The PHY's receive clock sweeps between -100 and +100 ppm of
125 MHz, and the PHY delays RXC by 2 ns against the data and samples TXD 2
ns after each TXC edge, as RGMII-ID does. The checks are listed below.

=====================================================================  ==========================================
Check                                                                  Stimulus
=====================================================================  ==========================================
Looped frames equal the sent frames padded to 60 bytes                 31 frames of 1 to 1,592 bytes, stalls on
                                                                       both clk_core ports
FCS, runt, over-length and RX_ER frames dropped and counted            12 frames injected at the PHY
Transmit gap exactly 12 bytes, all frames looped back intact           120 frames of 256 bytes back to back
No receive loss at line rate with the PHY clock at +100 and -100 ppm   60 frames of 256 bytes at each extreme
Overflow: delivered frames intact and in order, the rest counted       20 frames of 1,000 bytes, rx_ready low
Committed frames read at one word a cycle, with no gap between frames  11 frames of 60 to 1,592 bytes (3,722
                                                                       in all) held with rx_ready low, then
                                                                       read with rx_ready high
Reset of rgmii_rxc mid-frame, next frame in the first cycle after it   Preamble on the line in that cycle
Reset of rgmii_rxc while clk_core forwards a frame                     Frame ends with ``error``, RX_ABORT
Reset of clk_tx125 mid-frame                                           Cut frame bad on the wire and the start
                                                                       of a sent frame, others intact
Error-marked frame                                                     Sent with an inverted FCS, TX_STOMP
Reset of clk_core in mid-traffic                                       No corrupt frame, the cut frame the start
                                                                       of a sent frame up to its FCS, traffic
                                                                       resumes
The checks reject a corrupted frame                                    Expected byte flipped (+break_check)
=====================================================================  ==========================================

A second testbench in the same script, tb_rgmii_mac_ports, connects four
MACs to PHYs at +100, -100, +60 and -40 ppm that send back to back with the
12-byte gap. A reader takes one frame at a time in round-robin order with
the input cycle costs of tunnel_in (section 6.2, VXLAN costs for every
frame). Its checks are listed below.

=====================================================================  ==========================================
Check                                                                  Stimulus
=====================================================================  ==========================================
Four ports at line rate, no RX_OVERFLOW, every frame intact and in     168 frames a port in random order: 16 of
order                                                                  1,592, 16 each of 252 and 257, 24 each
                                                                       of 110 and 113, 48 of 60 bytes, 24 of
                                                                       random length
Line rate on four ports with a third of the reader's data cycles       68 frames a port, 60 of 252 and 8 of
refused at random, no loss, a refused word held on rx_word until       1,592 bytes
taken
Reset of rgmii_rxc on port 2 while its frame is read and the next      Reader held off for three frames, then
verdict is taken: the frame ends with ``error``, every good frame      7 frames of 1,592 bytes a port, the sixth
started after the reset is delivered and no other, a frame starts in   of port 2 with a bad FCS
the first cycle after it, one RX_ABORT, the other ports lose nothing
=====================================================================  ==========================================

A third testbench, tb_rgmii_mac_tunnel_in, puts the same four MACs and
PHYs in front of tunnel_in itself. Every port sends VXLAN frames back to
back, and every lookup is answered with ACT_DROP 20 cycles later. For each
frame size the run must show no RX_OVERFLOW, one frame, lookup and drop
event of tunnel_in per frame sent, and at most W + 5 busy input cycles a
frame (section 6.2). A cycle is busy when tunnel_in is past selection or a
port offers a word. The sizes and the costs measured in one run are given
below.

=============  =================  ==========================  ===============
On wire        Frames a port      Busy input cycles a frame   Allowed (W + 5)
=============  =================  ==========================  ===============
117 bytes      160, IPv4 outer    11.75                       13
261 bytes      80, IPv4 outer     21.00                       22
1,596 bytes    16, IPv6 outer     104.25                      105
=============  =================  ==========================  ===============

A fourth testbench, tb_rgmii_rx_read_abort, drives the receive reader
alone. An rgmii_rxc reset after the first word of a good frame gives one
error word and one RX_ABORT. A reset in the first cycle of a good frame's
read, and one while the frame's first word waits behind the last word of
the frame before in a full output slice, clear the frame with no word
forwarded, no error word and no RX_ABORT, and the held word is still
delivered.

Two more testbenches play the cycles between a FIFO's clear and the rise of
the synchronized level (section 7). tb_rgmii_rx_read_reset drives the
receive slice and reader from models of the two FIFO read sides, whose
valids fall at the clear, and tb_rgmii_tx_narrow_reset drives the transmit
side against a FIFO model that refuses words from the clear. Each sweeps
the clear over 60 to 80 consecutive cycles of traffic, the level's lag over
0 to 3 cycles and the FIFO's return after the level over two delays, with
and without stalls. The checks are listed below.

=====================================================================  ==========================================
Check                                                                  Stimulus
=====================================================================  ==========================================
Receive: every frame leaving the reader is a good frame whole, or      640 cases of 10 frames of 1 to 5 words,
the start of one closed by an error word, in order, with one           a quarter with a bad verdict, words taken
RX_ABORT per error word, and every good frame committed after the      between the clear and the level in 184
clear is delivered
Transmit: every frame written after the reset is whole, so a cut       480 cases of 12 frames of 4 to 96 bytes,
frame is never continued, every frame not cut is written in order,     22 frames started between the clear and
a frame whose first word alone is held at the level's rise is not      the level, 141 cases with such a held
cut, one TX_ABORT per cut frame, tx_ready low while the level is high  first word
=====================================================================  ==========================================

tb_rgmii_mac_tx_window sends a frame with a second one waiting behind it
through the whole MAC and asserts rst_tx125 after each clk_core edge of
both, and after the edges around a frame offered to an idle port. It
checks that every frame whose first word was not taken when the reset
asserted is sent whole after it, which includes a frame whose first word
is taken before tx_in_reset rises.

Zero-delay simulation gives every register the same value of a signal at
an edge, so these testbenches check the order of events around the clear
but not the single-register decisions of section 7, which rest on the
netlist.

tests/unit/rgmii_mac/plant.sh builds the four-port and reader testbenches
on copies of rgmii_rx_read.sv with one planted fault each, and passes a
fault only when its named check fails. The faults are a read of one word every four cycles
(caught in both testbenches, by the overflow and the input-cost checks), a
read that ignores the room behind it, an output slice that ignores
rx_ready, a verdict kept across the reset, a cut frame ended without an
error mark, an uncounted RX_ABORT, an RX_ABORT counted for a frame
cleared before its first word, a receive slice that the level does not
empty, and a transmit side that continues a cut frame after the reset.
The last two use copies of rgmii_slice.sv and rgmii_tx_narrow.sv.

The results and timing figures of the runs are kept in runs/ports_ooc.md.
