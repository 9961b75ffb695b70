# miss_tracker out-of-context runs

## 1. Target and commands

clk_core is 90 MHz, so the unit is checked at 120 MHz (a third above) on two
seeds side by side. The unit's budget is 24 DP16KD and 5,000 LUTs.

    yosys -p "read_slang rtl/common/h3_pkg.sv rtl/common/vnet_pkg.sv \
              rtl/miss_tracker/mt_fifo.sv rtl/miss_tracker/miss_tracker.sv --top miss_tracker; \
              synth_ecp5 -nowidelut -top miss_tracker -json mt.json; stat"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
      --json mt.json --freq 120 --seed N --report report_N.json

Runs 11 on were made with the project's flow, which synthesizes the unit
from every RTL file with the ECP5 black boxes and places and routes seeds 1
and 2 side by side at 120 MHz:

    BUILD=build/ooc_runN bash flow/ooc.sh miss_tracker

nextpnr-ecp5 0.11.1 ends a run that misses its clock with an ERROR line, so
`scripts/pnr_report.py` stops at "the log holds an error" and the figures
of those runs were read from `report_N.json` and the logs.

Seeds 1 and 2 were run for every row below. "LUT4 (synth)" is the count
from Yosys, "LUT4 (pnr)" the total that nextpnr reports, which also counts
the LUTs used as distributed RAM and by carry chains. Lint is
`verilator --lint-only -Wall`, clean with in-line waivers for unused bits.

## 2. Runs

| Run | Change | LUT4 (synth) | LUT4 (pnr) | DPR16X4 | FF | DP16KD | Seed 1 | Seed 2 |
|-----|--------|--------------|------------|---------|----|--------|--------|--------|
| 4 | before this pass | 6,095 | 8,059 | 300 | 4,013 | 31 | 92.33 MHz | 92.62 MHz |
| 5 | specification changes, word-granular hold buffer, entry rows, registered RAM outputs | 7,347 | 9,459 | 304 | 5,302 | 25 | 76.27 MHz | 73.22 MHz |
| 6 | interlock from a busy-set register, completion candidate register, list flags registered, report generations in LUT RAM | 7,609 | 9,925 | 336 | 5,693 | 24 | 87.47 MHz | 91.89 MHz |
| 7 | hold-space compare moved to F, arrival mark cleared when a descriptor is queued | 7,570 | 9,898 | 336 | 5,696 | 24 | 96.95 MHz | 105.09 MHz |
| 8 | op register in front of S1 | 7,611 | 9,923 | 336 | 6,102 | 24 | 102.52 MHz | 98.57 MHz |
| 9 | two-entry op queue (mapped to LUT RAM) | 7,649 | 10,541 | 430 | 5,731 | 24 | 100.59 MHz | 86.49 MHz |
| 10 | direct-op register, op queue in flip-flops | 8,213 | 10,525 | 336 | 6,664 | 24 | 94.64 MHz | 101.77 MHz |
| 11 | hold-bound and DR-33 fixes: quarter clock in cycles, 256-place discard queue in LUT RAM, sweep without room, prefix flag | 8,605 | 11,571 | 415 | 6,727 | 24 | 103.20 MHz | 107.67 MHz |
| 12 | tag read registered into a new stage T, tag write one cycle after S3 (W), hold data bits off the enables, arrival mark registered | 8,572 | 11,538 | 415 | 7,261 | 24 | 107.19 MHz | 113.69 MHz |
| 13 | entry RAM write one cycle after S3, queue not-empty flags registered | 8,586 | 11,596 | 415 | 7,491 | 24 | 108.21 MHz | 106.25 MHz |
| 14 | release engine's arrival mark registered | 8,571 | 11,581 | 415 | 7,493 | 24 | 111.93 MHz | 117.03 MHz |
| 15 | direct-op register loaded whenever free, prefix_flag kept apart from the reply's absent bit (commit 05cfade) | 8,733 | 11,961 | 447 | 7,512 | 24 | 111.51 MHz | 106.76 MHz |
| 16 | 6-bit age stamps in LUT RAM, zero bound due at once (commit 784763d) | 8,839 | 12,289 | 479 | 7,526 | 24 | 112.18 MHz | 113.07 MHz |
| 17 | 8 sets of 32 ways, signature replay, compares in T (not committed) | 9,805 | 13,597 | 527 | 7,921 | 24 | 92.07 MHz | 87.75 MHz |
| 18 | as run 17, compares in S1, grouped lowest-way choice in T (commit 8b44151) | 9,756 | 13,508 | 527 | 7,441 | 24 | 113.68 MHz | 111.40 MHz |
| 19 | release task queue of entry numbers, 256 places, entry row read at each task, room for lookups only (commit debe5a0) | 9,929 | 13,641 | 512 | 7,460 | 24 | 120.39 MHz | 113.87 MHz |

Run 4 is the RTL as it stood before this pass. Seed 1 is the figure of its
earlier record, and seed 2 was run in this pass on the same netlist.

## 3. Causes and fixes

Run 4, seed 2 (10.80 ns) ran from an unregistered block RAM output, as its
seed 1 path did from the hold buffer's `last` bit:

    Info:   clk-to-q  4.26  4.26 Source desc_next.0.0.DOB0
    Info:      setup  0.00  10.80 Source desc_next.0.0_DOB6_TRELLIS_FF_Q.DI

Run 5 rewrote the unit to the specification as it stands (section 5) and
registered every block RAM output in fabric before any logic: the entry row
in a new stage F, the hold word in the release engine's word register, the
descriptor link and first word one cycle behind their RAMs. No path in runs
5 to 10 starts at a DP16KD output. The new free word lists then gave the
worst path, from a list's known flag through the count compares of the
splice choice into the list counts (13.11 ns), and on seed 2 the op choice
through the 360-bit completion mux into the tag RAM read (13.66 ns):

    Info:   clk-to-q  0.40  0.40 Source list_known_TRELLIS_FF_Q_2.Q
    Info:      setup  0.00  13.11 Source list_count[0]_TRELLIS_FF_Q_11.M
    Info:   clk-to-q  0.40  0.40 Source s1_TRELLIS_FF_Q_184.Q
    Info:      setup  0.00  13.66 Source g_way[0].way_mem.0.3_DO_1_TRELLIS_FF_Q_DI_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2.DI

Run 6 kept non-zero flags and the shortest list in registers, chose the
completion into a candidate register one cycle ahead, and replaced the four
set compares of the S1 interlock by a busy-set register kept one cycle
ahead. The hold-space compare at S3 then led, through the decision into the
512 arrival marks (11.43 ns):

    Info:   clk-to-q  0.40  0.40 Source avail_words_TRELLIS_FF_Q.Q
    Info:      setup  0.00  11.43 Source arrived_TRELLIS_FF_Q_294.DI

Run 7 compares the next op's frame_words with both values that the free
word count can take at the end of the cycle, in F, and S3 only picks one.
The arrival mark is cleared when a descriptor joins the ready queue, where
no list can name it, so S3 no longer decodes it. The op choice into S1 led
next (10.31 ns), and run 8 put a register between them. In run 8 the
choice reached the candidate's load enable through S1's load (10.15 ns):

    Info:   clk-to-q  0.40  0.40 Source s1_TRELLIS_FF_Q_16.Q
    Info:      setup  0.00  10.15 Source cand_TRELLIS_FF_Q_149.CE

Run 9 made the register a two-entry queue whose push depends on registers
only. Yosys mapped the queue to LUT RAM, and the path from the op choice
into its write port (11.56 ns on seed 2) made the run worse. Run 10 keeps
the queue in flip-flops and gives the direct ops (scan, sweep, release
check, token, answer) their own register, so the choice into the queue is a
2:1 mux.

Run 10 reached 94.64 and 101.77 MHz. Its worst path on seed 1 is the S1
tag read: the set register through the LUT RAM of the tags, the eight 16-bit
signature compares and the way choice into S2 (10.57 ns, 11 levels). On
seed 2 it is the hold writer, from the initialization flag through the
splice and stream choice and the write enable into the hold buffer's data
input (9.83 ns):

    Info:   clk-to-q  0.40  0.40 Source s1_TRELLIS_FF_Q_34_DI_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2.Q
    Info:      setup  0.00  10.57 Source s2_way_TRELLIS_FF_Q_1.DI
    Info:   clk-to-q  0.40  0.40 Source init_busy_TRELLIS_FF_Q.Q
    Info:      setup  0.18  9.83 Source hold_mem.0.3.DIA8

The next steps, not taken in this pass, are a register between the tag read
and the signature compare (one more stage under the S1 interlock), and a
registered stream choice and write enable in the hold writer. Between runs
the figure of one seed moves by up to 15 MHz for changes that do not touch
its path (runs 8 to 10), so single runs are a weak guide.

Runs 11 to 14 are the third pass. The fixes of the hold bound and of DR-33
(unit chapter, sections 3 and 4.2) came first. Yosys put the new discard
queue of 256 x 17 bits into a block, which made 25 DP16KD, so that run was
stopped before placement and mt_fifo's memory now carries `ram_style =
"distributed"`. Run 11 then failed on the hold writer's enable into the 512
arrival marks (seed 1, 9.69 ns) and on the S3 decision into the write port
of the tag LUT RAM (seed 2, 9.29 ns):

    Info:   clk-to-q  0.40  0.40 Source init_busy_TRELLIS_FF_Q.Q
    Info:      setup  0.00  9.69 Source arrived_TRELLIS_FF_Q_304.DI
    Info:   clk-to-q  0.40  0.40 Source s3_key_match_TRELLIS_FF_Q.Q
    Info:      setup  0.00  9.29 Source g_way[5].way_mem.0.6$DPRAM_COMB1.WD

Run 12 registers the eight tags of the set into a new stage T, which makes
the signature compares, and writes the tags one cycle after S3 from
registers (W). The interlock covers T and W, so a run of ops in one set
moves at one op per seven cycles. The hold buffer's data bits now come
straight from the stream, and the arrival marks are set one cycle late from
registers. Its paths were the S3 decision into the entry RAM's write enable
(seed 1, 9.33 ns) and the release engine's choice between its two queues
(seed 2, 8.80 ns). Run 13 writes the entry RAM one cycle after S3 from
registers and gives mt_fifo a registered not-empty flag. Both seeds then
failed on the release engine's wait for a copy, a 512-to-1 choice of the
arrival mark by rel_desc into the state register (9.24 and 9.41 ns), which
run 14 registers:

    Info:   clk-to-q  0.40  0.40 Source rel_desc_TRELLIS_FF_Q.Q
    Info:      setup  0.00  9.41 Source rel_delay_TRELLIS_FF_Q.CE

Run 14 reaches 111.93 and 117.03 MHz. Its worst paths are the direct-op
choice into the enable of the 400-bit direct-op register (seed 1, 8.93 ns)
and the S1 interlock, from the set of S1 through the busy-set choice and
S1's load into the op queue's read pointer (seed 2, 8.55 ns):

    Info:   clk-to-q  0.40  0.40 Source init_busy_TRELLIS_FF_Q.Q
    Info:      setup  0.00  8.93 Source dcand_TRELLIS_FF_Q.CE
    Info:   clk-to-q  0.40  0.40 Source s1_TRELLIS_FF_Q.Q
    Info:      setup  0.00  8.55 Source q_rd_TRELLIS_FF_Q.CE

The direct-op register is now loaded whenever it is free, so the choice
stays off its enable.

Runs 15 and 16 are the fourth pass, which made no timing change. Run 15 is
the RTL of run 14 with the direct-op register loaded whenever free and with
``prefix_flag`` carried through the pipeline beside the reply's ``absent``
bit instead of merged into it, so the top-level probe can write the
completion as the channel handed it over. Neither seed failed on the
direct-op enable or on q_rd any more. Both failed at S3: seed 1 from the
descriptor count through the hold check and the request push into the
load enables of the descriptor ready queue (8.97 ns), seed 2 from the S3
op through the decision into the write data of the decision queue's LUT
RAM (9.37 ns):

    Info:   clk-to-q  0.40  0.40 Source dq_count_TRELLIS_FF_Q.Q
    Info:      setup  0.00  8.97 Source dq[11]_TRELLIS_FF_Q_7.CE
    Info:   clk-to-q  0.40  0.40 Source s3_TRELLIS_FF_Q_142.Q
    Info:      setup  0.00  9.37 Source u_dec_fifo.mem.0.32$DPRAM_COMB3.WD

The 3-bit stamp let the epoch difference wrap between two sweep visits for
bounds below about 16 us. A 2 us bound was seen in the unit test to expire
entries 30.2 to 46.5 us after their age started, against the 14.5 us end of
the window, and a zero bound never expired them. Run 16 keeps a 6-bit stamp
per entry in a 256 x 6 LUT RAM read at S2 and written one cycle after S3,
because the entry row has no room for it, and makes every aging entry due
when the bound is zero (unit chapter, section 3). It costs 32 DPR16X4 and
about 110 LUT4. Both seeds of run 16 end in the descriptor ready queue's
load enables from the S3 hold check, through the request push and the
descriptor pop (8.91 and 8.84 ns, 7.26 and 6.83 ns of it routing):

    Info:   clk-to-q  0.40  0.40 Source dq_count_TRELLIS_FF_Q_3.Q
    Info:      setup  0.00  8.91 Source dq[11]_TRELLIS_FF_Q_3.CE
    Info:   clk-to-q  0.40  0.40 Source s3_key_match_TRELLIS_FF_Q.Q
    Info:      setup  0.00  8.84 Source dq[4]_TRELLIS_FF_Q_3.CE

The next step would take the descriptor pop off the S3 decision, for
example by handing each lookup its descriptor at F from the queue head and
returning an unused one, so the queue shifts from registers. It was not
tried.

Runs 17 and 18 are the fifth pass, which changed the entry table from 32
sets of 8 ways to 8 sets of 32 ways and made the signature a hint that the
full key compare overrides (specification 4.2 and 11.6, DR-35 and DR-36).
The RTL of run 16 is that of main at commit d6e177f, so its row is the
figure before the change. `flow/ooc.sh miss_tracker` on an export of
d6e177f gave the same figures again (8,839 LUT4, 12,289 placed, 479
DPR16X4, 7,526 flip-flops, 24 DP16KD, 112.18 and 113.07 MHz). Run 17 kept the signature compares in T and
wrote the lowest-way choice as one loop over 32 ways, which Yosys mapped
to a chain of 16 LUTs from the op's signature into the way register
(10.86 and 11.40 ns):

    Info:   clk-to-q  0.40  0.40 Source t_op_TRELLIS_FF_Q_356.Q
    Info:      setup  0.00  10.86 Source s2_way_TRELLIS_FF_Q.DI

Run 18 compares the 32 tags with the signature in S1, straight from the
LUT RAM, and registers only the 32 hits and 32 valid bits into T. T picks
the lowest way in groups of four, then the lowest group. The worst paths
are again at the head of the pipeline, seed 1 from the room flag through
the queue push into the channel turn (8.80 ns) and seed 2 from S1 through
the new reply-wait term of the S1 go into the queue count (8.98 ns):

    Info:   clk-to-q  0.40  0.40 Source room_TRELLIS_FF_Q.Q
    Info:      setup  0.29  8.80 Source rr_b_TRELLIS_FF_Q.LSR
    Info:   clk-to-q  0.40  0.40 Source s1_TRELLIS_FF_Q_349.Q
    Info:      setup  0.00  8.98 Source q_count_TRELLIS_FF_Q_1.DI

Against run 16 the change costs 917 LUT4 in synthesis (1,219 placed) and
48 DPR16X4. The tags grow from 8 x 32 x 17 to 32 x 8 x 16 bits, and a
DPR16X4 of 16 words holds only 8 of them. The rest is the 32 signature
compares, the two 32-way choices and the 2:1 mux that loads T from S3 for
a replay. The flip-flops fall by 85, because T no longer holds the tags.
The frequencies stay within the seed-to-seed spread of earlier runs, so
the change neither closes nor widens the gap to 120 MHz.

Run 19 is the admission change that removed the deadlock of the release
task queue: the queue holds one 8-bit entry number for each of the 256
entries, and the release engine reads the head and key from the entry
row. The tools and the hold-bound rule of DR-42 have changed since run
18, so the RTL before the change (commit 42a25fb) was run again with
`flow/ooc.sh miss_tracker` on an export: 9,776 LUT4, 13,588 placed, 527
DPR16X4, 7,441 flip-flops, 24 DP16KD, 115.79 and 112.17 MHz. Against
that, the queue of 188-bit tasks (47 DPR16X4) becomes one of 32 DPR16X4
with a 16:1 read mux of 8 bits, and with the row read the change costs
153 LUT4 in synthesis and 53 placed cells. Seed 2 fails on the
signature compare from S1 into T (8.78 ns), and the worst path of seed 1
runs from the unused-descriptor count into the arrival marks (8.31 ns).
Neither passes through the task queue, and both are mostly routing:

    Info:   clk-to-q  0.40  0.40 Source s1_TRELLIS_FF_Q_14.Q
    Info:      setup  0.00  8.78 Source t_sig_hit_TRELLIS_FF_Q_29.DI
    Info:   clk-to-q  0.40  0.40 Source desc_virgin_TRELLIS_FF_Q_3.Q
    Info:      setup  0.00  8.31 Source arrived_TRELLIS_FF_Q_462.DI

## 4. RAM

Before this pass the unit took 31 DP16KD. Yosys' memory mapping, counted
per memory from the JSON netlist of run 4, gave:

| Memory | Shape | DP16KD |
|--------|-------|--------|
| hold_mem | 2,048 x 134 used | 15 |
| key_mem | 256 x 164 | 5 |
| value_mem | 256 x 139 | 4 |
| state_mem | 256 x 36 | 1 |
| desc_next, desc_info, desc_first | 512 x 9, 11, 8 | 3 |
| block_next | 256 x 8 | 1 |
| u_block_free, u_desc_free (free lists) | 256 x 8, 512 x 9 | 2 |

The entry tables used blocks of 512 words at half depth, and every small
table took a block of its own, 16 blocks against the 8 left beside the hold
buffer. Run 6 onwards uses 24:

| Memory | Shape | DP16KD |
|--------|-------|--------|
| hold_mem, true dual port, links in the tag bits | 2,048 x 144 | 16 |
| entry_mem, row {0,e} state and key, row {1,e} value | 512 x 216 | 6 |
| desc_link | 512 x 20 | 1 |
| desc_first | 512 x 11 | 1 |

The block lists and both free-list FIFOs are gone. Free hold words are
linked through the spare tag bits, and free descriptors through desc_link.
In run 5 Yosys also put the 256 x 8 report generations into a block, and
`ram_style = "distributed"` moved them to LUT RAM. The sizes of the
specification (256 entries, 512 descriptors, 2,048 words of 144 bits) are
unchanged. The unit still exceeds its 5,000 LUT estimate (run 10 row): the
two H3 hashes of the completion slots, the 16-deep output queues in LUT RAM
and the five pipeline registers of about 380 bits account for most of it.
This was not reduced in this pass.

## 5. Unit test and planted faults

`tests/unit/miss_tracker/run.sh` (Verilator 5.046) passes 1,907 checks on
the RTL of run 10. Each fault below was planted in a copy of that RTL and
the test was run on it. All but the last were caught.

| Fault | Checks that failed |
|-------|--------------------|
| Punt counted as sent without a report | 67, first "no query before the punt-sent report" |
| PUNT_ANSWER key not compared | "answers with another key, generation or length are counted", "unmatched answers leave the entry expired" |
| A 48-word frame refused while its words are free | "frame held while its words are free", "no hold once 2,048 words are reserved" and 6 more |
| Link-up scan does not wait for punt_idle | "no link-up free while the punt class is busy", "expired entry kept until the punt class is idle" and 1 more |
| Generation set to 1 on every allocation | "generation survives the reset" and 4 more |
| Completion input ready during the post-reset initialization | "inputs held off in the first cycle after reset" and 2 more |
| S1 interlock removed | "both channels: every held word released once" and 2 more |
| Release ignores rel_out_ready | "both channels: every held word released once", "both channels: frames released whole" and 1 more |
| Free word list head never read back (reveal read removed) | "full buffer stays full after the copies" and 23 more |
| Splice returns one word too few | "full buffer stays full after the copies" and 61 more |
| Release without the returned-punt token | "no release before the token", "release after token with the update's value" |
| Value row never read again after a write met it | none (not caught, see section 6) |

The third pass added two cases, updates of a live key and the hold bound
window (unit chapter, section 9), and the test passes 1,985 checks on the
RTL of run 14 with the direct-op change. The committed RTL of run 10 fails
8 of them. The faults below were planted in copies of the RTL of run 11,
and each was caught.

| Fault | Checks that failed |
|-------|--------------------|
| INSERT and DELETE change a live entry only on DONE | "INSERT completing HOST changes the live entry", "DELETE completing NOT_FOUND sets the absent mark" and 2 more |
| prefix_flag of an update or reply ignored | "INSERT with prefix_flag sets the absent mark", "reply with prefix_flag sets the absent mark" and 1 more |
| Quarters counted from the bound rounded down to a multiple of 4 us | "expiry within the window of a 51 us bound", "expiry within the window while discard walks are queued" |
| Sweep waits for room, discard queue of 16 places counted in the room | "expiry within the window while discard walks are queued" |

The fourth pass added two cases, bounds of 2 us and 0 us and an INSERT
whose value write meets the release engine's value read, and the test
passes 2,094 checks on the RTL of run 16. The new test was also run on
earlier RTL and on one planted fault:

| RTL | Checks that failed |
|-----|--------------------|
| main before this pass (commit 1ca097a), 3-bit stamp, DONE-only updates, with the test of the third pass | 8: six of the live-key updates (first "INSERT completing HOST changes the live entry"), "expiry within the window of a 51 us bound", "expiry within the window while discard walks are queued" |
| run 15 (commit 05cfade), 3-bit stamp | "expiry within the window of a 2 us bound", "every miss discarded at a 0 us bound", "expiry within the window of a 0 us bound" |
| run 16 with the value row never read again after a write met it | 8: "INSERT 2 cycles after the token, value of the release" and the offsets 3 to 8, "a value write met the read, so the row was read again" |

The last fault is the one that no case caught in the second pass.

The fifth pass added three cases, a full set, three keys with one set and
signature, and replays beside replies (unit chapter, section 9), and the
test passes 2,185 checks on the RTL of run 18. The same testbench on the
RTL of run 16 (main at commit d6e177f) fails 17 checks: every entry index
of the full set, the second key of the shared signature dropped instead of
taking way 1, the frames and the INSERT of that key, and the counts of
replays in event 16. A copy of the RTL of run 18 without the reply's wait
for an op at F stops at the testbench assertion ("a replay took the empty
cycle behind a reply", 1,469.7 us), so run.sh reports it as failed.

## 6. Status

The unit does not meet the 120 MHz check on both seeds after five passes.
The RTL left in the tree is that of run 19, at 120.39 MHz (seed 1) and
113.87 MHz (seed 2), so it closes the 90 MHz clock on both seeds, with the
third of margin that the check asks for on seed 1 only. The worst paths
run through the signature compare at the head of the pipeline and into
the arrival marks (section 3), and they are mostly routing. The 24 blocks of the
budget are met. The LUT count (9,929 in synthesis, 13,641 with LUT RAM and
carries) exceeds the 5,000 estimate. This was not reduced.

Every run was placed and routed only out of context, so the long routes from
the two lookup channels on the sides of the die to the completion slots are
not included. The planted faults of the second and third passes were run on
the RTL of runs 10 and 11 and not again on the RTL of run 16, except the
value-read fault.

The top-level scenarios a3_lost_punt, dr27_link_loss_punt,
murphi_mc_link_up_direct_waiting and murphi_mc_punt_sent_before_query,
which failed on the hold-bound window before this pass, pass on the RTL of
run 16. Of their 121 expiries (hold bounds of 20 to 60 us), the earliest came
0.6 us after the start of its window and the latest 4.8 us before its end. The
full short run on that RTL is recorded in runs/top_tb.md. No scenario uses
a bound below 20 us, so the short bounds are checked by the unit test only.
