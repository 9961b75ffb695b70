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
I/O figures of section 7. The SDRAM clock pin runs on a later phase of
clk_sdram so that read data can be captured on clk_sdram itself (section 7).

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
forward_clk    in   logic            clk_sdram delayed by 2.8 ns (126 degrees),
                                     same PLL, SDRAM clock pin only
sd_clk         out  logic            SDRAM CLK, in phase with forward_clk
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
every 8 cycles. The first burst after a write job waits 9 cycles, because
the job's last data word is selected from the current slot in the eighth
cycle after its burst, so the next job can take the slot only then. A write
burst waits 12 cycles after a read burst, so that the last read word has
left the bus.

The scheduler decides from flip-flops. Every timer keeps a registered flag for
its zero state, computed from the timer's next value. A timer loaded with n in
the cycle of its command therefore releases the next command n + 1 cycles
later, so each timer is loaded with its count less one. The swap of the next
job into the current slot is registered, and so are the per-burst flags of the
current job (more bursts, second group, group end, job end). The group to
activate next (its slot, bank and row) is chosen from the state of the cycle
before and registered. That choice is out of date only in the cycle after an
ACTIVE, in which tRRD forbids another ACTIVE anyway, and in the cycle after a
swap, in which no ACTIVE is issued. An ACTIVE waits whenever a burst of the
current group could be due by its group and burst gap alone, without looking
at tRCD and the turnaround, so the burst decision is not on the activate path.
tRCD is counted per group rather than per bank, which is the same condition
because a group's bank was idle until the group's own ACTIVE. A group end
marks its bank closed one cycle late with its wait shortened by one more, so
the bank still reopens at the count of section 4. A command is taken from the
command FIFO only into an empty decode stage, which costs no throughput
because every job lasts longer than two cycles. The decode stage forms the
first word of the command, 40b plus the slot or flag offset, with one adder.
Because 40b + offset equals 8 (4b + b + offset / 8) + offset mod 8, and
offset / 8 is at most 3, the quotient takes the two zero bits of 4b and only
4b + b needs a carry chain.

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
tRAS(max)   100 us        12,500  longest time a row may stay open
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
every 881 cycles (the timer counts from 880 to 0). New activates then wait,
the open groups finish, and REFRESH is issued once all banks are idle. The
request can find the current group and a next group already activated, the
next one opened after a burst of the current one. In operation that leaves at
most the last 4 bursts of one bucket and the 5 of the next, 8 cycles apart,
so REFRESH follows the request within 9 x 8 + 12 = 84 cycles and a refresh is
never later than 881 + 84 = 965 cycles, 7.72 us, after the previous one. The
jobs of the zero clear can leave 7 + 8 bursts, which gives 15 x 8 + 12 = 132
and 1,013 cycles (8.10 us). Every REFRESH comes before the next request, so
8,192 refreshes take at most 8,191 x 881 + 132 cycles, 57.7 ms, within 64 ms.

Initialization waits 200 us with CKE high and NOP, then issues PRECHARGE ALL,
8 AUTO REFRESH and LOAD MODE (13'h033). After a clk_sdram reset of a part
that has run before, one more PRECHARGE ALL is issued early in the wait
(section 10). Each initialization command is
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
core_rst             core to sdram    2 flop  sync_bit level, high during sdram_rst
===================  ===============  ======  ==========================================

The command, read data and write-done ports in clk_core are registers
(section 10). They add one cycle to a command, a bucket word and a done,
and the command register takes at most one command every second cycle,
far more than the controller can run.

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

7. I/O timing budget
====================

7.1 Clock relation
------------------

Every SDRAM pin except the clock is registered in IOLOGIC on clk_sdram. For a
DQ pin this covers the output ODDRX1F, the output-enable register and the
capture IDDRX1F, because an ECP5 IOLOGIC has one clock for its input and
output registers. The SDRAM clock pin has an IOLOGIC of its own, with an
ODDRX1F on forward_clk, which PLL A places 2.8 ns (one coarse and six fine
VCO steps, 126 degrees) after clk_sdram. The part therefore samples commands
and write data 2.8 ns after they change, and its read data returns late
enough to be taken by a rising edge of clk_sdram.

In this section time 0 is the clk_sdram edge at which the ODDRX1F launches a
command, and P is the phase of forward_clk after clk_sdram. Delays are counted
from the clock input of an IOLOGIC, so the insertion delay that clk_sdram and
forward_clk share drops out and only their uncertainty u remains.

7.2 Figures
-----------

The figures used below are listed in the following table. Every one is
assumed, none is taken from a datasheet table, and each must be checked
against the device data sheet, the part finally fitted and the board layout.

=======  ===================================================  ========  ========
Symbol   Figure                                               Min (ns)  Max (ns)
=======  ===================================================  ========  ========
t_CO     ODDRX1F clock to pad, LVCMOS33                       2.6       3.9
t_IN     Pad to IDDRX1F, LVCMOS33, no input delay             0.8       1.4
t_SU     IDDRX1F setup                                                  0.5
t_H      IDDRX1F hold                                                   0.5
u        Uncertainty between two IOLOGIC clocks of PLL A                0.3
         at one edge (tree skew, phase error and jitter)
s        Output skew between two SDRAM pins of one bank                 0.5
t_TR     Board trace, each direction                          0.3       0.7
m        Mismatch between the clock and any other trace                 0.1
t_AC     SDRAM access time from clock, CL 3                             5.4
t_OH     SDRAM output hold from clock                         2.7
t_HZ     SDRAM output to high impedance, CL 3                           5.4
t_LZ     SDRAM output to low impedance                        1.0
t_IS     SDRAM input setup                                    1.5
t_IH     SDRAM input hold                                     0.8
=======  ===================================================  ========  ========

The clock path to the part is c = t_CO + t_TR (2.9 to 4.6 ns), and the path
from the part back to the IDDRX1F is r = t_TR + t_IN (1.1 to 2.1 ns).

7.3 Read
--------

The part takes a READ at its clock edge P + c. Word 0 is driven t_AC after the
part's second clock edge after the READ and held t_OH after its third, and
reaches the IDDRX1F r later. Taking each delay at its worst end, the window
at the IDDRX1F is as follows:

* it opens at P + 16 + 4.6 + 5.4 + 2.1 = P + 28.1 ns,
* it closes at P + 24 + 2.9 + 2.7 + 1.1 = P + 30.7 ns.

The window is 2.6 ns wide and the capture needs t_SU + t_H + 2u = 1.6 ns. The
IDDRX1F takes word 0 at the clk_sdram edge at 32 ns, with a setup slack of
32 - 0.8 - (P + 28.1) = 3.1 - P and a hold slack of P + 30.7 - 32.8 = P - 2.1.

7.4 Commands and write data
---------------------------

Commands, addresses, DQM and write data leave through ODDRX1F on clk_sdram at
time 0 and change again at 8 ns. The clock pin leaves through its own ODDRX1F
at P. The pins sit in one bank with one I/O type and load, so their clock to
pad times differ by at most s and their traces by at most m, and the full
ranges of t_CO and t_TR do not enter this path. At the part:

* the setup slack is P - s - m - u - t_IS = P - 2.4 ns,
* the hold slack is 8 - P - s - m - u - t_IH = 6.3 - P.

7.5 Choice of phase
-------------------

The phase moves in steps of 0.2 ns, one eighth of the 1.6 ns VCO period at
625 MHz. Both budgets hold from P = 2.4 ns to P = 3.1 ns. The slacks at the
steps of that range are given below, in ns.

=======  ==========  =========  =============  ============
P        Read setup  Read hold  Command setup  Command hold
=======  ==========  =========  =============  ============
2.4      0.7         0.3        0.0            3.9
2.6      0.5         0.5        0.2            3.7
2.8      0.3         0.7        0.4            3.5
3.0      0.1         0.9        0.6            3.3
=======  ==========  =========  =============  ============

P = 2.8 ns gives the largest smallest slack, 0.3 ns of read setup. With a part
whose t_OH is 2.5 ns the read hold slack at this phase falls to 0.5 ns and the
others are unchanged. vnet_top sets the phase with FORWARD_CPHASE 1 and
FORWARD_FPHASE 6 (units/clocking.rst, section 2).

7.6 Bus turnaround
------------------

A write burst starts at least 12 cycles after the read burst before it
(section 3). With the READ launched at time 0, the part drives its last word
after its clock edge at P + c + 72 ns and releases DQ t_HZ after the next one,
at the latest 2.8 + 4.6 + 80 + 5.4 = 92.8 ns. The first write word is driven
from 96 + 2.6 = 98.6 ns, 5.8 ns later.

A read burst starts no earlier than the cycle after the last word of a write
burst. With that last word launched at time 0, the output-enable register
releases DQ by 8 + 3.9 = 11.9 ns, taking its delay as t_CO. The part takes
the READ at 8 + P + c, at the earliest 13.7 ns, and drives DQ no earlier than
t_LZ after its second edge after that, at 30.7 ns.

7.7 Latency
-----------

A decided command passes the staging register (ctl_next) and the command
register before the ODDRX1F takes it, so time 0 is the third clk_sdram edge
after the READ decision. The IDDRX1F takes word 0 at 32 ns and presents it at
40 ns, and dq_read holds it after the edge at 48 ns, 9 edges after the
decision (READ_LATENCY = 9). The staging register lets a write burst's data
words be selected from registered indices and still leave with the WRITE.
The register latencies of ODDRX1F and IDDRX1F are those of the sim/ecp5
models. A phase outside the range of section 7.5, or another register
latency in the device, can move READ_LATENCY, so vnet_top sets it beside the
phase.

7.8 Checks by the tools
-----------------------

nextpnr times the paths inside clk_sdram, including the IDDRX1F to dq_read.
It takes no pin delay constraints for ECP5, so sections 7.3 to 7.6 are
checked by this budget alone. forward_clk launches no data, so no path is
timed on it.

7.9 Simulation check
--------------------

The testbench makes forward_clk 2.8 ns after clk_sdram and gives every pin to
the part a delay c of 3.5 ns and the read data a return delay r of 1.6 ns. Its
SDRAM model uses t_AC 5.4 ns, t_OH 2.5 ns (0.2 ns below the budget's figure,
which narrows the model's window), t_IS 1.5 ns and t_IH 0.8 ns, and drives a
poison word between t_OH and t_AC. A sweep of the phase in steps of 0.5 ns
(tb_sdram_ctrl +sweep, run sd17) read one written bucket at each step, with
the results below.

==========  ===============================  =========================
P (ns)      Bucket read                      Model checks
==========  ===============================  =========================
0.0         40 words wrong                   command setup violated
0.5, 1.0    correct                          command setup violated
1.5 to 5.5  correct                          none fired
6.0 to 7.0  40 words wrong                   none fired
7.5         40 words wrong                   command hold violated
==========  ===============================  =========================

The nominal range of the model (1.5 to 5.5 ns) is wider than the worst-case
range of the budget (2.4 to 3.1 ns), so the sweep confirms READ_LATENCY and
the direction of the phase, not the margin.

8. Throughput
=============

A bucket takes 40 data cycles. Bursts of consecutive buckets in different
banks follow without a gap. Two consecutive buckets in one bank lose 6
cycles to the precharge and activate. The testbench (case bucket_read_rate)
read 64 random buckets back to back in 22,087 ns, 2.90 million buckets a
second and 93% of the data bus, against the 2.19 million (70%) that the
bucket-read budget requires.

9. RAM and logic
================

The read data FIFO takes 4 DP16KD. The command FIFO and write-done FIFO are
distributed RAM. Synthesis and out-of-context timing, with plain flip-flops in
place of the IOLOGIC cells, gave the figures below. The runs up to sd17 are
recorded in runs/lookup_chan_ooc.md and sd20 in runs/sdram_ctrl_ooc.md.

==============================  ==========  ==========  ==========  ==========  ==========
Figure                          First       sd11        sd15        sd17        sd20
==============================  ==========  ==========  ==========  ==========  ==========
LUT4                            1,215       951         939         968         935
DPR16X4 (distributed RAM)       86          86          86          86          86
CCU2C                           149         150         150         150         129
Flip-flops                      2,028       2,152       2,190       2,191       2,192
DP16KD                          4           4           4           4           4
clk_sdram, seed 1               133.10 MHz  161.52 MHz  159.85 MHz  171.29 MHz  186.22 MHz
clk_sdram, seed 2               125.60 MHz  165.98 MHz  171.76 MHz  160.88 MHz  185.05 MHz
clk_core, seed 1                136.76 MHz  139.02 MHz  185.56 MHz  189.00 MHz  185.46 MHz
clk_core, seed 2                141.90 MHz  151.38 MHz  182.18 MHz  193.12 MHz  191.20 MHz
==============================  ==========  ==========  ==========  ==========  ==========

The worst path of sd17 on both seeds ran from the command FIFO output
through two bucket address adders in series to dec_word (5.84 and 6.22 ns),
so it missed 166 MHz by 3.1% on seed 2. sd20 forms the first word with one
adder (section 3) and meets 166 MHz on seeds 1, 2 and 3 (175.56 MHz), with
its worst paths in the write data select and the job swap. With the real pad
modules the sd17 source was synthesized, packed and placed in the whole
design, but not routed (run pk1). The two controllers took 1,895 LUT4, 4,278
flip-flops, 114 ODDRX1F, 64 IDDRX1F and 64 TRELLIS_IO, and every DQ IOLOGIC
packed on clk_sdram alone. The sd20 source has not been placed in the whole
design.

10. Reset behaviour
===================

A clk_sdram reset clears the controller and both sides of its FIFOs, drives
NOP with all pins registered from reset values (no ODDRX1F reset is used, so
the pins never show a command during reset), and restarts initialization and
the zero clear. ready falls and lost is set in clk_core two or three cycles
after the reset asserts, because the reset reaches their synchronizers only
through initialized and lost_flag, so both change on clk_core edges alone.

The joint reset clears the clk_core side of the three FIFOs at once, so
their valid and ready fall between two clk_core edges. The channel takes
cmd_ready, rd_valid and wr_done into several registers, so each of them
is a register in clk_core, and each FIFO output is taken by one register.
Commands enter a command register whose ready is ready with no command
held, so cmd_ready never depends on the FIFO's room, and only the
register's valid flag takes the FIFO's ready. Read words pass a one-entry
register whose data loads whenever it is free, so only rd_valid takes the
FIFO's valid. wr_done is the write-done FIFO's output registered on
core_rst alone, because a done taken before the clear reports a write
that has finished. ready empties the command and read registers and holds
cmd_ready low from its fall until initialization is done. A command taken
in the cycles between the clear and the fall of ready is lost with the
reset, and the channel counts it as outstanding at the loss. A domain
reset lasts at least 640 ns (clocking chapter, section 3.2), so ready has
fallen before the reset ends, and a command offered in the first cycle
after it is held off.

The part is not reset with the controller. It keeps its bank state and its
timers, and a reset can arrive in any of its operations. The controller
treats each one as follows.

* CKE stays high through the reset. It is low only from configuration to
  the first clk_sdram edge. A low CKE would put a running part into clock
  suspend or power-down, and neither is used.
* A burst already issued runs to its end and closes its bank by auto
  precharge. DQM is high from the reset until the zero clear, so a write
  burst that the part continues writes nothing, and the controller drives no
  DQ while a continued read burst returns.
* An ACTIVE whose burst was still in the command registers leaves its row
  open, because the reset removed the burst and its auto precharge.
* A refresh or mode register write already issued completes inside the part.

The longest of these operations is a write burst, whose bank is idle 12
cycles after the WRITE (section 4). If the part has received a command
since configuration, the controller issues PRECHARGE ALL 16 cycles after the
reset ends and then waits out the rest of the 200 us. By then every cut burst,
refresh and tRAS has ended, so the command is legal in every state, and it
closes an open row well inside tRAS(max). Without it the row would stay open
for the whole wait. The flag that marks such a part (device_up) is set by
the first PRECHARGE ALL of initialization and cleared only by configuration,
so no command is sent inside the power-up wait. The initialization that follows is legal on a part
that is already running, because PRECHARGE ALL, AUTO REFRESH and LOAD MODE
all find every bank idle.

Refresh stops during the reset and the wait. The contents are given up at
the reset, so the refresh interval that spans it is not kept. A reset that
itself lasts longer than tRAS(max), for example while PLL A is out of lock,
holds an open row past that limit, and the controller cannot prevent it.

A clk_core reset clears the core side of the FIFOs. Jobs already taken from
the command FIFO still run, so the SDRAM stays consistent, but the bucket
words and write-done reports of every job taken before the reset are dropped,
so the channel never sees a stale or partial bucket. The SDRAM contents are
kept. clk_sdram sees the reset as core_in_reset, a sync_bit level that rises
two or three cycles after the reset asserts and falls two or three cycles
after it ends, before the command FIFO has left reset. Jobs are counted one
cycle after they are taken and one cycle after they finish. This is safe
because no job is taken while core_in_reset is high and none finishes within
a cycle of being taken.

The FIFOs are cleared before core_in_reset rises, so job_valid can fall
between two edges. The decode stage loads its fields whenever it is empty,
dec_valid alone takes job_valid, and a job is counted from the rise of
dec_valid, so a job that the clear cut in that cycle is either decoded,
run and counted, or not taken at all. A push that the cleared read or
write-done FIFO refuses is not an overrun. A refusal is judged three cycles
late and ignored while core_in_reset is high, which covers the FIFO clear as
long as core_rst reaches the level's synchronizer within its bound of one
clk_sdram period.

11. Verification
================

tests/unit/sdram_ctrl/run.sh lints the unit and runs the controller against a
behavioural SDR SDRAM model of the assumed part, with the ECP5 primitive
models of sim/ecp5 (ODDRX1F, IDDRX1F, BB and OFS1P3DX), and with forward_clk
2.8 ns after clk_sdram as on the board (section 7.9). The model checks the
power-up wait, the initialization order and mode word, tRCD, tRP, tRC, tRAS,
tRAS(max), tWR, tRFC, tRRD, tMRD, each refresh interval against 7.8125 us,
command setup and hold against the clock at the part, CKE high after
initialization, bursts to open banks, and burst alignment. Like the part, the
model is not reset with the controller. The testbench tells it only that the
contents are given up, which exempts the refresh interval that spans the
reset. The testbench sets tRAS(max) to 1.5 us, below its shortened 2.4 us
initialization wait, so a row left open through the wait is reported. The
testbench checks every bucket read against a reference image taken when the
read is queued, checks that every written word sits at the location of the
address map, counts write-done reports, and flags DQ contention at the pads.
Through every case it also fails when cmd_ready, rd_valid, rd_last,
wr_done, ready or lost changes between two clk_core edges outside a
clk_core reset. The resets of the cut cases are shorter than a domain
reset, so their read is offered once ready has fallen, which is the first
cycle after a reset of full length.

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
burst_spacing_in_group              READ and WRITE bursts of one group exactly 8
                                    cycles apart at the part, for bucket reads,
                                    slot writes and buckets that cross a row
sustained_bucket_read_rate          120 buckets with the command FIFO full, each
                                    in the bank of the one before, then random,
                                    each run against 2.65 M buckets/s
core_reset_mid_traffic              four clk_core resets one cycle apart with reads
                                    in flight, a read in the first cycle after
                                    each, and no overrun reported
sdram_reset_mid_traffic             clk_sdram reset in mid-traffic, ready, lost,
                                    re-initialization
sdram_reset_cuts_read_burst         clk_sdram reset two cycles into a read burst
                                    at the part, then device timing, the zero
                                    clear and a read offered in the first cycle
                                    after the reset
sdram_reset_cuts_write_burst        as above for a write burst, with a one-cycle
                                    reset, and no byte written once it ends
sdram_reset_leaves_row_open         clk_sdram reset between an ACTIVE and its
                                    burst, so that a row stays open
sdram_reset_cuts_refresh            clk_sdram reset inside the tRFC of a refresh
sdram_reset_at_every_core_phase     twelve clk_sdram resets of 80 ns at phases
                                    0.3 to 10.2 ns after a clk_core edge, in
                                    mixed reads and writes, each followed by a
                                    write and read of one bucket
model_and_capture_checks_fire       the model reports a tRCD violation, CKE low
                                    and a row open past tRAS(max), and an SDRAM
                                    clock phase of 6.8 ns fails the data check
==================================  ==============================================

The setup and hold of write data at the part and the DQ turnaround timing are
not checked by the model. The timing figures of the part are the ones this
document assumes, so a misreading shared by the controller and the model
would not be found.
