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
(DR-15 to DR-20), and a review of the set-associative entry rule of DR-34
found DR-35 to DR-39. A further review covered four later changes of the
architecture: the MAC receive FIFO of whole frame-bus words (DR-40), the
fill_line image rows and block-RAM event counters of reg_block, the
miss_tracker's fourth pass (quarters counted in cycles, the discard queue,
6-bit age epochs and the DR-33 update rule), and the clk_core reset
carried on a primary clock network. It found DR-41 to DR-45. A review of
the entry table of 8 sets of 32 ways with its signature replay found DR-46
to DR-48. A review of the miss_tracker's admission change, in which the
release task queue holds one entry number for each of the 256 entries,
the release engine reads the head and key from the entry row and only
lookups wait for room, found DR-49. A review of the change that carries
the rgmii_rxc, clk_tx125 and clk_core resets into other domains as
synchronized levels in rgmii_mac and sdram_ctrl found DR-60 and DR-61.
Every fix below is part of the
specification, in the section named, except where a row says that it is
not fixed.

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
DR-02   F1 and F2 of K are held for a HOST miss. The    high      A live entry takes precedence over every        miss_tracker "hit behind a live entry
        hold buffer fills and F3 of K is punted. The              lookup result. Only the frame that allocates    holds", model
        host returns F3 to the port before the reply              an entry can be punted, and later frames are    test_only_first_frame_punted and
        releases F1 and F2, so the flow is reordered.             held or dropped and counted (specification      test_later_hit_held_behind_held_misses,
                                                                  4.3).                                           top dr02_hold_full, Murphi
                                                                                                                  protocol_f1_hit_passes_entry,
                                                                                                                  protocol_f8_second_entry and
                                                                                                                  pipeline_f6_hit_passes_entry
DR-03   The host returns punted frame D1 while port     high      An outbound punt's held frames are released     egress_queues "queue full: token then
        p's queue is full. The acknowledgement of the             only after the returned frame has been written  answer once the frame is written" and
        punt passes D1 in another credit class and                to its port queue (the token) and the reply     "tokens: offered only after the returned
        frees K, and F2 of K hits and leaves before               has completed (specification 4.5).              frame was written whole", miss_tracker
        D1.                                                                                                       "no release before the token", model
                                                                                                                  test_release_waits_for_reply_and_token
                                                                                                                  and test_returned_frame_leaves_first,
                                                                                                                  top dr03_punt_port_full,
                                                                                                                  Murphi protocol_f4_release_no_token
DR-04   All entries are live. F1 of K ends in OVERLOAD  high      A frame that needs an entry when its key can    model test_drop_when_no_entry_free, top
        and is punted without an entry, and F2 of K               get none is dropped and counted. The table has  dr04_entries_full (fails, listed)
        hits a moment later and leaves before F1 comes            256 entries (DR-13) in 32 sets of 8 (DR-34).
        back from the host.
DR-05   A 1 Gb/s flow of 256-byte frames gets one       high      Only the first frame is punted and later        miss_tracker "frame behind a punt holds"
        OVERLOAD. With every frame punted, about nine             frames are held, so an entry lives about one    and "key dropped while its punt is
        punts are always open over a 20 us round trip,            round trip. After the bound an entry with an    unanswered", model
        so the entry never frees, or it frees at the              open punt drops its key's frames until it is    test_only_first_frame_punted and
        hold bound with punts still at the host and               answered, and the host settles every punt       test_expired_key_dropped_until_answer,
        the next hit overtakes them.                              before link-up (specification 4.7, 4.8).        top dr05_overload_flow, Murphi
                                                                                                                  protocol_f7_bound_frees_punt
DR-06   A cell dropped for a bad CRC is counted as      high      Each cell carries its class's running count of  host_link "every credit returned after
        sent by the transmitter and never frees a                 cells sent, so the next good cell returns the   the errors" and "starved frame class
        buffer at the receiver, so its class loses one            lost credit. A class without credit past a      forces a retrain", model
        credit for good. With 32 credits and a bit                bound forces a retrain (specification 6).       test_crc_scenario_spreads_bad_cells, top
        error rate of 1e-12 the class stops within                                                                dr06_crc_errors
        about an hour while the link stays up.
DR-07   Entry 5 for K1 passes the hold bound and is     high      The generation of an entry advances on every    miss_tracker "mismatched reply is
        freed. K2 allocates entry 5 with the same tag,            allocation, every reply carries the key, and    counted only", model
        and the late reply for K1 releases K2's frames            completion checks both (specification 4.4).     test_entry_reuse_advances_generation and
        to K1's physical address.                                                                                 test_late_reply_does_not_resolve_new_entry,
                                                                                                                  top dr07_late_reply (fails, listed),
                                                                                                                  Murphi protocol_f5_no_gen_no_key
DR-08   A clk_core reset in the middle of a slot write  high      A reset on either side clears the whole CDC     common cdc_fifo "commit at last" and "no
        misaligns every later write. A clk_core reset             FIFO and holds both sides not-ready until both  word from before a reset", lookup_chan
        with reads in flight pairs the next lookup                are released. Multi-word transfers commit at    and sdram_ctrl core_reset_mid_traffic,
        with another bucket's data. A clk_sdram reset             their last word, outstanding reads complete as  sdram_ctrl sdram_reset_mid_traffic,
        drops the outstanding reads and the in-order              HOST on a clk_sdram reset, and a frame cut by   lookup_chan
        channel waits for ever. An rgmii_rxc reset in             a reset ends with an error mark (specification  sdram_loss_host_until_reload, rgmii_mac
        mid-frame joins two frames.                               9).                                             "rxc reset: abort counted", model
                                                                                                                  test_reset_cut_frames.py, top
                                                                                                                  dr08_reset_core (fails, listed),
                                                                                                                  dr08_reset_sdram (fails, listed),
                                                                                                                  dr08_reset_tx125 (fails, listed),
                                                                                                                  dr08_reset_rxc0 (fails, listed),
                                                                                                                  dr08_reset_rxc2, dr08_reset_link_rx and
                                                                                                                  dr08_reset_link_tx
DR-09   A next-hop table of 4,096 entries of 50 bits    medium    1,024 entries in 3 blocks (specification 5.2).  reg_block synthesis, 6 DP16KD with the
        needs 12 DP16KD in real block shapes against                                                              result RAM (runs/top_ooc.md), reg_block
        the 8 of reg_block.                                                                                       "next hop read-back high"
DR-10   2,048 IPv4 and 512 IPv6 prefixes with 1,024     medium    1,024 IPv4 and 256 IPv6 prefixes with 512       prefix_engine synthesis, 24 DP16KD
        route targets take 18.6 blocks for one copy               route targets. A network is updated by writing  (runs/prefix_ooc.md), prefix_engine
        and 29.3 with a full shadow copy, against 24.             its new table into free space and switching     "root switch never half seen"
                                                                  its root (specification 5.1).
DR-11   The update headroom left out the slot write.    medium    Headroom recomputed with the read and the slot  headroom not yet covered, H9 only by
        At 0.75 million updates a second about 5% of              write, and the host's update rate specified     model test_committed_scenario_keeps_h9
        lookups at 256 bytes end in OVERLOAD, because             below it (specification 11.3, H9).
        each update also costs a masked slot write.
DR-12   The hold buffer size counted parity bits. 20    medium    16 blocks as 144-bit words with the tag bits    miss_tracker "no hold once 2,048 words
        blocks of 128-bit words hold 40 KB, not 46 KB.            used, 32 KB (specification 4.2, 11.6).          are reserved", top dr02_hold_full
DR-13   At 114 bytes with a 0 to 10% hit rate,          medium    256 entries (specification 4.2).                top dr04_entries_full (fails, listed)
        OVERLOAD arrives at 2.3 to 3.1 million a
        second, and entries living 20 us need 47 to 62
        of 64.
DR-14   At 256 bytes with every lookup missing, all     medium    16-deep read queue per channel, and ingress     lookup_chan overload_at_sixteen_reads,
        eight directions meet on one channel within a             buffers that hold a maximum frame plus 5 us of  model test_all_miss_256_has_no_overload
        frame time about 1,770 times a second, and the            line rate (specification 11.6).                 and test_all_miss_256_read_latency
        read latency reaches about 4.2 us at the
        99.9th percentile, so a shallow read queue
        punts at the target size.
DR-15   At 114 bytes with no cache hits, 3.09 million   high      A request for an OVERLOAD result is flagged,    lookup_chan fill_line_cache_only,
        OVERLOAD a second each ask for a refill. Each             and its reply carries the bucket image with     miss_tracker "overload punts with the
        refill costs a bucket read and a slot write,              fill_line, which writes the cache line only,    overload flag", model
        so the refills need about six times the 0.54              with no SDRAM access. It counts as an update    test_overload_reply_fills_line and
        million a second of SDRAM headroom, the read              of the bucket for the hazard and fill-drop      test_fill_line_image_is_used, top
        queues stay full, and still more lookups end              rules (specification 3.3).                      a1_overload_refill
        in OVERLOAD.
DR-16   The reply to an outbound punt (K to V1,         high      Replies travel in the control class with the    miss_tracker "release after token with
        write_slot) travels with the returned frame,              updates and are applied in the order the host   the update's value", model
        which waits behind a full port queue.                     sent them. The returned frame carries only a    test_update_of_live_key_changes_value
        Meanwhile INSERT K to V2 completes and is                 token, and the held frames are released when    and
        acknowledged. The reply then enters the                   both the reply has completed and the token has  test_release_with_value_replaced_by_update_fails,
        channel and writes V1 over V2, so the table               arrived, with the newest value (specification   top a2_reply_order (fails, listed),
        holds a mapping that the host replaced.                   4.4 to 4.6).                                    Murphi protocol_f4_release_no_token,
                                                                                                                  protocol_f6_update_misses_entry,
                                                                                                                  pipeline_f4_update_misses_entry and
                                                                                                                  pipeline_f8_slot_reply_no_hazard
DR-17   One cell of a returned punt is dropped for a    high      An expired entry with an open punt sends        miss_tracker "query names the punt's
        bad CRC, so the token never arrives. The entry            PUNT_QUERY every bound until PUNT_ANSWER (punt  entry" and "answer frees the entry",
        waits for the token, then drops its key's                 class, so behind any returned frame) frees it.  model
        frames after the hold bound until the next                Its key's frames are dropped and counted        test_lost_punt_expires_and_queries, top
        link-up, which never comes while the link                 meanwhile (specification 4.7).                  a3_lost_punt, Murphi
        stays up. K is blocked for good.                                                                          protocol_f9_no_query_repeat
DR-18   Bucket B holds five entries at the host, so     high      The overflow bit is a property of the bucket    lookup_chan
        its overflow bit is set, and K0 is in slot 0.             in byte 0 of slot 0's metadata. INSERT, DELETE  overflow_kept_on_delete_slot0,
        DELETE K0 writes zero over slot 0, overflow               and REFILL never change it (DQM mask in SDRAM,  sdram_ctrl
        bit included. Lookups of the fifth key then               old bits kept in cache), and only SET_OVF and   slot_and_flag_writes_with_masks, model
        end in PREFIX instead of HOST and are routed              CLEAR_OVF do (specification 3.2).               test_insert_keeps_overflow_bit_of_slot_zero
        by prefix or dropped as NOROUTE.                                                                          and
                                                                                                                  test_delete_keeps_overflow_bit_of_slot_zero,
                                                                                                                  top a4_overflow_bit
DR-19   INSERT K to V2 completes, writes the cache,     high      An update is acknowledged only after its SDRAM  lookup_chan ack_after_write_done, model
        queues its SDRAM write and is acknowledged. A             write is done, FULL and NOT_FOUND at            test_update_acknowledgements, top
        clk_core reset clears the CDC FIFO before the             completion in channel order, and the host       a5_ack_after_write and
        write reaches SDRAM. The host holds V2 as                 repeats every unacknowledged update after       murphi_mc_update_lost_link_up, Murphi
        stored, but after the reset lookups read V1               link-up (specification 3.5, H8).                pipeline_f11_ack_before_write_done,
        from SDRAM.                                                                                               pipeline_f5_ack_before_tracker and
                                                                                                                  protocol_f3_no_resend
DR-20   Outbound F1 of K is punted and the host still   high      A clk_core reset also takes the host link down  host_link "far end drops the link on a
        holds it when a clk_core reset clears the                 and retrains it, and the host delivers or       clk_core reset", top a6_core_reset_punt,
        entry. The link stays up, F2 of K hits after              discards every punted frame before it reports   Murphi protocol_set0_reset and
        the reset and leaves, and the host then                   link-up (specification 4.8, 9.3).               protocol_set1_reset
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
DR-21   INSERT K to V2 (number 5) is lost to a CRC      high      UPDATE and REPLY are numbered from one host     reg_block "gaps not acknowledged" and
        error, and INSERT K' (number 6) on the same               counter and checked against TABLE_SEQ. A gap    "repeats not passed to a channel", model
        channel is acknowledged. Acknowledgements were            is discarded and not acknowledged, a repeat is  test_table_messages.py, top
        cumulative, so the host took number 5 as                  not applied and is acknowledged again with its  dr21_lost_table_message and
        stored and K kept V1 for good. A lost                     first result, and every table message is        murphi_mc_seq_rewind_after_lost_ack,
        write_slot reply was never reported at all,               acknowledged alone. The host sends again from   Murphi protocol_f10_no_seq_check and
        and an overdue CLEAR_OVF sent again after a               its oldest unacknowledged message after 50 us,  protocol_f11_repeat_not_acked,
        later SET_OVF of the same bucket left five                and after link-up from the number that it       protocol_f16_rewind_without_marks and
        entries with the overflow bit clear.                      writes to TABLE_SEQ (specification 3.5, H8,     protocol_f17_resend_acknowledged (this
                                                                  H13), with applied marks since DR-32.           rule before DR-32, caught)
DR-22   F0 of an inbound flow is sent as INBOUND while  high      An inbound punt travels in the frame class      model
        the host's frame class has no credit. F1 of               through tunnel_in's host stream, in order with  test_inbound_punt_in_frame_class_before_released_frames,
        the flow then ends in OVERLOAD and is punted              its INBOUND and EXCEPTION messages. Outbound    top dr22_inbound_punt_order,
        in the punt class, which has credit. The host             punts and PUNT_QUERY stay in the punt class,    murphi_mc_inbound_punt_class and
        receives F1 first, delivers it and replies,               so the class of MSG_PUNT depends on the         murphi_mc_inbound_punt_after_answer,
        and F0 reaches the tenant after it.                       ingress (specification 4.5, interface 3.1).     Murphi protocol_set1_link,
                                                                                                                  protocol_set1_reset, protocol_set1_cell
                                                                                                                  and protocol_f2_inbound_punt_class
DR-23   The punt class is without credit for 250 us.    high      An entry's first PUNT_QUERY is sent only after  miss_tracker "no query before the
        F1's PUNT waits in tunnel_out while its entry             the header of its PUNT has been taken by        punt-sent report", egress_queues "punt
        passes the 200 us bound, and the punt merge               host_link, which egress_queues reports, and     sent: a waiting inbound report is never
        sends the entry's PUNT_QUERY ahead of it. The             the age of a punted entry runs from that        overwritten", model
        host has no record of the punt, answers, and              report (specification 4.5, 4.7).                test_punted_entry_ages_from_punt_sent,
        so frees the entry. F2 of K hits and leaves,                                                              top murphi_mc_punt_sent_before_query,
        and F1 comes back behind it.                                                                              Murphi
                                                                                                                  protocol_f12_age_before_punt_sent
DR-24   Entry 0 of inbound key K has generation 1 and   high      Generations are kept in block RAM that a        miss_tracker "generation survives the
        a reply queued at the host when a clk_core                clk_core reset does not clear, and only the     reset" and "answer with key and
        reset sets every generation to 0. After                   live bits are cleared. PUNT_ANSWER carries the  generation frees the entry", model
        link-up F5 of K allocates entry 0 again with              key, and an answer frees its entry only when    test_generation_survives_core_reset and
        generation 1 and is punted. The stale reply               key and generation match. After link-up the     test_answer_with_other_key_does_not_free,
        matches, F6 and F7 are released as INBOUND,               host sends no answer or inbound reply for a     top dr24_reset_stale_reply (fails,
        and the host may deliver them before F5.                  message received before the link went down      listed), Murphi protocol_late_answer,
                                                                  (specification 4.2, 4.7, H7).                   protocol_f13_gen_cleared_by_reset and
                                                                                                                  protocol_f14_answer_without_gen
DR-25   Each channel held one fill_line image and its   high      A fill_line image is written into its cache     lookup_chan
        hazard entry until the reply reached the head             line when the channel accepts the reply, in     dr25_fill_line_at_acceptance_with_16_reads_held,
        of the completion queue, behind up to 16                  arbiter order, and its hazard entry is          reg_block "register messages wait behind
        reads. Replies were thus taken at about 0.32              released at once. reg_block holds one pending   a held table message"
        million a second against 1.3 to 3.1 million               request per channel, and register messages
        OVERLOAD a second, so entries ran out and                 keep their place behind earlier table messages
        OVERLOAD ended in DROP_NO_ENTRY, and the                  (specification 3.4, 3.5).
        waiting reply also held back the other
        channel's messages.
DR-26   About two updates are in flight when clk_sdram  high      While a channel's SDRAM is initializing, every  lookup_chan
        is reset. Each reaches its channel and waits              update and every write_slot reply completes at  dr26_updates_complete_at_once_while_initializing,
        for the SDRAM through the 136 ms of                       once with result HOST and is not applied,       model
        initialization and clearing, so no lookup                 other replies write nothing, and lookups        test_write_slot_reply_may_complete_host_while_lost,
        enters either channel, both tunnels stop, the             complete as HOST. Nothing waits in the channel  top dr26_sdram_reset_update (fails,
        ports overflow, and every later control                   for the SDRAM (specification 3.6).              listed), Murphi
        message waits.                                                                                            pipeline_f10_update_waits_for_sdram
DR-27   An outbound punt is outstanding when the host   medium    At link-up, once every punt-class message       miss_tracker "no link-up free while the
        link is lost for 2 s. The entry expires at the            received before it has been handled, the        punt class is busy", egress_queues "punt
        bound, and every frame of the key, hits                   miss_tracker frees every expired outbound       idle: stays high at a link-up with no
        included, is dropped for the rest of the                  entry whose punt was sent before link-up        message held", model
        outage and up to one bound after link-up,                 (specification 4.8).                            test_expired_outbound_entry_freed_at_link_up,
        although the host has settled the punt.                                                                   top dr27_link_loss_punt
                                                                                                                  and murphi_mc_link_up_direct_waiting,
                                                                                                                  Murphi
                                                                                                                  protocol_f15_free_before_egress_idle
DR-28   Key K has no exact entry and a 114-byte flow    medium    fill_line is applied whether or not absent is   lookup_chan
        of K gets OVERLOAD. The reply carries absent              set, and absent only decides where the held     dr28_fill_line_applied_with_absent,
        and the bucket image, absent won over                     frames go (specification 3.3).                  model
        fill_line, and the line was never filled.                                                                 test_absent_reply_still_fills_the_line,
        While the reads stay full, every round trip                                                               top dr28_absent_fill_line, Murphi
        punts one frame of K and holds the next 18                                                                pipeline_absent_key1,
        again.                                                                                                    pipeline_absent_key0 and
                                                                                                                  pipeline_f9_absent_skips_fill_line
DR-29   Every pending HOLD reserved a maximum frame,    medium    The tunnel puts the copy's size in words,       tunnel_out and tunnel_in testbench seeds
        so 21 pending outbound HOLDs of 60-byte frames            descriptor and source words included, into      (frame_words of every request), model
        behind a slow head frame took 2,016 of 2,048              chan_req_t.frame_words. It returns in           test_frame_words_in_completions and
        words and the next frame was dropped as                   chan_cpl_t.frame_words, and the miss_tracker    test_hold_reserves_exact_words, top
        DROP_LIST_FULL. The reservation was also 1 or             reserves exactly that (specification 4.2).      dr29_hold_exact
        2 words short of a maximum copy, so a copy
        could stop tunnel_in until the hold bound.
DR-30   A fill_line reply for bucket B is applied       high      CLEAR_LOST also clears every cache line's       lookup_chan
        while the channel's table is lost. The reload             valid bit (specification 3.6).                  dr30_clear_lost_invalidates_lines
        writes nothing to B's cache line, so the line
        outlives the table-loaded write, and a lookup
        of a key that the host has since removed hits
        with its old value.
DR-31   An update outstanding at a clk_sdram reset was  low       Updates abandoned at a clk_sdram reset are      lookup_chan
        completed as DONE without a write, so the host            acknowledged with result HOST, after the        dr31_abandoned_updates_acknowledged_host,
        saw DONE for an update that was not stored,               STATUS that reports the loss has been queued    model
        and the order of STATUS and the HOST                      (specification 3.6).                            test_host_ack_before_loss_status_fails
        acknowledgement could not be tested.
DR-32   Found by the protocol model. The host sends     high      reg_block keeps an applied mark beside each     Murphi protocol_outbound,
        REPLY 0 and INSERT 1 of one key, both are                 stored result in RAM that a clk_core reset      protocol_f16_rewind_without_marks and
        applied, the acknowledgement of 0 is lost and             does not clear, applies a message only while    protocol_f17_resend_acknowledged; reg_block
        that of 1 arrives. The link drops, and at                 its mark is clear, and the host sets TABLE_SEQ  unit checks, model tests, top a5, dr21,
        link-up the host rewinds TABLE_SEQ to 0 and               one past its newest acknowledged number at
        resends 0, which overwrites the acknowledged              link-up (specification 3.5, H8).                a6, dr08_reset_link_rx and _tx
        INSERT. Resending only unacknowledged messages
        instead leaves 1 behind and every later
        message a gap for good.
DR-33   Found by a probe of the protocol model. A held  high      INSERT sets a live entry's value and DELETE     Murphi probe run of
        frame waits for its token when a clk_sdram                its absent mark whatever their result           units/protocol_models.rst section 4,
        reset loses the table; INSERT K to V2                     (specification 4.6). The miss_tracker applies   miss_tracker "INSERT completing HOST
        completes HOST and left the live entry at V1,             both at S3, and an update or reply with         changes the live entry", "DELETE
        so the frame leaves with V1 after the host has            prefix_flag sets the absent mark.               completing NOT_FOUND sets the absent
        the acknowledgement. A DELETE of a key held               The model's reference run and                   mark" and "INSERT with prefix_flag
        only by the host (NOT_FOUND) leaves its                   checker follow the same rule.                   sets the absent mark", model
        mapping in the same way.                                                                                  test_delete_not_found_sets_absent_mark_of_live_entry
                                                                                                                  and test_release_ignoring_update_not_done_fails
DR-34   Found by the top-level testbench. In            medium    The specification takes the unit's              top dr04_entries_full; model tests
        dr04_entries_full the lookup of                           set-associative rule. Set t[4:0] and signature
        2753311/152.254.183.69 completes HOST 50.9 us             t[20:5] come from H3 of the key with its
        into the scenario, with the hold space full               80-bit halves swapped, the entry index is 8 x
        and 116 of 256 entries live. Its tracker hash             set + way, and the lowest free way is
        gives set 16 and signature 61069, and entries             allocated. DROP_NO_ENTRY is given exactly when
        128 to 135 of set 16 are all live (allocated              the key's set holds 8 live entries or a live
        from 6.2 to 47.5 us). The miss_tracker drops              entry with the key's signature and another key
        the frame as DROP_NO_ENTRY, but the                       (specification 4.2, 4.3). The model allocates
        specification allowed that drop only with all             in the same way, and the checker permits the
        256 entries live and demanded a PUNT, so the              drop only then and checks that an allocated
        checker failed a correct decision.                        index lies in the key's set. A fully
                                                                  associative table of 256 keys of 160 bits does
                                                                  not fit the unit.
DR-35   Found by the review of DR-34. At 114 bytes      high      Fixed. The entry table is 8 sets of 32 ways     model
        with no cache hits, 3.09 million OVERLOAD                 (specification 4.2). By the same formula a set  test_entry_sets_drop_nothing_at_rated_load
        results a second hold 1.94 entries a set for a            is then offered 7.73 entries and loses 4.3e-11  and
        20 us round trip. A set of 8 ways is then full            of the allocations, one frame in about 2.1      test_fully_associative_table_drops_nothing_at_rated_load,
        for about 0.07% of the allocations (Erlang                hours at this load, where 16 sets of 16 ways    unit miss_tracker "Full set",
        loss), and each such frame is dropped as                  would still lose 2.5e-6 (specification 11.6).   runs/miss_tracker_ooc.md runs 17 and 18
        DROP_NO_ENTRY, about 2,150 a second.                      The same vnet.rates run drops none of its
        vnet.rates at 114 bytes (3,000,000 keys, Zipf             31,218 OVERLOAD results.
        0, all in SDRAM, 10 ms, seed 1) dropped 20 of
        its 31,218 OVERLOAD results (0.064%). A fully
        associative table of 256 drops none (loss
        below 1e-75), and the requirements punt
        overload rather than drop it.
DR-36   Found by the review of DR-34. H3 is linear, so  medium    Fixed. The signature only picks the row that    model
        a key K and K XOR 0x68CB1 (address bits 18:0)             the full key is compared with. An op whose      test_two_host_only_flows_that_clash_are_held,
        have the same set and signature in every                  signature hit holds another key goes back       test_two_host_only_flows_with_own_signatures_are_held,
        network. Two host-only flows of 500/10.0.1.1              through the way choice past that way, so a      test_clash_vector_keeps_set_and_signature
        and 500/10.6.141.176, a frame every 2 us each             clashing key finds its own entry or takes a     and test_clash_takes_its_own_way, unit
        with the host replying after 20 us, keep one              free way of its own (specification 4.2,         miss_tracker "Shared signature",
        of the two entries live almost all the time.              units/miss_tracker.rst 4.1). The two flows of   top dr36_clash_pair
        The reference model drops 87 of the 100 frames            the case now have all 200 frames held, in
        of the first flow and 12 of the second as                 entries 192 and 193.
        DROP_NO_ENTRY with at most two entries live.
        Two keys with their own signatures have all
        200 frames held. The 0.003% clash figure of
        11.6 is an average over pairs and hides this.
DR-37   Found by the review of DR-34. Key K's entry is  medium    Section 4.1 now puts the completion point at    model
        releasing its last held frame while the                   the last pipeline stage (S3), in pipeline       test_own_entry_freed_before_decision_accepted
        decision queue is nearly full. A new HIT                  order, and says that a free, an expiry or a     and
        completion of K is handed over by channel A in            link change after the hand-over can come        test_own_free_reference_record_passes
        cycle 522 and waits in the candidate register.            before the decision. The testbench records
        The release check needs no queue room, enters             each completion where S3 takes it (a decide
        the pipeline ahead of it and frees the entry              line) and the checker applies it there, with
        in cycle 543, and K's frame is then forwarded             no window (interface 5.1, verification 3.3
        (directed Verilator run of the miss_tracker               and 5.2). Both are done, and the xfail marks
        unit, not committed). The record has the cpl              are removed.
        line before the free line, so the checker
        demands HOLD on the freed entry and fails a
        correct run. The free window of DR-34 covers
        other keys' entries only. An expiry by the
        sweep, or a link change read at S3, in the
        same gap takes the same path (not run).
DR-38   Found by the review of DR-34. Set 5 holds 7     medium    As DR-37. Section 4.1 now says that the two     model test_slot_turns_accepted and
        live entries and the candidate register waits             channels take turns into the pipeline and that
        on a nearly full decision queue. Key X of set             the order of their hand-over does not decide.   test_slot_turns_reference_record_passes
        5 is handed over by channel A in cycle 374 and
        key Y of set 5 by channel B in cycle 377. The
        slots then take turns, channel B first, so Y
        allocates entry 47 and X is dropped as
        DROP_NO_ENTRY (the same directed run). The
        record, written at the hand-over, has X first,
        so the checker requires X to allocate and
        fails a correct run. Before DR-34 two keys met
        in this way only with all 256 entries live,
        and now any two keys of a set of 8 can.
DR-39   Found by the review of DR-34. The 8 ways of     medium    As DR-37. With each completion recorded at S3,  model
        set 9 are live, and a ninth key of the set                a free before it has been seen by the decision  test_live_allocation_caught_when_decision_waits
        completes 11 cycles before entry 75 is freed              and a free after it has not, so no window is    and
        (reference model). A miss_tracker whose way               needed.                                         test_live_allocation_caught_when_decision_leaves_at_once
        choice is wrong allocates the live entry 75 at
        S3, and the decision then waits in the
        decision queue until after the free. The
        checker counts a free between the cpl and dec
        lines as possibly seen and passes the record.
        The same record with the decision leaving at
        once fails as it should. The miss_tracker
        decides at S3, so a free between S3 and the
        hand-over of the decision can never have been
        seen, and the window lets every such
        allocation of a live entry pass.
DR-40   Found by the top-level testbench. In            high      The receive FIFO carries whole 128-bit          top dr29_hold_exact, rgmii_mac
        dr29_hold_exact four ports receive runs of                frame-bus words (512 x 134 bits), so a port     tb_rgmii_mac_ports "four ports: no
        maximum frames at line rate. The MAC crossed              gives one word a cycle, and four ports at       RX_OVERFLOW at line rate" and
        32-bit words, so a port gave a frame-bus word             line rate need at most 52.7% of tunnel_in's     "back-pressure: line rate on four ports
        every four clk_core cycles, and tunnel_in,                input cycles (units/rgmii_mac.rst, section      with a third of cycles refused, no loss"
        which takes one port's frame at a time,                   6.2). The four MACs take 20 DP16KD instead
        received at most 2.88 Gb/s of the 4 Gb/s.                 of 12.
        MAC 3's receive FIFO overflowed (RX_OVERFLOW
        at 530.27 us) and a frame of ingress 4 never
        completed its lookup.
DR-41   Found by the review of the reg_block change.    medium    Fixed, with the sweep kept at one counter a     reg_block tb_reg_poll "table message
        The host reads the 149 event counters in                  cycle. A counter read holds the ring for one    behind a poll of 149 counters offered
        address order with its REG_READ messages sent             cycle and visits its own counter in that cycle  within 4500 cycles" (22,198 cycles on
        back to back. A counter read holds reg_block's            through the sweep's pipeline, so it returns     the RTL before the fix), tb_reg_counters
        receive stage until the sweep next writes that            the count at that cycle, six cycles after the   "449 reads in mid-traffic each within
        counter, and each read arrives just after its             request. The visit waits while a clearing       its totals" and "read at once after
        counter was written, so each waits a whole                sweep runs or the counter is next to the        COUNTER_CLEAR"
        sweep (150 cycles). A table message sent                  sweep, and the pre-counters are sized for the
        behind the poll reaches its channel 22,198                longer gap between visits, still 8 bits at 149
        cycles (247 us) later. Every UPDATE and REPLY             counters (units/reg_block.rst, section 6). The
        waits as long, so the host resends them after             poll now takes 1,501 cycles and the table
        50 us (H8), and held frames pass the 200 us               message reaches its channel 3 cycles after it
        bound and are discarded although the host                 is sent.
        answered in 20 us. With 512 counters the poll
        takes 2.9 ms.
DR-42   Found by the review of the miss_tracker's       medium    Fixed. When the count is at or above the bound  miss_tracker "held miss kept for one
        fourth pass. The hold bound is lowered from               before a step, the quarter in progress ends at  bound after the bound is lowered, lap 0"
        1,000 to 100 us while a miss is held, 222 us              once and the next starts from zero, so a        and "lap 1" (discarded 252 and 6,884
        into a 250 us quarter. The quarter count,                 change of the bound ends at most one quarter    cycles after the write on the RTL before
        stepped by 4 a cycle, holds 80,052 against the            early and an aging entry passes the bound no    the fix, 9,219 and 9,387 with it,
        new bound of 9,000, and the epoch steps once a            earlier than the lower of the two bounds        against 8,900)
        cycle until the surplus is spent, eight                   (specification 4.7, units/miss_tracker.rst
        quarters in eight cycles. The sweep then finds            section 3). The rule first proposed cleared
        the miss, allocated 1 us before the write,                the count only when it was still at or above
        eight quarters old and discards it within 23              the bound after one subtraction. Lowered 49 us
        us of its allocation, against no earlier than             into a quarter, one subtraction then leaves
        one bound (specification 4.7). Lowered from               8,640 of 9,000, the next quarter ends 1 us
        65,535 to 1 us, the epoch steps once a cycle              later, and the held miss is discarded 6,915
        for 0.76 ms and wraps about 1,070 times, so               cycles after the write.
        every aging entry is seen at an arbitrary age.
DR-43   Found by the review of the clocking change.     medium    Not fixed, because the RTL or the budget must   Not covered. The small place-and-route
        The clk_core reset leaves u_rst_core through a            change. The network can carry the assertion     run was made for this review and is not
        DCCA onto a primary network to about 9,300                only, with each unit released by its own        part of the repository.
        flip-flop resets and 600 LUT inputs, and                  clk_core synchronizer stages fed from it, so
        units/clocking.rst section 4 says that its                that the network delay falls on a synchronizer
        delay on the network is timed. nextpnr-ecp5               input. Otherwise the network delay must be
        0.11.1 gives the DCCA and the network 0 ns. A             entered from the device data sheet as an
        three-stage synchronizer driving eight                    assumed figure, and the route from the
        flip-flop resets through a DCCA, placed and               synchronizer to the DCCA checked against what
        routed for the device, reports 1.06 ns to                 is left of the cycle.
        CLKI, 0 ns through the DCCA and 0 ns from CLKO
        to each LSR. The clock's network delay appears
        at launch and capture alike, but the reset's
        own network delay lengthens the release path
        only and is checked nowhere, so a release that
        reaches some flip-flops a cycle after others
        passes the 90 MHz check.
DR-44   Found by the review of DR-40. In the first      low       Fixed. RX_ABORT is counted only when a word of  rgmii_mac tb_rgmii_rx_read_abort "no
        cycle of every good frame's read, and while               the frame has been forwarded, the condition     RX_ABORT for a frame cleared before its
        its verdict waits behind a full output slice,             that already sends the error word               first word" and "no RX_ABORT for a frame
        the reader holds the frame's verdict and has              (units/rgmii_mac.rst, sections 5 and 7).        cleared behind a full slice" (each
        forwarded none of its words. An rgmii_rxc                                                                 counts 1 on the RTL before the fix),
        reset asserted then clears the frame, which                                                               plant.sh abort_unforwarded
        never appears on rx_word and gets no error
        word, but RX_ABORT is counted, because the
        count follows the verdict rather than a
        forwarded word. Section 5 of the unit chapter
        counts RX_ABORT only for a good frame cut
        while clk_core reads it.
DR-45   Found by the review of the reg_block change.    low       Not fixed. The table can be addressed by the    Yosys synthesis of reg_counters alone at
        The counters are specified for 3 to 512                   state alone (1,024 x 10 bits, one block) with   149 and 512 counters, run for this
        counters with one DP16KD for the                          the visit's event added at the adder, or the    review and not committed
        state-to-count table. At 512 counters the                 count limited to 511.
        pre-counters need 10 bits, and the table,
        addressed by the state and the visit's event,
        is 2,048 x 10 bits, more than one block holds.
        Yosys maps reg_counters to 3 DP16KD at 512
        counters and to 2 at 149.
DR-46   Found by the review of the entry table of 8     medium    Not fixed, because the RTL must change. The     miss_tracker "32 lookups beside a set of
        sets of 32 ways. H3 is linear, so 33 keys of              live entries of one signature in a set can be   one crafted signature" and "another
        one network whose addresses differ by                     capped at a few, with a key beyond the cap      tenant's 16 hits of other sets wait
        combinations of five kernel vectors of address            treated as in a full set, and the stall budget  behind the replays" and "held miss
        bits 31:0 share set and signature. Held as 32             of 4.2 derived with that many replays. A        expires behind the replays" (listed
        OVERLOAD punts they fill ways 0 to 31, and                tracker matrix written by the host at start-up  misses)
        each lookup of the 33rd key replays 32 times              from a random source would keep tenants from
        (167 cycles). Sixteen such lookups on channel             choosing such keys. The listed checks pass on
        A beside sixteen hits of other sets on channel            a copy of the testbench whose keys have their
        B take 2,733 cycles, and the hits wait 2,401              own signatures, as they must (the held miss
        cycles, because S1 holds every op behind one              then expires after 452 cycles).
        whose set is busy. The unit then takes about
        1.05 million completions a second against the
        11.0 million of specification 11.5, and the
        seven cycles per op of a set in
        units/miss_tracker.rst 4.2 hold for no such
        set. The sweep waits behind the replays as
        well, and with a 2 us bound a held miss of
        another set expires more than 6,910 cycles
        (76.8 us) after its allocation while 40 such
        lookups pass, against 1.25 bounds plus 12 us
        (14.5 us) in specification 4.7. A tenant
        chooses its destinations, so it can slow every
        port and stretch every hold bound this way.
        Random keys replay about 2.4e-4 of their
        lookups and lose nothing that matters.
DR-47   Found by the same review. Specification 11.6    high      Not fixed, because the entry count must         model
        sizes the sets for 3.09 million OVERLOAD                  change. Counting HOST allocations, 16 sets of   test_host_only_keys_drop_nothing_at_114_bytes
        allocations a second, with every lookup that              32 ways lose 3.6e-9 and 8 sets of 64 ways       (strict expected failure) beside
        the SDRAM serves a hit. When the keys are held            1.3e-16, but 512 entries need six more DP16KD   test_host_only_keys_allocate_on_every_lookup_at_114_bytes
        only by the host (overflowed buckets), each               than the unit's 24. Otherwise specification
        lookup that the SDRAM serves completes HOST               11.6 must take the allocation rate of
        and allocates as well, so at 114 bytes all                host-only keys and the drop must be listed
        7.46 million lookups a second allocate. A set             against the requirement.
        is then offered 18.65 entries, and the Erlang
        loss of 32 ways is 1.4e-3, about 10,400 frames
        a second dropped as DROP_NO_ENTRY, of which
        41% are OVERLOAD results that the requirements
        punt. vnet.rates at 114 bytes with every key
        host-only (Zipf 0, 3 ms, seed 1) drops 0.072%
        of its lookups with 100,000 keys (5,300 a
        second) and 0.031% with 3,000,000, and none
        with a fully associative table. At 256 bytes
        with every lookup missing the loss is 1.8e-9.
DR-48   Found by the same review, which worked the      high      Not fixed, because the protocol or the RTL      miss_tracker "the answer to the first
        wrap of way 0 left open by the review of                  must change. PUNT_QUERY can carry a query       punt's query frees the second punt of
        DR-34. An outbound punt of key K in way 0                 number of the entry that PUNT_ANSWER echoes     the same key and generation" (listed
        expires and sends PUNT_QUERY, and its token               and that is compared with the entry's last      miss)
        and reply then free it before the host                    query, or H6 can require the answer within a
        answers. 255 keys of the set take and free way            stated time that the specification shows to be
        0 in turn, K is punted again into way 0 with              shorter than 256 of the shortest entry lives.
        the first generation, its punt is reported and            The listed check passes on a copy of the
        it expires. The answer to the first query,                testbench with 254 other keys, whose answer is
        which H6 lets the host send at any time after             ignored, as it must.
        the returned frame, then carries the entry,
        generation and key of the second punt and
        frees it while the host still holds that
        frame, so a later frame of K can leave ahead
        of it. With the 20 us round trip way 0 carries
        0.885 Erlang and wraps in about 5.8 ms at the
        rated load, and in 0.66 ms when entries live
        only briefly.
DR-49   Found by the review of the miss_tracker's       medium    Not fixed, because the RTL or the               miss_tracker "released frames at 256
        admission change, which reads the entry row               specification must change. A frame at 256       bytes" (listed miss), which reports a
        when the release engine takes a task. At 256              bytes may take 24.84 cycles of the engine on    pass with a budget of 70 cycles
        bytes with every lookup ending HOST, as for               average. The engine must then move about one
        keys held only by the host (DR-47), every                 word a cycle, which needs two frames in flight
        frame is held and released. The engine sends              because a word names the next one only two
        one word every two cycles and spends 26 to 28             cycles after its read, and must overlap each
        more cycles on each frame, so 16 inbound                  frame's own steps (arrival mark, first word,
        copies of 18 words and 16 outbound copies of              value read, release check and link read) with
        14 words, each the only frame of its entry,               the words of the frame before. Otherwise
        leave one every 60.65 cycles (56.13 before the            specification 11.5 must give the release rate,
        change). That is 1.48 million frames a second             and 11.6 and the known issues must state the
        against the 3.62 million of eight port                    misses beyond it. The row read costs 2 to 5
        directions (specification 11.1). Specification            cycles a task and is paid once for a list of
        11.6 sizes the hold buffer for 8 Gb/s of                  several frames.
        misses against the 20 us round trip but not
        against this rate. At that load the copies
        take 58.0 million words a second and the
        releases return 23.7 million, so the buffer is
        full about 46 us after the misses start, and
        from then on 59% of the misses are punted (row
        9 of specification 4.3) or dropped (row 2).
DR-60   Found by the review of the reset levels across  low       Fixed. A word that rgmii_tx_narrow takes into   rgmii_mac tb_rgmii_mac_tx_window "a
        domains. Frame A's last word leaves the hold              its hold with frame_open low is marked as the   frame queued whole at a clk_tx125 reset
        of rgmii_tx_narrow, and frame B waits whole in            only word of its frame taken (hold_first).      is sent after it" (0 of 23 lost, 3
        its port queue, offered on tx_word. rst_tx125             When tx_in_reset rises with such a word held,   before the fix) and
        asserts just after that clk_core edge. The                the hold is kept, its index and quad count      tb_rgmii_tx_narrow_reset (141 of 480
        joint reset clears the transmit FIFO at once,             restart at zero and no TX_ABORT is counted, so  cases keep the held word)
        but tx_in_reset rises two or three cycles                 the frame is written whole once the FIFO is
        later, so tx_ready, which no longer looks at              back. A frame with a later word taken is cut
        the FIFO, stays high and B's first word is                as before. The rule is that a clk_tx125 reset
        taken into the empty hold at the next edge.               cuts only a frame of which a word has left the
        When the level rises, B is counted as TX_ABORT            hold (specification 9.2, rgmii_mac chapter,
        and its rest is taken and dropped after the               section 7).
        reset. B never leaves the port, although
        specification 9.3 says that the port queues
        keep their frames and resume with whole
        frames, and the requirements let no port
        accept a transfer while the logic behind it is
        in reset. The same happens to a frame offered
        to an idle port one or two cycles after the
        reset asserts. The sentence of specification
        9.2 that a word taken in those cycles belongs
        to the cut transfer does not hold for B.
        Before the change the transmit side saw the
        reset as soon as the FIFO did.
DR-61   Found by the same review, and it confirms the   high      Fixed. Every clk_core output of sdram_ctrl      sdram_ctrl tb_sdram_ctrl
        remainder named in known issue 17 of the                  that lookup_chan decides on is a register.      "sdram_reset_at_every_core_phase" and
        README. lookup_chan has three SDRAM writes out            Commands enter a register whose ready is ready  "outputs change on clk_core edges only"
        (writes_out 3, no done credit). A clk_sdram               with no command held, read words pass a         (17 changes between edges before the
        reset asserts in the clk_core cycle in which              one-entry register whose data loads whenever    fix). The split itself needs a netlist.
        the done of the first write is offered. The               it is free, and wr_done is registered. ready,
        write-done FIFO's valid falls between two                 which falls two or three cycles after the
        edges, and at the next edge credit_done takes             clk_sdram reset asserts, empties the command
        the done through done_in while writes_out, on             and read registers. Each FIFO output is
        another path, does not. sd_ready falls two or             therefore taken by one register, and
        three cycles later, and the loss sets                     cmd_ready, rd_valid and wr_done change on
        credit_lost to writes_out, 3 against the 2                clk_core edges only. A command taken before
        writes still unfinished. The three                        ready falls is lost with the reset and counted
        acknowledgements take the done and two lost               by lookup_chan at the loss, whose interface is
        credits, one lost credit stays, lost_any stays            unchanged (sdram_ctrl chapter, section 10).
        high, and back_cmd_req is never raised again.             The host_link crossings of known issue 17 stay
        After the table is reloaded the first update              open.
        that needs an SDRAM write waits in B_COMMAND
        for good, and every later lookup and update of
        that channel waits behind it until a clk_core
        reset. With the split the other way,
        writes_out counts the done and credit_done
        does not, and the last acknowledgement waits
        for a credit that never comes, so the
        acknowledgement queue stops instead.
======  ==============================================  ========  ==============================================  ========================================

DR-40 changes the block RAM count of the plan. The four MACs take 20
DP16KD instead of 12, and the whole design 174 of 208 instead of 166
(synthesis of commits ad97300 and 1ca097a, runs/ports_ooc.md). The change
was reviewed with the three others that follow it (DR-41 to DR-45).

That review simulated the cases of DR-41, DR-42 and DR-44 in unit
testbenches on commit 63f1998 and ran the tools on small designs for DR-43
and DR-45. It also worked the cases below, by hand and with a short
enumeration of the LFSR taps, and they showed no fault beyond those rows.

The MAC change was worked for rates, depths, crossings and resets. The
read-share table of units/rgmii_mac.rst section 6.2 was recomputed for all
seven frame sizes and holds. The receive FIFO of 512 words holds five
maximum frames, 65.5 us of line rate at 1,596 bytes, and at 64 bytes the
32-verdict status FIFO limits it to 21.5 us, as it did with 32-bit words. A
frame cut by a full FIFO (at most 100 words) always finds room for its
terminator and a verdict place, because it was admitted with one. After a
commit the shown write pointer steps at 125 MHz, ahead of a reader taking
one word a cycle at 90 MHz. An rgmii_rxc reset whose two FIFOs leave reset
a cycle apart, and a clk_core reset alone with a frame starting in the
first cycle after it, gave no failing case.

In the reg_block change, every image row is read before its reply is
accepted (rows 1, 0, 3, 2, 5, 4, 7 and 6, the last of them two cycles
before upd_ready), an image RAM is written only while its channel's request
register is empty, and gap, malformed, repeated and slow-path replies leave
no image in use. The XNOR taps of 2 to 10 stages were enumerated, and each
gives 2^P - 1 states, so with an event on every bit in every cycle the
pre-counters of 149 counters (148 events between visits and the visit's
own) and of 512 counters never wrap. The clearing sweep after a reset
writes each counter exactly once.

In the miss_tracker change, the 6-bit epoch does not wrap at the shortest
bound (1 us, at most 52 quarters between two visits), and the bound count
holds the longest (5,898,150 cycles at 65,535 us). The sweep visits the
sets in turn, so consecutive visits never meet the set interlock, and a
stream of 11.0 million completions a second in one set delays it by less
than its 3.5 us margin. Queued discards are bounded by the lists that
hold descriptors, as section 4.2 of the unit chapter says. INSERT
completing FULL or HOST and DELETE completing NOT_FOUND on a live key,
before and after its reply, leave the value of whichever completed last.

In the clocking change, only the timing of the release (DR-43) was found
wanting. The reset is asserted asynchronously at every load, and the DCCA
model passes it unchanged in simulation.

The same review recomputed the SDRAM schedule, which raised the cost of an
update from 69 to 72 cycles and lowered the update ceiling at 256 bytes
from 0.501 to 0.480 million a second (specification 11.2 and 11.3). It
also found that the hold buffer fills faster than its earlier estimate at
the worst mix of held frames (recomputed to 19.0 us in specification
11.6), and that the crossing list of
specification 9.4 gives the returned credit totals (X10) a gray count
where the host_link unit uses a newest-wins FIFO, and the list was
corrected. The
link loads, the core datapath, the other buffer depths, the resets of
every other domain alone, the block RAM count and the pins held.

The review of DR-34 recomputed the Erlang figure of specification 11.6
(0.0715% for 1.94 entries a set of 8 ways) and the clash figure (0.003%),
and both hold as averages. Replies, PUNT_ANSWER, tokens, the sweep, the
link-up scan, a clk_core reset and the generations were worked through the
set rule without a failing case. Replies and answers name their entry and
compare key and generation, and a clk_core reset clears the tags while the
generations survive in the entry rows. Because the lowest free way is
taken, way 0 of a set advances its generation on nearly every allocation
of the set and wraps after 256 of them (about 2.7 ms at 3.09 million
allocations a second) instead of after 65,536 in all. Tokens carry no
key, but under H5 to H7 a token never outlives its entry, so the shorter
wrap gives no failing case. With the 8 sets of 32 ways of DR-35 the wrap
of way 0 shortens to about 0.66 ms at the same rate. A stale reply or
answer must then also carry the key of the new allocation, and the
argument above was not worked through again for the shorter wrap.

The review of the entry table of 8 sets of 32 ways recomputed the Erlang
figures of specification 11.6 at 3.09 million OVERLOAD allocations a
second (4.34e-11 for 7.73 entries a set), and they hold for that rate.
The cases below were worked through the RTL of commit 2655903 and its
specification, by hand and with the unit testbench where named, with no
fault beyond DR-46 to DR-48. Frames of one key, and keys of one set,
keep their order across a replay, because the replaying op keeps its set
busy from T to S3 and no op of the set can pass S1 meanwhile. A reply,
INSERT, DELETE or sweep of the replaying op's set waits at S1 for the
same reason, and a reply of another set waits while F holds an op that
may replay, so no replay takes the cycle behind a reply (the "Replays
beside replies" case passes with its assertion). A link loss during a
replay is read at the op's last S3 pass, as for any op (DR-37). A
clk_core reset clears T's valid and the replay register at once and the
tags over the next 8 cycles, which was read in the RTL and not
simulated. A stale reply that meets a new allocation of its key after
the wrap of way 0 carries that key's mapping as of its own place in the
numbered order of replies and updates, so it releases nothing that a
later update has changed. With random keys a lookup replays with a
probability of about 2.4e-4 at the rated load, which costs about 0.001
cycles a lookup. The 917 LUT4 that the change adds and the unit's miss of
the 120 MHz check are already recorded in runs/miss_tracker_ooc.md (run
18), and the review found nothing further there.

The review of the admission change worked the cases below through the RTL
of commit debe5a0, with top-level scenarios and a unit testbench written
for the review and not committed, and found no fault beyond DR-49. No
admission waits on the release engine any longer. Only lookups push
decisions and requests and take descriptors. The decision queue drains
through the prefix_engine to the tunnels, which always take decisions,
the request queue drains to the control merge, which drops while the link
is down, and when fewer than 10 descriptors are ready either the rest
come back from the free lists or all of them are held, and the lookup is
then admitted and dropped or punted. Three inputs that stop the top-level testbench
on the RTL before the change (commit 42a25fb), with replies left
unacknowledged 600 us after the last event, pass the checker on
debe5a0. Every key is held only by the host, and the inputs are four
ports of 256-byte frames back to back over 24 keys with replies after
2 us, 300 tenant frames of 200 bytes over 32 keys with replies after
20 us, and 300 tenant frames of 60 to 160 bytes over 32 keys with replies
after 2 us. Both directions at once over 64 keys, 600 tenant frames of 60
bytes over 96 keys, and a clk_core reset in the middle of the first input
pass as well.

An entry pushes its one task when the reply or the token that it still
lacks arrives, so once for each allocation. The sweep, a PUNT_ANSWER and
the link-up scan act only on an entry that is not ready, and a reply or
token for a ready entry is counted as unmatched, so only the entry's own
release frees it, and a stale task can neither meet a new generation nor
outlive a clk_core reset, which empties the queue. The review's unit
testbench filled the queue to exactly 256 tasks behind a discard walk that waited
for its copy, without the full-queue assertion, and all 256 frames then
left in the order of their replies. While an entry is ready, only appends
write its state row, and they change only the tail, so the head and key
read at the task start are right whether or not a write meets the read.
One such meeting was seen in 373 row reads and the row was read again. A
clk_core reset with 60 tasks queued left the queue empty and the engine
idle, the stale replies unmatched, and the next allocations of the same
keys released. Replies, updates, tokens, answers, release checks and the
link-up scan push no decision, request or query, so the room argument of
section 4.2 of the miss_tracker chapter covers every push at S3, and the
sweep keeps its own check of the discard queue.

The task queue takes 32 DPR16X4 and its 8-bit 16:1 read mux. On the same
tools the unit maps to 9,929 LUT4, 512 DPR16X4 and 7,460 flip-flops
(13,641 logic cells placed), against 9,776, 527, 7,441 and 13,588 before
the change, and reaches 120.39 and 113.87 MHz against 115.79 and 112.17,
on worst paths that do not pass through the task queue (run 20 of
runs/miss_tracker_ooc.md). Without replays the row read holds S1 for at
most three cycles a task, 4.5 million cycles a second at the release rate
of DR-49,
against the 79 million a second that the 11.0 million completions of
specification 11.5 leave free.

The review of the reset levels worked the change of commits 0e7f449 and
eaa3efe through its RTL and specification, by hand and, for DR-60, with a
unit testbench. An rgmii_rxc, clk_tx125 or clk_core reset alone at the
first word, a middle word and the last word of a frame and between frames,
two resets of different domains overlapping, and a reset that ends while
its level is still high gave no failing case beyond DR-60. Each level
falls two or three cycles after its reset ends and the FIFO behind it
returns after five, and while a level is high the reader, the transmit
side and the decode stage take nothing. RX_ABORT and TX_ABORT are counted
once for each cut frame, because started and frame_open decide them and
the level clears or settles both in its first cycle, and a refused push
is judged three cycles late while core_in_reset is still high at both
ends of a clk_core reset, so no overrun is counted. The overrun check
needs core_rst at the level's first register within one clk_sdram period
of its own clear of the FIFO, and the 8 ns bound gives that, because the
clear reaches the FIFO through a reset synchronizer and cannot come
earlier than the reset itself. An over-length frame whose terminator
meets the clear can change which frame carries the TX_ABORT, never the
count. The
transmit write rate was recomputed with one idle cycle a word: 19 cycles
(211 ns) for a 60-byte frame against 672 ns on the line, 80 cycles (0.89
us) for 256 bytes against 2.24 us, and 498 cycles (5.53 us) for 1,592
bytes against 12.9 us. Two maximum frames do not fit the 512-word FIFO
together, and the second is committed once the first has sent 284 of its
398 words, 3.6 us before it ends, so frames leave back to back. Each port
of egress_queues has a read slot every fourth cycle, 16 bytes in four
cycles against the MAC's 16 in five, so its two-word buffer is never the
limit. lookup_chan's remaining crossings were confirmed with DR-61, and
host_link's were not worked through. On a copy of rgmii_tx_narrow that
holds off a frame's first word while the FIFO refuses words, the DR-60
check reports no frame lost, as it does on the fixed RTL. No top-level
scenario and no synthesis was run for this review.

================
4. Cover Status
================

The top-level testbench was run at commit 882ee48 (runs/top_tb.md). It
passed 20 checks and failed 12. The passing checks were link_model,
sdram_model, bad_input_reference, bad_input_testbench and the scenarios
a1_overload_refill, a4_overflow_bit, a5_ack_after_write,
a6_core_reset_punt, ci_mixed, dr01_update_lookup, dr02_hold_full,
dr05_overload_flow, dr06_crc_errors, dr08_reset_link_rx,
dr08_reset_link_tx, dr08_reset_rxc2, dr21_lost_table_message,
dr22_inbound_punt_order, dr28_absent_fill_line and dr29_hold_exact. The
scenarios a2_reply_order, a3_lost_punt, dr03_punt_port_full,
dr04_entries_full, dr07_late_reply, dr08_reset_core, dr08_reset_rxc0,
dr08_reset_sdram, dr08_reset_tx125, dr24_reset_stale_reply,
dr26_sdram_reset_update and dr27_link_loss_punt failed, and each is listed
in tests/top/known_misses.txt with its first cause.

The Murphi counterexample scenarios were played in a separate run whose
commit is not recorded. murphi_mc_link_up_direct_waiting and
murphi_mc_punt_sent_before_query failed and are listed misses, and the
other five passed. In that run bad_input_testbench failed, because its
unchanged scenario did not pass.

The planted faults F01 to F04 of tests/faults/faults.tsv were all caught
(4 passed, 0 failed). The unit testbenches of host_link, rgmii_mac,
egress_queues, reg_block, prefix_engine, lookup_chan, sdram_ctrl and
miss_tracker passed in the runs recorded in runs/. No passing run of the
tunnel_out, tunnel_in and common testbenches or of tests/model is recorded
there. In runs/murphi.md every planted Murphi fault was caught (26 of 26),
and 13 of the 15 model runs passed, with protocol_seq_specified and
protocol_seq_testbench failing on the table-message rule of that time.
The specification then took the applied-mark rule (DR-32): the two
failing runs became the planted faults protocol_f16_rewind_without_marks
and protocol_f17_resend_acknowledged, and `make -C murphi model` runs the
remaining 14.

The cases of DR-41, DR-42 and DR-44 are listed-miss checks of the
reg_block, miss_tracker and rgmii_mac unit testbenches. Each passes while
its fault stands and fails its run once the fault is fixed, which was seen
on copies of the RTL or of the limit. On commit 63f1998 with these checks,
tests/unit/reg_block/run.sh passed 457 checks, tests/unit/miss_tracker/run.sh
2,097 and tests/unit/rgmii_mac/run.sh 55, none failing.

DR-41 and DR-44 were then fixed, and their checks became normal checks
that fail on the RTL before the fix, which was seen by building the new
testbenches on that RTL (tb_reg_poll 3 passed and 1 failed, with the table
message 22,198 cycles behind the poll, and tb_rgmii_rx_read_abort 5
passed and 2 failed, with one RX_ABORT counted in each case). With the
fixes tests/unit/reg_block/run.sh passed 462 checks,
tests/unit/rgmii_mac/run.sh 58 and tests/unit/rgmii_mac/plant.sh caught
9 of 9 faults. On commit ba24e14 the short top-level run passed 39
checks with no listed miss, tests/model/run.sh passed 406 tests with 19
expected failures, and tests/model/reference.sh passed 28 scenarios. The
out-of-context timing of reg_block is in runs/reg_block_ooc.md, section
6. DR-42 stayed a listed miss until its fix, described at the end of this
section.

The cases of DR-35 to DR-39 are the model tests of
tests/model/test_entry_set_review.py. Each failing case is a strict
expected failure, beside a test of the same setup that passes, so a fix
shows as an unexpected pass. With them, tests/model/run.sh on commit
156c2dd and these changes passed 363 tests and had 20 expected failures. The RTL cycles
quoted in DR-37 and DR-38 come from a directed Verilator run of the
miss_tracker unit that is not part of the repository, and no top-level
scenario was run for these findings. Since the decide line of DR-37, the
DR-37 to DR-39 tests pass and carry no mark. Since the entry table of 8
sets of 32 ways with its full key compare, the DR-35 and DR-36 tests pass
as well and carry no mark, and tests/model/run.sh passes 411 tests with 17
expected failures of other findings.

The cases of DR-46 and DR-48 are listed-miss checks of the miss_tracker
unit testbench and that of DR-47 a strict expected failure of
tests/model/test_entry_set_load.py. Each was seen to turn on a copy in
which the fault is absent: the lookups of DR-46 with keys of their own
signatures took 167 cycles for all 32 and let the held miss expire after
452 cycles, and the listed checks reported a pass, with 254 other keys in
DR-48 the answer was ignored, and with a fully associative table the run
of DR-47 dropped nothing. With them, tests/unit/miss_tracker/run.sh
passed 2,497 checks with none failing, five of them listed misses, and
tests/model/run.sh passed 412 tests with 18 expected failures. No
top-level scenario and no synthesis was run for these findings.

DR-42 was then fixed, and its check became a normal check in two laps,
with the bound lowered 222 us and 49 us into a quarter. Both laps fail on
the RTL before the fix (2,500 passed and 2 failed, with the held miss
discarded 252 and 6,884 cycles after the write), and the second lap fails
on the rule first proposed in the row (2,501 passed and 1 failed, 6,915
cycles). With the fix, tests/unit/miss_tracker/run.sh passed 2,502 checks
with none failing, four of them the listed misses of DR-46 and DR-48, and
the held miss was discarded 9,219 and 9,387 cycles after the write.
tests/model/run.sh passed 412 tests with 18 expected failures, flow/lint.sh
was clean, and the short top-level run of a3_lost_punt,
dr27_link_loss_punt, murphi_mc_link_up_direct_waiting,
murphi_mc_punt_sent_before_query, dr02_hold_full and ci_mixed passed each
of them. The Python model checks each expiry against a window of the
scenario's single bound and keeps no quarters, so it was not changed. No
synthesis or out-of-context timing was run for the fix.

The case of DR-49 is a listed-miss check of the miss_tracker unit
testbench. It fails at 60.65 cycles a frame on commit debe5a0 and at 56.13
on the RTL before the admission change, and reports a pass on a copy of
the testbench whose budget is 70 cycles. With it,
tests/unit/miss_tracker/run.sh passed 2,832 checks with none failing,
five of them listed misses. On debe5a0 flow/lint.sh was clean and the
short top-level run passed 40 checks with no listed miss. The top-level
scenarios and the unit testbench of the other cases of this review are
not part of the repository, and no model test was run for it.
