Specification
=============

The address translation cache (ATC) translates the virtual addresses of a PCIe accelerator into physical pages. It sits beside the accelerator's host link. Lookups enter on the west edge, one per cycle, and each result leaves on the east edge eight cycles later as a hit with its page and permissions, or as a miss. The host link answers misses with fills, sends size-encoded invalidation ranges, and takes one completion for each invalidation pass. The design is built in ASAP7 as one hardened partition, the bank, placed four times around a horizontal spine in the top level. It holds 18 SRAM macros, and 122,204 cells after routing in release 2.0 (``make metrics``, run r33).

What is seen at the ports and registers is given in the interface specification, and is not repeated here.

Speed grade
-----------

Release 2.0 runs at 1.2 GHz (833 ps), the same function as release 1.2 cycle for cycle. Releases 1.0 to 1.2 ran at 1.06 GHz (943 ps). These are the project's own targets for release 2.0; the locked limits keep 943 ps as a longest bound on the period, which 833 ps meets, and both sign-off configurations hold the goal ``period_ns`` at most 0.833.

.. list-table:: Release 2.0's targets
   :header-rows: 1

   * - Target
     - Bound
   * - ``clk`` in ``func``
     - 833 ps; ``shift`` stays at 10 ns
   * - setup
     - at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty, at both levels' sign-off and in flat timing, in ``func`` and ``shift``
   * - hold
     - at SS and FF, 8 ps uncertainty, likewise
   * - top's ports
     - west 380 ps in; east 470 ps in and 420 ps out; register port 500 ps in and out (unchanged in ps, since the neighbours' delays do not shrink with this block's clock)
   * - partition budgets
     - derived for an 803 ps boundary cycle (section Budgets), held on both sides in flat timing
   * - latency, throughput, invalidation
     - at most 9 cycles (8 under the bench), one lookup per cycle, a pass within 1,100 cycles
   * - clock across both levels
     - tap spread 10 ps, insertion 595 ps, skew 100 ps; the H-tree's arms within 2.0 fF of each other (section Clock)
   * - hold buffers, SLVT
     - under 8% of cell area; at most 28% of cells, an SLVT cell no larger than the cell that it replaces
   * - static IR drop
     - 3% per rail, shared 0.5% in the bank and 2.5% at the top
   * - outlines
     - both as in release 1.2, with their die-area goals; the speed comes from thresholds, placement, clocking and the flow, not from area

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - top module and sign-off level
     - ``atc_top``
   * - partition module and sign-off level
     - ``atc_bank``
   * - bank instances (the number is the bank hash)
     - ``u_bank0`` north-west, ``u_bank1`` north-east, ``u_bank2`` south-west, ``u_bank3`` south-east
   * - clock port and SDC clock, both levels
     - ``clk``
   * - reset, active low, synchronous to ``clk``
     - ``rst_n``
   * - functional mode (``scan_en`` low, 0.833 ns from release 2.0, 0.943 ns before)
     - ``func``
   * - scan shift mode (``scan_en`` high, 10 ns)
     - ``shift``
   * - scan ports, both levels
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
   * - large-page entries per bank (planned 8, accepted 4 to 16, set to 6)
     - parameter ``LARGE_ENTRIES``

There is one clock domain, and the register port runs on ``clk``.

Units and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Contents
     - Cells, planned (routed in run r25)
   * - bank pipeline and ways
     - ``atc_bank``
     - four ``fakeram_256x128`` SRAMs (one per way), 1,024 valid flops, 768 pseudo-LRU flops
     - 24,000 for the whole bank (19,661)
   * - large-page array
     - ``atc_bank``
     - ``LARGE_ENTRIES`` fully associative entries of 128 KB to 1 GB, in flops
     - in the bank
   * - bank sweep
     - ``atc_bank``
     - four range registers, set counter, 16 range comparators on the read data, range comparators for the large-page array
     - in the bank
   * - spine
     - ``atc_top``
     - west input, hash, request broadcast, context pipeline, result return, east output, slot scheduling
     - 16,000 for the whole top (39,906)
   * - invalidation front end
     - ``atc_top``
     - 32-entry queue in two ``fakeregfile_32x46`` SRAMs side by side (92-bit entries), pass loader, completion
     - in the top
   * - fill guard
     - ``atc_top``
     - 32-entry miss table, fill check, size decode
     - in the top
   * - register block
     - ``atc_top``
     - register port, control, counters
     - in the top

A ``fakeram_256x128`` is 16.72 by 84.0 um (1,404 um2) and a ``fakeregfile_32x46`` is 6.08 by 16.8 um (102 um2). ``LARGE_ENTRIES`` is set to 6, which brings the placed design nearest 112,000 cells (run r01 gives the counts). It changes area and has no effect on the lookup rate.

With six large-page entries, each bank contains 50 range comparators: 4 way compares and 6 large-page compares for lookups, 16 way comparators for the sweep (four ranges each), and 4 range comparators that check one large-page entry a cycle during a pass. Every one of them is a masked equality plus a PASID equality, because two naturally aligned ranges overlap exactly when their addresses agree above the larger of the two sizes.

Lookup pipeline
---------------

A lookup is accepted at edge E0 and the host link captures its result at E8. That is 8 cycles against the specification's 9. The spare cycle is kept for a spine station, should the layout need one.

.. list-table::
   :header-rows: 1

   * - Edge
     - Level
     - Register loaded
   * - E0
     - top, west end
     - west input register
   * - E1
     - top
     - bank hash done and request registered for the broadcast. ID, VA[56:0] and PASID enter the context pipeline.
   * - E2
     - bank, at its pins
     - bank input register
   * - E3
     - bank
     - SRAM address and enables (inside the SRAMs), large-page compare, valid and LRU bits of the set
   * - E4
     - bank
     - way compare on the read data, hit way, page and permissions
   * - E5
     - bank, at its pins
     - small and large results merged, page bits below the entry's size taken from the VA, bank output register
   * - E6
     - top
     - pair merge beside each bank pair
   * - E7
     - top, east end
     - result joined with its context, east output register

The E4 stage was planned as the bank's critical path. The SRAM read data is taken as valid 240 ps after the edge (218 ps from the typical-only SRAM view plus a 10% derate), which leaves about 563 ps at 833 ps (about 673 ps at release 1.2's 943 ps) for the compare, the way select and the setup of the register, less the 30 ps of uncertainty. This figure is an estimate until the SRAM has a slow-corner view.

The ID and the page offset never enter a bank. They travel in the context pipeline, so a lookup crosses to the banks in 66 bits (``req_valid``, ``req_vpn``, ``req_pasid``) and not 90.

Each bank makes one SRAM access a cycle, for a lookup, a fill or a sweep read. Every bank takes one lookup a cycle, so lookups are sustained at one a cycle whatever their bank mix. ``lookup_ready`` is a register output and falls only for the reasons listed in the interface specification, section Lookups.

Invalidation, fills and ordering
--------------------------------

An accepted invalidation is checked against the miss table and queued. When the front end is free it takes up to four queued invalidations, decodes their size encoding, loads them into the range registers of all four banks over the sweep bus and starts a pass. Every bank reads each of its sets once, in cycles with no lookup or fill, and clears the valid bits of ways that overlap a range with its PASID two cycles after the read. It also checks its large-page entries. When all four banks report ``sweep_done``, the front end presents one completion.

A miss is recorded in the fill guard's miss table when its result is loaded into the east output register. An entry holds the page (VA[56:12]), the PASID, a count of outstanding misses, a poison level and a poison count. Misses to a page and PASID already in the table share its entry. An entry is never replaced. Each fill lowers the count of its entry, whether it is written or dropped, and the entry is freed at zero. A fill that survives the check and has read or write permission takes a fill slot on the request bus and is written to the bank that ``fill_addr`` hashes to.

The rules below keep a stale translation from leaving after its completion, and keep the design live. Each one is a requirement on the RTL.

1. An invalidation accepted at the same edge as a miss leaves, or as a fill is checked, counts as after the miss and before the fill check. This errs towards dropping a fill, which only costs another miss.
2. A pass starts only when no fill that has passed the guard is still on its way to a bank. Otherwise a fill checked before the invalidation arrived could be written behind the sweep and stay cached after the completion.
3. While a pass waits to start, ``fill_ready`` is held low, so that no new fill passes the guard. The pass starts once the fills in flight are written, and ``fill_ready`` is released when the ranges are loaded. Without this hold, steady fills in alternating lookup and fill slots would always leave one fill in flight, and rule 2 would keep the pass from ever starting. Fills are released at the load rather than at the completion, because a fill checked after the load has already seen every invalidation of the pass.
4. The completion waits until all four banks are done and then 8 more cycles, the depth of the lookup pipeline. A lookup that read an entry before its removal can then no longer leave after the completion.
5. Where a sweep clear and a fill set meet on one valid bit in one cycle, the clear wins. A lost clear would leave a stale entry, while a lost fill only costs a miss.
6. Where an SRAM way and a large-page entry both hit, the smaller page wins. Duplicate ways in one set can only hold the same translation (rule 12), and the lowest way wins, so that the result is fixed.
7. An invalidation gives each miss-table entry with its PASID a poison level, the log2 size of the smallest aligned block around the entry's page that overlaps the invalidation (12 when the range holds the page). The fill's size is not known when the invalidation arrives, so the level stands for every size it could have. A later fill whose size reaches the level overlaps the invalidation and is dropped.
8. The entry also records a poison count, which is its outstanding count at the poisoning, and the poison clears after that many fills. Fills for one page and PASID return in miss order (rule 12), so the fills after those are answers to misses that came after the invalidation. Without the count, a page that is kept busy would never reach a count of zero, its poison would never clear, and it could never be cached again. A second invalidation takes the smaller level and sets the poison count to the outstanding count again.
9. ``lookup_ready`` is low while fewer than 10 of the 32 miss-table entries are free. At most 8 lookups are between acceptance and the east output register, and the free count reaches ``lookup_ready`` through two registers, so two more can be accepted before it falls. Each of these 10 lookups may need an entry of its own.
10. An invalidation marked ``inval_local`` keeps the flag in a spare bit of its queue entry. The flag is reported on ``cpl_local`` and never sets a bit of ``cpl_itag_vector``. The translation agent may use all 32 ITags, so the host link has none of its own for permission upgrades.
11. After a reset the cache, the queue and the miss table are empty. The host link sends no fill for a miss that it saw before the reset and itself completes every invalidation still outstanding. An old fill could otherwise match a new miss of the same page and cache a stale translation, and the queued invalidations are lost with the queue.
12. The design relies on the host link's rules in the interface specification, section Rules for the host link. Every miss gets exactly one fill, the fills of one page and PASID return in miss order, a failed translation comes as a fill without read or write permission, and a cached translation is replaced only after it has been removed.

The design leaves two orders free for two edges, as the interface specification, section Where requests meet, states. An invalidation accepted at M-2 or M-1, just before a miss leaves at M, may or may not poison the miss. Not poisoning is correct, because the host link fetches the translation after it sees the miss, and poisoning only drops a good fill. An invalidation accepted at F+1 or F+2, just after a fill is accepted at F, may or may not be seen by the fill check. If it is not, the fill is written first and the pass removes it (rule 2). Both windows let the invalidation's check and the miss table's write stay in their own pipeline stages, with no bypass between them.

A translation larger than 1 GB is cached as the 1 GB block that holds ``fill_addr``, with the physical page bits from bit 30 up to its size taken from the VA. The guard checks the fill at its full size. A fill's page is stored with the bits below its size cleared, and every hit takes those bits from the lookup's VA.

These rules, and the bank's slot sharing, are checked by two Murphi models at the smallest size at which requests collide. The message model covers the host link, the guard and the front end, and treats any message that a state does not expect as an error. The bank pipeline model follows one bank and the spine's slot scheduling cycle by cycle. Both check ownership, data, order and deadlock, and run with ``make model`` outside CI. Their counterexamples settled five rules, which the interface specification now states:

* A pass waits until every accepted fill has been checked, not only until the fills that passed the check are written. A fill still in the check when its invalidation arrived could otherwise pass after the sweep.
* The host link keeps at most one local invalidation outstanding, because ``cpl_local`` does not say which one completed.
* The host link keeps fewer than 4,096 misses of one page unanswered, the range of the miss table's count.
* The completion wait of eight cycles counts from the edge at which the last ``sweep_done`` is sampled. The bank model fails with a wait of three cycles and passes with four.
* A second poisoning resets the poison count, so a fill for a miss that came between the two invalidations can be dropped. That is safe and costs one miss.

The bank model also gives the longest pass as four cycles for each set plus the six-set lag, which is 1,053 cycles at full size. The models' sizes, what they leave out and the testbench case that each counterexample became are given in the document "Ordering models", under each model and in its section "Testbench cases".

The bank
--------

Each SRAM holds one way of all 256 sets, addressed by the set index. One word holds one entry.

.. list-table:: SRAM word
   :header-rows: 1

   * - Bits
     - Field
   * - 44:0
     - base VA[56:12], zero below the entry's size
   * - 47:45
     - size, log2 size minus 12 (0 to 4, that is 4 KB to 64 KB)
   * - 67:48
     - PASID
   * - 107:68
     - physical page PA[51:12], zero below the entry's size
   * - 113:108
     - permissions, in the layout of the interface specification, section Permissions
   * - 127:114
     - unused, written as zero

The bank and set indices that the interface specification, section Lookups, gives use only address bits at or above bit 16, so every entry of 4 KB to 64 KB lies in exactly one bank and one set.

A lookup reads all four ways of its set. A way hits when its valid bit is set, its PASID is equal and the VA agrees with its base above its size. The large-page array is compared at E3 in the same way.

Replacement follows the interface specification, section Lookups, with three pseudo-LRU bits per set and a round-robin pointer for the large-page array.

A fill writes its way at E4, from the valid and replacement bits registered at E3, and the top leaves the bank idle in the cycle after a fill. Selecting the victim straight from the 1,024 valid and 768 replacement flops at E2 missed the SRAM's write-enable setup by 66 ps after placement and repair (run r02). A bank sweeps one set in every cycle in which its input register holds no request and held no fill in the cycle before. The sweep reads the set's four ways, compares them with the four ranges, and clears the matching valid bits two cycles after the read. The large-page entries are compared with the four ranges once per pass. Range registers not loaded since the previous start match nothing. The bank pulses ``sweep_done`` when it has read all 256 sets, applied their clears and checked its large-page entries. ``clear_all`` clears every valid bit of the bank, and serves the register port's flush.

The spine
---------

The west input register and the bank hash sit at the spine's west end. The request register at E1 drives all four banks, with ``req_valid`` set for one of them. In a fill slot the same bus carries the fill. The context pipeline carries the ID, VA[56:0] and PASID from E1 to E7, where the east output register joins them to the bank's result. Each bank pair's two results are merged at E6 next to the pair, and only the bank that took the lookup returns ``rsp_valid``.

The spine counts the sets that each bank has swept during a pass. It can do so exactly, because a bank sweeps in every cycle in which the spine sends it no lookup or fill. It also keeps a pace of one set every four cycles from the load of the bank's ranges. When a bank with a pass in progress is more than six sets behind that pace, the spine forces a sweep slot, in which ``lookup_ready`` is low for one cycle and every bank sweeps. A force that falls in a fill slot is held until the cycle after the slot, and the next force still falls due no sooner than four cycles after the held one was due, so fills do not slow the pace. Fill slots count as busy cycles of their bank. The threshold of six covers the four sets that a run of 16 consecutive lookups to one bank costs (a stream in 4 KB steps moves to the next bank every 64 KB), plus two for the registered ``lookup_ready``. Such streams therefore keep the full rate, and under full load to one bank the pass keeps the pace.

The register block sits at the spine's centre. The invalidation front end with its two register-file SRAMs, the fill guard and the east output register sit at the east end.

Reset
-----

``rst_n`` is registered twice at the top. The top's logic is held in reset by a third register, loaded from ``rst_n`` and both stages together, which falls at edge R and rises at X+2 (edges as in the interface specification, section Clock and reset). Each bank registers the second stage once more, and that stage also rises at X+2, so the top and the banks leave reset at the same edge. The ready, valid and acknowledge registers take ``rst_n`` itself as their last gate and are held low by the top's reset until X+2, which gives the port behaviour of the interface specification, section Clock and reset.

Reset clears every valid bit (cache and large-page array), the LRU bits, the queue pointers, the miss table's valid bits, the pass state and the counters. SRAM contents are not cleared and need not be, because nothing in them is read as valid after reset. There is one clock domain, so a reset always acts on the whole design. The scan path is not reset.

Scan and clock gating
---------------------

The chains run in the order that the interface specification, section Scan chains, gives. Each bank chain ends on a lockup latch at its ``scan_out`` pin, because neighbouring banks sit on different clock branches. That latch also covers the crossing into the next segment, so the crossing from bank 3 into the top's segment needs no latch of its own. Each chain also enters through a lockup latch at the top, ahead of bank 2, so that every bank takes ``scan_in`` from a latch that opens on the falling edge, as its budget assumes (section Budgets). Inside each bank and in the top's segments, a chain keeps the flops of each clock gate together, so that most shifts stay inside one gate's tree. From release 2.1 on, each bank chain's head flop is clocked through a delay buffer, because ``scan_in``'s budget counts from the registers' mean and the heads' trees came out 37 ps ahead of it once the state's gated trees had raised the mean (run r36).

The top's segment is placed last for timing. Ending a chain on a lockup latch would fail the top's ``scan_out`` budget in ``func``, because the latch opens at 416.5 ps and 416.5 ps plus the 500 ps output budget plus 30 ps of uncertainty is 946.5 ps, more than the 833 ps cycle (1,001.5 ps against 943 ps before release 2.0). From a rising-edge flop, the path has 303 ps for clock-to-output and wire. As built, each top segment ends on a register-port flop 11.5 to 16.2 um from its ``scan_out`` pin (run r25).

``scan_en`` reaches every scan flop and every clock gate's test enable through a buffer tree, so that all flops at both levels shift and capture on the same edges. Every clock gate is an ICG cell behind a wrapper, with its test enable on ``scan_en``.

Clock gates for power
~~~~~~~~~~~~~~~~~~~~~

From release 2.1 on, the valid and replacement flops, the register files and the SRAMs are clocked only in the cycles that write or read them. Every added gate is an ``atc_clock_gate`` with ``scan_en`` on its test enable, so every flop and macro is clocked in shift exactly as in release 2.0. Each gated flop or macro holds its value when its enable is low, so the change is invisible at every port, cycle for cycle.

.. list-table:: Clock gates added in release 2.1
   :header-rows: 1

   * - Gate
     - Count
     - Clocks
     - Enable
   * - valid group, in each bank's ``u_state``
     - 16 a bank
     - the 64 valid flops of 16 consecutive sets (sets 16g to 16g+15)
     - the bank's reset register, the registered ``clear_all``, the sweep's clear register when it clears any way of a set in the group, or the E3 fill register when a small fill to a set in the group writes its victim way (a free way or a replacement)
   * - replacement group, in each bank's ``u_state``
     - 16 a bank
     - the 48 pseudo-LRU flops of the same 16 sets
     - the bank's reset register, the E3 fill register for a small fill to a set in the group, or the registered hit and its set, which drive the update of a set in the group
   * - SRAM, in ``atc_sram_256x128``
     - 4 a bank
     - one way's ``fakeram_256x128``
     - any lookup, sweep read or small fill of the bank (one enable for its four SRAMs), while ``ce_in`` still selects the way
   * - register file write, in ``atc_regfile_32x46``
     - 2
     - ``wclk`` of one queue register file
     - the write enable
   * - register file read, in ``atc_regfile_32x46``
     - 2
     - ``rclk`` of one queue register file
     - the read enable

Each group enable is made of exactly the registered terms that write the group's flops, so the gate is open in every cycle in which a flop of the group can change. A group is found by comparing the set's upper four bits with the group number, so each enable is a 4-bit compare and an OR of up to four terms, and has most of the cycle even though the gate is clocked ahead of the flops. A hit writes only replacement bits and a sweep clear only valid bits, so the two kinds of flop get separate gates. The group size of 16 sets is chosen by area: 32 gates take 8.4 um2 of cells and their decode about 5 um2, and the four SRAM gates with their buffers about 2 um2, inside the 27 um2 that the bank's utilization window leaves in release 2.0 (54.33% of the core against the window's 54.5%). The bank's outline stays at release 2.0's 158.544 by 100.440 um; the floorplan stage still reports the outline that 53% would give, but no longer follows it. Groups of 8 sets would take 64 gates (16.8 um2 of gates alone), and groups of 32 sets clock twice as many idle flops on every write.

The SRAM gate is clocked ahead of the SRAM, and its enable must meet the gate's setup at the gate's clock pin, not the SRAM's setup at ``ce_in``. The way's own enable waits for the victim decode from the registered set state, and with it synthesis grew the bank by 41 um2 and the gate's enable missed setup by 31.7 ps after routing (run r36). The gate therefore opens on any lookup, sweep read or small fill, which covers every access of every way, and the way's ``ce_in`` still decides whether the SRAM reads or writes. A fill thus clocks the three other SRAMs with ``ce_in`` low, and fills are rare. The enable is buffered at each gate, since from the centre column its wire reached the gate with a slew of about 330 ps. The register-file gates take their enables from the input register and the queue's pop, as ``wen_in`` and ``ren_in`` do. Both macros hold their read word while not enabled (their models in the testbench's macro folder), so an idle cycle without a clock edge gives the same output as one with an edge and the enable low. The clock-tree stage reports each SRAM gate's enable slack and its SRAM pin's arrival against the registers' mean.

Equivalence between the synthesized and routed netlists and the RTL does not show that a gate never skips an edge that mattered. The gate check of the verification plan runs the testbench's tests with a shadow copy of the valid and replacement state and of each macro clocked on every edge, and compares them with the gated ones in every cycle.

Both levels' clock-tree stages take every macro clock off the tree builder, so that the macros are not put on a tree of their own. From release 2.1 on they take the gate's clock pin off instead, place the gate next to its macro pin with a buffer between gate and pin, and after the tree feed the gate from the branch that brings the macro pin's arrival nearest the registers' mean (bank) or the target (top), as before for the pin itself. The synthesized netlist carries the same gates, so equivalence holds at both levels.

A sweep that reads only the valid ways of its set would save SRAM clock power only where the cache is sparse, and needs a second read of the valid bits on the sweep's own index: a 256-to-1 selection of four bits, about 1,020 two-input multiplexer equivalents (some 70 to 90 um2 placed), three times the bank's spare area. It is not built.

Floorplan
---------

Bank
~~~~

.. image:: atc_bank_routed.png
   :alt: the routed bank, four SRAMs along the north edge and the logic in the centre column and the port strip
   :width: 100%

The routed bank (run r41, release 2.1), north up. The four SRAMs stand along the north edge, and the ports lie along the south edge.

The bank's outline follows from its area at the specification's 53% utilization and 1.6:1 aspect ratio. The floorplan stage sums the synthesized netlist, counts each plain flop as its scan twin, adds the eight lockup latches, and allows 3% for the placement's repairs::

   A_sram  = 4 x 16.72 um x 84.0 um                          =  5,617.9 um2
   A_cells = synthesized cells                                =  2,356.2 um2
   A_scan  = scan flops and lockup latches, added             =    236.9 um2
   A_core  = (A_sram + 1.03 x (A_cells + A_scan)) / 0.53     = 15,645 um2
   H_die   = 372 rows x 0.27 um                               =  100.440 um
   W_die   = A_core / 99.360 um + 2 x 0.54 um, on 0.432 um    =  158.544 um

The row count is the one of the form 8q + 4 nearest the height sqrt(A_core / 1.6) plus the two core margins, because only such a bank keeps its rows, rails and M4 tracks in place when it is mirrored about x. The die is 158.544 by 100.440 um (1.58:1), 15,924 um2, within the specification's 15,400 to 16,300 um2, and the core is 157.464 by 99.360 um (floorplan stage, run r25). Routed, with the clock tree, 795 hold buffers, the port buffers, the taps and the repairs, the bank fills 54.28% of its core (``make metrics``, run r25).

The SRAMs' 84 um height leaves 15.3 um of rows between the core's south edge and the SRAMs for the port registers and for every wire that crosses the bank from west to east, on M2 and M4 only. The plan put each pair's way compares and sweep comparators in its channel, but each compare cone also reads the four sweep ranges and the lookup key, which every way and the large-page array share. Fenced into the channels, the cones made 910 nets cross under way 1 and 800 under way 2, against 626 tracks. The compares therefore stay in the centre column, and soft blockages keep logic out of the channels and out of the bands under the SRAMs, which leaves 436 and 448 nets there (run r04).

.. list-table:: Bank floorplan, west to east (run r25)
   :header-rows: 1

   * - Content
     - x (um)
     - Orientation
   * - way 0 SRAM
     - 0.540 to 17.260
     - MY, pins facing east
   * - west channel with the pins of ways 0 and 1 and a 1.296 um hold-buffer strip at each
     - 17.260 to 39.258 (22.0 um)
     -
   * - way 1 SRAM
     - 39.258 to 55.978
     - R0, pins facing west
   * - centre column with the way compares and sweep comparators of all four ways, the valid and LRU flops, the large-page array and sweep control
     - 57.058 to 101.466
     -
   * - way 2 SRAM
     - 102.546 to 119.266
     - MY, pins facing east
   * - east channel with the pins of ways 2 and 3 and their hold-buffer strips
     - 119.266 to 141.264 (22.0 um)
     -
   * - way 3 SRAM
     - 141.264 to 157.984
     - R0, pins facing west

The SRAM's pins are on its west edge in R0, which is why ways 0 and 2 are mirrored. All 262 ports lie on the south edge on M5, at a pitch of 0.576 um, with ``clk`` at x = 79.260 um. From west to east they are the requests, ``scan_in``, ``scan_en`` and ``rst_n``, ``clk``, ``scan_out``, the results and the sweep ports. The bank routes on M1 to M5.

Top
~~~

.. image:: atc_top_routed.png
   :alt: the routed top level, four banks around the spine, with the top's wires on M6 and M7 over the banks
   :width: 100%

The routed top level (run r41, release 2.1), north up. The four banks sit around the spine, and the top's wires run over the banks on M6 (blue) and M7 (pink).

The top's outline is set by the banks, the spine and the plain channels::

   W_top = 2 x 11.664 um + 2 x 158.544 um + 9.936 um   = 350.352 um
   H_top = 2 x 4.320 um  + 2 x 100.440 um + 29.160 um  = 238.680 um   (1.47:1)

The die is 83,622 um2 (run r25), within the specification's 85,000 um2. Bank origins stand on 0.432 um in x and 4.32 um in y, so that the rows and tracks of the mirrored banks fall on the top's own, and the channels asked for come out slightly narrower.

.. list-table:: Channels as built (``make metrics``, run r25)
   :header-rows: 1

   * - Channel
     - Asked
     - Built
     - Holds
   * - west and east strips
     - 11.664 um
     - 11.66 um
     - the port registers beside the west and east pins
   * - between the west and east banks
     - 10.0 um
     - 9.94 um
     - the H-tree's trunk, between banks 2 and 3
   * - north and south strips
     - 4.32 um
     - 4.32 um
     - one grid step of rows along the edge, with the south pins' port buffers and the tree's root
   * - spine, between the north and south banks
     - 30.0 um
     - 29.16 um
     - the top's logic and its east-west wiring

Every plain channel is within the specification's 12 um. The west and east strips were widened from 4.32 um to bring the die from 1.41:1 back near 1.5:1 (run r12). The spine's height is set by wiring and not by area. At 22 um the first global routes overflowed by 95,600 tracks, and at 29.16 um by 21,983, which the router's iterations cleared (run r09). The top's 5,477.2 um2 of cells fill only 29% of the 19,086 um2 of core outside the macros (sign-off, run r25).

.. list-table:: Macros of the top (run r25)
   :header-rows: 1

   * - Instance
     - Lower-left corner (um)
     - Orientation
   * - ``u_bank0``
     - (11.664, 133.920)
     - R0
   * - ``u_bank1``
     - (180.144, 133.920)
     - R0
   * - ``u_bank2``
     - (11.664, 4.320)
     - MX
   * - ``u_bank3``
     - (180.144, 4.320)
     - MX
   * - ``u_inval_frontend.u_queue_high.u_macro``
     - (302.184, 110.928)
     - R0
   * - ``u_inval_frontend.u_queue_low.u_macro``
     - (314.280, 110.928)
     - R0

Banks 2 and 3 are mirrored about x, so that every bank's ports face the spine. The 91 west pins lie along the spine on M4. Of the 360 east pins, 141 lie on M4 within the spine band and the rest on M6 over the east banks, and the queue SRAMs stand 30 um back from the east edge to leave the band beside those pins to the port registers. The 98 clock, reset, scan and register pins lie on the south edge on M7 near the centre. The top routes signals on M1 to M7 and its power on M8 and M9.

Clock
-----

The clock pin is at the middle of the south edge, on M7. The H-tree runs north between banks 2 and 3 to the spine, splits west and east along a row between two M8 straps, and drops north and south to each bank's clock pin. Every stage of the tree is one master (``BUFx24_ASAP7_75t_L``), and the tree's wires run on M6 and M7 with double width and spacing.

.. list-table:: H-tree as placed (the incremental build that preceded run r24; the cells and arms are placed by script and the same in run r25, the arrivals not measured again)
   :header-rows: 1

   * - Point
     - Location (um)
     - Distance from the pin
   * - clock pin
     - (175.184, 0)
     -
   * - centre, where the trunk meets the arms
     - (175.164, 118.125)
     - 118.1 um
   * - west and east branch points
     - (90.924, 118.125) and (259.404, 118.125)
     - 202.4 um
   * - taps of banks 2 and 3
     - (90.924, 104.610) and (259.404, 104.610)
     - 215.9 um
   * - taps of banks 0 and 1
     - (90.924, 134.070) and (259.404, 134.070)
     - 218.3 um

The arms run in the gap between M8 straps nearest the spine's middle, because the via stacks under each strap block M6 (run r10). The top's own registers hang off a root for the clock gates and a root for the other registers at each branch point, and delay buffers on these roots and two at each tap bring both levels' registers to the latency of the deepest gated tree. The tree's cells stand as mirror images about the core's middle, and its nets are routed first and alone, so each arm is one M6 segment and one M7 drop, the two of equal length (run r21). A last stage after the ECO may swap tap cells to their slower threshold twin, judged at SS and FF together. In run r25 the taps came out 5.5 ps apart at SS and 3.8 ps at FF, the east taps the later ones, and no swap was possible; run r28 later traced the east arm's lag to other nets that the router ran on the track beside it.

From release 2.0 on, while the other nets route round the tree, obstructions on M6 and M7 keep the two nearest tracks on either side of every straight run of both arms free, so that both arms have the same neighbours. The arm check (``make arm-check``) bounds the difference of the two arms' extracted capacitance at 2.0 fF. Run r28 measured about 1.4 ps of tap delay at SS for each fF of difference, so 2.0 fF costs at most 2.8 ps of the specification's 10 ps tap spread, less than a third, and leaves the rest to the cells, the tap buffers and the banks' own inputs. Release 1.2's arms differed by 3.39 fF on sign-off's extraction, which fails the check; release 2.0's figures are in the table below.

.. list-table:: Clock budgets, as built at SS (flat timing, run r33, release 2.0)
   :header-rows: 1

   * - Figure
     - Plan
     - As built
     - Specification's limit
   * - pin to tap
     - 250 ps
     - 287.8 to 289.4 ps
     -
   * - tap to the banks' mean register arrival
     - 300 ps to the latest
     - 130.6 ps, the mean in each bank (the bank's view, run r33)
     -
   * - insertion, pin to any register
     - 550 ps
     - 467.1 ps
     - 595 ps
   * - tap spread
     - equal wire and stages
     - 1.6 ps
     - 10 ps
   * - skew across both levels
     - balanced trees
     - 77.9 ps
     - 100 ps

The taps sit later than the tree's wire needs, because the delay buffers carry the banks up to the top's gated trees. In release 2.0 the banks' registers see the clock about 419 ps after the pin on average at SS (tap plus the bank's mean of 130.6 ps), and the skew across both levels is 77.9 ps against 72.2 ps in release 1.1 (flat timing, runs r33 and r25). The arms carry 16.889 and 17.290 fF on sign-off's extraction, 0.401 fF apart (``make arm-check``, run r33). The tap and insertion figures at FF are given in the integration notes, section Clock and reset.

Paths across a bank boundary launch and capture on different branches below a branch point, and the 5% OCV derate acts on the clock paths that they do not share. The plan counted about 30 ps of hold on such paths (5% of about 300 ps on each side). As built, the derates widen the spread between the latest and the earliest register by 53.9 ps at SS and 31.6 ps at FF (flat timing, run r25). Hold repair covers them. In release 2.0 it took 4.23% of the cell area of both levels (bank 1.80%, top 9.02%, the top's leg buffers of run r22 and the buffers that hold the top's budget minimums included) against the specification's 8%, while SLVT cells are 6.22% of all cells (bank 2.89%, top 12.45%) against its 28% (``make metrics``, run r33).

In release 2.0 the top's worst setup path launched on the east register root and was captured behind the fill guard's gate on the centre gates root, 46 ps earlier, and about 1,547 of the top's 6,361 hold buffers ended in the fill guard, 9.02% of the top's own cell area. From release 2.1 on, the top's hold buffers are sorted by the roots that launch and capture their paths (``scripts/hold_buffer_ends.tcl``, run r40). The sort showed that the placer had left many gates beside their enable logic, up to 200 um from their registers, so that a gate hung on the root nearest itself, and the gated trees were up to 209 ps deep. The H-tree stage therefore places each gate in the middle of its registers before it hangs the gates on the roots, each gate is delayed to the latest gate of its root in two passes with two buffer sizes, and the register roots are balanced again after the queue SRAMs are hung. ``make metrics`` counts the repair's hold buffers and the top's leg buffers, and judges both the top's own share and the share of both levels against the specification's 8%.

The top's flow holds every output port with 8 ps of setup beyond sign-off's bar. The hand-off SDC gives the clock reference as a value, which gets no clock reconvergence credit, and the credit that sign-off gives the same paths was about 7 ps in release 2.0 (run r34). Inputs lose the same credit. The hand-off check times every port of both levels, inputs and outputs, setup and hold, on the hand-off SDCs and must pass on every file.

Power
-----

.. list-table:: Power grids (as in run r25; unchanged in release 2.0)
   :header-rows: 1

   * - Level
     - Grid
     - Static drop budget
   * - ``atc_bank``
     - M1 and M2 rails, and M5 straps 0.12 um wide on a 2.88 um pitch that also cross the SRAMs' M4 supply bars. The supply ends on M5, which holds the bank's pins.
     - 0.5% (3.5 mV) from release 2.0, 1% before
   * - ``atc_top``
     - its own rails and M5 straps in the spine, and a mesh on M8 and M9 over the whole die, joined to every bank's M5 straps by via stacks through M6 and M7, which carry no straps
     - 2.5% (17.5 mV) from release 2.0, 2% before

The drops of the two levels add, so the specification's 3% per rail is split as above; the locked limits of release 2.0 give the bank 0.5% and the top 2.5%. The millivolts are taken at the typical 0.7 V, where the drop is judged. The plan counted each ``fakeram_256x128`` at 4 mW and each ``fakeregfile_32x46`` at 1 mW, the specification's figures, which put 16 mW of SRAM in each bank (about 23 mA at 0.7 V) and 2 mW in the top. The sign-off power run adds those figures to the SRAMs' Liberty power, so it counts 6.98 to 7.05 mW for each 256x128 and 6.83 mW for each 32x46 (run r16, with the same SRAMs and workload in release 1.1, estimates). Every drop below rests on that power and is an estimate too.

As built, each net has an M8 and an M9 strap 1.6 um wide every 5.4 um (run r25). At 10.8 um the drop at the banks' pins was 1.9% of the top's 2% (run r10). The stacks from the M5 straps up to M8 keep to six rows of cuts, so that their M6 pads stay within M6's 640 nm width limit. Each queue SRAM has its own M5 straps, 0.216 um wide on a 0.576 um pitch, across all its supply bars, because with the spine's straps alone the drop there was 4.9% (run r10). The top is fed at VDD and VSS bumps, each on a 50 um grid with the two grids 25 um apart and 16 um pads, and the feed points are the points on each net's M9 straps under its pads.

.. list-table:: Static drop at 833 ps, estimate (sign-off, run r33; run r25 at 943 ps in brackets)
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Specification's share
   * - ``atc_bank``
     - 0.27% (0.23%)
     - 0.23% (0.18%)
     - 0.5%
   * - ``atc_top``
     - 1.24% (1.12%)
     - 1.92% (1.73%)
     - 2.5%
   * - both, added
     - 1.51%
     - 2.15%
     - 3%

The top's worst drop lies at the queue SRAMs, whose estimate carries 5.83 mW of Liberty power each on top of the plan's 1 mW.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

Power is judged by sign-off's power run at TT on the testbench's workload test, at 833 ps. The macros' share rests on their typical-only Liberty views, which charge 1.345 pJ on each edge of an SRAM's clock pin whatever ``ce_in``, and is an estimate. In release 2.0 the whole block drew 166.9 mW, of which 66.0 mW are the fixed macro figures, 51.7 mW the SRAMs' clock pins, 2.3 mW the SRAMs' leakage and other pins, 13.2 mW the register files' clock pins, 21.0 mW the banks' logic (4 x 5.24 mW) and 12.8 mW the top's logic (run r35). The 1,792 valid and replacement flops of each bank were clocked on every edge and drew 2.60 mW of the bank's 5.24 mW, and the clock buffers that drive them about 1.2 mW more, 3.81 mW in all.

Release 2.1's targets follow from the gates above. The logic's own power (``logic_power_mw``, that is ``power_mw`` less ``macro_power_mw``) is a goal at each level and does not depend on the macros' views.

.. list-table:: Release 2.1's power targets (workload, TT, 833 ps)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Target
     - Derivation
   * - bank ``logic_power_mw``
     - 5.24 mW
     - at most 3.6 mW
     - about 3.0 mW of the gated flops' and their buffers' 3.81 mW is expected back, the gates' own power and the flops' data-pin and leakage power staying, which gives about 2.2 mW; the bound leaves 1.4 mW for the estimate, for a bank judged alone
   * - top ``logic_power_mw``
     - 12.83 mW
     - at most 12.8 mW
     - four register-file gates and their buffers paid for by fewer hold buffers
   * - top ``power_mw`` (whole block)
     - 166.9 mW
     - at most 140 mW
     - 166.9 less 4 x 3.0 mW in the banks' logic, 13.1 mW of register-file clock (enables high in 0.4% of cycles) and 6.2 mW of SRAM clock (``ce_in`` high in 88% of cycles), about 135.6 mW, with 4.4 mW for the estimates

As built, the bank draws 29.64 mW on the workload with 1.67 mW of logic, and the whole block 132.9 mW with 12.05 mW of logic at the top (run r41, estimates). The two logic bounds are not independent. With the top at 12.8 mW and the macros' savings as above, the block's 140 mW holds only while each bank stays at about 3.35 mW or less, so the block's bound is the tighter one for the banks. The macros' saving is given apart from the logic's, as an estimate on their views: a compiled SRAM that gates its own internal clock by ``ce_in`` would show little of it. The standard cells' saving holds on any macro.

Budgets
-------

Every budget counts from the mean clock arrival at the port registers. A boundary cycle of 833 ps less 30 ps of setup uncertainty leaves 803 ps, which the two sides share (913 ps at release 1.2's 943 ps). The top's own ports have minimum delays of zero.

The top's port budgets are given in the interface specification, section Ports. Inside the top, every input goes to a register and every output comes from one, with these shares.

.. list-table::
   :header-rows: 1

   * - Ports
     - Share inside the top
   * - west inputs
     - 803 - 380 = 423 ps, pin to register
   * - ``lookup_ready`` and east outputs
     - 803 - 420 = 383 ps, register to pin
   * - east inputs
     - 803 - 470 = 333 ps, pin to register
   * - register port, ``rst_n`` and ``scan_out``
     - 803 - 500 = 303 ps

The partition budgets split each boundary cycle between the top's pipeline and the bank, which registers every port next to its pin. The top's side holds the long wires. The request register (E1) and the sweep registers broadcast across the spine to all four banks, and each bank's output register (E5) drives about 60 um of M4 to the pair-merge register (E6) beside its pair, about 12 fF with the flop's pin. The scan ports see a lockup latch that opens on the falling edge.

Each budget is the top's share. An input's maximum delay is the latest time after the bank's mean clock arrival at which the top delivers the bit, and the bank's share is what the 803 ps leave after it. An input's minimum delay is the earliest time at which the top may change the bit, and the bank needs no more than that for hold. An output's maximum delay is the time that the top needs from the pin to its register, and the bank's share is the rest. An output's minimum delay, taken negative, is the earliest time after the mean at which the bank may change the pin. The budgets are kept in one table among the bank's constraints, which the bank's SDC and flat timing both read.

The groups split the valid bits from the data, because the top delivers them at different times. For release 2.0 the budgets were derived again for the 803 ps boundary cycle from the shares that flat timing measured at 943 ps on sign-off's extraction (run r31), since a share is an absolute time and does not shrink with the clock; the cut between the two sides moved to where each has room. The request data (top 541.5 ps and bank 254.5 ps at 943 ps) and the sweep data (592.5 and 210.6 ps) had no room at all in 803 ps, so each side had to close inside its own share. The sweep data's minimum rose from 5 to 20 ps, still 10 ps under the top's earliest arrival at FF in run r31, so that the bank needs fewer input hold buffers, which had taken most of its share: the bank's sweep data share fell to 141 ps (run r32). Each other maximum leaves both sides at least 30 ps over run r31's shares, and each minimum lies at least 10 ps under the top's earliest arrival there. The request data keep a minimum of zero, because the request register is clocked ahead of the banks. For ``scan_in`` the minimum is the half cycle of 416.5 ps less 71.5 ps for the clock between the latch's branch and the bank, and for ``scan_out`` the bank may change the pin from 100 ps after the mean, which its own latch meets by far; ``scan_out``'s maximum of 150 ps leaves the bank 653 ps from the falling-edge latch (674 ps at 943 ps in run r31, less the earlier falling edge).

From release 2.0 on, the top's flow holds its side of every budget itself: before each repair after the clock tree, it measures each bank pin against its group's budget, counted from the bank's mean clock arrival (which the bank's views carry per corner) as flat timing counts it, and sets a maximum or minimum delay exception with 10 ps of margin where the budget is tighter than the pin's own check. The repairs then close the top's share, and flat timing confirms it.

.. list-table:: Partition budgets in ``func`` at 833 ps, and each side's share as built (flat timing, run r33)
   :header-rows: 1

   * - Group
     - Ports
     - Maximum delay
     - Top's share at SS
     - Bank's share at SS (at most)
     - Minimum delay
     - Top's earliest or need at FF
     - Bank's need or earliest at FF
   * - request valid
     - ``req_valid``, ``req_fill``
     - input delay 395 ps
     - 327.9 ps
     - 352.0 ps (408 ps)
     - input delay 10 ps
     - earliest 73.1 ps
     - needs -42.4 ps
   * - request data
     - ``req_vpn``, ``req_pasid``, ``fill_size``, ``fill_ppn``, ``fill_perm``
     - input delay 545 ps
     - 475.8 ps
     - 215.1 ps (258 ps)
     - input delay 0 ps
     - earliest 54.9 ps
     - needs -11.7 ps
   * - sweep control
     - ``sweep_load``, ``sweep_start``, ``clear_all``
     - input delay 490 ps
     - 415.0 ps
     - 268.2 ps (313 ps)
     - input delay 15 ps
     - earliest 90.8 ps
     - needs -33.1 ps
   * - sweep data
     - ``sweep_index``, ``sweep_base``, ``sweep_size``, ``sweep_pasid``
     - input delay 585 ps
     - 532.1 ps
     - 141.2 ps (218 ps)
     - input delay 20 ps
     - earliest 75.9 ps
     - needs 0.4 ps
   * - control
     - ``rst_n``, ``scan_en``
     - input delay 450 ps
     - 384.1 ps
     - 110.5 ps (353 ps)
     - input delay 35 ps
     - earliest 113.2 ps
     - needs 15.7 ps
   * - scan in
     - ``scan_in``
     - input delay 700 ps
     - 606.3 ps
     - not timed in flat ``func`` (103 ps)
     - input delay 345 ps
     - earliest 417.0 ps
     - needs 3.9 ps
   * - result
     - ``rsp_valid``, ``rsp_hit``, ``rsp_ppn``, ``rsp_perm``
     - output delay 460 ps
     - 331.0 ps
     - 243.2 ps (343 ps)
     - output delay 0 ps
     - needs -35.2 ps
     - earliest 28.3 ps
   * - sweep done
     - ``sweep_done``
     - output delay 540 ps
     - 430.2 ps
     - 218.4 ps (263 ps)
     - output delay 0 ps
     - needs -91.3 ps
     - earliest 56.2 ps
   * - scan out
     - ``scan_out``
     - output delay 150 ps
     - not timed in ``func``
     - 628.0 ps (653 ps)
     - output delay -100 ps
     - needs 5.3 ps
     - earliest 444.0 ps

Flat timing measures each share at the bank's own cells on the port's nets: at the first cells that an input drives, and at the cell that drives an output. Setup is measured at SS and hold at FF. A bank's share of hold is the earliest arrival that its registers can take (for an input) and the top's the earliest that its registers can take (for an output). Both must stay on their side of the minimum delay.

Every chain enters the banks from a lockup latch that opens on the falling edge, bank 2 from the chain's head latch at the top, so ``scan_in`` changes half a cycle after the edge. The top's ``func`` constraints take out the setup of the scan paths into and between the banks, because they carry no data while ``scan_en`` is low, and ``shift`` times them. Their maximum delays therefore bound only the bank's side in ``func``. In ``shift``, every port keeps the minimum delay of the table, ``scan_in`` counts from the falling edge at 5 ns (minimum 4,900 ps, maximum 5,500 ps), and every other maximum is 40% of the period.

A register next to its pin needs far less than its share, and that spare time covers the OCV that the budgets leave out. The top's sign-off times every boundary path with the banks' timing views. Flat timing measures the two shares, and the top's flow holds its own side before each repair (section Budgets, above). The integration notes, section Partition budgets, give the worst slack across each boundary.

Workload figures
----------------

The testbench's workload run prints three figures as ``FIGURE`` lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured as
     - Bound
     - By design
     - Measured (sign-off, run r25)
   * - ``lookups_per_cycle``
     - lookups accepted per cycle over 10,000 cycles of back-to-back hits spread over all banks, with no fill, while a pass runs on ranges that those lookups do not touch
     - at least 1.0
     - 1.0
     - 1.0
   * - ``latency_cycles``
     - the longest edge count from a lookup's acceptance to the capture of its result
     - at most 9
     - 8
     - 8
   * - ``invalidation_cycles``
     - the longest time from accepting an invalidation into an idle front end to presenting its completion, under full lookup load to one bank
     - at most 1,100
     - about 1,072
     - 1,074

Under full load to one bank, that bank sweeps only in forced slots, so it sweeps one set every four cycles and runs at most six sets behind that pace. The invalidation bound is the sum below. The small terms are estimates that the RTL fixes, and the workload run measures the total.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - queue write and read, size decode
     - 4
   * - fills in flight written (rule 2, none in the workload run)
     - 0
   * - four range loads and the start
     - 5
   * - 256 sets at one set every four cycles
     - 1,024
   * - lag of up to six sets
     - 24
   * - reaction of the registered ``lookup_ready``
     - 2
   * - last clear, ``sweep_done`` and its collection in the spine
     - 4
   * - completion wait (rule 4)
     - 8
   * - completion register
     - 1
   * - total, against 1,100
     - about 1,072
