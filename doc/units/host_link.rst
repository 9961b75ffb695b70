=========
host_link
=========

1. Design
=========

The host link joins the engine to the host-interface chip over 16 LVDS lanes
each way at 600 Mb/s, each direction with its own forwarded clock. Both ends
run the same protocol, which is described here from the point of view of one
end. Every transmit lane is driven by an ODDRX2F and every receive lane passes
a DELAYF into an IDDRX2F, so each lane carries 4 bits per 150 MHz cycle and
each direction carries a 64-bit beat per cycle (9.6 Gb/s).

After reset or loss of the link each end centers every receive lane in its eye
with the lane's DELAYF, aligns the lane to 4-bit word boundaries, and delays
the lanes against each other so that a beat is read from all 16 at once. The
ends then exchange cells. A cell carries up to 128 bytes of one message of one
credit class, a header protected by its own CRC-16, and a CRC-32. When no cell
is ready an idle cell is sent, so the receiver always sees traffic and the
credit returns in every header keep flowing.

The clk_core side offers three receive and three transmit message streams, one
per credit class (control, frame, punt). The class of every message type is
given by vnet_pkg::msg_class.

1.1 Clocks
----------

The transmit edge clock (link_tx_eclk, 300 MHz) comes from PLL B and the
receive edge clock from the forwarded receive clock pin on bank 2. Each edge
clock passes an ECLKBRIDGECS and then a single ECLKSYNCB, which is placed on
the bridge's own synchronizer, so only one can follow each bridge. Its output
drives the edge clock trees of both banks 7 and 2, each through an edge clock
buffer that the packer adds, and a CLKDIVF divides it by 2 into the geared
domain. The transmit bridge and its ECLKSYNCB are placed on the left side and
the receive ones on the right, and both CLKDIVF on the right (bank 2) side.
The clock domains of the unit are listed below.

============= ========= ======================================================
Domain        Frequency Source
============= ========= ======================================================
link_tx_eclk  300 MHz   PLL B, bridge and its ECLKSYNCB, ECLK1 of banks 7 and 2
link_tx_sclk  150 MHz   CLKDIVF (DIV 2.0) of link_tx_eclk
link_rx_eclk  300 MHz   Receive clock pin, bridge and its ECLKSYNCB, ECLK0 of
                        banks 2 and 7
link_rx_sclk  150 MHz   CLKDIVF (DIV 2.0) of link_rx_eclk
clk_core      90 MHz    Core clock
============= ========= ======================================================

Every register on a geared path is clocked by link_tx_sclk or link_rx_sclk.
No fabric logic runs on an edge clock.

2. Lanes and beats
==================

A beat is 64 bits. Lane *l* (0 to 15) carries bits 63-4\ *l* down to
60-4\ *l* of each beat, most significant bit first on the wire, so beat byte 0
(bits 63:56) goes out on lanes 0 and 1. At the ODDRX2F, D0 is the first bit
sent and D3 the last. At the IDDRX2F, Q0 is the first bit received.

The forwarded transmit clock is driven through an ODDRX2F with the pattern
1, 0, 1, 0, so each clock edge coincides with a data transition. The receiver
makes no assumption about the phase of the forwarded clock, because every lane
is centered on its own.

3. Training
===========

3.1 Training block
------------------

While training, each end sends training blocks of 16 beats back to back. Every
lane of a beat carries the same nibble, so a beat is given by that nibble in
the table below.

======= ======== ===============================================
Beat    Nibble   Use
======= ======== ===============================================
0       F        Marker
1       0        Marker
2 to 7  A        Transitions for centering
8       A or 5   Status, A while not aligned and 5 once aligned
9 to 15 A        Transitions for centering
======= ======== ===============================================

The bit sequence 1111 0000 occurs exactly once per block and lane in every
rotation, so it fixes both the word boundary and the block boundary. A cell
header can never equal the marker beat, because its three top bits are 101.

3.2 Lane centering
------------------

The receiver sweeps all 16 DELAYF together from tap 0 to tap 127. At each tap
it waits at least 8 cycles, up to a block boundary, and then watches 4
blocks. For every lane it takes a
signature, the raw words at positions 0 and 8 of its own 16-cycle counter, and
marks the tap stable when the signature is the same in all 4 blocks. The runs
of stable taps of the 16 lanes are kept in a LUT RAM and updated by one
three-stage pipeline, one lane per cycle, which takes 19 cycles before the
delays step to the next tap.

After the sweep every DELAYF is loaded back to tap 0. The lanes are then
moved one at a time, one tap every two cycles, to the middle of the lane's
longest run of stable taps with one signature. A lane whose longest run is
shorter than 8 taps fails, and training restarts.

With a tap of about 25 ps (assumed) the range is 3.2 ns, 1.9 UI, so it always
holds at least one eye edge and most of an eye.

3.3 Word alignment
------------------

Each lane keeps its last three raw words (12 bits) and looks for the marker
bits 1111 0000 at each of the four rotations. A lane is aligned when the same
rotation has found the marker in 4 blocks running. The aligned word stream of
the lane is then the selected 4-bit slice, one word behind the raw stream.

3.4 Deskew
----------

Each lane writes its aligned words into its own 4-word FIFO, read 0 to 3 words
later. When every lane is word-aligned, the receiver notes the cycle of the
marker on each lane and takes the offset of each lane from lane 0 modulo 16 as
a signed number. One pass over the lanes finds the largest offset, and a second
pass sets each lane's read delay to the largest offset minus its own. Each
pass takes 17 cycles. An offset spread above 3 words fails, and training
restarts.

The spread that must be covered is the host chip's assumed lane skew of 1.0 UI,
plus up to 1.9 UI of difference between the DELAYF settings of two lanes, plus
an assumed 0.5 UI between the clock trees of banks 7 and 2. That is 3.4 UI, less
than one word, so two lanes differ by at most one word after alignment. The
FIFO covers 3 words (12 UI), which leaves a margin of 8.6 UI.

3.5 Link-up handshake
---------------------

After deskew the receiver checks 8 whole training blocks on all lanes. It is
then aligned, and its own transmitter sends status 5 from the next block on.
The receiver reads the partner's status in beat 8 and counts the partner as
ready after 2 blocks running with status 5.

The transmitter switches to cells at a block boundary once its own receiver is
aligned, the partner is ready and at least 8 more blocks with status 5 have
been sent. The receiver, while aligned, expects a marker at every block
boundary. A beat there that is not a marker starts the cell stream if the
partner is ready and the beat begins with the cell sync bits 101. Anything else
restarts training. An end whose partner leaves status 5 before cells are
received counts the partner as not ready again, and if its transmitter
already sends cells, it goes back to training blocks at the latest when the
training attempt times out (section 6.1). A false start is caught by the
header check of section 4.3 and ends in the alignment watchdog.

The link is up at an end when its transmitter sends cells and its receiver
receives cells. Each end then starts a new credit epoch: sent counts, returned
totals and expected counts are all zero, and every class has its full credit.

4. Cells
========

4.1 Format
----------

A cell is a header beat, the payload padded with zero bytes to whole beats,
and a trailer beat. A cell with *n* payload bytes is 2 + ceil(*n*/8) beats
long, so an idle cell is 2 beats and a full cell 18. The header fields are
listed below.

========= ======== ===========================================================
Bits      Field    Meaning
========= ======== ===========================================================
63:61     sync     101
60        reserved 0
59:58     class    0 control, 1 frame, 2 punt, 3 idle
57        first    first cell of a message
56        last     last cell of a message
55:48     bytes    payload bytes, 1 to 128 (0 in an idle cell)
47:40     count    cells of this class sent before this one, modulo 256 (0 idle)
39:32     ret_ctl  control credits returned by the sender's receiver, running
31:24     ret_frm  frame credits returned, running, modulo 256
23:16     ret_pnt  punt credits returned, running, modulo 256
15:0      hcrc     CRC-16 of bits 63:16
========= ======== ===========================================================

The trailer holds the CRC-32 in bits 63:32 and the error flag in bit 0. Bits
31:1 are zero. The error flag is set in the last cell of a message whose last
word carried ``error`` on the transmit stream.

The CRC-16 is CRC-16/IBM-3740 (polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR) over the six header bytes 63:16. The CRC-32 is
CRC-32/MPEG-2 (polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no reflection,
no final XOR) over the header beat, the padded payload beats and trailer bits
31:0, each beat most significant byte first. For example, an idle cell with all
returned totals zero is the beat 0xAC00_0000_0000_E4DB followed by the trailer
0x42C0_3437_0000_0000.

4.2 Messages in cells
---------------------

A message (header word and payload words, 16 + *length* bytes in all) is cut
into cells of exactly 128 bytes, and the last cell carries the rest (1 to 128
bytes). Message byte 0 is the first payload byte of the first cell. A message
is at most 2,048 bytes, 16 cells. The receiver rebuilds the words in order,
and sets ``last`` and ``empty`` on the final word from the byte count of the
last cell, and ``error`` from its trailer.

The transmitter takes the length from the message header word. A stream that
ends before 16 + *length* bytes is padded with zero bytes and sent with the
error flag. Words after 16 + *length* bytes are discarded up to ``last``. Both
are counted as a length mismatch. A message longer than 2,048 bytes is
discarded whole and counted.

4.3 Receiving
-------------

The receiver expects a header at every cell boundary. A header whose CRC-16
fails loses the cell boundary, so the receiver hunts: it tests every following
beat as a header until one passes. A cell whose CRC-32 fails, or whose trailer
bits 31:1 are not all zero, is dropped and counted, and nothing is replayed. A message of which any cell is lost is
discarded whole, because a class's messages are delivered only when complete
(section 5.2). A cell that continues no message, a non-last cell of fewer than
128 bytes and a message above 16 cells are discarded the same way.

The credit returns of a cell are taken only from a cell whose CRC-32 is good.
Two marker beats at a cell boundary, or during a hunt, mean that the partner
has gone back to training.

5. Credits and buffers
======================

5.1 Credits
-----------

One credit is room for one cell (8 words of 16 bytes) in the receiving end's
buffer of the class. A transmitter may send a cell of class *c* only while
sent count minus returned total, modulo 256, is below the class's credit. The
credits per class are listed below. The host chip gives the engine the same
credits.

======== ======= ========= =========
Class    Credits Buffer    DP16KD
======== ======= ========= =========
control  32      4 KB      2
frame    64      8 KB      4
punt     32      4 KB      2
======== ======= ========= =========

A credit comes back to the sender in the running total of its class, in the
header of every cell the receiver's end sends, in three ways:

* when the core takes the last word of the cell,
* when the message of the cell is discarded, at once,
* for a cell that never arrived, when the next good cell of the class shows
  a gap in the count, at once.

A running total that is lost with a bad cell is made up by the next one. A
class that has a message waiting and no credit for 2^19 consecutive clk_core
cycles (5.83 ms at 90 MHz) forces a retrain, so a leak can never stop a class
for good.

The frame class needs the most credit. A credit returns about 1 us after its
cell is sent (two pipelines, two crossings and up to one full cell's wait for a
header). At 9.6 Gb/s that is 1.2 KB, and 64 credits cover 6.8 us.

5.2 Receive buffer
------------------

The receive buffer is one RAM of 1,024 words of 144 bits in clk_core (8
DP16KD), split into a region per class: control at words 0 to 255, frame at
256 to 767 and punt at 768 to 1,023. Cells are written as they arrive and a
message becomes visible to the core only after its last cell has passed its
CRC-32. A dropped cell or a broken message is removed by moving the write
pointer back. The three classes share the read port, with a 4-word output
queue per class in LUT RAM. A read is chosen in one cycle and issued to the
RAM in the next.

Each entry from the crossing passes one register stage before the writer.
The writer judges room from the pointers of the cycle before, less one word
when that cycle wrote the class, and the reader judges committed words the
same way. Both judgements can only err towards waiting, and a partner that
keeps within its credit never meets the difference, because a credit is
returned only after the core has taken the word. The credits that the
writer returns reach the running totals two cycles later.

When the link goes down, a class that is part way through delivering a
message delivers the rest of it and then skips every other message already
in its region. Until that message has been taken, its words still occupy the
region, so a cell of the new link epoch that finds no room is discarded and
counted with its message.

6. Link state
=============

6.1 Bring-up
------------

The link controller runs in clk_core. After a reset or a link-down it resets
both geared domains' link logic and both sets of crossing FIFOs for 16
cycles, waits until
the receive clock has run for 256 clk_core cycles, then stops the receive edge
clock with ECLKSYNCB STOP, resets the receive CLKDIVF and IDDRX2F, releases
them and restarts the clock. Training follows (section 3). The same sequence is
run for the transmit edge clock only after core_reset or link_tx_reset,
because stopping the forwarded clock at any other time would disturb the
partner.

Each tap of the sweep takes 96 cycles (six blocks), of which 19 update the
runs, 13 settle up to the block boundary and 64 observe. The sweep of 128 taps
therefore takes 12,284 to 12,299 cycles (82 us), depending on the block phase
of its first settle. Centering takes 2\ *t* + 2 cycles for a lane whose center
is tap *t*, at most 4,096 cycles (27.3 us) for the 16 lanes. Alignment,
deskew, checking and the handshake take a few microseconds more. A training
attempt that does not reach link-up within 2^15 clk_core cycles (364 us)
starts again. The link is up within 1 ms of the receive clock returning,
provided that the partner trains in the same time.

6.2 Link-down
-------------

The link goes down on any of the following:

* no receive clock for 64 clk_core cycles (the receive clock watchdog),
* no good cell for 1,024 beats in cell mode (the alignment watchdog),
* marker beats at a cell boundary or during a hunt (the partner retrains),
* a class without credit past its bound (section 5.1),
* a receive entry that the crossing cannot take, which the rates of
  section 10 rule out,
* core_reset, link_tx_reset or link_rx_reset.

While the link is down the transmitter sends training blocks. A cell in
progress is cut. The transmit streams are not ready, except that a message
started before the link went down is taken to its end and discarded. Messages the receive buffer has not started
to deliver are discarded, and the one a class is delivering is completed. The
caches, ports and SDRAM tables do not depend on the link and keep running.

7. Ports
========

The ports of the unit are listed below. Streams are valid/ready and carry
vnet_pkg::fword_t words, header word first.

==================== ===== ===== ============== ===============================================
Port                 Dir   Width Clock          Description
==================== ===== ===== ============== ===============================================
clk_core             in    1                    Core clock, 90 MHz
core_reset           in    1     clk_core       Synchronized clk_core reset, also forces a retrain
link_tx_eclk         in    1                    Transmit edge clock from PLL B, 300 MHz
link_tx_reset        in    1     asynchronous   Transmit link domain reset, at least 2 clk_core cycles
link_rx_reset        in    1     asynchronous   Receive link domain reset, at least 2 clk_core cycles
link_rx_clk          in    1                    Forwarded receive clock, from its LVDS25 input buffer
link_rx_lane         in    16    link_rx_eclk   Receive lanes, from their LVDS25 input buffers
link_tx_clk          out   1     link_tx_eclk   Forwarded transmit clock, to its LVDS25 output buffer
link_tx_lane         out   16    link_tx_eclk   Transmit lanes, to their LVDS25 output buffers
rx_control_valid     out   1     clk_core       Control-class receive stream (UPDATE, REPLY, REG_WRITE, REG_READ)
rx_control_ready     in    1     clk_core
rx_control_word      out   134   clk_core
rx_frame_valid       out   1     clk_core       Frame-class receive stream (TENANT)
rx_frame_ready       in    1     clk_core
rx_frame_word        out   134   clk_core
rx_punt_valid        out   1     clk_core       Punt-class receive stream (DIRECT, PUNT_ANSWER)
rx_punt_ready        in    1     clk_core
rx_punt_word         out   134   clk_core
tx_control_valid     in    1     clk_core       Control-class transmit stream (REQUEST, UPDATE_ACK, REG_DATA, STATUS)
tx_control_ready     out   1     clk_core
tx_control_word      in    134   clk_core
tx_frame_valid       in    1     clk_core       Frame-class transmit stream (INBOUND, EXCEPTION)
tx_frame_ready       out   1     clk_core
tx_frame_word        in    134   clk_core
tx_punt_valid        in    1     clk_core       Punt-class transmit stream (PUNT, PUNT_QUERY)
tx_punt_ready        out   1     clk_core
tx_punt_word         in    134   clk_core
link_up              out   1     clk_core       Level, high while the link carries cells both ways
events               out   12    clk_core       One-cycle event pulses (section 8)
==================== ===== ===== ============== ===============================================

The unit takes no message type from a stream: the class is the stream's, and
a message's length field sets where it ends (section 4.2). A receive stream
carries only complete messages. The ``empty`` field of a transmit word is not
used. While link_up is low the transmit streams are not ready, except to take
the rest of a message that was started before the link went down, which is
discarded. No stream moves a word during core_reset.

The unit has two parameters. STARVE_BITS (19) sets the starvation bound to
2^STARVE_BITS clk_core cycles and TRAIN_TIMEOUT_BITS (15) the training time
limit. The testbench lowers STARVE_BITS to 12.

8. Events
=========

The event bits are one-cycle pulses in clk_core, listed below in bit order.

=== ================ ======================================================
Bit Name             Pulse
=== ================ ======================================================
0   link_up          The link came up
1   link_down        The link went down from up, for any cause
2   clock_lost       The receive clock watchdog fired
3   align_lost       The alignment watchdog fired, or the partner retrained
4   starved          A class without credit past its bound forced a retrain
5   train_restart    Receive training failed and restarted, or timed out
6   crc_error        A cell was dropped for its CRC-32
7   framing_error    A header failed its CRC-16 and the receiver hunted
8   cell_lost        A good cell showed a gap in its class's count
9   rx_dropped       A received message was discarded (section 4.3). A message
                     whose first cell never arrives or fails its header
                     CRC-16 is counted only as framing_error or cell_lost
10  tx_dropped       A transmit message was discarded (too long, or link down)
11  tx_length        A transmit stream disagreed with its length field
=== ================ ======================================================

9. Resets
=========

Each reset alone has the effect given below. Every one of them takes the link
down, and the link retrains by itself once the reset ends.

============== ================================================================
Reset          Effect
============== ================================================================
core_reset     Receive buffer, transmit scheduler, credits and the controller
               are cleared. A message part way across a stream is cut, since
               the units on the other side are reset too. The transmit edge
               clock sequence is run again.
link_tx_reset  The transmit geared logic, the cell buffer and both transmit
               crossings are cleared. The partner sees training blocks and
               retrains. The transmit edge clock sequence is run again.
link_rx_reset  The training, deframing and receive crossing are cleared.
               Messages already in the receive buffer are handled as at any
               link-down (section 5.2).
============== ================================================================

The controller also resets each geared domain on its own at every link-down,
through the same reset synchronizers.

10. Clock crossings
===================

The crossings of the unit are listed below. A bound counts destination clock
cycles from the source register that changed, the last of them being the
register that uses the value.

====================== ======================== ==================================== ===============
Data                   Crossing                 Method                               Bound
====================== ======================== ==================================== ===============
Cell words             clk_core to tx_sclk      cdc_fifo, 16 words of 151 bits       3 (20 ns)
Returned totals        clk_core to tx_sclk      cdc_fifo, 4 of 24 bits, newest wins  3 (20 ns)
Receive entries        rx_sclk to clk_core      cdc_fifo, 16 of 178 bits             3 (33 ns)
Aligned, partner ready rx_sclk to tx_sclk       sync_bit                             3 (20 ns)
Cells, watchdogs       rx_sclk, tx_sclk to core sync_bit (7 bits)                    3 (33 ns)
Domain resets          clk_core to rx/tx_sclk   reset_sync, asynchronous assert      3 on release
STOP, divider reset    clk_core to edge clocks  each step held 8 clk_core cycles     see 6.1
====================== ======================== ==================================== ===============

The receive crossing has no back-pressure, because the link has none. The
deframer writes at most one entry per two beats (75 M entries/s) and the
buffer takes one per clk_core cycle (90 M/s). The transmitter starts a cell
only when the whole cell is in its 16-word cell buffer, since a cell cannot
pause once its header is out. The newest-wins crossing is safe because credit
totals are running counts, so a skipped update is made up by the next one.
Every gray-coded pointer bus must be routed with less skew than one
destination clock period.

11. Verification
================

``tests/unit/host_link/run.sh`` lints the unit with Verilator -Wall, checks the
CRCs against their standard check values and the idle cell of section 4.1,
checks the XOR-matrix CRCs against the bit-serial ones, checks the I/O
primitive models, and runs two units joined lane to lane. The link testbench
skews the lanes of each direction over 0 to 1.0 UI, drifts both edge clocks
over 1,664 to 1,670 ps half periods, and sends messages of all three classes
both ways with random stalls, early stream ends and error marks, then one
class at a time. Each message is checked word for word and in order. The
testbench then injects 120 single-bit errors into one direction carrying frame
messages only, stops a transmit edge clock for 30 us, resets clk_core at one
end and link_rx at the other, and stalls a receive stream until the starvation
bound fires. After each step it checks that the link returns, that every
stream delivers again, and, once idle, that every credit is back with its
sender. It also counts the cycles of every training run of one end against
section 6.1: 96 cycles a tap, 12,284 to 12,299 cycles a sweep, and exactly
2\ *t* + 2 cycles to center a lane whose target is tap *t*.

A cell decoder in the testbench watches each end's transmit pins. It is
written from sections 2 and 4.1 alone, with its own CRCs, and shares no code
with the unit. It checks that every cell sent while the link is up passes
both CRCs, that the class, first, last, bytes and count fields of every cell
follow the cells sent before it, and that every returned total lies between
the far end's cells of that class and that number less the class's credit.
Once the link is idle each returned total must equal the far end's cells of
its class.

The primitive models in sim/ecp5 follow the behaviour of ECP5 and ECP5-5G
High-Speed I/O Interface (sections on generic DDR x2 interfaces, input delay,
edge clock synchronization, the edge clock bridge and the clock divider), with
no timing beyond a 25 ps tap that is assumed. The forwarded clock and the lane
wires are ideal apart from their skew, so the testbench shows the protocol and
logic, not the eye margins.

In the simulation recorded with run 10 in runs/host_link_ooc.md
(tests/unit/host_link/run.sh, 59 of 59 checks passed), the link came up
101.8 us after reset, 101.8 us after the stopped clock returned and 102.2 us
after the clk_core reset. Each sweep took 12,291 cycles and the longest
centering 2,004. The 120 bit errors dropped 112 cells for their CRC-32 and
made the receiver hunt 8 times, and 74 frame messages were lost, more than
the 64 frame credits, with the link up throughout.

12. Known limitations
=====================

The unit does not meet its out-of-context timing targets in the geared
domains. The best figures are 163.8 MHz in link_rx_sclk and 193.6 MHz in
link_tx_sclk against 200 MHz (run 10 of runs/host_link_ooc.md, seed 2).
clk_core meets its 120 MHz check on both seeds of that run. The unit
synthesizes to 4,616 LUT4 and 365 CCU2C against the 4,000 LUTs of its
estimate. The whole design was placed with this unit's edge clocks, but not
routed. The figures, causes and remaining paths are in runs/host_link_ooc.md.

A cell lost from the end of a class's traffic keeps its credit until the class
sends again, since only the next good cell of the class reveals the gap. A
class that loses every credit this way is recovered only by the starvation
retrain.

The unit testbench joins two copies of this unit. Its cell decoder checks
the cell format and the credit fields independently, but the message
reassembly, the training handshake and the retrain rules are still checked
only against another copy of the unit, not a separately written host chip
model.

