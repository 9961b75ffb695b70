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
removed mapping, loses an acknowledged update or stops a class or key for
good, and medium when a size or budget is wrong but the engine stays
correct.

===========
2. Findings
===========

The findings and their fixes are listed below. The last column names the
test or run that covers each case.

======  ==============================================  ========  ==============================================  ===============
ID      Failing case                                    Severity  Fix                                             Covered by
======  ==============================================  ========  ==============================================  ===============
DR-01   Bucket B is not cached and holds K to V1.       high      Each channel keeps the buckets of its updates   not yet covered
        INSERT K to V2 queues its read of B, then a               in flight, and a lookup or update of such a
        lookup of K queues its own read before the                bucket waits at the arbiter until the update
        update has queued its write. The update writes            has written the cache and queued its SDRAM
        V2 and is acknowledged, but the lookup                    write. A fill whose read was issued before an
        compares against the old image and its frame              update of its bucket is dropped. SDRAM
        leaves with V1 after the acknowledgement.                 requests are served in order (specification
                                                                  3.4).
DR-02   F1 and F2 of K are held for a HOST miss. The    high      A live entry takes precedence over every        not yet covered
        hold buffer fills and F3 of K is punted. The              lookup result. Only the frame that allocates
        host returns F3 to the port before the reply              an entry can be punted, and later frames are
        releases F1 and F2, so the flow is reordered.             held or dropped and counted (specification
                                                                  4.3).
DR-03   The host returns punted frame D1 while port     high      An outbound punt's held frames are released     not yet covered
        p's queue is full. The acknowledgement of the             only after the returned frame has been written
        punt passes D1 in another credit class and                to its port queue (the token) and the reply
        frees K, and F2 of K hits and leaves before               has completed (specification 4.5).
        D1.
DR-04   All entries are live. F1 of K ends in OVERLOAD  high      A frame that needs an entry when all are live   not yet covered
        and is punted without an entry, and F2 of K               is dropped and counted. The table has 256
        hits a moment later and leaves before F1 comes            entries (DR-13).
        back from the host.
DR-05   A 1 Gb/s flow of 256-byte frames gets one       high      Only the first frame is punted and later        not yet covered
        OVERLOAD. With every frame punted, about nine             frames are held, so an entry lives about one
        punts are always open over a 20 us round trip,            round trip. After the bound an entry with an
        so the entry never frees, or it frees at the              open punt drops its key's frames until it is
        hold bound with punts still at the host and               answered, and the host settles every punt
        the next hit overtakes them.                              before link-up (specification 4.7, 4.8).
DR-06   A cell dropped for a bad CRC is counted as      high      Each cell carries its class's running count of  not yet covered
        sent by the transmitter and never frees a                 cells sent, so the next good cell returns the
        buffer at the receiver, so its class loses one            lost credit. A class without credit past a
        credit for good. With 32 credits and a bit                bound forces a retrain (specification 6).
        error rate of 1e-12 the class stops within
        about an hour while the link stays up.
DR-07   Entry 5 for K1 passes the hold bound and is     high      The generation of an entry advances on every    not yet covered
        freed. K2 allocates entry 5 with the same tag,            allocation, every reply carries the key, and
        and the late reply for K1 releases K2's frames            completion checks both (specification 4.4).
        to K1's physical address.
DR-08   A clk_core reset in the middle of a slot write  high      A reset on either side clears the whole CDC     not yet covered
        misaligns every later write. A clk_core reset             FIFO and holds both sides not-ready until both
        with reads in flight pairs the next lookup                are released. Multi-word transfers commit at
        with another bucket's data. A clk_sdram reset             their last word, outstanding reads complete as
        drops the outstanding reads and the in-order              HOST on a clk_sdram reset, and a frame cut by
        channel waits for ever. An rgmii_rxc reset in             a reset ends with an error mark (specification
        mid-frame joins two frames.                               9).
DR-09   A next-hop table of 4,096 entries of 50 bits    medium    1,024 entries in 3 blocks (specification 5.2).  not yet covered
        needs 12 DP16KD in real block shapes against
        the 8 of reg_block.
DR-10   2,048 IPv4 and 512 IPv6 prefixes with 1,024     medium    1,024 IPv4 and 256 IPv6 prefixes with 512       not yet covered
        route targets take 18.6 blocks for one copy               route targets. A network is updated by writing
        and 29.3 with a full shadow copy, against 24.             its new table into free space and switching
                                                                  its root (specification 5.1).
DR-11   The update headroom left out the slot write.    medium    Headroom recomputed with the read and the slot  not yet covered
        At 0.75 million updates a second about 5% of              write, and the host's update rate specified
        lookups at 256 bytes end in OVERLOAD, because             below it (specification 11.3, H9).
        each update also costs a masked slot write.
DR-12   The hold buffer size counted parity bits. 20    medium    16 blocks as 144-bit words with the tag bits    not yet covered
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
DR-15   At 114 bytes with no cache hits, 3.09 million   high      A request for an OVERLOAD result is flagged,    not yet covered
        OVERLOAD a second each ask for a refill. Each             and its reply carries the bucket image with
        refill costs a bucket read and a slot write,              fill_line, which writes the cache line only,
        so the refills need about six times the 0.54              with no SDRAM access. It counts as an update
        million a second of SDRAM headroom, the read              of the bucket for the hazard and fill-drop
        queues stay full, and still more lookups end              rules (specification 3.3).
        in OVERLOAD.
DR-16   The reply to an outbound punt (K to V1,         high      Replies travel in the control class with the    not yet covered
        write_slot) travels with the returned frame,              updates and are applied in the order the host
        which waits behind a full port queue.                     sent them. The returned frame carries only a
        Meanwhile INSERT K to V2 completes and is                 token, and the held frames are released when
        acknowledged. The reply then enters the                   both the reply has completed and the token has
        channel and writes V1 over V2, so the table               arrived, with the newest value (specification
        holds a mapping that the host replaced.                   4.4 to 4.6).
DR-17   One cell of a returned punt is dropped for a    high      An expired entry with an open punt sends        not yet covered
        bad CRC, so the token never arrives. The entry            PUNT_QUERY every bound until PUNT_ANSWER (punt
        waits for the token, then drops its key's                 class, so behind any returned frame) frees it.
        frames after the hold bound until the next                Its key's frames are dropped and counted
        link-up, which never comes while the link                 meanwhile (specification 4.7).
        stays up. K is blocked for good.
DR-18   Bucket B holds five entries at the host, so     high      The overflow bit is a property of the bucket    not yet covered
        its overflow bit is set, and K0 is in slot 0.             in byte 0 of slot 0's metadata. INSERT, DELETE
        DELETE K0 writes zero over slot 0, overflow               and REFILL never change it (DQM mask in SDRAM,
        bit included. Lookups of the fifth key then               old bits kept in cache), and only SET_OVF and
        end in PREFIX instead of HOST and are routed              CLEAR_OVF do (specification 3.2).
        by prefix or dropped as NOROUTE.
DR-19   INSERT K to V2 completes, writes the cache,     high      An update is acknowledged only after its SDRAM  not yet covered
        queues its SDRAM write and is acknowledged. A             write is done, FULL and NOT_FOUND at
        clk_core reset clears the CDC FIFO before the             completion in channel order, and the host
        write reaches SDRAM. The host holds V2 as                 repeats every unacknowledged update after
        stored, but after the reset lookups read V1               link-up (specification 3.5, H8).
        from SDRAM.
DR-20   Outbound F1 of K is punted and the host still   high      A clk_core reset also takes the host link down  not yet covered
        holds it when a clk_core reset clears the                 and retrains it, and the host delivers or
        entry. The link stays up, F2 of K hits after              discards every punted frame before it reports
        the reset and leaves, and the host then                   link-up (specification 4.8, 9.3).
        returns F1 behind it.
======  ==============================================  ========  ==============================================  ===============

The budgets, the bucket count and slot total, the cache geometry, the link
and core bandwidth, the pin and bank plan, the edge-clock bridges and the
PLL settings were recomputed in the first review and held, apart from the
findings above.

=================
3. Later Findings
=================

Later work that changes the architecture is reviewed the same way, and its
findings are added here from DR-21 on. None has been recorded yet.
