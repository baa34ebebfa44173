Design review
=============

The design's plan was reviewed before any design work by readers who had only the requirements and the plan, and a second time later. Each finding came with a failing case worked through the plan. Rows R1 to R10 come from the first review, rows S1 to S6 from the second and rows P1 to P5 from the review of release 2.1. Rows L1 and L2 were found in layout. A serious finding gives a wrong result, loses work or stops progress, and a moderate one misses a target or costs performance.

Release 2.0 (the 1.2 GHz speed grade) changes no architecture: no register moves, no clock tree is added and the floorplan, outlines and pipeline stay as they are (runs r32 and r33). Its changes are the clock period, the partition budgets derived again for it, and two layout-flow changes: obstructions beside the H-tree's arms while the other nets route, and exceptions in the top's flow sessions that hold the top's side of each partition budget. So no new review was held for it, and no row was added.

Release 2.1 adds clock gates to the banks' state flops, the SRAMs and the register files, and balances the top's clock roots on the fill guard's paths. Its plan was reviewed once more in the same way, and rows P1 to P5 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 16 KB translation of VA 0x4_0000 to PA 0x9_0000 is filled from a miss at VA 0x4_1000 and stored as page 0x91. A lookup at VA 0x4_3000 returns 0x91 instead of 0x93, because the low page bits were taken from the VA only for large pages.
     - serious
     - A fill stores its page with the bits below its size cleared, and every hit takes those bits from the VA.
     - ``test=pages``
   * - R2
     - Page P misses and 16 other misses replace its miss-table entry. An invalidation of P then finds no entry, P misses again, and the old fill matches the new entry and is written after the sweep. Separately, 17 misses in one round trip evict every entry, so good fills are dropped and the pages keep missing.
     - serious
     - Entries are never replaced. Each counts its outstanding misses and keeps a poison, every fill lowers the count, and ``lookup_ready`` is low unless every lookup in flight can record its miss. The host link sends one fill per miss.
     - message model (``make model``), ``test=races``, ``test=misstable``
   * - R3
     - A read caches a read-only translation of P, and a later write needs write permission. The read-write fill finds no miss entry and is dropped, or lands in another way behind the read-only copy, which keeps winning.
     - serious
     - A cached translation is replaced only after it has been removed, and the host link upgrades by invalidating the page (see S3).
     - ``test=upgrade``
   * - R4
     - With ``scan_en`` registered at the top and again in each bank, the top's flops leave shift one cycle before the banks' flops. A one-cycle capture then takes a shifted pattern in the banks and loses a bit at each chain joint.
     - serious
     - ``scan_en``, ``scan_in`` and ``scan_out`` are never registered. ``scan_en`` reaches every scan flop and clock-gate test enable through a buffer tree, and each bank chain ends on a lockup latch.
     - scan shift and capture runs ``make scan-bank`` and ``make scan-top`` on the placed, scan-stitched netlists (flush through every chain, then load, one capture and unload)
   * - R5
     - The SRAM's pins are on its west edge in R0. Mirroring the outer SRAM of each pair put way 3's pins on the bank's east boundary and turned way 2's pins away from its comparator channel.
     - moderate
     - Ways 0 and 2 are mirrored (MY) and ways 1 and 3 stay in R0, so each pair's pins face its channel.
     - floorplan check
   * - R6
     - Lookups spread over the four banks leave each bank idle three cycles in four, yet a fixed sweep slot in every fourth cycle lowered ``lookup_ready`` for the whole pass and cut the rate to 0.75.
     - moderate
     - Sweep slots are forced only when a bank falls behind. The rule was replaced by the pace rule of S5.
     - ``test=workload`` (``lookups_per_cycle`` during a pass)
   * - R7
     - About 24,000 cells, with about 3,460 scan flops and 60 comparators, take about 3,100 um2. With 5,618 um2 of SRAM a 160 by 100 um bank is 55% full before clock and hold buffers, above the 53% target.
     - moderate
     - The first outline is 166 by 104 um and the top 342 by 230 um. The outline is set again from the first synthesis's area.
     - floorplan check (utilization of the placed bank)
   * - R8
     - The east edge has about 360 pins. The banks cover 208 of its 230 um on M1 to M5, so pins beside them cannot have their registers next to them, and the spine band alone is nearly full.
     - moderate
     - East pins use M4 within the spine band and M6 over the east banks. Their registers sit in the spine as near as the banks allow, and the register-file SRAMs sit back from the east edge.
     - top placement run (east port paths)
   * - R9
     - ``rst_n`` is sampled low at edge R and the top's logic resets at R+2, but the readies were still high in between. An invalidation held valid was accepted at R+1 and then lost.
     - moderate
     - Every ready and acknowledge register is cleared from ``rst_n`` itself. It stays low until the top's reset, held by ``rst_n`` and both of its stages, ends at the edge at which the banks leave reset.
     - ``test=reset``
   * - R10
     - A 2 GB translation is filled and dropped, so the next lookup misses again for as long as the region is in use.
     - moderate
     - A translation above 1 GB is cached as the 1 GB block that holds the missed address, with the page bits from bit 30 up taken from the VA. The guard checks it at its full size.
     - ``test=pages`` (2 GB and 512 GB)
   * - S1
     - A pass may start only when no fill that passed the guard is in flight. With lookups and fills in alternating slots one fill is always in flight, so a queued invalidation never starts and is never completed.
     - serious
     - While a pass waits to start, ``fill_ready`` is held low. The pass starts once the fills in flight are written, and fills are released when the ranges are loaded.
     - message model and bank pipeline model (``make model``), ``test=stream`` (a pass queued into a stream of alternating misses and fills, at each phase of the fill period)
   * - S2
     - A miss goes to the host link and the block is reset. The page misses again, and the old fill matches the new entry and caches a translation that an invalidation queued before the reset should have removed. That invalidation is lost with the queue and never completes.
     - serious
     - After a reset the cache, queue and miss table are empty. The host link sends no fill for a miss seen before the reset and completes every outstanding invalidation itself.
     - ``test=reset``
   * - S3
     - The translation agent may use all 32 ITags. Any ITag that the host link takes for an upgrade shows in a completion vector that the agent reads as its own.
     - serious
     - A new input ``inval_local`` is kept in a spare bit of the queue entry and reported on a new output ``cpl_local``. Local invalidations never set a bit of the ITag vector.
     - ``test=upgrade``
   * - S4
     - An invalidation poisons the entry of a page that has misses outstanding. New misses to the page keep coming before the fills return, so the count never reaches zero, the poison never clears and every fill for the page is dropped.
     - moderate
     - Fills for one page and PASID return in miss order, which is a host-link rule. The entry records a poison count, its outstanding count at the poisoning, and the poison clears after that many fills.
     - message model (``make model``), ``test=upgrade`` (a busy page across an invalidation)
   * - S5
     - Under full load to one bank the forced slot came every five cycles, and 256 x 5 = 1,280 cycles is over the 1,100 bound. A stream in 4 KB steps sends 16 consecutive lookups to each bank, and the same rule stalled it.
     - moderate
     - The spine counts each bank's swept sets and forces a slot only when the bank is more than six sets behind a pace of one set every four cycles since its ranges were loaded. A fill counts as two busy cycles of its bank.
     - ``test=workload`` (``invalidation_cycles``), ``test=stream``, bank pipeline model
   * - S6
     - A chain that ends on a bank's lockup latch drives ``scan_out`` from a latch that opens at 471.5 ps. With the 500 ps output budget and 30 ps of uncertainty the path needs 1,001.5 ps of the 943 ps cycle before any delay.
     - moderate
     - The top's own segment is last in each chain and ends on a rising-edge flop near the south pins. Each bank's lockup latch covers the crossing into the next segment. The order is ``scan_in[k]``, banks 2, 0, 1 and 3, top segment k, ``scan_out[k]``.
     - floorplan check (chain order), top placement run (``scan_out`` paths)
   * - L1
     - Found in layout, after the reviews. Each pair's way compares were planned in its channel, but each compare cone also reads the sweep ranges and lookup key that every way shares. With the cones in the channels 1,082 nets crossed the 16 um of rows under way 2, which has 626 tracks.
     - serious
     - The compares stay in the centre column, and soft blockages keep logic out of the channels and the bands under the SRAMs. The outline and utilization are unchanged.
     - run r04 (global route without overflow, detailed route without violations)
   * - L2
     - Found in layout. With the spine 22 um high, the top's first global routes overflowed by 95,600 tracks and, after the iterations, 9.6% of the die still asked for more than detailed routing can fill. The placer had to spread the miss table's entries over 100 to 200 um of the spine to find room (run r08).
     - serious
     - The spine is 29.16 um high. The first routes then overflowed by 21,983 tracks and 3.5% of the die was over that mark. The west and east strips are widened to 11.664 um, so that the die stays near 1.5:1 (350.352 by 238.680 um, 1.47:1).
     - runs r09 and r10 (global and detailed route of the top without overflow or violations, ``make metrics``)
   * - P1
     - The bank's power bound of 3.6 mW assumed 1.64 mW saved in each bank, while the block's bound of 140 mW assumed 3.0 mW. With every bank at 3.6 mW, the top at 12.8 mW and the macros' savings as planned, the block draws 141.2 mW and misses. The plan's breakdown also left 2.2 mW of SRAM leakage and other pins unnamed.
     - moderate
     - The derivation counts the gated flops' clock buffers (3.81 mW a bank in all), names the SRAMs' 2.3 mW, and states that the block's bound needs each bank at about 3.35 mW or less.
     - sign-off's power run at both levels (``logic_power_mw`` and ``power_mw`` goals), ``make power-breakdown``
   * - P2
     - Hanging the fill guard's launching and capturing registers on one root removes the 46 ps by which the gated capture registers were early, so paths from the east root into them need more hold buffers, not fewer. The 8% figure rested on no split of the hold buffers by launch and capture root.
     - moderate
     - The hold buffers are sorted by launch and capture root first. The sort showed gates hung on the root nearest themselves, far from their registers, so each gate now stands among its registers and is balanced against its root's latest gate. The top's own hold-buffer share is reported beside the share of both levels.
     - ``make metrics`` (hold buffers of each level), flat timing (skew, hold)
   * - P3
     - Sign-off's reconvergence credit also acts on input paths, and the hand-off SDC loses it there too. An east input at +3 ps in sign-off reads -4 ps on the hand-off files, where the flow held no margin on inputs.
     - moderate
     - The top's flow holds its outputs with 8 ps of setup margin, and the hand-off check times every port of both levels on the hand-off SDCs, inputs and outputs, setup and hold, and must pass on every file.
     - ``make handoff`` (the hand-off check)
   * - P4
     - A group enable taken from the wrong pipeline stage, or read as a replacement only, would lose a fill into a free way, a hit's LRU update or a sweep clear, and equivalence between the netlists and the RTL cannot see it, since both carry the same gates. A lost hit update on a full set evicts the newest entry at the next fill, and the next lookup misses where release 2.0 hits.
     - serious
     - Each enable is made of exactly the registered terms that write its group (the E3 fill register for every small fill, the registered hit and its set, the sweep's clear register, the registered ``clear_all`` and the reset register). A gate check compares the gated state and macros with shadow copies clocked on every edge, under every test of the testbench.
     - ``make gate-check``, ``make bench``, mutants
   * - P5
     - The plan's E4 figure was the 943 ps one (640 ps for compare and setup; 563 ps at 833 ps), and the SRAM gate's enable, which includes the victim decode, has to meet setup at a clock two stages ahead of the SRAM pin, a path of the family that missed by 66 ps in run r02.
     - moderate
     - E4 is restated at 833 ps. The bank's clock-tree stage reports each SRAM gate's enable slack and the SRAM pin's arrival against the mean. A fallback enable without the victim decode is named.
     - bank clock-tree report, bank sign-off (timing)
