# Top level, clocking and reg_block runs

## 1. reg_block out of context at 120 MHz

reg_block runs on clk_core (90 MHz), so it is timed alone at 120 MHz, a
third above. Synthesis was `yosys` with `read_slang` of h3_pkg, vnet_pkg,
sync_bit and rtl/reg_block/*.sv, then `synth_ecp5 -nowidelut -top
reg_block`. Place and route was `nextpnr-ecp5 --85k --package CABGA756
--speed 8 --out-of-context --freq 120 --placer static`, two seeds side by
side. The default parameters (64 counters, 64-bit prefix data) were timed
as before, and from this pass on also the parameters that vnet_core uses
(`-G EVENT_COUNT=149 -G PREFIX_ADDR_W=12 -G PREFIX_DATA_W=288`, called
"core" below).

### 1.1 First version

The first synthesis mapped the next-hop table to 6 DP16KD of 2,048 x 9 with
50 bypass registers, 8 blocks in all against the unit's 8. Yosys added
read-during-write bypass logic between the two ports and then could not use
the 1,024 x 18 true dual-port shape. The next-hop RAM and the counter RAM
now carry `no_rw_check`. For the counter RAM the sweep never reads the
address it writes. For the next-hop RAM the rule that the host never
rewrites an entry in use is written in units/reg_block.rst, section 4. The
unit then took 5 blocks.

Seed 2 then failed at 119.37 MHz. Its critical path ran from the counter
RAM output through the 32-bit adder back into the RAM:

    Info:   clk-to-q  4.10  4.10 Source u_counters.mem.0.0.DOA2
    Info:      setup  0.13  8.38 Source u_counters.mem.0.0.DIB13

The counter sweep now registers the RAM output once more before the adder
(a counter is written two cycles after it is read, so the counter count
must be at least three), and the flash buffer read for a register read
waits one more cycle.

### 1.2 Numbered table messages and one request a channel

The second version checks every UPDATE and REPLY against TABLE_SEQ, keeps
the results of the last 4,096 numbers in a block RAM for repeats, holds
one request (with its bucket image) for each channel, and holds
acknowledgements of result HOST behind the STATUS of a loss. The result
RAM (4,096 x 3, `no_rw_check`) took the sixth DP16KD, and the second
bucket image and the two request registers added about 2,100 flip-flops
and no LUTs to speak of, because a shift or load register needs only the
flip-flop's clock enable.

Its first netlist (run 2a) met 120 MHz with the default parameters but with
little margin, and failed with the core parameters:

    ERROR: Max frequency for clock 'clk': 116.77 MHz (FAIL at 120.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source header_TRELLIS_FF_Q_60.Q
    Info:      setup  0.29  8.56 Source u_flash.count_TRELLIS_FF_Q_1.LSR

The path ran from the register address in the header through the counter
range compare (reg_block.sv, `reg_header.addr - A_COUNTER`) and the write
strobe into the flash command logic. The address decode (counter range,
flash buffer, flash command, prefix command, counter clear) is now
registered in the cycle after the header, which a register message always
spends in R_REG_WAIT. Run 2b then met timing with the default parameters,
and the core parameters failed again, now on the read path:

    ERROR: Max frequency for clock 'clk': 116.93 MHz (FAIL at 120.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source header_TRELLIS_FF_Q_46.Q
    Info:      setup  0.00  8.55 Source read_value_TRELLIS_FF_Q_7.DI

The register read multiplexer was a case on the address followed by loops
over the IPv6, MAC and prefix data words, which synthesis turns into a
priority chain of about twenty stages with nine prefix words. It is now a
case on bits 3:0 within each page of 16 addresses and a choice of page by
bits 6:4, and its output is registered once more (plain_late). A read is
answered at least two cycles after its header is taken, so the value still
includes every earlier write. In run 2c the worst path of the default
netlist on seed 1 is the range reduction of the hash:

    Info:   clk-to-q  0.40  0.40 Source hash_TRELLIS_FF_Q_10.Q
    Info:      setup  0.00  7.40 Source bucket_TRELLIS_FF_Q_18.DI
    Info: 4.87 ns logic, 2.53 ns routing

The figures of each run are given below. LUT4, FF and DP16KD are from
`stat` after synth_ecp5, and every run has 2 MULT18X18D.

| Run                          | Parameters | LUT4  | FF    | DP16KD | Seed 1     | Seed 2     |
|------------------------------|------------|-------|-------|--------|------------|------------|
| First synthesis              | default    | 3,041 | 3,548 | 8      | not run    | not run    |
| no_rw_check on both RAMs     | default    | 2,956 | 3,389 | 5      | 123.61 MHz | 119.37 MHz |
| RAM outputs registered       | default    | 2,932 | 3,472 | 5      | 135.35 MHz | 129.35 MHz |
| 2a numbered messages         | default    | 2,943 | 5,572 | 6      | 122.25 MHz | 120.54 MHz |
| 2a numbered messages         | core       | 3,908 | 6,776 | 6      | 116.77 MHz | not run    |
| 2b address decode registered | default    | 2,997 | 5,583 | 6      | 126.36 MHz | 128.01 MHz |
| 2b address decode registered | core       | 4,053 | 6,789 | 6      | 116.93 MHz | not run    |
| 2c read multiplexer by pages | default    | 3,001 | 5,615 | 6      | 135.10 MHz | 128.97 MHz |
| 2c read multiplexer by pages | core       | 4,024 | 6,821 | 6      | 131.37 MHz | 133.28 MHz |

The first version was also routed on seed 3 after its fix (135.61 MHz).
With the default parameters the unit is at its estimate of 3,000 LUTs
(3,001) and within its 8 blocks. With the core's 149 counters and 288-bit
prefix data it takes 4,024 LUTs, a third over the estimate. The difference
comes from the 85 extra counters (8-bit pre-counters with their adders) and
the seven extra prefix staging words, and it was not broken down further.
Hold timing is not reported by these out-of-context runs.

## 2. Unit tests

`tests/unit/reg_block/run.sh` lints reg_block with `verilator --lint-only
-Wall`, then runs two Verilator testbenches: tb_reg_block (303 checks) and
tb_clocks (14 checks, vnet_clocks with the EHXPLLL model).

    lint: clean (0 warnings inside vnet_pkg.sv)
    303 passed, 0 failed
    14 passed, 0 failed
    318 passed, 0 failed

The channel models of tb_reg_block now acknowledge what they were given,
with results that they choose, and the testbench sorts every table message
into next, gap or repeat with its own copy of TABLE_SEQ. Two checks of the
first version were replaced because the specification changed. "One
channel request at a time" contradicts one request register a channel, and
is now "both channels held a request in one cycle" with the DR-25 checks.
"UPDATE_ACK per channel in order" drove acknowledgements of numbers that no
channel had been given, which the in-flight count no longer allows. Every
UPDATE_ACK of the run is now matched against the acknowledgements taken
from the channel models, in order, or against the oldest repeat. tb_clocks
follows the renaming of the SDRAM pin clock in vnet_clocks
(FORWARD_FPHASE, clk_sdram_forward), with the same phase check.

The checks were seen to fail on planted faults, each in a copy of the
design under build/. The first three are from the first version, and the
others were run on this version, with the testbench at 301 checks (before
the two checks of write latency), by build/reg_block/mutants/run_mutants.sh
(not committed).

| Fault                                             | Caught by                                                          |
|---------------------------------------------------|--------------------------------------------------------------------|
| Flash erase guard removed (`refuse = 1'b0`)       | golden erase refused, no golden erase reached the flash, count     |
| Channel taken from hash bit 1                     | update channel checks (first failure at update 1)                  |
| PLL C with CLKFB_DIV 28 (VCO 1,120 MHz)           | EHXPLLL model: `VCO 1120.000 MHz outside 400.000 to 800.000 MHz`   |
| Gaps applied as next (`!distance[15]`)            | 27 checks, first "gaps not passed to a channel"                    |
| Repeat sent without waiting for in-flight messages | 8 checks, first "repeat 159 ... 60 of 62 taken"                   |
| Loss rise and unreported loss not holding acks    | "HOST acknowledgement after the loss STATUS (117, 116)"            |
| One request register for both channels            | 10 checks, first "channel B served while channel A holds"          |
| HOST acknowledgement sent while the link is down  | 4 checks, first "unexpected UPDATE_ACK 23 result 2"                |
| Register messages not waiting for table messages  | "register messages wait behind a held table message"               |
| REPLY requests carrying number 0                  | 8 checks, "reply 0 request fields and own number" and on           |

The loss fault is caught only by the case that offers the HOST
acknowledgement in the cycle in which the loss rises. When it is offered a
cycle later, the STATUS is already due from the changed status word.

The testbench drivers first changed their inputs at the clock edge. In
Verilator's timing mode the device sometimes sampled the new value, which
duplicated messages and acknowledgements. Every driver now changes its
inputs 1 ns after the edge, and the channel models assign whole variables
after the delay, because an index inside a loop was not evaluated when
the delayed assignment was scheduled (every ready stayed low).

Not checked in this testbench: reg_block together with the real
lookup_chan, whose acknowledgement timing and HOST rule are modelled here
only as stated in units/reg_block.rst, section 3.5.

## 3. Pin plan and constraints

`python3 scripts/gen_pinout.py` writes constraints/vnet_top.lpf and
doc/pinout.rst, and `--check` compares them with what it would write.
`python3 scripts/check_lpf.py --self-test` checks the LPF against the
Trellis database and then plants eight faults, each of which it caught:

    check_lpf: PASS, 212 ports in /work/main/constraints/vnet_top.lpf
    check_lpf: planted 'LVDS output on a C/D pair': caught (link_tx_p[0]: LVDS output on C4 (bank 7, PIO C) is not a true LVDS A/B pair)
    check_lpf: planted 'port on the complement of an LVDS pair': caught (link_tx_p[1]: E4 is a complement (PIO B) pin)
    check_lpf: self-test PASS

A hand-edited LPF with two faults failed as expected:

    check_lpf: link_tx_p[0]: LVDS output on C4 (bank 7, PIO C) is not a true LVDS A/B pair
    check_lpf: flash_mosi: AJ2 is 'D1/MISO/IO1', plan says MOSI
    check_lpf: flash_miso: pin AJ2 already taken by flash_mosi
    check_lpf: FAIL, 3 errors in build/top/lpf_bad/bad.lpf

nextpnr-ecp5 itself placed an LVDS output on the C pin P6 of bank 7
without a warning in a probe design, so the true-LVDS rule is enforced
only by check_lpf.

With `--netlist` the script also checks the synthesized vnet_top: every
top-level port is placed and every FREQUENCY NET names a net. The first
such run failed because the geared link clocks are nets inside host_link
(`u_host_link.tx_sclk`, `u_host_link.rx_sclk`). The LPF now names them so,
and `nextpnr-ecp5 --pack-only` with the LPF reported all 13 clock
constraints with no warning.

## 4. vnet_top synthesis

vnet_top was synthesized with `read_slang` of cells_bb.v and the sources of
rtl/common, rtl/host_link, rtl/rgmii_mac, rtl/reg_block and rtl/top
(`--empty-blackboxes -DSYNTHESIS`), then `synth_ecp5 -nowidelut`. It holds
host_link, four rgmii_mac and reg_block. The other units are not
instantiated yet, so reg_block's update path and bucket computation are
trimmed away and the figures below are not those of the design.

| Cell            | Count  |
|-----------------|--------|
| LUT4            | 10,281 |
| TRELLIS_FF      | 7,938  |
| CCU2C           | 959    |
| TRELLIS_DPR16X4 | 123    |
| DP16KD          | 19     |
| EHXPLLL         | 3      |
| IDDRX1F, ODDRX1F| 20, 24 |
| IDDRX2F, ODDRX2F| 16, 17 |

The MDIO pin first used the BB primitive, which `read_slang` cannot see
because Yosys defines it only as a mapping cell. It is now an inline
tristate.

## 5. vnet_top place and route

A full place and route of the same netlist with the LPF (`nextpnr-ecp5
--85k --package CABGA756 --speed 8 --lpf constraints/vnet_top.lpf --seed
1`) stopped before placement:

    Info:           TRELLIS_COMB:   13984/  83640    16%
    ERROR: Cell 'u_host_link.u_io.u_tx_sync_left' cannot be bound to bel 'X0/Y46/BRGECLKSYNC1' since it is already bound to cell 'u_host_link.u_io.u_tx_sync_right'

Both transmit ECLKSYNCB of host_link, fed by one ECLKBRIDGECS, were given
the bridge's ECLKSYNC site on the left side. This is the first risk of the
plan (both edge clocks carried across the die by ECLKBRIDGECS) and it is
not resolved here. The pins are not its cause: lanes 0 to 7 and the
forwarded transmit clock are in bank 7 and lanes 8 to 15 in bank 2, as
host_link_io expects. With `--placer static` nextpnr stopped earlier on an
internal assertion (`ctx->checkBelAvail(bel)`, placer_static.cc:283).

## 6. vnet_top with lookup_chan and sdram_ctrl

After units/sdram_ctrl.rst and units/lookup_chan.rst appeared, both were
joined: two sdram_ctrl in vnet_top and two lookup_chan in vnet_core, with
the capture clock six fine steps (1.2 ns) after clk_sdram. `verilator
--lint-only -Wall` of the whole top is clean apart from vnet_pkg.sv, with a
stand-in model of OFS1P3DX written under build/, because sim/ecp5 has none.
`read_slang` cannot resolve BB and OFS1P3DX, which sdram_pads.sv
instantiates and which cells_bb.v does not declare, so this synthesis ran
with blackbox declarations of the two cells kept under build/. It
completed, and `check_lpf.py --netlist` passed on its netlist.

| Cell            | host_link, MACs, reg_block | With lookup_chan and sdram_ctrl |
|-----------------|----------------------------|---------------------------------|
| LUT4            | 10,281                     | 28,808                          |
| TRELLIS_FF      | 7,938                      | 27,798                          |
| CCU2C           | 959                        | 1,512                           |
| TRELLIS_DPR16X4 | 123                        | 687                             |
| DP16KD          | 19                         | 67                              |
| MULT18X18D      | 0                          | 2                               |
| EHXPLLL         | 3                          | 3                               |

Place and route of this netlist was not run, because the edge clock fault of
section 5 stops it before placement.

## 7. Not run or not met

* Place and route of vnet_top fails (section 5), so no timing of the top
  level exists.
* tunnel_out, tunnel_in, miss_tracker, prefix_engine and egress_queues are
  not instantiated, so lookups and completions are idle or dropped in
  vnet_core, and reg_block's control replies go straight to the link.
* The true-LVDS rule follows the ECP5 and ECP5-5G sysI/O Usage Guide and is
  not checked by the tools.
* Flash timing (MISO sampled half an SCK period after the falling edge) is
  not timed by nextpnr, which does not constrain the CCLK path.
