.. ===========================================================================
.. design_review.rst : design review findings and their fixes
.. ===========================================================================

#############
Design Review
#############

=========
1. Method
=========

Before any design work the architecture was reviewed against the
requirements alone. Concrete cases were worked through it step by step
(rates, buffer depths, clock crossings, resources and pins), its budgets
were recomputed, and only faults that a failing case could show were
reported. A second review of the fixed architecture found six more faults
(DR-15 to DR-20). Every fix below is part of the specification, in the
section named.

Severity is high when the case reorders a flow, forwards with a wrong or
removed mapping, loses an acknowledged update, stops a class or key for
good, or breaks a requirement at the rated load. It is medium when a size,
budget or bound is wrong, or a key is stopped for longer than needed, but
the engine stays correct. It is low when a stated result is wrong but the
table and the forwarding end correct.

The last column names the test or run that covers each case: a case or
check of a unit testbench (tests/unit, by unit and name), a scenario of
the top-level testbench (top, tests/cases), a run of a Murphi model
(murphi/Makefile, by run name, where a planted fault must be caught), or a
synthesis run recorded in runs/.

===========
2. Findings
===========

The findings of the first two reviews and their fixes are listed below.

======  ==============================================  ========  ==============================================  ========================================
ID      Failing case                                    Severity  Fix                                             Covered by
======  ==============================================  ========  ==============================================  ========================================
DR-01   Bucket B is not cached and holds K to V1.       high      Each channel keeps the buckets of its updates   lookup_chan
        INSERT K to V2 queues its read of B, then a               in flight, and a lookup or update of such a     dr01_update_then_lookup_uncached_and_cached
        lookup of K queues its own read before the                bucket waits at the arbiter until the update    and fill_drop, top dr01_update_lookup,
        update has queued its write. The update writes            has written the cache and queued its SDRAM      Murphi pipeline_f1_no_interlock,
        V2 and is acknowledged, but the lookup                    write. A fill whose read was issued before an   pipeline_f2_no_fill_drop and
        compares against the old image and its frame              update of its bucket is dropped. SDRAM          pipeline_f3_no_hazard
        leaves with V1 after the acknowledgement.                 requests are served in order (specification
                                                                  3.4).
DR-02   F1 and F2 of K are held for a HOST miss. The    high      A live entry takes precedence over every        top dr02_hold_full, Murphi
        hold buffer fills and F3 of K is punted. The              lookup result. Only the frame that allocates    protocol_f1_hit_passes_entry and
        host returns F3 to the port before the reply              an entry can be punted, and later frames are    pipeline_f6_hit_passes_entry
        releases F1 and F2, so the flow is reordered.             held or dropped and counted (specification
                                                                  4.3).
DR-03   The host returns punted frame D1 while port     high      An outbound punt's held frames are released     egress_queues check "queue full: no
        p's queue is full. The acknowledgement of the             only after the returned frame has been written  token and no answer while the returned
        punt passes D1 in another credit class and                to its port queue (the token) and the reply     frame waits", top dr03_punt_port_full,
        frees K, and F2 of K hits and leaves before               has completed (specification 4.5).              Murphi protocol_f4_release_no_token
        D1.
DR-04   All entries are live. F1 of K ends in OVERLOAD  high      A frame that needs an entry when all are live   top dr04_entries_full
        and is punted without an entry, and F2 of K               is dropped and counted. The table has 256
        hits a moment later and leaves before F1 comes            entries (DR-13).
        back from the host.
DR-05   A 1 Gb/s flow of 256-byte frames gets one       high      Only the first frame is punted and later        top dr05_overload_flow, Murphi
        OVERLOAD. With every frame punted, about nine             frames are held, so an entry lives about one    protocol_f7_bound_frees_punt
        punts are always open over a 20 us round trip,            round trip. After the bound an entry with an
        so the entry never frees, or it frees at the              open punt drops its key's frames until it is
        hold bound with punts still at the host and               answered, and the host settles every punt
        the next hit overtakes them.                              before link-up (specification 4.7, 4.8).
DR-06   A cell dropped for a bad CRC is counted as      high      Each cell carries its class's running count of  host_link check "every credit returned
        sent by the transmitter and never frees a                 cells sent, so the next good cell returns the   after the errors", top dr06_crc_errors
        buffer at the receiver, so its class loses one            lost credit. A class without credit past a
        credit for good. With 32 credits and a bit                bound forces a retrain (specification 6).
        error rate of 1e-12 the class stops within
        about an hour while the link stays up.
DR-07   Entry 5 for K1 passes the hold bound and is     high      The generation of an entry advances on every    top dr07_late_reply, Murphi
        freed. K2 allocates entry 5 with the same tag,            allocation, every reply carries the key, and    protocol_f5_no_gen_no_key
        and the late reply for K1 releases K2's frames            completion checks both (specification 4.4).
        to K1's physical address.
DR-08   A clk_core reset in the middle of a slot write  high      A reset on either side clears the whole CDC     top dr08_reset_core, dr08_reset_sdram,
        misaligns every later write. A clk_core reset             FIFO and holds both sides not-ready until both  dr08_reset_tx125, dr08_reset_rxc0,
        with reads in flight pairs the next lookup                are released. Multi-word transfers commit at    dr08_reset_rxc2, dr08_reset_link_rx and
        with another bucket's data. A clk_sdram reset             their last word, outstanding reads complete as  dr08_reset_link_tx, lookup_chan and
        drops the outstanding reads and the in-order              HOST on a clk_sdram reset, and a frame cut by   sdram_ctrl core_reset_mid_traffic,
        channel waits for ever. An rgmii_rxc reset in             a reset ends with an error mark (specification  sdram_ctrl sdram_reset_mid_traffic
        mid-frame joins two frames.                               9).
DR-09   A next-hop table of 4,096 entries of 50 bits    medium    1,024 entries in 3 blocks (specification 5.2).  reg_block synthesis, 5 DP16KD
        needs 12 DP16KD in real block shapes against                                                              (runs/top_ooc.md)
        the 8 of reg_block.
DR-10   2,048 IPv4 and 512 IPv6 prefixes with 1,024     medium    1,024 IPv4 and 256 IPv6 prefixes with 512       prefix_engine synthesis, 24 DP16KD
        route targets take 18.6 blocks for one copy               route targets. A network is updated by writing  (runs/prefix_ooc.md), prefix_engine
        and 29.3 with a full shadow copy, against 24.             its new table into free space and switching     check "Root switch never half seen"
                                                                  its root (specification 5.1).
DR-11   The update headroom left out the slot write.    medium    Headroom recomputed with the read and the slot  not yet covered
        At 0.75 million updates a second about 5% of              write, and the host's update rate specified
        lookups at 256 bytes end in OVERLOAD, because             below it (specification 11.3, H9).
        each update also costs a masked slot write.
DR-12   The hold buffer size counted parity bits. 20    medium    16 blocks as 144-bit words with the tag bits    top dr02_hold_full
        blocks of 128-bit words hold 40 KB, not 46 KB.            used, 32 KB (specification 4.2, 11.6).
DR-13   At 114 bytes with a 0 to 10% hit rate,          medium    256 entries (specification 4.2).                not yet covered
        OVERLOAD arrives at 2.3 to 3.1 million a
        second, and entries living 20 us need 47 to 62
        of 64.
DR-14   At 256 bytes with every lookup missing, all     medium    16-deep read queue per channel, and ingress     not yet covered
        eight directions meet on one channel within a             buffers that hold a maximum frame plus 5 us of
        frame time about 1,770 times a second, and the            line rate (specification 11.6).
        read latency reaches about 4.2 us at the
        99.9th percentile, so a shallow read queue
        punts at the target size.
DR-15   At 114 bytes with no cache hits, 3.09 million   high      A request for an OVERLOAD result is flagged,    lookup_chan fill_line_cache_only, top
        OVERLOAD a second each ask for a refill. Each             and its reply carries the bucket image with     a1_overload_refill
        refill costs a bucket read and a slot write,              fill_line, which writes the cache line only,
        so the refills need about six times the 0.54              with no SDRAM access. It counts as an update
        million a second of SDRAM headroom, the read              of the bucket for the hazard and fill-drop
        queues stay full, and still more lookups end              rules (specification 3.3).
        in OVERLOAD.
DR-16   The reply to an outbound punt (K to V1,         high      Replies travel in the control class with the    top a2_reply_order, Murphi
        write_slot) travels with the returned frame,              updates and are applied in the order the host   protocol_f4_release_no_token,
        which waits behind a full port queue.                     sent them. The returned frame carries only a    protocol_f6_update_misses_entry and
        Meanwhile INSERT K to V2 completes and is                 token, and the held frames are released when    pipeline_f4_update_misses_entry
        acknowledged. The reply then enters the                   both the reply has completed and the token has
        channel and writes V1 over V2, so the table               arrived, with the newest value (specification
        holds a mapping that the host replaced.                   4.4 to 4.6).
DR-17   One cell of a returned punt is dropped for a    high      An expired entry with an open punt sends        top a3_lost_punt, Murphi
        bad CRC, so the token never arrives. The entry            PUNT_QUERY every bound until PUNT_ANSWER (punt  protocol_f9_no_query_repeat
        waits for the token, then drops its key's                 class, so behind any returned frame) frees it.
        frames after the hold bound until the next                Its key's frames are dropped and counted
        link-up, which never comes while the link                 meanwhile (specification 4.7).
        stays up. K is blocked for good.
DR-18   Bucket B holds five entries at the host, so     high      The overflow bit is a property of the bucket    lookup_chan
        its overflow bit is set, and K0 is in slot 0.             in byte 0 of slot 0's metadata. INSERT, DELETE  overflow_kept_on_delete_slot0,
        DELETE K0 writes zero over slot 0, overflow               and REFILL never change it (DQM mask in SDRAM,  sdram_ctrl
        bit included. Lookups of the fifth key then               old bits kept in cache), and only SET_OVF and   slot_and_flag_writes_with_masks, top
        end in PREFIX instead of HOST and are routed              CLEAR_OVF do (specification 3.2).               a4_overflow_bit
        by prefix or dropped as NOROUTE.
DR-19   INSERT K to V2 completes, writes the cache,     high      An update is acknowledged only after its SDRAM  lookup_chan ack_after_write_done, top
        queues its SDRAM write and is acknowledged. A             write is done, FULL and NOT_FOUND at            a5_ack_after_write, Murphi
        clk_core reset clears the CDC FIFO before the             completion in channel order, and the host       protocol_f3_no_update_retry
        write reaches SDRAM. The host holds V2 as                 repeats every unacknowledged update after
        stored, but after the reset lookups read V1               link-up (specification 3.5, H8).
        from SDRAM.
DR-20   Outbound F1 of K is punted and the host still   high      A clk_core reset also takes the host link down  host_link check "far end drops the link
        holds it when a clk_core reset clears the                 and retrains it, and the host delivers or       on a clk_core reset", top
        entry. The link stays up, F2 of K hits after              discards every punted frame before it reports   a6_core_reset_punt, Murphi protocol_set0
        the reset and leaves, and the host then                   link-up (specification 4.8, 9.3).               and protocol_set1
        returns F1 behind it.
======  ==============================================  ========  ==============================================  ========================================

The budgets, the bucket count and slot total, the cache geometry, the link
and core bandwidth, the pin and bank plan, the edge-clock bridges and the
PLL settings were recomputed in the first review and held, apart from the
findings above.

=================
3. Later Findings
=================

Later work that changes the architecture is reviewed the same way, and its
findings are added here from DR-21 on. The changes that fixed DR-15 to
DR-20 had such a review of their own (DR-21 to DR-31). It was a reading of
the requirements, the architecture and the project documents, with every
budget recomputed by hand arithmetic, and nothing was simulated or
model-checked for it. The unit documents of the miss_tracker and the
prefix engine did not exist at the time, so the miss_tracker was checked
only as far as the specification states it. The findings of that review
and their fixes are listed below.

======  ==============================================  ========  ==============================================  ========================================
ID      Failing case                                    Severity  Fix                                             Covered by
======  ==============================================  ========  ==============================================  ========================================
DR-21   INSERT K to V2 (number 5) is lost to a CRC      high      UPDATE and REPLY are numbered from one host     not yet covered
        error, and INSERT K' (number 6) on the same               counter and checked against TABLE_SEQ. A gap
        channel is acknowledged. Acknowledgements were            is discarded and not acknowledged, a repeat is
        cumulative, so the host took number 5 as                  not applied and is acknowledged again with its
        stored and K kept V1 for good. A lost                     first result, and every table message is
        write_slot reply was never reported at all,               acknowledged alone. The host sends again from
        and an overdue CLEAR_OVF sent again after a               its oldest unacknowledged message after 50 us,
        later SET_OVF of the same bucket left five                and after link-up from the number that it
        entries with the overflow bit clear.                      writes to TABLE_SEQ (specification 3.5, H8,
                                                                  H13).
DR-22   F0 of an inbound flow is sent as INBOUND while  high      An inbound punt travels in the frame class      Murphi protocol_set1 and
        the host's frame class has no credit. F1 of               through tunnel_in's host stream, in order with  protocol_f2_inbound_punt_class
        the flow then ends in OVERLOAD and is punted              its INBOUND and EXCEPTION messages. Outbound
        in the punt class, which has credit. The host             punts and PUNT_QUERY stay in the punt class,
        receives F1 first, delivers it and replies,               so the class of MSG_PUNT depends on the
        and F0 reaches the tenant after it.                       ingress (specification 4.5, interface 3.1).
DR-23   The punt class is without credit for 250 us.    high      An entry's first PUNT_QUERY is sent only after  not yet covered
        F1's PUNT waits in tunnel_out while its entry             the header of its PUNT has been taken by
        passes the 200 us bound, and the punt merge               host_link, which egress_queues reports, and
        sends the entry's PUNT_QUERY ahead of it. The             the age of a punted entry runs from that
        host has no record of the punt, answers, and              report (specification 4.5, 4.7).
        so frees the entry. F2 of K hits and leaves,
        and F1 comes back behind it.
DR-24   Entry 0 of inbound key K has generation 1 and   high      Generations are kept in block RAM that a        not yet covered
        a reply queued at the host when a clk_core                clk_core reset does not clear, and only the
        reset sets every generation to 0. After                   live bits are cleared. PUNT_ANSWER carries the
        link-up F5 of K allocates entry 0 again with              key, and an answer frees its entry only when
        generation 1 and is punted. The stale reply               key and generation match. After link-up the
        matches, F6 and F7 are released as INBOUND,               host sends no answer or inbound reply for a
        and the host may deliver them before F5.                  message received before the link went down
                                                                  (specification 4.2, 4.7, H7).
DR-25   Each channel held one fill_line image and its   high      A fill_line image is written into its cache     not yet covered
        hazard entry until the reply reached the head             line when the channel accepts the reply, in
        of the completion queue, behind up to 16                  arbiter order, and its hazard entry is
        reads. Replies were thus taken at about 0.32              released at once. reg_block holds one pending
        million a second against 1.3 to 3.1 million               request per channel, and register messages
        OVERLOAD a second, so entries ran out and                 keep their place behind earlier table messages
        OVERLOAD ended in DROP_NO_ENTRY, and the                  (specification 3.4, 3.5).
        waiting reply also held back the other
        channel's messages.
DR-26   About two updates are in flight when clk_sdram  high      While a channel's SDRAM is initializing, every  not yet covered
        is reset. Each reaches its channel and waits              update and every write_slot reply completes at
        for the SDRAM through the 136 ms of                       once with result HOST and is not applied,
        initialization and clearing, so no lookup                 other replies write nothing, and lookups
        enters either channel, both tunnels stop, the             complete as HOST. Nothing waits in the channel
        ports overflow, and every later control                   for the SDRAM (specification 3.6).
        message waits.
DR-27   An outbound punt is outstanding when the host   medium    At link-up, once every punt-class message       not yet covered
        link is lost for 2 s. The entry expires at the            received before it has been handled, the
        bound, and every frame of the key, hits                   miss_tracker frees every expired outbound
        included, is dropped for the rest of the                  entry whose punt was sent before link-up
        outage and up to one bound after link-up,                 (specification 4.8).
        although the host has settled the punt.
DR-28   Key K has no exact entry and a 114-byte flow    medium    fill_line is applied whether or not absent is   not yet covered
        of K gets OVERLOAD. The reply carries absent              set, and absent only decides where the held
        and the bucket image, absent won over                     frames go (specification 3.3).
        fill_line, and the line was never filled.
        While the reads stay full, every round trip
        punts one frame of K and holds the next 18
        again.
DR-29   Every pending HOLD reserved a maximum frame,    medium    The tunnel puts the copy's size in words,       not yet covered
        so 21 pending outbound HOLDs of 60-byte frames            descriptor and source words included, into
        behind a slow head frame took 2,016 of 2,048              chan_req_t.frame_words. It returns in
        words and the next frame was dropped as                   chan_cpl_t.frame_words, and the miss_tracker
        DROP_LIST_FULL. The reservation was also 1 or             reserves exactly that (specification 4.2).
        2 words short of a maximum copy, so a copy
        could stop tunnel_in until the hold bound.
DR-30   A fill_line reply for bucket B is applied       high      CLEAR_LOST also clears every cache line's       not yet covered
        while the channel's table is lost. The reload             valid bit (specification 3.6).
        writes nothing to B's cache line, so the line
        outlives the table-loaded write, and a lookup
        of a key that the host has since removed hits
        with its old value.
DR-31   An update outstanding at a clk_sdram reset was  low       Updates abandoned at a clk_sdram reset are      not yet covered
        completed as DONE without a write, so the host            acknowledged with result HOST, after the
        saw DONE for an update that was not stored,               STATUS that reports the loss has been queued
        and the order of STATUS and the HOST                      (specification 3.6).
        acknowledgement could not be tested.
======  ==============================================  ========  ==============================================  ========================================

The same review recomputed the SDRAM schedule, which raised the cost of an
update from 69 to 72 cycles and lowered the update ceiling at 256 bytes
from 0.501 to 0.480 million a second (specification 11.2 and 11.3). It
also found that the hold buffer fills faster than its earlier estimate at
the worst mix of held frames (recomputed to 19.0 us in specification
11.6), and that the crossing list of
specification 9.4 gives the returned credit totals (X10) a gray count
where the host_link unit uses a newest-wins FIFO, which is still open. The
link loads, the core datapath, the other buffer depths, the resets of
every other domain alone, the block RAM count and the pins held.

================
4. Cover Status
================

Every test and run named above exists in the project, but they have not
all passed. The unit testbenches of host_link
(runs/host_link_ooc.md), egress_queues (runs/ports_ooc.md), reg_block
(runs/top_ooc.md) and prefix_engine (runs/prefix_ooc.md) passed in the
runs recorded there. The lookup_chan and sdram_ctrl cases and the Murphi
runs have no record in runs/ yet. No top-level scenario has yet run to its
end (runs/top_tb.md), so none of the cases named "top" has been shown at
the top level.
