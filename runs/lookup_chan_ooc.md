# lookup_chan and sdram_ctrl: synthesis and out-of-context timing

Tools: Yosys 0.69 (read_slang, synth_ecp5 -nowidelut), nextpnr-ecp5 0.11.1,
LFE5U-85F, CABGA756, speed 8. Targets are a third above the operating clock:
lookup_chan at 120 MHz (clk_core 90 MHz), sdram_ctrl at 166 MHz (clk_sdram
125 MHz) with its clk_core side at 120 MHz. Seeds 1 and 2 of each run were
placed and routed side by side. From runs lc2 and sd5 on, each nextpnr ran
on one thread (--threads 1). The runs before used the default.

## 1. Commands

```
yosys -p "read_slang rtl/common/h3_pkg.sv rtl/common/vnet_pkg.sv \
  rtl/sdram_ctrl/sdram_pkg.sv rtl/lookup_chan/lookup_slot_ram.sv \
  rtl/lookup_chan/lookup_chan.sv --top lookup_chan; \
  synth_ecp5 -nowidelut -top lookup_chan -json lookup_chan.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
  --placer static --threads 1 --json lookup_chan.json --freq 120 \
  --seed N --report report_sN.json

yosys -p "read_slang rtl/common/reset_sync.sv rtl/common/sync_bit.sv \
  rtl/common/cdc_fifo.sv rtl/sdram_ctrl/sdram_pkg.sv \
  tests/unit/sdram_ctrl/ooc_pads.sv rtl/sdram_ctrl/sdram_ctrl.sv \
  --top sdram_ctrl; synth_ecp5 -nowidelut -top sdram_ctrl -json sdram_ctrl.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
  --placer static --threads 1 --json sdram_ctrl.json --freq 166 \
  --seed N --report report_sN.json --pre-pack clocks.py
```

clocks.py holds `ctx.addClock("sdram_clk", 166)`, `ctx.addClock("capture_clk",
166)` and `ctx.addClock("core_clk", 120)`, and from sd16 on `forward_clk` in
place of `capture_clk`. The timed sdram_ctrl netlist uses
tests/unit/sdram_ctrl/ooc_pads.sv, plain flip-flops in place of the IOLOGIC
cells, because an out-of-context run has no pins to place I/O cells on. The
critical paths below are read from the --report files. No run used
--timing-allow-fail, so every run that missed its target ended with the
nextpnr error "Max frequency ... FAIL".

## 2. Where the lookup_chan LUTs were

The first netlist was read before technology mapping (synth_ecp5 -run
begin:map_ram, then a dump of every mux, compare and flip-flop cell with its
source line). The estimate below counts one LUT per mux bit and per XOR bit,
so it overstates compares, but it ranks the structures.

| Structure in the first netlist                                   | Mux/XOR bits | Flip-flops |
|------------------------------------------------------------------|--------------|------------|
| update applied to the 1,280-bit fetched bucket                   | 1,280        |            |
| write image register loaded from two 1,280-bit sources           | 2,560        | 1,280      |
| row select in front of the 720-bit cache write port              | 659          |            |
| value and metadata select of the matching slot, cache and fetch  | 1,196        |            |
| request register loaded from three 390-bit inputs                | 1,202        | 400        |
| SDRAM command mux, 343 bits from two sources                     | 686          |            |
| key compares, 4 x 160 bits on the cache rows and on the fetch    | 640 + XOR    |            |
| line valid bits, 256, written by index and cleared together      | 768          | 256        |
| hazard table and read-slot compares                              | 400          |            |
| bucket assembly, cache row registers, fill_line image            |              | 4,000      |
| completion queue, 32 x 394 bits                                  | 206 DPR16X4  |            |

The wide image paths, not the compare logic, were the cost. They also made
placement spread: 1,280-bit buses with two sources each fanned out to 19
block RAMs and back.

## 3. lookup_chan runs

| Run      | Change                                                         | LUT4  | DPR16X4 | FF    | DP16KD | Seed 1 MHz     | Seed 2 MHz |
|----------|----------------------------------------------------------------|-------|---------|-------|--------|----------------|------------|
| baseline | first netlist                                                  | 9,994 | 206     | 7,115 | 19     | 57.28 placed, not routed | not run |
| lc1      | four slot RAMs, slot-serial back end, two-stage key compare    | 8,347 | 208     | 5,921 | 20     | 85.27          | 82.56      |
| lc2      | hazard check registered, fill word registered, line valid read in two steps, acknowledgement queue in LUT RAM | 7,106 | 208 | 6,071 | 20 | 93.41 | 96.75 |
| lc3      | row 1 cleared in the block RAM output, queue space and write registered, cache decision registered | 6,639 | 208 | 6,084 | 20 | 115.21 | 110.30 |
| lc4      | line valid bits in LUT RAM with a clearing sweep               | 6,157 | 224     | 5,829 | 20     | 123.90         | 128.35     |
| lc5      | line compare registered, F_READ two cycles                     | 6,187 | 224     | 5,831 | 20     | 126.28         | 116.54     |
| lc6      | queue-not-empty registered                                     | 6,173 | 224     | 5,832 | 20     | 118.08         | stopped    |
| lc7      | fill_line word pointer one-hot                                 | 5,940 | 224     | 5,841 | 20     | 119.10         | 112.23     |
| lc8      | lc7 without the registered line compare                        | 5,924 | 224     | 5,839 | 20     | 117.37         | 116.89     |
| lc9      | lc4 with fill_line images written by the front engine at acceptance, every update and reply acknowledged after its completion is taken, HOST results at an SDRAM loss | 6,122 | 223 | 4,612 | 20 | 107.86 | 110.39 |
| lc10     | acknowledgements through an output register, write outcomes in one-step counters, writes held while lost writes are counted | 6,267 | 223 | 4,627 | 20 | 132.07 | 115.05 |
| lc11     | lc10 with the acknowledgement room registered                  | 6,273 | 223     | 4,628 | 20     | 135.57         | 129.32     |
| lc12     | slot RAMs without bypass logic, queue data in block RAM, row 1 merged before its register (section 8) | 5,216 | 43 | 3,448 | 30 | 109.28 | not run |
| lc13     | lc12 with the fill_line row picked by a one-hot step           | 5,010 | 43      | 3,453 | 30     | 108.30         | 110.82     |
| lc14     | lc13 with the cache write port controls registered, fetched value taken from the slot register | 4,834 | 43 | 3,319 | 30 | 138.54 | 130.91 |
| lc15     | lc14 with kept-LUT bucket compares, row 0 compared at the RAM outputs | 4,567 | 43 | 2,659 | 30 | 123.67       | 124.39     |
| lc16     | lc15 with row 1 merged into the request value register, kept-LUT key compares | 4,511 | 43 | 2,507 | 30 | 130.31 | 130.80 |

lc7 was also routed on seed 3 and reached 122.53 MHz, and lc16 reached
128.30 MHz on seed 3. Seed 2 of lc6 was
stopped in the router when lc7 replaced it. The netlist kept then was lc4: it was
the only one that met 120 MHz on both seeds.

lc1. The baseline ran 19 minutes in the router and stopped with 8,279 arcs
unrouted. lc1 routed in about 3 minutes. Its critical path was the arbiter:

```
clk-to-q 0.40  haz_bucket_TRELLIS_FF_Q_82.Q
logic    0.18  upd_valid_LUT4_B_Z_LUT4_Z_1_D_LUT4_Z_1_D_LUT4_Z_3_D_LUT4_Z_D_LUT4_Z_1.F
...                                   (five levels of hazard compare and priority)
logic    0.18  upd_go_LUT4_Z.F
routing  2.18  -> fill_image_TRELLIS_FF_Q_775
setup    0.00  fill_image_TRELLIS_FF_Q_775.CE        11.73 ns
```

The cause was the hazard compare of the offered buckets (19 bits against
eight entries) in the same cycle as the acceptance, which enables 1,280
image flip-flops. The fix registers the compare, so a stream head is taken in
its second offered cycle. A hazard entry set in one cycle cannot be missed,
because the front engine is busy in the next.

lc2. The critical path became the queue: `q_rd -> q_space (carry chain) ->
f_needs_read -> q_mem.0.103$DPRAM_COMB3.WRE`, 10.71 ns. The space compare,
the commit decision and the write enable of 200 LUT RAM cells were in one
cycle. The fix registers the space flag one entry short and writes the entry
in the cycle after the commit, from the front registers, which hold until the
next request is taken. A variant synthesis of lc2 measured three structures:
the fill_line word select and image cost 1,415 LUTs and 1,408 flip-flops, the
row 1 masking 474 LUTs, and the line valid bits 525 LUTs.

lc3. Row 1 of the unpicked slots is now cleared by the synchronous output
reset of the block RAM (lookup_slot_ram), which removed the masking. The
critical path was `f_bucket -> line lock compare -> f_grant ->
g_slot_ram[1].u_ram.mem.0.3.CEB`, 8.68 ns, with 1.8 ns of routing to the
block RAM enables. lc4 moved the line valid bits into LUT RAM and passed on
both seeds, with `q_rd -> q_pop -> hd CE` at 8.07 ns as its worst path.

lc5 to lc8 registered the line compare (F_READ then lasts two cycles), the
queue-not-empty flag and the fill_line word pointer, each taken from the
critical path of the run before. lc5 seed 2 failed on `fill_next -> 10-way
decode -> fill_word`, 8.58 ns, which lc7 replaces with a one-hot pointer,
saving 217 LUTs. lc7 and lc8 then failed on the arbiter, from the registered
offer flags through the acceptance to the 400 flip-flops of the request
register (8.40 and 8.91 ns). Between lc4 and lc8 the netlists differ in a few
registers while the achieved clock of one seed moves by up to 9%, so the
spread between placements is as large as the later fixes, and none of them
is kept.

lc9 to lc11 follow the specification's fixes DR-25, DR-26, DR-28, DR-30 and
DR-31 and the acknowledgement of every reply. The fill_line image no longer
waits in a 1,280-bit register for the queue head. The front engine writes it
into the line from the update port, one slot row a cycle, before it raises
upd_ready, which removed 1,217 flip-flops. lc9 failed on both seeds on the
new write-outcome counters of the acknowledgements:

```
lc9 seed 1  credit counters -> head outcome -> ack_result -> ack_retire
            -> use_done/use_lost -> three-operand credit adders -> credit FF   9.27 ns
```

lc10 moved the queue head into an output register that is loaded only when
empty, counted outcomes with one-step counters and held new SDRAM writes
while writes lost at a loss are still counted, so no done can arrive behind
them and the third counter went away. Seed 1 then passed and seed 2 failed on
`ack_rd -> (ack_wr - ack_rd) < 15 (carry chain) -> emit_go -> haz_valid`,
8.69 ns. lc11 registers that room flag from the count of the cycle before,
one entry shorter, and passes both seeds:

```
lc11 seed 1  haz_valid -> upd_blocked, arbiter -> haz_set_idx -> haz_bucket   7.38 ns
lc11 seed 2  bstate -> sd_rd_ready, take -> slot_done -> stage                7.73 ns
```

lc11 was kept until the area work of section 8, and lc16 replaces it. The
runs from lc12 on are described there.

## 4. sdram_ctrl runs

| Run      | Change                                                                 | LUT4  | FF    | clk_sdram seed 1 | seed 2 | clk_core seed 1 | seed 2 |
|----------|------------------------------------------------------------------------|-------|-------|------------------|--------|-----------------|--------|
| baseline | first netlist                                                          | 1,215 | 2,028 | 133.10           | 125.60 | 136.76          | 141.90 |
| sd1      | timer zero flags and per-burst flags registered, init commands registered, address loaded every cycle | 1,258 | 2,140 | 133.56 | 132.82 | 170.13 | 161.13 |
| sd2      | job swap registered, second group start as a row increment             | 1,278 | 2,140 | 133.71           | 130.65 | 189.83          | 185.12 |
| sd3      | decoded run and fill states, fill jobs keep the data field             | 962   | 2,143 | 140.39           | 128.95 | 164.91          | 191.68 |
| sd4      | job register in its own block, enabled by the swap alone               | 966   | 2,143 | 146.58           | 150.44 | 169.69          | 164.07 |
| sd5      | bank quiet flag from idle flags, job counters one cycle late           | 960   | 2,144 | 155.35           | 157.06 | 161.81          | 161.29 |
| sd6      | ACTIVE waits on a due burst, idle flags from registered parts          | 933   | 2,149 | 151.88           | 163.69 | 173.10          | 180.73 |
| sd7      | command taken into an empty decode stage, write-done push registered   | 933   | 2,150 | 166.39           | 157.90 | 154.23          | 150.65 |
| sd8      | group end closes its bank one cycle late, write-done counted late      | 944   | 2,154 | 153.35           | 164.20 | 169.06          | 186.15 |
| sd9      | word-valid window registered, bucket end counted late, next more-flag  | 919   | 2,156 | 157.18           | 159.57 | 166.72          | 170.56 |
| sd10     | burst address cut to bank and column                                   | 920   | 2,156 | 157.80           | 162.89 | 156.47          | 163.80 |
| sd11     | tRCD kept per group instead of per bank                                | 951   | 2,152 | 161.52           | 165.98 | 139.02          | 151.38 |
| sd12     | bucket word formed a cycle before the command is taken                 | 920   | 2,174 | 124.53           | 128.67 | 173.91          | 170.74 |
| sd13     | sd12 with the slot offset as a table                                   | 923   | 2,174 | 161.84           | 152.28 | 175.59          | 179.15 |
| sd14     | sd11 source with cdc_fifo registering the converted read pointer on the write side | 947 | 2,171 | 162.79 | 149.16 | 193.69 | 175.10 |
| sd15     | sd14 with the next ACTIVE chosen a cycle ahead and registered         | 939   | 2,190 | 159.85           | 171.76 | 185.56          | 182.18 |
| sd16     | read capture on clk_sdram, SDRAM clock pin on forward_clk (section 5)  | 972   | 2,191 | 169.64           | 170.30 | 173.55          | 189.07 |
| sd17     | sd16 with the stand-in's clock register no longer fed from sdram_clk   | 968   | 2,191 | 171.29           | 160.88 | 189.00          | 193.12 |

The baseline limit was the one named in the record before: from the
current-job registers through the burst and activate decision to the clock
enable of the command staging register. The first fixes followed it:

```
sd1 seed 1  nxt_valid -> burst_write -> cur_addr CE -> cur_TRELLIS_FF_Q_16.CE   7.49 ns
sd2 seed 2  istate -> dec_take, fill_issue -> nxt_TRELLIS_FF_Q_3.LSR            7.65 ns
sd4 seed 1  cur_more -> do_burst -> do_act -> idle_next -> banks_quiet            6.82 ns
sd5 seed 1  cur_more -> do_burst -> do_act -> bank_act -> idle_next              6.44 ns
```

Each was cut by registering a flag one cycle ahead from next-state values:
timer zero flags, the per-burst flags of the current job, the job swap and
the decoded init states. The activate path was shortened by letting an
ACTIVE wait whenever a burst of the current group could be due, without
looking at tRCD and the turnaround, and by building the bank idle flag from
registered parts. The bucket_read_rate case of tests/unit/sdram_ctrl/run.sh
measured 24,831 ns for 64 buckets after these changes against 24,809 ns
before, 2.58 million buckets a second either way.

From sd7 on, the remaining paths alternate between the scheduler, the
decode adders and the write side of the shared read data FIFO:

```
sd11 seed 1  u_done_fifo.u_peer_at_wr.meta -> (6 levels) -> u_read_fifo.push
             -> u_read_fifo.mem.0.2.ADA1                                      6.19 ns
sd11 seed 2  u_cmd_fifo.rd_data -> bucket x 40 + slot offset (two carry chains)
             -> dec_word_TRELLIS_FF_Q_16.DI                                   6.02 ns
```

The first lies inside rtl/common/cdc_fifo.sv (the full flag is computed from
a gray-to-binary conversion of the synchronized pointer in the push cycle),
which this unit does not own. sd12 moved the bucket multiply a cycle ahead
of the command acceptance, but wrote the slot offset as `10 * slot`, which
Yosys mapped to a MULT18X18D (3.07 ns on the critical path, 124.53 MHz).
sd13 corrected that and reached 161.84 and 152.28 MHz, no better than sd11.
sd11 was kept at that point, the best on both seeds.

sd14 is the unchanged sd11 source after rtl/common/cdc_fifo.sv began to
register the converted read pointer on its write side. The FIFO path left,
and both seeds failed on the activate decision, seed 2 by 10%:

```
sd14 seed 2  cur/nxt job fields -> need0..2 -> group choice -> bank idle mux
             -> act_ok -> do_act -> bank_act -> opened                        6.70 ns
```

sd15 registers the choice of the group to open (slot, bank and row) from the
state of the cycle before. The choice is stale only in the cycle after an
ACTIVE, which tRRD blocks already, and in the cycle after a swap, which is
masked. tests/unit/sdram_ctrl/run.sh passed all nine checks with it, and
bucket_read_rate measured 24,842 ns for the 64 buckets against 24,831 ns.
Seed 2 now meets 166 MHz and seed 1 misses it on a path inside the command
FIFO's read side, which has no registered conversion:

```
sd15 seed 1  u_cmd_fifo write pointer sync -> gray to binary -> empty
             -> fetch -> rd_data CE (343 flip-flops)                          6.26 ns
sd15 seed 2  need2 flags -> burst decision -> word_index CE                    5.82 ns
```

The netlist kept is sd15, and rtl/sdram_ctrl holds its source. The next fix
belongs to rtl/common/cdc_fifo.sv, registering the converted write pointer on
the read side as was done on the write side.

Up to sd15 the capture_clk to sdram_clk transfer was reported by nextpnr as a
cross-clock delay (1.14 ns in sd11) and was not checked against the phase
relation. From sd16 on the read data is captured on sdram_clk, so the path
from the capture register to dq_read is timed inside sdram_clk.

sd16 and sd17 share one source. In sd16 the stand-in's clock-pin register on
forward_clk took its input from an sdram_clk register, which made a crossing
that the real pad module does not have, so sd17 toggles it instead. The
reports of sd16 were not kept. Both seeds of sd17 have their worst path on
the command decode adders, not on the read path:

```
sd17 seed 1  u_cmd_fifo.rd_data -> bucket x 40 + slot offset (two carry chains)
             -> dec_word_TRELLIS_FF_Q_9.DI                                    5.84 ns
sd17 seed 2  u_cmd_fifo.rd_data -> bucket x 40 + slot offset (two carry chains)
             -> dec_word_TRELLIS_FF_Q_15.DI                                   6.22 ns
```

sd17 passes 166 MHz on seed 1 and misses it by 3.1% on seed 2. The spread
between sd16 and sd17 on seed 2 (170.30 against 160.88 MHz) comes from
placement, since the logic is the same apart from one stand-in register.

## 5. sdram_ctrl with its IOLOGIC cells

With rtl/top/vnet_io_cells.sv and -DSYNTHESIS, which declare BB and OFS1P3DX
for read_slang, the controller with its real pad module synthesizes to
918 LUT4, 2,097 flip-flops, 150 CCU2C, 86 DPR16X4, 4 DP16KD, 57 ODDRX1F,
32 IDDRX1F and 32 TRELLIS_IO. It was not placed, because an out-of-context run cannot
locate I/O cells, so the IOLOGIC packing of the ODDRX1F, IDDRX1F and
output-enable registers is unchecked.

### 5.1 Read capture on clk_sdram (sd17 source, run pk1)

The first packing of the whole design (runs/integration.md, section 5)
stopped on every DQ pin:

```
ERROR: IOLOGIC 'u_sdram_b.u_pads.g_dq[9].u_pad$IOL' has conflicting clocks 'clk_sdram' and 'clk_sdram_capture'
```

An ECP5 IOLOGIC has one clock for its input and output registers, and each DQ
pin had its ODDRX1F and output-enable register on clk_sdram and its IDDRX1F
on clk_sdram_capture. The IDDRX1F now runs on clk_sdram. The SDRAM clock pin,
which has an IOLOGIC of its own, runs on clk_sdram_forward, the CLKOS2 output
of PLL A set 2.8 ns after clk_sdram (FORWARD_CPHASE 1, FORWARD_FPHASE 6), and
is no longer inverted. The budget of doc/units/sdram_ctrl.rst, section 7,
holds from 2.4 to 3.1 ns and leaves 0.3 ns at 2.8 ns. READ_LATENCY stays 9,
because the sample moves from 33.2 ns after the READ leaves to 32.0 ns,
inside the same cycle. The change is summarized below.

| Item                               | Before                                   | After                                  |
|------------------------------------|------------------------------------------|----------------------------------------|
| DQ IOLOGIC clocks                  | clk_sdram and clk_sdram_capture          | clk_sdram                              |
| SDRAM clock pin                    | ODDRX1F on clk_sdram, inverted           | ODDRX1F on clk_sdram_forward, 2.8 ns   |
| Read sample after the READ leaves  | 33.2 ns, capture clock                   | 32.0 ns, clk_sdram                     |
| Crossing in the read path          | capture to clk_sdram, not timed          | none                                   |
| READ_LATENCY                       | 9                                        | 9                                      |
| Smallest worst-case slack          | 0.3 ns, read setup                       | 0.3 ns, read setup                     |
| flow/pack.sh, whole design         | IOLOGIC clock conflict                   | passes                                 |

Synthesis of the working tree at 12:14 stopped in elaboration, outside this
unit:

```
rtl/top/vnet_core.sv:540:6: error: port 'in_punt_valid' does not exist in 'egress_queues'
```

Run pk1 therefore used a copy of the working tree at 12:14 under build/, in
which the three idle in_punt connections were deleted from vnet_core.sv.
No other file of the copy was changed. `BUILD=... bash flow/synth.sh`
completed, and `bash flow/pack.sh` passed:

```
resource           used  available
TRELLIS_COMB      70712      83640
TRELLIS_FF        45851      83640
DP16KD              146        208
TRELLIS_IO          212        365
IOLOGIC             147        224
SIOLOGIC             44        141
Warning: net 'clk_sdram_capture' does not exist in design, ignoring clock constraint
Info:     Derived frequency constraint of 125.0 MHz for net clk_sdram_forward
```

The warning comes from constraints/vnet_top.lpf, which still names the old
clock. A second pack-only run wrote the packed netlist. In it all 64 DQ
IOLOGIC and the 48 command, address and DQM IOLOGIC of both SDRAMs are
clocked by clk_sdram, and the two SDRAM clock pin IOLOGIC by
clk_sdram_forward.

The same netlist was then placed without routing (`nextpnr-ecp5 ... --placer
static --threads 1 --seed 1 --no-route`, 29 minutes). Placement and
legalisation completed with no error, so the IOLOGIC of both SDRAM clock pins
on clk_sdram_forward found legal sites beside the clk_sdram IOLOGIC of their
banks. Its estimate for clk_sdram after placement, before any routing, was
74.05 MHz against 125 MHz, and is given for scale only. The design was not
routed here.

The clock relation was also simulated outside the unit testbench. The
top-level model check (tests/top/models/tb_sdram_model.sv against
sim/models/sdr_sdram.sv, which uses t_OH 2.7 ns) passed 166 checks with no
timing violation, with forward_clk 2.8 ns after sdram_clk and READ_LATENCY 9.
A copy of tests/unit/reg_block/tb_clocks.sv under build/, set to the
phases of vnet_top, measured clk_sdram_forward within 50 ps of 2.8 ns after
clk_sdram with the EHXPLLL model (14 passed, 0 failed).

tests/unit/sdram_ctrl/run.sh passed all 9 checks, and its phase sweep
(doc/units/sdram_ctrl.rst, section 7.9) read correctly from 0.5 to 5.5 ns and
met the model's command setup and hold from 1.5 to 7.0 ns.

## 6. Line lock check

The line lock is the one rule that keeps a two-row cache read consistent,
so the testbench asserts it in every case (line_lock_held: no slot RAM write
to a line between the front engine's row 0 request and its row 1 request).
A copy of rtl/lookup_chan/lookup_chan.sv under build/ with the lock compare
tied low and the back end's start check removed was run through
tests/unit/lookup_chan/tb_lookup_chan.sv once:

```
FAIL core_reset_mid_traffic (3 errors)
FAIL random_3000_ops_seed_1 (1040 errors)
FAIL random_3000_ops_seed_7 (1102 errors)
FAIL line_lock_held (2127 writes into a line being read)
9 passed, 4 failed
```

The unchanged source passed all 14 checks then.

## 7. Checks of the specification's fixes

tests/unit/lookup_chan/run.sh with the lc11 source passes all 20 checks:
lint, the 17 cases and the two assertions ack_order_held and line_lock_held.
The new cases cover DR-25 (11 fill_line replies accepted 11 cycles apart
with all 16 reads held, no hazard entry, lookups behind them hit), DR-26,
DR-28, DR-30 and DR-31, and every update and reply is acknowledged in every
case. tests/unit/sdram_ctrl/run.sh with the sd15 source passes all 9 checks.

Each new check was seen to fail once. Copies of
rtl/lookup_chan/lookup_chan.sv with one fault each were built under
build/ and run through tests/unit/lookup_chan/tb_lookup_chan.sv:

| Fault planted                                          | Checks that failed                                                   |
|--------------------------------------------------------|----------------------------------------------------------------------|
| acknowledgement queued at emit, not when taken         | random seed 1 and 7, ack_order_held (25 before their completion)     |
| HOST acknowledgement not held for sd_lost              | dr31, ack_order_held (2 HOST before the loss)                        |
| absent ahead of fill_line again                        | dr28                                                                 |
| no sweep at CLEAR_LOST                                 | dr30                                                                 |
| image started while the back end holds a lock          | random seed 1 and 7, line_lock_held (267 image rows under a lock)    |
| update waits for sd_ready at its commit                | dr26 (time-out with the SDRAM down)                                  |
| update abandoned at a loss completes as DONE           | sdram_loss_host_until_reload, dr31                                   |

## 8. Area of lookup_chan (runs lc12 to lc16)

The whole design did not route with 71,429 of 83,640 logic cells used after
packing, and the two channels took 11,973 LUT4 and 438 DPR16X4 of it
(runs/integration.md, section 4). One channel was synthesized alone as in
section 1, with `--empty-blackboxes -DSYNTHESIS` and the ECP5 cell library,
and every LUT4 of the netlist was followed forward through other LUTs to the
flip-flops, RAMs and ports it feeds. A LUT that feeds several of them is
shared out equally. The structures of lc11 and lc16 counted this way are
given below (15 LUT4 of lc16 feed no register and are left out).

| Structure                                              | lc11 LUT4 | lc16 LUT4 |
|--------------------------------------------------------|----------:|----------:|
| fill_line row select, 8 rows of the 1,280-bit image    | 1,138     | 939       |
| cache write bus and slot RAM bypass logic              | 870       | 352       |
| slot register, from the bucket words or the update     | 645       | 645       |
| row 1 select and queue value select                    | 612       | 310       |
| hazard compares, 3 ports x 8 entries x 19 bits         | 586       | 342       |
| front key compares, 4 x 160 bits                       | 472       | 400       |
| request register, from three request ports             | 406       | 405       |
| queue head read multiplexer, 32 entries x 398 bits     | 399       | 38        |
| completion register                                    | 139       | 139       |
| back key compare                                       | 118       | 100       |
| fill-drop compare, control, counters                   | 888       | 824       |

Four kinds of waste were found. Yosys built bypass logic around every slot
RAM for a read and a write of one row in one cycle (656 LUT4 on the read
data and 350 flip-flops), although the line lock excludes that case. The
completion queue held 32 x 398 bits in 200 DPR16X4, and its head was read
through a 32-way multiplexer. The front engine kept 1,268 flip-flops of row
registers behind block RAM outputs that already hold the row until the next
read. ABC mapped every 19-bit bucket compare with about 24 LUT4 instead of
14, and the 8-bit byte compares four LUTs deep.

The fixes, in run order:

* lc12. The slot RAM array carries `no_rw_check`, which the testbench's
  line_lock_held assertion backs. The queue entry is split into a 38-bit
  control part, still in distributed RAM and read into the head register,
  and a 360-bit data part in ten DP16KD, whose output register serves as
  the head's data. Row 1 of the four slots is merged before its register.
* lc13. The fill_line row is picked by AND-OR on a one-hot step instead of a
  binary 8:1 select (206 LUT4).
* lc14. lc12 and lc13 failed on every seed run on the cache write port,
  whose row bit and enables were decoded from the back end state and then
  routed to all 20 slot RAM blocks:

  ```
  lc13 seed 2  back end state -> patch_row0 -> write_row1 -> ram_wr_row
               -> g_slot_ram[2].u_ram.mem.0.2.ADA5 (2.52 ns of routing)    9.02 ns
  ```

  The enables, the row bit and the choice of engine are now registered from
  next-state values. The value of the first matching fetched slot is taken
  straight from the slot register, which still holds it two cycles after it
  was loaded, so its two pending registers went away.
* lc15. The hazard and fill-drop compares are built from kept LUTs of two
  bit pairs (rtl/lookup_chan/lookup_bucket_match.sv, 266 LUT4 less). Row 0
  is compared at the RAM outputs, which removed 660 flip-flops but put
  ABC's four-LUT byte compare behind the 4.26 ns clock-to-output delay of
  the block RAM:

  ```
  lc15 seed 1  g_slot_ram[1].u_ram.mem.0.1.DOB3 (4.26) -> 4 LUTs
               -> f_diff[1]_TRELLIS_FF_Q_7.DI                               8.09 ns
  ```

* lc16. The byte compares are built from kept LUTs as well
  (rtl/lookup_chan/lookup_byte_diff.sv), two LUTs deep. The request value
  register takes the merged row 1 of a lookup, so the separate row 1
  register and the queue's value select went away.

```
lc16 seed 1  haz_valid -> upd_blocked, arbiter -> lko_ready
             -> request register select -> f_key_TRELLIS_FF_Q_84.DI         7.67 ns
lc16 seed 2  g_slot_ram[1].u_ram.mem.0.0.DOB5 (4.26) -> 2 LUTs
             -> f_diff[1]_TRELLIS_FF_Q_2.DI                                 7.64 ns
```

The figures of one channel before and after are given below. The packed
counts come from `nextpnr-ecp5 ... --out-of-context --pack-only` on the same
netlists.

| Figure (one channel)          | lc11       | lc16       | Change  |
|-------------------------------|-----------:|-----------:|--------:|
| LUT4                          | 6,273      | 4,511      | -28%    |
| CCU2C                         | 40         | 40         | 0       |
| DPR16X4                       | 223        | 43         | -81%    |
| Flip-flops                    | 4,628      | 2,507      | -46%    |
| DP16KD                        | 20         | 30         | +10     |
| TRELLIS_COMB after packing    | 7,745      | 4,903      | -37%    |
| Routed, seed 1 (120 MHz)      | 135.57 MHz | 130.31 MHz | met     |
| Routed, seed 2 (120 MHz)      | 129.32 MHz | 130.80 MHz | met     |

Every change keeps the ports cycle for cycle. Besides
tests/unit/lookup_chan/run.sh, the sources of lc12, lc14, lc15 and lc16 were
checked in lockstep against the lc11 source (the change of lc13 only as part
of lc14): a copy of the unit testbench under build/ drove both, with the old
module renamed, and compared every output in every cycle (cpl, ack_seq and
ack_result while valid, and sd_cmd.data for writes only). All 170,082
compared cycles matched for each. The same harness reported 148,573 mismatching cycles for a copy in
which the back end's tail lasted one cycle longer, so it does catch a
change of timing. The harness is not part of the repository, because it
needs the old source.

The testbench gained the assertion queue_entry_free, which fails when an
entry of the completion queue is written while it is still held, because the
data part is now a block RAM without bypass logic. A copy of the lc16 source
under build/ in which the queue room compare allowed 33 entries failed it:

```
FAIL dr25_fill_line_at_acceptance_with_16_reads_held (8 errors)
FAIL random_3000_ops_seed_1 (780 errors)
FAIL random_3000_ops_seed_7 (772 errors)
FAIL queue_entry_free (503 writes to a held entry)
16 passed, 4 failed
```

With the unchanged lc16 source tests/unit/lookup_chan/run.sh passes all 21
checks. The top-level scenarios a1_overload_refill, a4_overflow_bit,
dr01_update_lookup, dr05_overload_flow, dr28_absent_fill_line and ci_mixed
(`TOP_TB_JOBS=2 ONLY=... bash tests/top/run.sh short`) passed with the lc11
source and pass with the lc16 source, with the same check counts (374, 26,
25, 526, 390 and 399). With the lc16 source a5_ack_after_write,
a6_core_reset_punt, dr02_hold_full, dr21_lost_table_message,
dr22_inbound_punt_order and dr29_hold_exact pass as well. They were not run
with the lc11 source here. No other top-level scenario was run.

The whole design was synthesized with `bash flow/synth.sh` (BUILD set to a
directory under build/) on the worktree with the lc16 source and packed with
`bash flow/pack.sh`. The synthesis of the main tree at commit 65a6131, which
holds the lc11 source, was packed the same way for comparison. Its other
units differ from the worktree's by less than 100 LUT4. The two channels,
counted by instance name (g_chan) in the flattened netlist, and the packed
totals are given below.

| Figure                              | lc11 (65a6131) | lc16     |
|-------------------------------------|---------------:|---------:|
| LUT4, two channels                  | 11,924         | 8,726    |
| CCU2C, two channels                 | 56             | 74       |
| DPR16X4, two channels               | 446            | 86       |
| Flip-flops, two channels            | 9,188          | 4,959    |
| DP16KD, two channels                | 40             | 60       |
| TRELLIS_COMB, whole design, packed  | 71,939 (86%)   | 66,496 (80%) |
| TRELLIS_FF, whole design, packed    | 49,111         | 44,871   |
| DP16KD, whole design                | 146            | 166      |

The CCU2C counts by instance name move between units with the carry chains
that Yosys shares, and the whole design has 3,189 in both. The whole design
was not placed or routed with the lc16 source.

The ten DP16KD of the queue data bring the two channels from 40 to 60
blocks, against 40 in the plan, and the whole design from 146 to 166 of 208.
Keeping the data part at 512 x 36 with two rows per entry would halve that
to five blocks per channel, for a 180-bit write multiplexer and a second
read in the cycle after the pop. That was not built.

## 9. Not run or not met

* sdram_ctrl misses 166 MHz on clk_sdram on seed 2: 160.88 MHz, and meets it
  on seed 1 with 171.29 MHz (run sd17). The seed 2 path is the command decode
  adders. Its clk_core side meets 120 MHz on both.
* lookup_chan meets 120 MHz on both seeds (run lc16) but uses 4,511 LUT4 and
  43 DPR16X4 against an estimate of 3,500 LUTs, and 30 DP16KD against 20.
* The lc12 to lc16 netlists were placed and routed out of context only. The
  whole design with lc16 was synthesized and packed (section 8) but not
  placed or routed, so whether it now routes is not known.
* The lockstep comparison of section 8 covers the stimulus of the unit
  testbench only. No formal equivalence check was run.
* Only seeds 1 and 2 were run for each netlist (and seed 3 for lc7 and
  lc16). No run
  used the committed top-level seed or placement constraints.
* The per-structure LUT figures of section 2 come from a pre-mapping dump and
  are estimates. The variant figures of lc2 come from full synthesis.
* lookup_chan and sdram_ctrl have not been simulated together.
* The SDRAM pin timing of doc/units/sdram_ctrl.rst, section 7, rests on
  assumed figures and is checked by no tool, because nextpnr takes no pin
  delay constraints for ECP5.
* The lookup_chan testbench raises sd_ready and sd_lost in one cycle except
  in case dr31. Its SDRAM side is a model, so the order of the loss STATUS
  and a HOST acknowledgement through the real reg_block is not simulated.
* sd15 was not synthesized with its pad module (section 5 is for sd11). The
  sd17 source was synthesized, packed and placed with its pad modules in the
  whole design (run pk1), but not routed.
