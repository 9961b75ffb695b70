==========================================
sdram_ctrl: bucket store SDRAM controller
==========================================

1. Design
=========

Each channel has one 64 MB, 32-bit SDR SDRAM and one sdram_ctrl. The
controller runs in clk_sdram (125 MHz) and serves the channel's commands
strictly in order: bucket reads of 40 words, masked slot writes and flag
writes. Every SDRAM pin is registered in IOLOGIC. Commands arrive from
clk_core through a CDC FIFO, bucket data returns through a second one that
makes a bucket visible only at its last word, and write-done reports return
through a third. After power-up or a clk_sdram reset the part is initialized
and cleared to zero, and the controller reports its contents as lost until the
channel sends CLEAR_LOST.

The part is taken to be a 512 Mbit x32 SDR SDRAM with 4 banks, 8,192 rows and
512 columns. All of its figures in this document are assumed, as are the ECP5
I/O figures of section 7.

2. Ports
========

The clk_core ports connect to lookup_chan, and the sd_* ports go straight to
package pins of one bank. The port list is given below.

=============  ===  ===============  ============================================
Port           Dir  Type             Description
=============  ===  ===============  ============================================
core_clk       in   logic            clk_core
core_rst       in   logic            synchronized clk_core reset
cmd_valid      in   logic            command offered (clk_core)
cmd_ready      out  logic            command taken
cmd            in   sd_cmd_t         kind, bucket[18:0], slot[1:0], data[319:0]
rd_valid       out  logic            bucket word offered (clk_core)
rd_ready       in   logic            bucket word taken
rd_data        out  logic [127:0]    bucket bytes 16k to 16k+15, first byte 127:120
rd_last        out  logic            tenth word of the bucket
wr_done        out  logic            one-cycle pulse per write, in order (clk_core)
ready          out  logic            part initialized and cleared (clk_core level)
lost           out  logic            contents lost since the last CLEAR_LOST
events         out  logic [3:0]      one-cycle event pulses in clk_core, section 6
sdram_clk      in   logic            clk_sdram, 125 MHz
sdram_rst      in   logic            synchronized clk_sdram reset
capture_clk    in   logic            clk_sdram delayed by 1.2 ns (54 degrees),
                                     same PLL, read capture only
sd_clk         out  logic            SDRAM CLK, forwarded inverted
sd_cke         out  logic            CKE
sd_cs_n        out  logic            CS#
sd_ras_n       out  logic            RAS#
sd_cas_n       out  logic            CAS#
sd_we_n        out  logic            WE#
sd_ba          out  logic [1:0]      BA1, BA0
sd_a           out  logic [12:0]     A12 to A0
sd_dqm         out  logic [3:0]      DQM3 to DQM0, DQM0 for DQ7 to DQ0
sd_dq          io   wire [31:0]      DQ31 to DQ0
=============  ===  ===============  ============================================

The command kinds are given below.

==============  ====  ===========================================================
Kind            Code  Action
==============  ====  ===========================================================
READ_BUCKET     0     read words 40b to 40b+39, returned as 10 words of 128 bits
WRITE_SLOT      1     write words 40b+10s to 40b+10s+9 from data, data[319:288]
                      first, with byte 0 of the last word (the metadata) masked
WRITE_FLAGS     2     write byte 0 of word 40b+9 from data[7:0] only
CLEAR_LOST      3     clear the lost status once all earlier commands are issued
==============  ====  ===========================================================

3. Address map and bursts
=========================

Linear word W maps to column W[8:0], bank W[10:9] and row W[23:11], so the
banks rotate every 2 KB row. The mode register selects a burst length of 8,
sequential order and CAS latency 3. Because 40 is a multiple of 8, every bucket
starts on a burst boundary, a bucket is five bursts, and a burst never crosses
a row. A bucket that reaches a row end continues at column 0 of the next bank,
in a second group of bursts. A slot write is two bursts with DQM masking the
words outside the slot, and a flag write is one burst with a single byte
enabled.

Every group is opened with ACTIVE and its last burst carries auto precharge,
so all banks are closed between groups. The controller holds the current job
and the next one. While the current job transfers data, the next group is
activated whenever its bank is idle and no burst of the current group is due,
which hides the activate of the second group of a bucket and, for buckets in
different banks, the activate of the next bucket. Bursts follow each other
every 8 cycles. A write burst waits 12 cycles after a read burst, so that the
last read word has left the bus.

The scheduler decides from flip-flops. Every timer keeps a registered flag
for its zero state, computed from the timer's next value. The swap of the
next job into the current slot is registered, and so are the per-burst flags
of the current job (more bursts, second group, group end, job end). The group
to activate next (its slot, bank and row) is chosen from the state of the
cycle before and registered. That choice is out of date only in the cycle
after an ACTIVE, in which tRRD forbids another ACTIVE anyway, and in the
cycle after a swap, in which no ACTIVE is issued. An ACTIVE
waits whenever a burst of the current group could be due by its group and
burst gap alone, without looking at tRCD and the turnaround, so the burst
decision is not on the activate path. tRCD is counted per group rather
than per bank, which is the same condition because a group's bank was idle
until the group's own ACTIVE. A group end marks its bank closed one
cycle late with its wait shortened by one, so the bank reopens in the same
cycle as before. A command is taken from the command FIFO only into an empty
decode stage, which costs no throughput because every job lasts longer than
two cycles.

4. SDRAM timing
===============

The assumed figures of the part and the cycle counts used at 8 ns are given
below. Each count is the figure rounded up to whole cycles.

==========  ============  ======  ==============================================
Figure      Assumed       Cycles  Where it applies
==========  ============  ======  ==============================================
tRCD        18 ns         3       ACTIVE to READ or WRITE
tRP         18 ns         3       precharge to ACTIVE or REFRESH
tRAS        42 ns         6       met by construction, ACTIVE + 3 + 8 = 11
tRC         60 ns         8       ACTIVE to ACTIVE, same bank
tWR         15 ns         2       last write word to precharge
tRFC        66 ns         9       REFRESH to ACTIVE or REFRESH
tRRD        12 ns         2       ACTIVE to ACTIVE, other bank
tMRD        2 cycles      2       mode register to the next command
CL          3 cycles      3       at 125 MHz
tREFI       7.8125 us     976     8,192 refreshes per 64 ms
power-up    200 us        25,000  wait before the first command
==========  ============  ======  ==============================================

A bank closes 11 cycles after a read burst with auto precharge (BL + tRP) and
12 cycles after a write burst (BL - 1 + tWR + tRP). A refresh is requested
every 880 cycles. New activates then wait, the open groups finish, and REFRESH
is issued once all banks are idle. The longest group is 8 bursts, so a
refresh is never later than 880 + 64 + 12 cycles, 7.65 us, after the previous
one.

Initialization waits 200 us with CKE high and NOP, then issues PRECHARGE ALL,
8 AUTO REFRESH and LOAD MODE (13'h033). Each initialization command is
registered once more before the command stage, so all of them leave one
cycle later than their step begins, with unchanged spacing. It then writes zero to the whole part in
jobs of 8 bursts, which takes about 140 ms, because a part that powers up with
random contents would show random valid flags. ready rises when the clear is
finished.

5. Clock crossings
==================

The crossings are given below. Each FIFO is rtl/common/cdc_fifo.sv with its
joint reset, so a reset of either domain clears both sides.

===================  ===============  ======  ==========================================
Crossing             Direction        Depth   Notes
===================  ===============  ======  ==========================================
command FIFO         core to sdram    16      343 bits, distributed RAM
read data FIFO       sdram to core    256     129 bits, 4 DP16KD, commit at last word
write-done FIFO      sdram to core    16      1 bit, read every cycle
ready, lost          sdram to core    2 flop  sync_bit, lost resets to 1
overrun              sdram to core    2 flop  sticky level, edge counted in clk_core
core_rst             core to sdram    3 flop  reset_sync, asynchronous assert
sdram_rst            sdram to core    3 flop  reset_sync, asynchronous assert
capture to sdram     capture_clk to   1 flop  fixed phase of one PLL, section 7.3
                     sdram_clk
===================  ===============  ======  ==========================================

The read data FIFO holds 25 buckets, and the channel keeps at most 16 reads in
flight, so the controller never has to stall a burst. A push refused by the
FIFO sets the overrun flag. The channel never reads at a rate below one word
per cycle for long, but the flag makes a violation of this rule visible.

6. Event bits
=============

The event bits are given below, in order.

===  =============  =====================================================
Bit  Name           Pulse
===  =============  =====================================================
0    bucket         the last word of a bucket is taken
1    write_done     a write is reported done
2    sdram_reset    ready falls
3    overrun        a read word or write-done could not be pushed
===  =============  =====================================================

7. Read capture timing budget
=============================

7.1 Assumed figures
-------------------

The I/O and board figures are given below. All are assumed, none is taken
from a datasheet table of the parts.

=================================================  ==========  ==========
Figure                                             Min         Max
=================================================  ==========  ==========
ODDRX1F clock edge to pad, LVCMOS33                2.6 ns      3.9 ns
pad to IDDRX1F input, LVCMOS33, no input delay     0.8 ns      1.4 ns
IDDRX1F setup and hold                             0.5 ns      0.5 ns
IOLOGIC clock skew and PLL jitter, each side       0.3 ns      0.3 ns
board trace, each direction                        0.3 ns      0.7 ns
SDRAM tAC at CL 3                                              5.4 ns
SDRAM tOH                                          2.5 ns
SDRAM tIS and tIH                                  1.5 ns      0.8 ns
=================================================  ==========  ==========

7.2 Read window
---------------

Let E0 be the clk_sdram edge at which the ODDRX1F takes a READ. The SDRAM
clock leaves inverted, so the part samples the READ at E0 + 4 ns + c, where c
is the clock path (2.9 to 4.6 ns). Word 0 is driven tAC after the part's second
clock edge after the READ and held tOH after its third, and reaches the
IDDRX1F after the return path r (1.1 to 2.1 ns). The window at the IDDRX1F is
therefore as follows:

* opens at E0 + 4 + 16 + 4.6 + 5.4 + 2.1 = E0 + 32.1 ns,
* closes at E0 + 4 + 24 + 2.9 + 2.5 + 1.1 = E0 + 34.5 ns.

The window is 2.4 ns wide, and the capture needs 0.5 + 0.5 + 2 x 0.3 = 1.6 ns.
Neither clk_sdram edge closes: the rising edge at E0 + 32 misses setup by
0.9 ns, and the falling edge at E0 + 36 misses hold by 2.3 ns. The capture
clock is therefore clk_sdram delayed by 1.2 ns (54 degrees, six fine-phase
steps of 0.2 ns at a VCO of 625 MHz), which samples at E0 + 33.2 ns with
0.3 ns of setup slack and 0.5 ns of hold slack.

7.3 Retiming and latency
------------------------

The IDDRX1F presents the sample at the next capture edge, E0 + 41.2 ns, and a
clk_sdram flip-flop takes it at E0 + 48 ns. That leaves 6.8 ns for the IOLOGIC
output, the route and the setup, and 1.2 ns of hold margin plus the IOLOGIC
clock-to-output. Both clocks come from one PLL with a fixed phase, but
nextpnr times them as separate clocks, so this path is bounded by the budget
above and not by the tool. A decided command passes a staging register and
the command register before the ODDRX1F takes it, so the READ decision is
three cycles ahead of E0 and the first word is in the retiming register 9
cycles after the decision (READ_LATENCY = 9). The staging register lets a
write burst's data words be selected from registered indices and still leave
with the WRITE. A different capture phase changes READ_LATENCY.

7.4 Command and write data
--------------------------

Commands, addresses, DQM and write data leave through ODDRX1F on the same
clock edge as the forwarded clock and change 4 ns before the part's rising
edge. With 0.5 ns of skew between the clock pin and the other pins, setup and
hold at the part are 3.5 ns each, against tIS 1.5 ns and tIH 0.8 ns.

7.5 Simulation check
--------------------

The testbench board model uses c = 3.5 ns, r = 1.6 ns, tAC 5.4 ns and tOH
2.5 ns, and drives a poison value between tOH and tAC. A sweep of the capture
phase in steps of 0.5 ns (tb_sdram_ctrl +sweep) reads a written bucket
correctly from 0 to 3.5 ns, reads the poison from 4.0 to 6.5 ns, and reads the
previous word from 6.5 to 7.5 ns because the sample falls one cycle earlier.
The nominal window of the model is wider than the worst-case window of 7.2,
so the sweep confirms the latency and the phase direction, not the margin.

8. Throughput
=============

A bucket takes 40 data cycles. Bursts of consecutive buckets in different
banks follow without a gap. Two consecutive buckets in one bank lose about 6
cycles to the precharge and activate. The testbench (case bucket_read_rate)
read 64 random buckets back to back in 24,842 ns, 2.58 million buckets a
second and 82% of the data bus, against the 2.19 million (70%) that the
bucket-read budget requires. The registered choice of the next ACTIVE
(run sd15) added 11 ns to the 24,831 ns of the scheduler before it.

9. RAM and logic
================

The read data FIFO takes 4 DP16KD. The command FIFO and write-done FIFO are
distributed RAM. Synthesis and out-of-context timing, with plain flip-flops in
place of the IOLOGIC cells, gave the figures below. Each names its run in
runs/lookup_chan_ooc.md.

==============================  ==========  ==========  ==========
Figure                          First       sd11        sd15
==============================  ==========  ==========  ==========
LUT4                            1,215       951         939
DPR16X4 (distributed RAM)       86          86          86
CCU2C                           149         150         150
Flip-flops                      2,028       2,152       2,190
DP16KD                          4           4           4
clk_sdram, seed 1               133.10 MHz  161.52 MHz  159.85 MHz
clk_sdram, seed 2               125.60 MHz  165.98 MHz  171.76 MHz
clk_core, seed 1                136.76 MHz  139.02 MHz  185.56 MHz
clk_core, seed 2                141.90 MHz  151.38 MHz  182.18 MHz
==============================  ==========  ==========  ==========

The controller meets 125 MHz on both seeds. Against the 166 MHz target it
passes on seed 2 and misses by 3.7% on seed 1. The worst path of seed 1 lies
inside the command FIFO (rtl/common/cdc_fifo.sv), from the synchronized write
pointer through its gray-to-binary conversion and the empty compare to the
clock enable of the 343-bit read register (6.26 ns). The worst path of seed 2
is the burst decision to the write data index (5.82 ns). With its real pad
module the sd11 source synthesized to 918 LUT4, 2,097 flip-flops, 57 ODDRX1F,
32 IDDRX1F and 32 TRELLIS_IO (run record, section 5). The sd15 source has not
been synthesized with its pad module.

10. Reset behaviour
===================

A clk_sdram reset clears the controller and both sides of its FIFOs, drives
NOP with all pins registered from reset values (no ODDRX1F reset is used, so
the pins never show a command during reset), and restarts initialization and
the zero clear. ready falls at once in clk_core and lost is set. Commands held
in the channel are not accepted until the FIFOs are released.

A clk_core reset clears the core side of the FIFOs. Jobs already taken from
the command FIFO still run, so the SDRAM stays consistent, but the bucket
words and write-done reports of every job taken before the reset are dropped,
so the channel never sees a stale or partial bucket. The SDRAM contents are
kept. Jobs are counted one cycle after they are taken and one cycle after
they finish. This is safe because no job is taken while the reset is seen in
clk_sdram and none finishes within a cycle of being taken.

11. Verification
================

tests/unit/sdram_ctrl/run.sh lints the unit and runs the controller against a
behavioural SDR SDRAM model of the assumed part, with the ECP5 primitive
models of sim/ecp5 (ODDRX1F, IDDRX1F, BB and OFS1P3DX). The model checks the
power-up wait, the initialization order and mode word, tRCD, tRP, tRC, tRAS,
tWR, tRFC, tRRD, tMRD, each refresh interval against 7.8125 us, command setup
and hold at the part, bursts to open banks, and burst alignment. The
testbench checks every bucket read against a reference image taken when the
read is queued, checks that every written word sits at the location of the
address map, counts write-done reports, and flags DQ contention.

==================================  ==============================================
Case                                Covers
==================================  ==============================================
init_zero_fill_and_status           initialization, zero clear, ready, lost and
                                    CLEAR_LOST
slot_and_flag_writes_with_masks     metadata byte 0 kept by WRITE_SLOT, WRITE_FLAGS,
                                    a bucket crossing a row into the next bank
random_reads_and_writes (x2)        random mix over the whole part, row crossings,
                                    the last buckets, refresh under load
bucket_read_rate                    64 back-to-back reads against 2.19 M buckets/s
core_reset_mid_traffic              clk_core reset with reads in flight, read in
                                    the first cycle after it
sdram_reset_mid_traffic             clk_sdram reset in mid-traffic, ready, lost,
                                    re-initialization
model_and_capture_checks_fire       the model reports a tRCD violation, and a
                                    capture phase of 5.2 ns fails the data check
==================================  ==============================================

The setup and hold of write data at the part and the DQ turnaround timing are
not checked by the model. The timing figures of the part are the ones this
document assumes, so a misreading shared by the controller and the model
would not be found.
