# Top level, clocking and reg_block runs

## 1. reg_block out of context at 120 MHz

reg_block runs on clk_core (90 MHz), so it is timed alone at 120 MHz, a
third above. Synthesis was `yosys` with `read_slang` of h3_pkg, vnet_pkg,
sync_bit and rtl/reg_block/*.sv, then `synth_ecp5 -nowidelut -top
reg_block`, with the default parameters (64 counters, 64-bit prefix data).
Place and route was `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --freq 120 --placer static` on seeds 1 and 2, and seed 3
after the fix.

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

The DP16KD clock-to-output delay of about 4.1 ns left too little of the
cycle. The counter sweep now registers the RAM output once more before the
adder (a counter is written two cycles after it is read, so the counter
count must be at least three), and the flash buffer read for a register
read waits one more cycle. After the fix the worst path runs from the flash
buffer output to the SPI byte register:

    Info:   clk-to-q  4.26  4.26 Source u_flash.buffer.0.0.DOB11
    Info:      setup  0.00  7.73 Source u_flash.byte_tx_TRELLIS_FF_Q_2.DI

| Run                         | LUT4  | FF    | DP16KD | MULT18X18D | Seed 1     | Seed 2     | Seed 3     |
|-----------------------------|-------|-------|--------|------------|------------|------------|------------|
| First synthesis             | 3,041 | 3,548 | 8      | 2          | not run    | not run    | not run    |
| no_rw_check on both RAMs    | 2,956 | 3,389 | 5      | 2          | 123.61 MHz | 119.37 MHz | not run    |
| RAM outputs registered      | 2,932 | 3,472 | 5      | 2          | 135.35 MHz | 129.35 MHz | 135.61 MHz |

The unit's estimate is 3,000 LUTs and 8 blocks, so it is within both, with
little LUT margin. The top level will have about 60 counters or more, and
the LUT count for that number was not measured.

## 2. Unit tests

`tests/unit/reg_block/run.sh` lints reg_block with `verilator --lint-only
-Wall`, then runs two Verilator testbenches: tb_reg_block (236 checks) and
tb_clocks (14 checks, vnet_clocks with the EHXPLLL model).

    lint: clean (16 warnings inside vnet_pkg.sv)
    236 passed, 0 failed
    14 passed, 0 failed
    251 passed, 0 failed

The 16 lint warnings lie in rtl/common/vnet_pkg.sv (unused parameters, and
unused bits in `bucket_of`), which this unit does not own. The script
counts only warnings outside that file.

The checks were seen to fail on planted faults, each in a copy of the
design under build/:

| Fault                                             | Caught by                                                          |
|---------------------------------------------------|--------------------------------------------------------------------|
| Flash erase guard removed (`refuse = 1'b0`)       | golden erase refused, no golden erase reached the flash, count     |
| Channel taken from hash bit 1                     | update channel checks (first failure at update 1)                  |
| PLL C with CLKFB_DIV 28 (VCO 1,120 MHz)           | EHXPLLL model: `VCO 1120.000 MHz outside 400.000 to 800.000 MHz`   |

The testbench drivers first changed their inputs at the clock edge. In
Verilator's timing mode the device sometimes sampled the new value, which
duplicated messages and acknowledgements. Every driver now changes its
inputs 1 ns after the edge.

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
