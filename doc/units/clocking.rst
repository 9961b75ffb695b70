========
Clocking
========

1. Design
=========

Five clocks are generated from the 25 MHz board oscillator (assumed) by
three EHXPLLL in vnet_clocks, and five are received from pins. The
oscillator enters on pin B3, which is the ULC_GPLL1T_IN dedicated PLL input
of bank 0. The fourth PLL is spare. The edge clock trees, ECLKSYNCB and
CLKDIVF of the host link belong to host_link (units/host_link.rst,
section 1.1). The clocks are listed below.

===================  =========  ==================================  =============================================
Clock                Frequency  Source                              Users
===================  =========  ==================================  =============================================
clk_25m              25 MHz     Pin B3                              PLL inputs, power-on sequence, reset requests
clk_core             90 MHz     PLL C, CLKOP                        Every clk_core unit
clk_tx125            125 MHz    PLL A, CLKOP                        RGMII transmit, TXC through ODDRX1F
clk_sdram            125 MHz    PLL A, CLKOS                        Both SDRAM controllers, every SDRAM pin
                                                                    but the clock
clk_sdram_forward    125 MHz    PLL A, CLKOS2                       SDRAM clock pins through ODDRX1F
link_tx_eclk         300 MHz    PLL B, CLKOP                        Transmit edge clock of banks 7 and 2
link_tx_sclk         150 MHz    CLKDIVF of link_tx_eclk             Transmit gearing
link_rx_eclk         300 MHz    Pin N27 (PCLKT2_1)                  Receive edge clock of banks 2 and 7
link_rx_sclk         150 MHz    CLKDIVF of link_rx_eclk             Receive gearing and deskew
rgmii_rxc[0..3]      125 MHz    Pins C17, A17, A18, E17 (PCLKT0_0,  Receive MACs
                                PCLKT0_1, PCLKT1_0, PCLKT1_1)
===================  =========  ==================================  =============================================

clk_sdram_forward is a phase of clk_sdram and not a clock of its own, so it
is not one of the five generated clocks. It comes from the same VCO at the
same frequency, and it drives only the ODDRX1F of the two SDRAM clock pins,
whose inputs are constant, so no data path starts or ends on it. Every pair
of clocks is asynchronous except the three outputs of PLL A, which come from
one VCO, and each edge clock with its CLKDIVF output. No path joins
clk_tx125 to clk_sdram.

2. PLL Settings
===============

Each PLL feeds back from CLKOP, so fCLKOP = 25 MHz x CLKFB_DIV / CLKI_DIV
and fVCO = fCLKOP x CLKOP_DIV. The settings are listed below with the
ranges of the sysCLOCK PLL timing table of the ECP5 and ECP5-5G Family
Data Sheet (input 8 to 400 MHz, PFD 3.125 to 400 MHz, VCO 400 to 800 MHz,
output 3.125 to 400 MHz).

=======  ========  =========  =========  ===========  ========  =====================================
PLL      CLKI_DIV  CLKFB_DIV  PFD (MHz)  VCO (MHz)    Output    Divider and frequency
=======  ========  =========  =========  ===========  ========  =====================================
C        5         18         5          720          CLKOP     8, 90 MHz (clk_core)
A        1         5          25         625          CLKOP     5, 125 MHz (clk_tx125)
                                                      CLKOS     5, 125 MHz (clk_sdram)
                                                      CLKOS2    5, 125 MHz (clk_sdram_forward)
B        1         12         25         600          CLKOP     2, 300 MHz (link_tx_eclk)
=======  ========  =========  =========  ===========  ========  =====================================

Each output's coarse phase is (DIV - 1) / 2 at zero phase, the same as
CLKOP. The phase of clk_sdram and of clk_sdram_forward against clk_tx125 is
set by the parameters SDRAM_CPHASE and FORWARD_CPHASE in steps of one VCO
period (1.6 ns, 72 degrees at 125 MHz) and SDRAM_FPHASE and FORWARD_FPHASE
in steps of one eighth of it (0.2 ns). vnet_top keeps clk_sdram in phase
with clk_tx125 and sets clk_sdram_forward one coarse and six fine steps
(2.8 ns, 126 degrees) after clk_sdram, as the I/O timing budget of
units/sdram_ctrl.rst, section 7, requires. The read latency of 9 cycles
given there holds for this phase, so vnet_top sets READ_LATENCY of both
controllers beside the phase, and a change of one must be made to the
other.

The simulation model (sim/ecp5/EHXPLLL.sv) measures the input period and
stops the simulation when any frequency of the table leaves its range, so
every testbench that runs vnet_clocks checks these settings.

3. Reset Plan
=============

3.1 Power-on and Board Reset
----------------------------

A counter on clk_25m starts from its configuration value and holds the
three PLLs in reset for the first 250 cycles (10 us). The board reset pin
(reset_n, bank 4) passes a two-register synchronizer on clk_25m. The
reference reset is the OR of the counter and the board reset. The board
reset does not reset the PLLs, so the clocks keep running through it. The
PHY reset pins are driven low by the reference reset as well as by
BOARD_CONTROL.

3.2 Domain Resets
-----------------

Each domain's reset source is registered on clk_25m and is the OR of the
requests listed below. It enters a ``reset_sync`` of three registers on the
domain's own clock, which asserts at once and releases on that clock.

=================  ==========================================  ===================================
Domain             Requests                                    Synchronizer
=================  ==========================================  ===================================
clk_core           Reference reset, PLL C unlocked, bit 0      reset_sync on clk_core
clk_sdram          Reference reset, PLL A unlocked, bit 1      reset_sync on clk_sdram
clk_tx125          Reference reset, PLL A unlocked, bit 2      reset_sync on clk_tx125
rgmii_rxc[n]       Reference reset, bit 3 + n                  reset_sync on rgmii_rxc[n]
link_tx            Reference reset, PLL B unlocked, bit 7      Inside host_link, on link_tx_sclk
link_rx            Reference reset, bit 8                      Inside host_link, on link_rx_sclk
=================  ==========================================  ===================================

The bits are those of RESET_REQUEST (register_map.rst, section 3.3).
reg_block holds a request for 16 clk_core cycles (178 ns), longer than the
two clk_25m cycles (80 ns) that its synchronizer needs. The domain then
stays in reset while the request is seen and for 16 clk_25m cycles (640
ns) after it falls, so a clk_core request completes although it resets
reg_block, which made it. A lock is taken through a two-register
synchronizer on clk_25m, so a PLL that loses lock resets its domains until
it locks again.

A ``reset_sync`` output asserts at any point in its clock's period and
releases on a clock edge, so registers that use its level as data can
disagree at the edge where the assertion arrives. The level is therefore
used as data only by registers on the same clock that it also resets,
synchronously or asynchronously, and the next edge overwrites any
disagreement before the release. Any other register or memory that depends
on the level takes it from a ``sync_bit`` instead. The reset-use check of CI
(scripts/check_reset_use.py) enforces this on the netlist.

The exceptions are data registers and memories of the same domain that are
loaded through a ready or valid which the reset holds low at a port. A load
at the asserting edge can happen or not, and is harmless because a valid
bit, state or count cleared by the same reset guards the value until it is
rewritten. Each such sink is named with its guard in the check's waiver
list (tests/cases/reset_use/waivers.txt), and the check fails on a rejected
sink that the list does not name and on a line that names no sink.

4. Clock Crossings
==================

The crossings made in vnet_top and vnet_clocks are listed below. The bound
is the largest routed delay allowed from the launching register to the
first synchronizer register. The crossings inside the units are listed in
the specification, section 9.4, and in the unit documents.

====  ==========================  =====================================  =======================  =========
No.   From, to                    Carries                                Synchronizer             Bound
====  ==========================  =====================================  =======================  =========
T1    clk_core to clk_25m         Reset requests (9 levels)              sync_bit                 11.11 ns
T2    PLL LOCK to clk_25m         Lock of PLL C, A and B                 sync_bit                 none
T3    Pin to clk_25m              reset_n                                sync_bit                 none
T4    clk_25m to each domain      Domain reset                           reset_sync, 3 stages     none
T5    clk_25m and pin to          PLL locks, host_present_n              sync_bit                 11.11 ns
      clk_core
T6    Pin to clk_core             MDIO input                             sync_bit                 none
====  ==========================  =====================================  =======================  =========

LOCK and the pins have no launching register, so they carry no bound. A
reset crossing needs none, because assertion is asynchronous and release is
timed within its own domain.

The clk_core reset drives about 9,300 flip-flop reset inputs and 600 LUT
inputs. It leaves its synchronizer through a DCCA onto one of the eight
primary clock networks that reach the fabric, so it takes no general
routing. nextpnr-ecp5 times the route from the synchronizer to the DCCA
but gives the DCCA and the network no delay, so the network's share of the
release path is checked by no tool (DR-43). The flash MISO input is not a crossing,
because SCK is made from clk_core (units/reg_block.rst, section 7.3).

5. Top-Level Parameter
======================

vnet_top has one parameter, listed below.

==================  ===========  ===================================================
Parameter           Default      Meaning
==================  ===========  ===================================================
SDRAM_FILL_WORDS    16,777,216   Words of each SDRAM cleared after initialization
==================  ===========  ===================================================

The default clears the whole part, as the hardware must. A testbench may
lower it to shorten the zero clear of the specification, section 3.6,
which otherwise holds both controllers not ready for over 100 ms of
simulated time. Words above the figure keep their power-up contents, so a
testbench that lowers it must start its SDRAM model at zero there or touch
only buckets below it.

6. Verification
===============

tests/unit/reg_block/run.sh also runs tb_clocks.sv, which drives
vnet_clocks with the EHXPLLL model. It checks that every domain is held in
reset until its PLL locks, the periods of clk_core, clk_tx125, clk_sdram
and link_tx_eclk, the phase steps of clk_sdram and clk_sdram_forward, that
a clk_sdram, clk_core or rgmii_rxc[2] request resets that domain alone for
at least 16 reference cycles, and that a board reset reaches every domain
while the PLLs stay locked. The results are kept in runs/top_ooc.md.
