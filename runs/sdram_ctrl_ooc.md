# sdram_ctrl: out-of-context timing after sd17

The earlier sdram_ctrl runs (baseline to sd17) are recorded in
runs/lookup_chan_ooc.md, section 4. The commands, the clock file and the
stand-in pad module (tests/unit/sdram_ctrl/ooc_pads.sv) are those of that
record, section 1, with Yosys 0.69 and nextpnr-ecp5 0.11.1. The target is
166 MHz on sdram_clk and forward_clk and 120 MHz on core_clk. The nextpnr
runs were made one at a time, each on one thread, and none used
--timing-allow-fail.

## 1. Cause

sd17 was placed and routed again from the source on main, and it gave the
same figures as in its record, 171.29 MHz on seed 1 and 160.88 MHz on seed
2. Both worst paths start at the command FIFO output and end at dec_word:

```
before seed 1  u_cmd_fifo.rd_data_TRELLIS_FF_Q_261 -> dec_word_TRELLIS_FF_Q_9    5.84 ns, 12 logic levels
before seed 2  u_cmd_fifo.rd_data_TRELLIS_FF_Q_262 -> dec_word_TRELLIS_FF_Q_15   6.22 ns, 17 logic levels
```

The decode stage formed the first word of a command as 40b from one adder
({b, 00000} + {b, 000}) and then added the slot or flag offset (0, 10, 20,
30 or 9) with a second adder, so two carry chains ran in series in one
cycle.

## 2. Fix

Because 40b is 8 (4b + b) and the offset divided by 8 is at most 3, the
quotient fills the two zero bits of 4b and the offset modulo 8 becomes the
three low bits of the word. The first word is now {{b, q} + b, r} with
q = offset / 8 and r = offset mod 8, which is one 21-bit carry chain. The
old and new functions were proved equal for every kind, bucket and slot
with `sat -prove` in Yosys, and the same proof fails when the new word is
changed in bit 0. The change alters nothing at the ports, and the bucket_read_rate case
of tests/unit/sdram_ctrl/run.sh still measures 24,842 ns for 64 buckets.

Run sd18 is sd17 with this change alone. Run sd19 adds the clk_sdram reset
changes (CKE held high, DQM high until the zero clear, PRECHARGE ALL early
in the wait of a part that ran before). Run sd20 reads the write data words
from a plain 320-bit vector instead of the job's struct member, because
Icarus 13 rejects a variable part select of a struct member. Its source is
the one in rtl/sdram_ctrl.

## 3. Results

The figures of each run are given below. Frequencies are in MHz.

| Run  | Change                               | LUT4 | CCU2C | FF    | sdram_clk seed 1 | seed 2 | seed 3 | core_clk seed 1 | seed 2 |
|------|--------------------------------------|------|-------|-------|------------------|--------|--------|-----------------|--------|
| sd17 | before, source on main               | 968  | 150   | 2,191 | 171.29           | 160.88 |        | 189.00          | 193.12 |
| sd18 | first word in one adder              | 908  | 129   | 2,191 | 186.36           | 190.91 |        | 195.69          | 197.71 |
| sd19 | sd18 with the reset changes          | 936  | 129   | 2,192 | 191.13           | 183.39 | 194.40 | 178.86          | 190.26 |
| sd20 | sd19 with the slot image as a vector | 935  | 129   | 2,192 | 186.22           | 185.05 | 175.56 | 185.46          | 191.20 |

sd20 meets 166 MHz on all three seeds, with 5.8% margin on the worst one
(seed 3). The spread between sd19 and sd20 on seed 3 (194.40 against 175.56
MHz) is taken to be placement, since the two netlists differ by one LUT4. The
decode adder is no longer the worst path on any seed from sd18 on. Most of
the worst paths select a write data word from the 320-bit slot image, and
they start at a flip-flop that Yosys named after a net it drives:

```
sd18 seed 1  burst_write_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF -> word_data -> dq_q_TRELLIS_FF_Q_10       5.37 ns, 5 logic levels
sd18 seed 2  burst_write_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF -> word_data -> dq_q_TRELLIS_FF_Q_29       5.24 ns, 6 logic levels
sd19 seed 1  oe_q_TRELLIS_FF_Q_DI_LUT4_C_Z_TRELLIS_FF_CE_2 -> word_data -> dq_q_TRELLIS_FF_Q_6   5.23 ns, 5 logic levels
sd19 seed 2  dec_word_TRELLIS_FF_Q_2 -> make_job row end and split -> nxt_TRELLIS_FF_Q_2         5.45 ns, 10 logic levels
sd20 seed 1  dqm_q_TRELLIS_FF_Q_DI_LUT4_Z_1_B_LUT4_A_Z_LUT4_C_Z -> word_data -> dq_q_TRELLIS_FF_Q_4  5.37 ns, 6 logic levels
sd20 seed 2  initialized_TRELLIS_FF_Q_CE_TRELLIS_FF_DI_Q -> swap_next -> cur_swap_TRELLIS_FF_Q      5.40 ns, 5 logic levels
sd20 seed 3  dqm_q_TRELLIS_FF_Q_DI_LUT4_Z_1_B_LUT4_D_Z -> word_data -> dq_q_TRELLIS_FF_Q_29         5.70 ns, 5 logic levels
```

The sd20 source was also synthesized with its real pad module and
rtl/top/vnet_io_cells.sv (912 LUT4, 2,136 flip-flops, 129 CCU2C, 57
ODDRX1F, 32 IDDRX1F). cke_q and device_up map to flip-flops whose
configuration value is 0, as the source gives, so CKE is low only until the
first clk_sdram edge.

## 4. Not checked

Seed 3 was run for sd19 and sd20 alone. The core_clk figures moved by up to
10 MHz between runs with no change on that side, which is placement spread.
The whole design was not placed and routed with this source, so the IOLOGIC
packing of the pins was not checked again.
