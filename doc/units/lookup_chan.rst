==========================================
lookup_chan: exact-table lookup channel
==========================================

1. Design
=========

Each of the two channels owns one SDRAM and the buckets whose hash has the
channel's bit. A channel runs one ordered pipeline in clk_core (90 MHz). Table
updates and host replies enter ahead of lookups, every operation is serialized
at the arbiter, and completions leave in exactly that order. A lookup that
enters after an update sees the update's effect, in the cache and in SDRAM.

The channel holds a direct-mapped cache of 256 buckets. A lookup reads its
cache line, compares the four slots in two registered stages and ends in HIT,
PREFIX or HOST. When the line holds another bucket, the channel queues a
bucket read and completes the lookup when the bucket arrives. At most 16 reads
are in flight, and a lookup that misses while all 16 are taken ends in
OVERLOAD without a read. Every update is a read-modify-write of its bucket.
It is applied at the head of the completion queue, where the fetched bucket
streams slot by slot into the cache line, the target slot is rewritten, and
one masked SDRAM write is queued. A fill_line reply is different: its bucket
image is written into the cache line by the front engine before the reply is
accepted, so it never waits for the queue.

No wide bucket image is held in flip-flops. The cache is kept as four slot
RAMs, the back end handles one slot (320 bits) at a time, the front engine
compares row 0 at the RAM outputs and keeps only the picked slot of row 1,
and a fill_line image is read from reg_block one 160-bit row at a time.
The data part of the completion queue is held in block RAM.

2. Ports
========

All ports are in clk_core. The streams are valid/ready, and a transfer takes
place in a cycle in which both are high. The port list is given below.

=====================  ===  =============  ==============================================
Port                   Dir  Type           Description
=====================  ===  =============  ==============================================
clk                    in   logic          clk_core
rst                    in   logic          synchronized clk_core reset, active high
upd_valid              in   logic          update or reply offered
upd_ready              out  logic          update or reply accepted
upd_req                in   chan_req_t     INSERT, DELETE, SET_OVF, CLEAR_OVF or REFILL
upd_row                out  logic [2:0]    row of the fill_line image asked for
upd_row_data           in   logic [159:0]  image row asked for in the cycle before, bytes
                                           20r to 20r+19 of row r, first byte in 159:152
lko_valid              in   logic          lookup from tunnel_out offered
lko_ready              out  logic          lookup taken
lko_req                in   chan_req_t     OP_LOOKUP with key, bucket, ingress, frame tag,
                                           frame words
lki_valid              in   logic          lookup from tunnel_in offered
lki_ready              out  logic          lookup taken
lki_req                in   chan_req_t     as lko_req
cpl_valid              out  logic          completion offered to the miss_tracker
cpl_ready              in   logic          completion taken
cpl                    out  chan_cpl_t     completion, in channel order
ack_valid              out  logic          acknowledgement offered to reg_block
ack_ready              in   logic          acknowledgement taken
ack_seq                out  logic [15:0]   update_seq of the acknowledged update or reply
ack_result             out  result_t       RES_DONE, RES_FULL, RES_NOT_FOUND or RES_HOST
table_reloaded         in   logic          one-cycle pulse, the host has reloaded the table
table_lost             out  logic          level, SDRAM contents lost and not yet reloaded
sd_cmd_valid           out  logic          command to sdram_ctrl offered
sd_cmd_ready           in   logic          command taken
sd_cmd                 out  sd_cmd_t       READ_BUCKET, WRITE_SLOT, WRITE_FLAGS, CLEAR_LOST
sd_rd_valid            in   logic          bucket word offered
sd_rd_ready            out  logic          bucket word taken
sd_rd_data             in   logic [127:0]  bucket bytes 16k to 16k+15, first byte in 127:120
sd_rd_last             in   logic          tenth word of a bucket
sd_wr_done             in   logic          one-cycle pulse per SDRAM write, in write order
sd_ready               in   logic          SDRAM initialized and its crossing up
sd_lost                in   logic          SDRAM contents lost since the last CLEAR_LOST,
                                           the same signal as reg_block's sdram_lost
events                 out  logic [13:0]   one-cycle event pulses, section 5
=====================  ===  =============  ==============================================

The sd_cmd_t type and its command codes are defined in sdram_pkg
(rtl/sdram_ctrl/sdram_pkg.sv). The channel's sd_* ports connect one to one to
the clk_core side of its sdram_ctrl, with sd_rd_data 128 bits wide. The data
field of sd_cmd is meaningful for WRITE_SLOT and WRITE_FLAGS only.

A lookup's value, metadata, update_seq, entry, gen and reply fields are not
used, and its completion carries zero in update_seq, entry, gen and reply. The
request's op, key, ingress, frame_tag and frame_words are passed through to
the completion for every operation, and update_seq is passed through for
every update and reply.

A REFILL is classified by its reply flags as below. fill_line is applied
whether or not absent is set, and write_slot only when neither of the other
two flags is set.

====================================  =========================================
Flags                                 Effect in the channel
====================================  =========================================
fill_line, with or without absent     bucket image written into the cache line
write_slot alone                      named slot written like an INSERT
absent alone, absent with write_slot  nothing written
none                                  nothing written
====================================  =========================================

3. Operation
============

3.1 Arbiter and hazard table
----------------------------

The arbiter starts one operation when the front engine is idle. An update or
reply is taken first. Otherwise the two lookup streams alternate, and a
stream whose head is blocked lets the other one pass. The hazard check of
each stream head is registered, so a head is taken in its second cycle of
being offered at the earliest. A hazard entry set in one cycle is always
seen, because the front engine is busy in the cycle after it takes an update.

The hazard table has eight entries. An INSERT, DELETE, SET_OVF, CLEAR_OVF and
a write_slot reply each take an entry for their bucket when they are
accepted. An entry is freed when its operation leaves the completion queue,
after the cache line has been written and the SDRAM write queued. Any later
request of a bucket held in the table waits at the arbiter, a fill_line reply
included. An update also waits while the table is full. A fill_line reply
takes no entry, because its line is written before it is accepted.

3.2 Cache
---------

The cache is four slot RAMs of 512 x 174 bits, one per slot, each addressed
by {bucket[7:0], row}. The row layout of slot RAM s is given below.

======  =========  ==================================================
Row     Bits       Contents
======  =========  ==================================================
0       159:0      key of slot s
0       160        valid flag of slot s
0       161        prefix_flag of slot s
0       172:162    tag, bucket[18:8]
0       173        overflow, slot 0 metadata bit 0 (read from slot 0)
1       159:32     value of slot s
1       31:0       metadata word of slot s
======  =========  ==================================================

The tag and the overflow bit are written into every slot RAM but read from
slot 0 only. Reads take the same row of all four RAMs. Writes go to one slot
row at a time from one shared write bus, driven by the back end or, for a
fill_line image, by the front engine. The write enables, the row and the
choice of engine are registered, computed one cycle ahead from the engines'
next states. The read port of each RAM has a synchronous clear, so a read can
return zero for the slots that are not wanted.

A line is rewritten only under the line lock. The back end takes the lock for
the whole sequence of writes to a line, and it does not start a sequence
while the front engine is between its row 0 request and its row 1 request on
the same line, or is writing a fill_line image to any line. The front engine
does not request row 0 of a locked line, and it starts an image only when the
back end holds no lock. A line is therefore never read half written, and the
two engines never drive the write bus in one cycle. For the same reason a
read and a write never meet on one row in one cycle, and the slot RAMs are
built without bypass logic for that case (line_lock_held in section 9).

Line valid bits are kept in a 256 x 1 distributed RAM. A line is marked valid
or invalid at the end of its write sequence, and a fill_line image marks its
line valid with its last row. A clk_core reset, an SDRAM loss, the rise of
sd_ready and the CLEAR_LOST command each start a sweep that clears all 256
bits in 256 cycles. During the sweep every line reads invalid, no write
sequence finishes and no image is started.

3.3 Front engine
----------------

The front engine serves one operation at a time. A lookup requests row 0 of
its line, compares the four keys and flags held at the RAM outputs with its
key in two registered stages (a difference bit per key byte, then the
reduction and the first matching slot), then requests row 1 with every slot
but the picked one cleared, and decides. The decision rules are given below,
first match first.

=====================================================  ===========================
Condition                                              Outcome
=====================================================  ===========================
sd_lost or not sd_ready                                HOST
tag hit, a valid slot matches the key                  HIT, or PREFIX when the
                                                       first matching slot has
                                                       prefix_flag
tag hit, no slot matches                               HOST when the overflow bit
                                                       is set, else PREFIX
miss, all 16 read slots taken                          OVERLOAD, no read
miss                                                   bucket read, decided later
=====================================================  ===========================

The cache part of the decision is registered one cycle before the commit.
Only the SDRAM status is evaluated in the commit cycle itself. The read slot
count used for OVERLOAD can therefore be one cycle old, and slots are only
freed in that cycle.

Updates do not read the cache. An INSERT, DELETE, SET_OVF, CLEAR_OVF or
write_slot reply takes a read slot and queues a bucket read, waiting only
while no slot is free. When sd_ready is low at its commit it takes no slot
and is queued as resolved with RES_HOST. A reply that writes nothing goes
straight into the completion queue with RES_DONE.

A fill_line reply waits until the back end holds no line lock and no sweep
runs, then writes the eight rows of its image into its line, one row a
cycle, and marks the line valid with the last row. Slot 0 comes first, and
row 1 of each slot is written before its row 0, because the valid,
prefix_flag and overflow bits of row 0 come from the slot's metadata word.
Only slot 0's overflow bit is read, as for the back end's writes. The
image rows are read from reg_block while the reply is offered. A row asked
for on upd_row arrives on upd_row_data in the next cycle and is registered
once more with its top 14 bits before it is written. Row 1 of slot 0 is
asked for whenever no image is being read, so the first row is written two
cycles after the fill starts and the last one nine cycles after it.
upd_ready is raised with the last row, so the image is in the line when
the reply is accepted, and the reply is then queued as resolved with
RES_DONE. When sd_ready is low the reply is accepted at once and writes
nothing.

3.4 Completion queue and back end
---------------------------------

The completion queue holds 32 entries of 398 bits. An entry is written in
the cycle after its commit, and the queue counts as full one entry early.
The back end moves the oldest entry into its head and works on it alone. A
resolved entry leaves as it is. For a bucket read the back end waits until
the whole bucket is available.

Each entry is kept in two parts, given below. The control part is read into
the head register. The data part is read into the block RAM output register,
which holds it until the next entry is taken, so every use of it is at most
two LUTs deep.

============  ====  ===================  ==============================================
Part          Bits  Memory               Fields
============  ====  ===================  ==============================================
Control       38    distributed RAM      miss, hazard entry, op, result, bucket,
                                         ingress, reply flags
Data          360   ten DP16KD           key, value, metadata bits 31:8, frame_tag,
                                         frame_words, update_seq, entry, gen
============  ====  ===================  ==============================================

The bucket streams in as ten 128-bit words. Two words are kept, and each slot
is cut from them into the slot register when its last byte arrives (words 2,
4, 7 and 9). In the two cycles after a slot is loaded its rows are written
into the cache line, and its key is compared with the head's key in two
registered stages. For SET_OVF and CLEAR_OVF the new byte 0 is written into
slot 0 as it passes. After the last slot:

* a lookup takes its result by the rules of section 3.3, from the first
  matching slot, and its line is marked valid unless the fill was dropped;
* an update decides its target slot and result by the rules below, loads the
  new slot into the slot register, rewrites both rows of the target slot, and
  queues WRITE_SLOT or WRITE_FLAGS from the slot register when the result is
  RES_DONE.

The update rules are given below.

===============  ========================================  =============  ==============
Operation        Slot written                              Result         SDRAM write
===============  ========================================  =============  ==============
INSERT           first slot with the key, else first       RES_DONE       WRITE_SLOT
                 empty slot
INSERT           none, bucket full                         RES_FULL       none
DELETE           first slot with the key, cleared          RES_DONE       WRITE_SLOT
DELETE           none                                      RES_NOT_FOUND  none
REFILL           slot reply.slot (write_slot)              RES_DONE       WRITE_SLOT
SET_OVF          slot 0 metadata byte 0 = 8'h01            RES_DONE       WRITE_FLAGS
CLEAR_OVF        slot 0 metadata byte 0 = 8'h00            RES_DONE       WRITE_FLAGS
===============  ========================================  =============  ==============

A written slot takes the request's key, value, prefix_flag and nexthop with
the valid flag set and reserved_hi zero, and a cleared slot is all zero.
Byte 0 of the metadata word belongs to the bucket, so INSERT, DELETE and
REFILL keep the fetched byte 0 in the cache, and the controller masks it in
SDRAM. Only SET_OVF and CLEAR_OVF change it.

Because every SDRAM write is queued from the queue head, writes leave the
channel in channel order, and sdram_ctrl reports them done in that order.

3.5 Fill drop
-------------

Each read slot records its bucket. In the cycle after an update or a
fill_line reply is started, every read slot already holding its bucket is
marked, and the fill of a marked read is not written into the cache. When the
mark arrives during the fill, the line is left invalid at its end. The lookup
that issued the read still takes its result from the fetched bucket, since it
entered before the update. For an RMW update the drop removes a redundant
write, because the later update rewrites the line at the queue head anyway.
For a fill_line image it is required, because the image is written at once
and an older fill of the same bucket would otherwise overwrite it.

3.6 Completions and acknowledgements
------------------------------------

A completion carries the request's op, key, ingress, frame_tag, frame_words,
update_seq, entry, gen and reply, and the result. Its value and nexthop are
those of the matching slot for a lookup and those of the request for an update
or reply.

Every update and every reply is acknowledged with its own update_seq, in
channel order. An acknowledgement enters the acknowledgement queue when the
miss_tracker takes its completion and leaves it through an output register,
so it is offered two cycles after the completion was taken at the earliest.
One whose operation wrote SDRAM also waits for the sd_wr_done of its write.
The results carried are given below.

===========================================================  ===============
Operation                                                    ack_result
===========================================================  ===============
update applied, or write_slot reply applied                  RES_DONE, FULL
                                                             or NOT_FOUND as
                                                             completed
fill_line reply, reply that writes nothing                   RES_DONE
update or write_slot reply while sd_ready is low             RES_HOST
update or write_slot reply whose read was outstanding at     RES_HOST
an SDRAM loss, or whose write could not be queued
update or write_slot reply whose write was queued but not    RES_HOST
reported done at an SDRAM loss
===========================================================  ===============

In the last row the completion has already left with RES_DONE, and only the
acknowledgement carries RES_HOST. An acknowledgement of RES_HOST is offered
only after sd_lost has been high for one cycle. reg_block holds every
acknowledgement in the cycle in which its sdram_lost input rises and then
sends the STATUS that reports the loss first (units/reg_block.rst, section
3.2), so sd_lost must be the same signal as reg_block's sdram_lost. The
acknowledgement queue has 16 entries of 20 bits. Its room is registered from
the count of the cycle before, and the back end stalls while 14 or more were
held, which keeps one entry for a push in that cycle and one for the
completion register.

Write outcomes are taken in the order of the writes. Reported dones are
counted, and at an SDRAM loss the writes queued but not yet reported done
are counted as lost. Each acknowledgement that wrote SDRAM takes a done while
any is counted and a lost write otherwise. No new write is queued while lost
writes are still counted, so no later done can overtake them. That wait ends
as soon as reg_block has taken their acknowledgements, long before the
SDRAM is initialized again.

4. Pipeline and stalls
======================

The cycle counts below are those of the RTL with no stalls. They are the
same for the netlists of runs lc11 and lc16, except for the fill_line
image, which takes one cycle more since its rows are read from reg_block
(runs/reg_block_ooc.md).

=====================================  =========  ====================================
Step                                   Cycles     Stalls
=====================================  =========  ====================================
arbiter to front engine                1          head offered for less than a cycle,
                                                  hazard, table full, front busy
row 0 request                          1          line lock
row 0 read, compare stages             3
row 1 request and register             2
commit                                 1          queue full, command port busy,
                                                  read slot (updates)
fill_line image                        10         back end lock, sweep
queue head, resolved entry             3          cpl_ready, acknowledgement queue
queue head, bucket read                19         data words, front engine on the
                                                  line, command port
queue head, update with slot write     21         as above, lost writes still
                                                  counted
=====================================  =========  ====================================

A lookup occupies the front engine for eight cycles, which gives 11.25
million lookups a second per channel at 90 MHz. A fill_line reply occupies it
for twelve cycles (the case dr25_fill_line_at_acceptance_with_16_reads_held
measured 12 cycles between acceptances with all 16 reads held), 7.5 million
a second, and any other update or reply for two. At 114 bytes a channel must
serve at most 3.73 million lookups, 1.54 million replies and 0.22 million
updates a second. With every reply a fill_line, that is 3.73 x 8 + 1.54 x 12
+ 0.22 x 2 = 48.8 million front engine cycles a second, 54% of the 90
million. The back end retires a resolved entry every three cycles and a
fetched bucket every 19, while the SDRAM delivers one bucket in at least 29
clk_core cycles.

5. Event bits
=============

The event bits are given below, in order.

===  ===============  ===================================================
Bit  Name             Pulse
===  ===============  ===================================================
0    lookup           a lookup is accepted
1    hit              a lookup completes as HIT
2    prefix           a lookup completes as PREFIX
3    host             a lookup completes as HOST
4    overload         a lookup completes as OVERLOAD
5    read             a bucket read is queued
6    update           an update or reply is accepted
7    full             an INSERT completes as RES_FULL
8    not_found        a DELETE completes as RES_NOT_FOUND
9    fill             a fetched bucket is left valid in its line for a lookup
10   fill_drop        a fetched bucket is not kept because of an update
11   hazard_wait      a cycle in which a request waits on the hazard table
12   sdram_loss       sd_ready falls
13   read_framing     sd_rd_last does not mark the tenth word
===  ===============  ===================================================

6. RAM use
==========

The channel takes 30 DP16KD and 43 DPR16X4, as given below. The hazard table
and the read slots are flip-flops, because every entry is compared at once.

=================================  ===============  =======  =======
Memory                             Size             DP16KD   DPR16X4
=================================  ===============  =======  =======
cache, four slot RAMs              4 x 512 x 174    20
completion queue, data part        32 x 360         10
completion queue, control part     32 x 38                   20
line valid bits                    256 x 1                   16
acknowledgement queue              16 x 20                   5
byte 0 of the fetched slots        4 x 8                     2
=================================  ===============  =======  =======

The data part fills its ten blocks exactly (36 bits each), so a field added
to it takes an eleventh block.

7. Reset and SDRAM loss
=======================

A clk_core reset clears the hazard table, the read slots, the completion and
acknowledgement queues and every engine state, and starts the line valid
sweep. No port accepts a transfer while rst is high. A request offered in the
first cycle after rst falls is taken in the cycle after that, because the
hazard check is registered. SDRAM contents are kept. The sdram_ctrl crossing
drops the reads and write-done reports of commands taken before the reset, so
no stale bucket reaches the channel.

A clk_sdram reset is seen as sd_ready falling, with sd_lost high. Every
outstanding read is then abandoned, so the lookups waiting for it complete as
HOST and an update or write_slot reply waiting for it completes as RES_HOST
without a write. A bucket that was streaming is abandoned too, and its line
is left invalid. A lookup completion that leaves while sd_lost is high, or
waits for the miss_tracker then, carries HOST, even when its bucket was read
before the loss. An update whose write has not been queued completes as
RES_HOST, and writes queued but not yet reported done are acknowledged as
RES_HOST (section 3.6). The line valid sweep runs, and runs again when
sd_ready rises.

While sd_ready is low nothing waits in the channel for the SDRAM. Lookups
complete as HOST, updates and write_slot replies complete at once as RES_HOST
without a read, and every other reply writes nothing. Once sd_ready has
risen, updates and replies are applied normally, which is how the host
reloads the table, while sd_lost stays high and every lookup completes as
HOST. On table_reloaded the channel queues CLEAR_LOST behind its writes,
sdram_ctrl clears sd_lost when it reaches that command, and the channel
starts a sweep as the command is taken, so no line written while the table
was lost (a fill_line image among them) outlives the lost state. A
table_reloaded pulse that is still pending when sd_ready falls is discarded.

8. Synthesis and timing
=======================

Synthesis with Yosys 0.69 (synth_ecp5 -nowidelut) and out-of-context place
and route with nextpnr-ecp5 0.11.1 at 120 MHz gave the figures below. Each
figure names its run in runs/lookup_chan_ooc.md.

The figures of the netlist described here (run lc16), of the netlist before
the area work (run lc11) and of the first netlist are given below. The counts
are for one channel.

==============================  ==========  ==========  ==========
Figure                          First       lc11        lc16
==============================  ==========  ==========  ==========
LUT4                            9,994       6,273       4,511
DPR16X4 (distributed RAM)       206         223         43
CCU2C                           27          40          40
Flip-flops                      7,115       4,628       2,507
DP16KD                          19          20          30
Routed, seed 1                  not routed  135.57 MHz  130.31 MHz
Routed, seed 2                  not run     129.32 MHz  130.80 MHz
==============================  ==========  ==========  ==========

Both seeds meet 120 MHz, a third above clk_core, with 8.6% and 9.0% to
spare. The worst path of seed 1 runs from the hazard table through the
arbiter to the request register (7.67 ns), and that of seed 2 from a slot
RAM output through the byte compare to the front difference register
(7.64 ns, of which 4.26 ns is the block RAM clock-to-output delay).

Against lc11 the ports behave the same in every cycle, as compared in
lockstep over the unit testbench (runs/lookup_chan_ooc.md, section 8). The
saving comes from five changes:

* the slot RAMs no longer carry bypass logic for a read and a write of one
  row, which the line lock excludes (640 LUT4 and 365 flip-flops);
* the data part of the completion queue moved from 200 DPR16X4 into ten
  DP16KD, which also removed the 32-entry read multiplexer of the head;
* row 0 is compared at the RAM outputs and row 1 is merged into the request
  value register, which removed 1,268 flip-flops of row registers;
* the cache write port controls are registered, and the fill_line row is
  picked with a one-hot step;
* the hazard, fill-drop and key compares are built from kept LUTs of two bit
  pairs, which ABC otherwise maps with nearly twice the LUTs and, for the key
  compares, four LUTs deep.

The unit stays above its estimate of 3,500 LUTs. The shares of the largest
remaining structures in lc16, counted by the registers or RAMs that each LUT
feeds, are given below.

====================================================  =====
Structure                                             LUT4
====================================================  =====
fill_line row select, 8 rows of the 1,280-bit image   939
slot register, from the bucket words or the update    645
request register, from three request ports            405
front key compares, 4 x 160 bits                      400
cache write bus                                       352
hazard compares, 3 x 8 entries                        342
row 1 value select                                    310
====================================================  =====

reg_block now offers the fill_line image one 160-bit row at a time, so the
row select in the first line of the table is gone. Synthesis of the unit
alone fell from 4,511 to 3,564 LUT4 with this change
(runs/reg_block_ooc.md).

9. Verification
===============

tests/unit/lookup_chan/run.sh lints the unit with verilator -Wall and runs the
testbench with a model of the SDRAM side that serves commands in order with
random delays, and a reference table applied in acceptance order. Every
completion and acknowledgement is checked against the reference, every
RES_DONE acknowledgement against the number of write-done pulses seen, and
every acknowledgement against the cycle in which its completion was taken.
The directed cases are listed below.

==================================================  ==================================
Case                                                Covers
==================================================  ==================================
dr01_update_then_lookup_uncached_and_cached         update and lookup of one bucket
                                                    back to back, uncached and cached
fill_drop                                           read issued before SET_OVF is not
                                                    filled, line refreshed by the update
overload_at_sixteen_reads                           16 reads held, the 17th lookup ends
                                                    in OVERLOAD, in channel order
fill_line_cache_only                                fill_line and absent replies make no
                                                    SDRAM access
overflow_kept_on_delete_slot0                       overflow survives INSERT and DELETE
                                                    of slot 0
ack_after_write_done                                acknowledgements wait for write-done,
                                                    NOT_FOUND and FULL keep their order
full_and_prefix_results                             FULL, PREFIX by flag and by miss,
                                                    write_slot reply
insert_and_write_slot_clear_reserved_bits           INSERT, INSERT over a held key and a
                                                    write_slot reply whose entry blocks
                                                    set every ignored metadata bit leave
                                                    the reserved bits zero in the SDRAM
                                                    word and the cache line
sdram_loss_host_until_reload                        loss in mid-traffic, HOST until
                                                    table_reloaded, the waiting update
                                                    acknowledged as HOST
core_reset_mid_traffic                              clk_core reset in mid-traffic and a
                                                    lookup in the first cycle after it
scoreboard_rejects_stale_value                      the scoreboard fails on a wrong value
dr25_fill_line_at_acceptance_with_16_reads_held     11 fill_line replies accepted at most
                                                    12 cycles apart with 16 reads held,
                                                    no hazard entry or wait, lookups
                                                    behind them hit without a read, the
                                                    held read of an imaged bucket dropped
dr26_updates_complete_at_once_while_initializing    updates and replies of every kind and
                                                    lookups complete with sd_ready low,
                                                    no read offered and no cache write,
                                                    reload applied while sd_lost is high
dr28_fill_line_applied_with_absent                  absent fill_line fills the line, HIT
                                                    and PREFIX without a read, write_slot
                                                    with absent or fill_line writes no
                                                    SDRAM
dr30_clear_lost_invalidates_lines                   an image written while lost is gone
                                                    after CLEAR_LOST, the lookup reads
                                                    SDRAM
dr31_abandoned_updates_acknowledged_host            writes and reads outstanding at a
                                                    loss acknowledged as HOST, with
                                                    sd_lost rising five cycles after
                                                    sd_ready falls
random_3000_ops_seed_1, _seed_7                     random traffic on six buckets of two
                                                    lines with stalls on every port,
                                                    fill_line replies included, entry
                                                    blocks with scrambled valid,
                                                    reserved and overflow bits, and every
                                                    valid cache line compared with the
                                                    reference at the end
ack_order_held                                      assertion over every case: no
                                                    acknowledgement before its completion
                                                    was taken, no HOST acknowledgement
                                                    before sd_lost was high for a cycle
line_lock_held                                      assertion over every case: no slot
                                                    RAM write to a line while the front
                                                    engine is reading it, no image row
                                                    while the back end holds a lock
queue_entry_free                                    assertion over every case: no write
                                                    to a completion queue entry that is
                                                    still held
==================================================  ==================================

OVERLOAD is accepted for any lookup in the random cases because it depends on
timing alone. The SDRAM side is a model of the controller's interface, not the
controller itself, and lookup_chan and sdram_ctrl have not been simulated
together in this testbench. The model raises sd_ready and sd_lost together,
except in the dr31 case.
