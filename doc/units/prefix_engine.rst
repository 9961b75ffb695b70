.. ===========================================================================
.. prefix_engine.rst : prefix engine datasheet
.. ===========================================================================

===============================================
prefix_engine: per-network longest-prefix match
===============================================

1. Design
=========

The prefix engine decides for frames that have no exact entry. It takes the
decision stream from the miss_tracker and replaces every ACT_PREFIX
decision with ACT_FORWARD, carrying the value and next hop of the longest
matching prefix of the key's network and family, or with ACT_NOROUTE. All
other decisions pass unchanged, and decisions leave in the order in which
they entered. A second port answers the miss_tracker's lookups for frames
released with the absent mark. Everything runs in clk_core.

Each network's table is a sorted list of range boundaries. The prefixes of
one table cut the address space into ranges, each range takes the target of
its longest matching prefix, and neighbouring ranges with the same target
are merged. The target of the first range (the /0 route, or no route) is
held in the network's root, and every other range is stored as its start
address (a boundary) with its target. A lookup finds the largest boundary
that is not above the address. The boundaries are stored as a complete
B-tree without pointers (rows in breadth-first order, the children of row
*i* at rows 7\ *i* + 1 to 7\ *i* + 7 for IPv4 and 3\ *i* + 1 to 3\ *i* + 3
for IPv6), so every slot holds a boundary and no key is stored twice.

A lookup first hashes the VNI into the two ways of the network directory,
which give the network's index, and reads the network's root entry. It then
walks its table in a ring of four contexts that share the read port of the
node memory, and finally reads the route target. The host builds a
network's new table in free rows and switches the network over with one
write of its root entry, so a lookup sees either the old or the new table.
The tables are compiled by model/vnet/prefix_image.py.

2. Ports
========

All ports are in clk_core, and every stream is valid/ready. The port list is
given below.

===============  ===  ======================  ===================================================
Port             Dir  Type                    Description
===============  ===  ======================  ===================================================
clk              in   logic                   clk_core
rst              in   logic                   Synchronized clk_core reset, active high
dec_in_valid     in   logic                   Decision offered by the miss_tracker
dec_in_ready     out  logic                   Decision taken, low during reset
dec_in           in   decision_t              Decision, any action
dec_out_valid    out  logic                   Decision offered to the tunnels
dec_out_ready    in   logic                   Decision taken
dec_out          out  decision_t              Decision, ACT_PREFIX replaced (section 4.4)
mt_req_valid     in   logic                   Lookup requested by the miss_tracker
mt_req_ready     out  logic                   Request taken, low during reset
mt_req_key       in   key_t                   Key to look up, reserved bits ignored
mt_req_tag       in   logic [TAG_W-1:0]       Returned with the answer
mt_rsp_valid     out  logic                   Answer offered, in request order
mt_rsp_ready     in   logic                   Answer taken
mt_rsp_tag       out  logic [TAG_W-1:0]       Tag of the request
mt_rsp_action    out  action_t                ACT_FORWARD or ACT_NOROUTE
mt_rsp_value     out  value_t                 Route value, zero for ACT_NOROUTE
mt_rsp_nexthop   out  logic [9:0]             Route next hop, zero for ACT_NOROUTE
wr_valid         in   logic                   Table write from reg_block (pfx_wr_valid)
wr_ready         out  logic                   Write taken, low during reset
wr_addr          in   logic [11:0]            Table address (section 3.1)
wr_data          in   logic [287:0]           Table word, low-order bits used
events           out  logic [4:0]             One-cycle event pulses (section 6)
===============  ===  ======================  ===================================================

The parameter TAG_W (default 16) sets the width of the miss_tracker tag.
reg_block must be built with PREFIX_ADDR_W = 12 and PREFIX_DATA_W = 288,
so a table word fills PREFIX_DATA words 0 to 8. A decision is taken only
when the decision queue has room and, for ACT_PREFIX, when the lookup can
start in the same cycle, so dec_in_ready may depend on dec_in_valid and
dec_in.action. mt_req_ready depends on mt_req_valid in the same way. At
most 16 requests of the miss_tracker are outstanding.

3. Tables
=========

3.1 Address Map
---------------

The host writes the five tables through one write port. The map of
wr_addr is given below.

===============  ==============  =======  ========  ==============  ======
Address          Table           Entries  Bits      Shape           DP16KD
===============  ==============  =======  ========  ==============  ======
0x000-0x3FF      Node rows       1,024    288       16 x 1,024x18   16
0x400-0x5FF      Route targets   512      138       4 x 512x36      4
0x600-0x7FF      Network roots   512      72        2 x 512x36      2
0x800-0x9FF      Directory A     512      34        1 x 512x36      1
0xA00-0xBFF      Directory B     512      34        1 x 512x36      1
0xC00-0xFFF      None            -        -         -               -
===============  ==============  =======  ========  ==============  ======

The five tables take exactly the 24 blocks of the unit. A write to
0xC00-0xFFF is taken and discarded.

3.2 Formats
-----------

A directory entry holds a valid bit (33), the VNI (32:9) and the network
index (8:0). A network is found at index *h*\ [8:0] of way A or *h*\
[17:9] of way B, where *h* is ``vnet_pkg::h3`` of the key that holds only
the VNI. Way A is used when both ways match.

A root entry holds the IPv4 root in bits 35:0 and the IPv6 root in bits
71:36. The fields of a root are listed below.

=====  ========  =================================================================
Bits   Field     Meaning
=====  ========  =================================================================
35:26  rows      Rows of the table, 0 when the table holds no boundary
25:16  base      First row of the table
15:13  first     First slot used in every row (0 unless the table shares its row)
12:10  last      Last slot used in every row (5 or 1 unless the row is shared)
9:0    fallback  Route code of the first range
=====  ========  =================================================================

A route code is 10 bits: bit 9 is set for a route and bits 8:0 give its
route target. A code with bit 9 clear means no route.

A node row holds six IPv4 slots of 43 bits or two IPv6 slots of 139 bits,
slot *s* at bit 43\ *s* or 139\ *s*. A slot holds a used bit (42 or 138),
the boundary address (41:10 or 137:10) and the route code (9:0). Unused
slots have the used bit clear and count as above every address. A route
target holds the next hop in bits 137:128 and the value in bits 127:0.

3.3 Sizing
----------

The prefixes of one table give at most 2\ *N* boundaries for *N* prefixes,
because each prefix adds at most its start and the address after its end,
and the first range costs no slot. A table of up to six IPv4 boundaries (or
two IPv6 boundaries) fits one row, and several such tables of one family
share a row through the first and last fields of their roots. A larger
table takes ceil(*n*/6) or ceil(*n*/2) rows of its own.

The worst case for IPv4 is 0.5 rows a prefix. It is reached by networks of
two prefixes (four boundaries, which no other four-boundary table can join)
and of four prefixes (eight boundaries in two rows). Other table sizes cost
less, down to one row for three prefixes. For IPv6 the worst case is one
row a prefix. The load of the specification therefore needs at most the
rows below.

==========================================  ===========
Use                                         Node rows
==========================================  ===========
1,024 IPv4 prefixes at 0.5 rows each        512
256 IPv6 prefixes at 1 row each             256
Free for the replacement of one network     256
Total                                       1,024
==========================================  ===========

The largest replacement that can be needed fits the free rows. A network
holding all 256 IPv6 prefixes needs 256 new rows. A network holding *x*
IPv4 prefixes needs ceil(2\ *x*/6) new rows, while the other networks'
1,024 - *x* prefixes take at most (1,024 - *x*)/2 rows, so the total stays
at or below 768 + *x*/6 rows, within 1,024 for every *x* up to 1,024. The
figures assume that the host keeps the free rows contiguous (section 5.3).

A lookup makes six passes, so a table has at most six levels. That allows
364 IPv6 rows (728 boundaries) and 19,608 IPv4 rows, so depth never limits
the load above. The 512 root entries bound the number of networks at 512.
The directory holds them in 1,024 places, with every network placeable in
one of two (cuckoo hashing at a load of at most one half). Placement is not
guaranteed near 512 networks. In the run recorded in runs/prefix_ooc.md,
section 4, every one of 20 random sets of 480 networks was placed and one
of 20 sets of 512 was not.

4. Lookup
=========

4.1 Pipeline
------------

A lookup passes the stages below. The cycle numbers count from the cycle
in which the decision or request is taken.

=====  ================  ==================================================================
Cycle  Stage             Work
=====  ================  ==================================================================
0      Admission         Keys of both ports registered
1-2    Directory         Key chosen, H3 hash of the VNI, both ways read, output registered
3-4    Network root      VNI compared in both ways, root entry read and registered
5      Root select       Family's root selected, context queued (16 entries)
6-29   Ring              Six passes of four cycles: row read (0), RAM output (1),
                         compare and first child row (2), branch (3)
30-32  Target            Route target read and registered
33     Answer            Answer queued for its port
35     Output            Decision offered on dec_out (or answer on mt_rsp)
=====  ================  ==================================================================

A context enters the ring when the slot that reaches stage 0 is free or is
leaving. In the compare stage every used slot inside the root's first and
last fields is compared with the address. The highest slot whose boundary
is not above the address replaces the context's route code, and the walk
moves to child branch + 1 of the row, where branch is that slot's number
plus one (0 when none). A context whose next row is past the table's rows
makes its remaining passes without reading. Because every context makes
exactly six passes, contexts leave the ring in the order they entered.

With no other traffic a lookup takes 35 cycles from dec_in to dec_out (35
cycles from mt_req to mt_rsp were measured in the unit testbench, section
8), and a decision that is not ACT_PREFIX takes 2 cycles.

4.2 Throughput
--------------

Four contexts each occupy the ring for 24 cycles, so the engine completes
one lookup every 6 cycles, 15.0 million a second at 90 MHz, shared by both
ports. At the smallest VXLAN frame (114 bytes) the eight port directions
carry 7.46 million frames a second (specification, section 11.1). A frame needs at most
one prefix decision, either at its completion (ACT_PREFIX on dec_in) or at
its release with the absent mark (mt_req), never both, so the two ports
together need at most 7.46 million lookups a second. The engine gives
twice that, and it still covers the two ports counted separately at the
full frame rate (14.9 million a second). Decisions that are not
ACT_PREFIX need no lookup and pass at one a cycle.

4.3 Order
---------

Every decision enters a 16-entry queue in arrival order, and an ACT_PREFIX
decision also starts its lookup. Answers of the decision port wait in their
own queue in lookup order. The head decision leaves when it is not
ACT_PREFIX, or when the next answer is there. Lookups of the two ports
share the ring, and the answers of the miss_tracker port are returned in
request order with their tags. When both ports offer a lookup in one cycle
they are served in turn. At most 16 lookups are in flight, so none of the
queues can overflow.

4.4 Output Decision
-------------------

For an ACT_PREFIX decision the action becomes ACT_FORWARD with the route's
value and next hop, or ACT_NOROUTE with value and next hop left as they
came in. A key whose VNI is not in the directory gives ACT_NOROUTE. Every
other field passes unchanged.

5. Table Writes and Updates
===========================

5.1 Write Port
--------------

A write is taken into a holding register and carried out when it cannot
disturb a lookup. It waits for a cycle in which the read port of its table
does not read the same entry (for the root and directory tables, any
entry), because a DP16KD returns undefined data when one port reads an
address that the other port writes in the same cycle. The RAMs carry
``no_rw_check`` on that basis, and a simulation assertion in prefix_ram
reports any such collision. While a root or directory write is held, no
lookup starts, so every lookup taken after the write was taken sees it.
After a root or directory write is carried out, later writes wait until
every lookup started before it has completed, so a row or target that the
switch has freed can be reused at once. wr_ready is high whenever the
holding register is empty.

5.2 Update Rule
---------------

The host keeps the rules below. The engine does not check them.

====  ==============================================================================
No.   Rule
====  ==============================================================================
P1    A node row, route target or root entry that a live table or directory entry
      uses is never rewritten, except as P3 and P4 allow.
P2    A network's new tables and their targets are written into free rows and
      free targets, and then one write of the network's root entry switches both
      families. The old rows and targets are free after that write.
P3    Slots may be added in place to a row shared with live tables of the same
      family. The other slots of the row keep their values.
P4    A route target may be rewritten in place. A lookup sees the old or the new
      target.
P5    A new network's root entry is written before its directory entry. A network
      is moved between ways by writing the new place before clearing the old,
      and removed by clearing its directory entry.
====  ==============================================================================

The switch takes effect for every decision and request taken after the
root write was taken. A lookup taken earlier sees the old or the new table
of its network, never a mix.

5.3 Table Compiler
------------------

PrefixImage in model/vnet/prefix_image.py keeps a copy of the five tables
and of the host's allocation. set_network compiles a network's routes
(with the precedence of PrefixTable) into boundaries, places single-row
tables first-fit in shared rows and larger tables first-fit in runs of
free rows, and returns the writes in the order of P2 and P5: new targets,
node rows, the root entry, then the directory entry of a new network with
its cuckoo moves. remove_network returns the one write that clears the
directory entry. register_writes turns writes into PREFIX_DATA,
PREFIX_ADDR and PREFIX_COMMAND register writes, skipping data words that
the staging registers already hold. A lookup on the compiled image follows
the RTL and is tested against PrefixTable (section 7). The compiler does
not compact free rows. When no run of free rows is long enough it raises
CapacityError, and the host must relocate tables (each relocation is an
update by P2) to join the free rows.

6. Event Bits
=============

The unit's event bits, one-cycle pulses in clk_core, are listed below.

====  ===============  ===================================================================
Bit   Name             Counted when
====  ===============  ===================================================================
0     ROUTE            A lookup of either port found a route
1     NO_ROUTE         A lookup of either port found no route
2     NO_NETWORK       A lookup's VNI was not in the directory (also counted in NO_ROUTE)
3     ABSENT_LOOKUP    A miss_tracker request was taken
4     TABLE_WRITE      A table write was carried out, or discarded for its address
====  ===============  ===================================================================

7. Resets
=========

A clk_core reset empties the queues, the directory and root stages, the
ring and the holding register, and clears the write fence. The five tables
keep their contents. Decisions, requests and answers inside the unit are
lost and not counted, and a write taken but not yet carried out is lost,
so the host repeats the writes of an update that a reset interrupted
(writes can be repeated without harm). While reset is high every input
port is not-ready and both outputs are not valid. A decision or request
offered in the first cycle after the reset is taken.

8. Verification
===============

tests/unit/prefix_engine/run.sh lints the unit with ``verilator --lint-only
-Wall``, runs the compiler tests (test_prefix_image.py, pytest) and builds
the testbench tb_prefix_engine (Verilator ``--binary --timing``). For each
seed gen_vectors.py draws 1,024 IPv4 and 256 IPv6 prefixes over 120
networks, with about half of the prefixes nested in earlier ones, compiles them
with PrefixImage and takes every expected answer from PrefixTable. The
checks are listed below.

=================================================  ===============================================
Check                                              Stimulus
=================================================  ===============================================
Image lookups equal PrefixTable                    6 random loads of 1 to 400 networks, probes at
                                                   every prefix edge and at random
Replacements and removals equal PrefixTable        80 random updates on 60 networks, 3 seeds
Worst-case load leaves room for a replacement      256 four-prefix IPv4 networks and one 256-prefix
                                                   IPv6 network, replaced whole
Switch is one root write after the table           Compiler write order
480 networks placed in the directory               5 random sets of VNIs
Lookups on both ports equal PrefixTable            3,000 lookups, random gaps and ready
Pass-through decisions unchanged and in order      About 1,600 decisions between the lookups
Ports closed during reset                          Five reset cycles
One lookup every 6 cycles                          Both ports offering every cycle, no stalls
Reset in mid-traffic, first-cycle access           Reset under traffic, lookup offered as it ends
Root switch never half seen                        25 root writes flipping one network between two
                                                   tables, then a new network written into the
                                                   freed rows, under a stream of lookups
Checker rejects a corrupted expectation            One expected value changed (+break_check)
=================================================  ===============================================

tests/unit/prefix_engine/ooc.sh synthesizes the unit, fails when it takes
more than 24 DP16KD, and times it out of context at 120 MHz on the seeds
given. The results, the synthesis figures and the timing are kept in
runs/prefix_ooc.md.
