============
Register Map
============

1. Access
=========

The registers are reached with REG_WRITE and REG_READ messages on the
control class. Each register is a 32-bit word at a 16-bit word address.
A register message is handled once every earlier UPDATE and REPLY has been
taken by its channel, and a write then takes effect two cycles after that
(three cycles after the message is taken when nothing waits). A REG_DATA
message answers every REG_READ in order. Unlisted addresses and unused bits
read as zero and ignore writes. Access is RW (read and write), RO (read
only, writes ignored) or WO (write only, reads as zero). Every register
returns to its reset value at a clk_core reset.

2. Summary
==========

The registers are listed below.

==============  ==================  ======  ===========  ================================================
Address         Name                Access  Reset        Contents
==============  ==================  ======  ===========  ================================================
0x0000          ID                  RO      0x564E0100   Design identifier and version
0x0001          SCRATCH             RW      0x00000000   Free for the host
0x0002          STATUS              RO      -            Status word (section 3.1)
0x0003          TABLE_LOADED        RW      -            Table-loaded and contents-lost bits, 0x0000000C
                                                         after power-up, bits 3:2 showing the channels'
                                                         loss (3.2)
0x0004          RESET_REQUEST       WO      0x00000000   Domain reset requests (3.3)
0x0005          BOARD_CONTROL       RW      0x00000000   PHY resets and user LED (3.4)
0x0006          MDIO                RW      0x00000002   MDIO pins, driven by the host (3.5)
0x0007          HOLD_BOUND          RW      0x000000C8   Hold bound, 15:0, in microseconds (200)
0x0008          VXLAN_PORT          RW      0x000012B5   VXLAN UDP port, 15:0 (4789)
0x0009          UNDERLAY_IPV4       RW      0x00000000   Underlay IPv4 source address
0x000A          TABLE_SEQ           RW      0x00000000   Next expected table-message number, 15:0 (3.9)
0x000C-0x000F   UNDERLAY_IPV6       RW      0x00000000   Underlay IPv6 source, 0x000C holds bits 127:96
0x0010-0x0017   PORT_MAC            RW      0x00000000   Port MAC addresses (3.6)
0x0020          NH_INDEX            RW      0x00000000   Next-hop index, 9:0
0x0021          NH_ENTRY_HI         RW      0x00000000   Egress port 17:16, MAC bits 47:32 in 15:0
0x0022          NH_ENTRY_LO         RW      0x00000000   MAC bits 31:0
0x0023          NH_COMMAND          WO      -            1 writes the entry, 2 reads it (3.7)
0x0028          PREFIX_ADDR         RW      0x00000000   Prefix table address
0x0029          PREFIX_COMMAND      RW      0x00000000   Write 1 to write; bit 0 reads 1 while pending
0x0030-0x003F   PREFIX_DATA         RW      0x00000000   Prefix table data, word k holds bits 32k+31:32k
0x0040          FLASH_ADDR          RW      0x00000000   Flash byte address, 23:0
0x0041          FLASH_LENGTH        RW      0x00000100   Bytes to read or program, 8:0 (1 to 256)
0x0042          FLASH_COMMAND       WO      -            1 read, 2 erase sector, 3 program page
0x0043          FLASH_STATUS        RO      0x00000000   Flash master state (3.8)
0x0050          COUNTER_CLEAR       WO      -            Bit 0 clears every event counter
0x0100-0x013F   FLASH_BUFFER        RW      -            Flash page buffer, 64 words, big-endian bytes
0x0400-0x05FF   COUNTER             RO      0x00000000   Event counters (section 4)
==============  ==================  ======  ===========  ================================================

3. Fields
=========

3.1 STATUS
----------

Bits 15:0 form the status word that STATUS messages carry.

======  =================  ===========================================================
Bits    Field              Meaning
======  =================  ===========================================================
0       link_up            Host link is up
2:1     sdram_ready        SDRAM controller B, A initialized
4:3     table_loaded       Copy of TABLE_LOADED 1:0
6:5     contents_lost      Copy of TABLE_LOADED 3:2
7       -                  Zero
8       pll_core_locked    PLL C (clk_core) locked
9       pll_mem_locked     PLL A (clk_sdram, clk_tx125) locked
10      pll_link_locked    PLL B (link_tx_eclk) locked
11      host_present       host_present_n pin is low
15:12   -                  Zero
16      flash_busy         Flash master busy (register only, not in STATUS messages)
======  =================  ===========================================================

3.2 TABLE_LOADED
----------------

======  =================  ======  ==================================================================
Bits    Field              Access  Meaning
======  =================  ======  ==================================================================
1:0     table_loaded       RW      Channel B, A table loaded. Cleared by a loss of that channel's
                                   SDRAM contents. Writing 1 also sends the channel a table_reloaded
                                   pulse, which clears its lost state
3:2     contents_lost      RO      Channel B, A contents lost since the host last wrote 1 to the
                                   matching table_loaded bit
======  =================  ======  ==================================================================

3.3 RESET_REQUEST
-----------------

Writing 1 to a bit resets that domain alone. The request is held for 16
clk_core cycles and the domain stays in reset for at least 16 cycles of
the 25 MHz reference clock after it.

======  =================
Bit     Domain
======  =================
0       clk_core
1       clk_sdram
2       clk_tx125
3-6     rgmii_rxc[0..3]
7       link_tx
8       link_rx
======  =================

3.4 BOARD_CONTROL
-----------------

======  =================  ==================================================================
Bits    Field              Meaning
======  =================  ==================================================================
3:0     phy_reset          Drives phy_reset_n[3:0] low. The pins are also low during a board
                           or power-on reset
4       led_user           Drives led[2]
======  =================  ==================================================================

3.5 MDIO
--------

The host runs the MDIO protocol by writing this register, one pin change per
write.

======  =================  ======  =================================================
Bits    Field              Access  Meaning
======  =================  ======  =================================================
0       mdc                RW      MDC pin
1       mdio_out           RW      Value driven on MDIO when mdio_oe is set
2       mdio_oe            RW      Drive MDIO
8       mdio_in            RO      MDIO pin, synchronized to clk_core
======  =================  ======  =================================================

3.6 PORT_MAC
------------

Port *n* has two words. 0x0010 + 2\ *n* holds MAC bits 47:32 in bits 15:0,
and 0x0011 + 2\ *n* holds MAC bits 31:0.

3.7 NH_COMMAND
--------------

Writing 1 writes {NH_ENTRY_HI 17:0, NH_ENTRY_LO} at NH_INDEX. Writing 2
loads NH_ENTRY_HI and NH_ENTRY_LO from the entry at NH_INDEX in the
following cycle. Every other value does nothing. An entry that a mapping points to must not be rewritten
(units/reg_block.rst, section 4).

3.8 FLASH_STATUS
----------------

======  =================  ==================================================================
Bits    Field              Meaning
======  =================  ==================================================================
0       busy               An operation is in progress
1       done               The last accepted operation has ended
2       refused            The last command was refused (golden region, bad length, busy)
15:8    flash_status       Last flash status register read while polling
======  =================  ==================================================================

3.9 TABLE_SEQ
-------------

Bits 15:0 hold the number that the next UPDATE or REPLY must carry to be
taken as next (specification 3.5). A read returns that number, and a write
sets it for the next table message, in control-class order. It advances by
one for every table message numbered next, whether it is applied or is a
repeat, and returns to 0 at a clk_core reset. A late message leaves it
unchanged. After a write, table messages are sorted only once every
acknowledgement owed at the write has been taken (units/reg_block.rst,
section 3.2).

4. Event Counters
=================

Counter *i* is at 0x0400 + *i* and counts bit *i* of the event vector that
vnet_core builds. The order is listed below, and units joined later
append their bits after the last row.

==========  ============================================================
Counters    Source
==========  ============================================================
0-5         reg_block event bits 0 to 5 (units/reg_block.rst, section 9)
6-17        host_link event bits 0 to 11
18-53       rgmii_mac port *n* event bits 0 to 8 at 18 + 9\ *n*
            (units/rgmii_mac.rst, section 5)
54-61       SDRAM controller A bits 0 to 3, then B bits 0 to 3
            (units/sdram_ctrl.rst, section 6)
62-89       lookup_chan A bits 0 to 13, then B bits 0 to 13
            (units/lookup_chan.rst, section 5)
90-103      tunnel_out bits 0 to 13 (units/tunnel_out.rst, section 8)
104-118     tunnel_in bits 0 to 14 (units/tunnel_in.rst, section 8)
119-125     egress_queues bits 0 to 6 (units/egress_queues.rst, section 6)
126-130     prefix_engine bits 0 to 4 (units/prefix_engine.rst, section 6)
131-148     miss_tracker bits 0 to 17 (units/miss_tracker.rst, section 8)
==========  ============================================================
