Specification
=============

The address translation cache (ATC) translates the virtual addresses of a PCIe accelerator into physical pages. It sits beside the accelerator's host link. Lookups enter on the west edge, one per cycle, and each result leaves on the east edge eight cycles later as a hit with its page and permissions, or as a miss. The host link answers misses with fills, sends size-encoded invalidation ranges, and takes one completion for each invalidation pass. The design is built in ASAP7 at 1.06 GHz (943 ps) as one hardened partition, the bank, placed four times around a horizontal spine in the top level. It holds about 112,000 cells and 18 SRAM macros.

What is seen at the ports and registers is given in the interface specification. This document gives how the design produces it, with its floorplan, clock, power and budgets.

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
   * - functional mode (``scan_en`` low, 0.943 ns)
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
     - Planned cells
   * - bank pipeline and ways
     - ``atc_bank``
     - four ``fakeram_256x128`` SRAMs (one per way), 1,024 valid flops, 768 pseudo-LRU flops
     - 24,000 for the whole bank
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
     - 16,000 for the whole top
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

The E4 stage is the bank's critical path. The SRAM read data is taken as valid 240 ps after the edge (218 ps from the typical-only SRAM view plus a 10% derate), which leaves about 640 ps for the compare, the way select and the setup of the register. This figure is an estimate until the SRAM has a slow-corner view.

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

The bank index is ``VA[17:16] ^ VA[27:26] ^ VA[37:36] ^ VA[47:46]`` and the set index is ``VA[25:18]``. Every index bit lies at or above bit 16, so every entry of 4 KB to 64 KB lies in exactly one bank and one set. A large page is cached in the bank that its missed address hashed to, so it can be held by more than one bank.

A lookup reads all four ways of its set. A way hits when its valid bit is set, its PASID is equal and the VA agrees with its base above its size. The large-page array is compared at E3 in the same way.

Replacement within a set is tree pseudo-LRU with three bits per set, updated on every hit and fill. A fill takes the lowest free way first. The large-page array takes its lowest free entry, else the entry that a round-robin pointer names.

A fill writes its way at E4, from the valid and replacement bits registered at E3, and the top leaves the bank idle in the cycle after a fill. Selecting the victim straight from the 1,024 valid and 768 replacement flops at E2 missed the SRAM's write-enable setup by 66 ps after placement and repair. A bank sweeps one set in every cycle in which its input register holds no request and held no fill in the cycle before. The sweep reads the set's four ways, compares them with the four ranges, and clears the matching valid bits two cycles after the read. The large-page entries are compared with the four ranges once per pass. Range registers not loaded since the previous start match nothing. The bank pulses ``sweep_done`` when it has read all 256 sets, applied their clears and checked its large-page entries. ``clear_all`` clears every valid bit of the bank, and serves the register port's flush.

The spine
---------

The west input register and the bank hash sit at the spine's west end. The request register at E1 drives all four banks, with ``req_valid`` set for one of them. In a fill slot the same bus carries the fill. The context pipeline carries the ID, VA[56:0] and PASID from E1 to E7, where the east output register joins them to the bank's result. Each bank pair's two results are merged at E6 next to the pair, and only the bank that took the lookup returns ``rsp_valid``.

The spine counts the sets that each bank has swept during a pass. It can do so exactly, because a bank sweeps in every cycle in which the spine sends it no lookup or fill. It also keeps a pace of one set every four cycles from the load of the bank's ranges. When a bank with a pass in progress is more than six sets behind that pace, the spine forces a sweep slot, in which ``lookup_ready`` is low for one cycle and every bank sweeps. Fill slots count as busy cycles of their bank. The threshold of six covers the four sets that a run of 16 consecutive lookups to one bank costs (a stream in 4 KB steps moves to the next bank every 64 KB), plus two for the registered ``lookup_ready``. Such streams therefore keep the full rate, and under full load to one bank the pass keeps the pace.

The register block sits at the spine's centre. The invalidation front end with its two register-file SRAMs, the fill guard and the east output register sit at the east end.

Reset
-----

``rst_n`` is registered twice at the top and once more at each bank input, so the banks leave reset one cycle after the top's own logic. Every ready and acknowledge register is cleared by the first reset stage, so that no port accepts a transfer in the cycle after reset is first sampled. They stay low until the banks have left reset. The port behaviour is given in the interface specification, section Clock and reset.

Reset clears every valid bit (cache and large-page array), the LRU bits, the queue pointers, the miss table's valid bits, the pass state and the counters. SRAM contents are not cleared and need not be, because nothing in them is read as valid after reset. There is one clock domain, so a reset always acts on the whole design. The scan path is not reset.

Scan and clock gating
---------------------

Scan has eight chains at the top. Chain k runs from ``scan_in[k]`` through chain k of banks 2, 0, 1 and 3, then through the top's own segment k, to ``scan_out[k]``. Each bank chain ends on a lockup latch at its ``scan_out`` pin, because neighbouring banks sit on different clock branches. That latch also covers the crossing into the next segment, so the crossing from bank 3 into the top's segment needs no latch of its own. The top's segment ends on a rising-edge flop near the south pins.

The top's segment is placed last for timing. Ending a chain on a lockup latch fails the ``scan_out`` budget in ``func``, because the latch opens at 471.5 ps and 471.5 ps plus the 500 ps output budget plus 30 ps of uncertainty is 1,001.5 ps, more than the 943 ps cycle. From a rising-edge flop, the path has 413 ps for clock-to-output and wire.

``scan_en``, ``scan_in`` and ``scan_out`` are never registered. ``scan_en`` reaches every scan flop and every clock gate's test enable through a buffer tree, so that all flops at both levels shift and capture on the same edges. A bank holds about 3,460 scan flops, which gives each chain about 430 flops in each bank (estimate before synthesis).

Every clock gate is an ICG cell behind a wrapper, with its test enable on ``scan_en``.

Floorplan
---------

Bank
~~~~

The bank's first outline comes from its area at the specification's 53% utilization and 1.6:1 aspect ratio::

   A_sram  = 4 x 16.72 um x 84.0 um        = 5,618 um2
   A_cells = about 24,000 cells             = about 3,100 um2
   A_core  = (A_sram + A_cells) / 0.53      = about 16,450 um2
   W       = sqrt(1.6 x A_core)             = about 162 um
   H       = W / 1.6                        = about 101 um

The first outline is 166 by 104 um (17,264 um2). At 53% that leaves about 430 um2, 14% of the cell area, for the clock tree, hold buffers and repair buffers. The outline is set again from the area of the first synthesis, which its run record gives, by the same formulas. The height is a whole, even number of 0.27 um rows, and the origin and size lie on the placement and routing grids, so that the rows, rails and straps land in the same places when the bank is mirrored.

All ports lie on the south edge on M5. That is 262 pins on 166 um, about 0.6 um a pin, so pin room is no constraint. The clock pin is at the middle of that edge.

The four SRAMs stand along the north edge. Their 84 um height leaves a strip of about 16 um along the south edge for the port registers and for every wire that crosses the bank from west to east, on M2 and M4 only. From west to east they are placed as follows.

The plan put each pair's way compares and sweep comparators in its channel. Each way's compare cone also reads the four sweep ranges (base, mask and PASID) and the lookup key, which every way and the large-page array share, so the east pair's cones in their channel made 1,082 nets cross the rows under way 2, against about 440 with every cone in the centre column and 626 free tracks. The compares therefore stay in the centre column, soft blockages keep logic out of the channels and the bands under the SRAMs, and only each SRAM's read data, write data and address cross under it (run r04).

.. list-table::
   :header-rows: 1

   * - Position, west to east
     - Content
     - Orientation
   * - 1
     - way 0 SRAM
     - MY, pins facing east
   * - 2
     - channel of the west pair, with the pins of ways 0 and 1 and their hold buffers
     -
   * - 3
     - way 1 SRAM
     - R0, pins facing west
   * - 4
     - centre column with the way compares and sweep comparators of all four ways, valid and LRU flops, large-page array and sweep control
     -
   * - 5
     - way 2 SRAM
     - MY, pins facing east
   * - 6
     - channel of the east pair, with the pins of ways 2 and 3 and their hold buffers
     -
   * - 7
     - way 3 SRAM
     - R0, pins facing west

The SRAM's pins are on its west edge in R0, which is why ways 0 and 2 are mirrored. Its read-data pins lie in its lower half, near the port strip. The bank routes on M1 to M5.

Top
~~~

The top's outline is set by the banks and the spine::

   W_top = 2 x 166 um + 10 um   = 342 um
   H_top = 2 x 104 um + 22 um   = 230 um     (1.49:1)

The layout takes the banks as built (158.544 by 100.440 um) and a spine of 29.16 um, wider than planned, because at 22 um the first global routes overflowed and the placer spread the miss table along the whole spine (design review L2, run r09). The west and east strips are 11.664 um wide, which brings the die back to 350.352 by 238.680 um (1.47:1) and gives the port registers room beside their pins (run r10).

Banks 0 and 1 sit in the north half in R0, and banks 2 and 3 in the south half mirrored (MX), so that all bank ports face the spine. The spine is a band across the middle of the die. The west and east banks are 10 um apart (9.94 um as built), and the strips along the edges are 11.664 um wide at the west and east and 4.32 um at the north and south. All are within the specification's 12 um for a plain channel.

.. list-table:: Bank placement for the first outline
   :header-rows: 1

   * - Instance
     - Lower-left corner (um)
     - Orientation
   * - ``u_bank0``
     - (0, 126)
     - R0
   * - ``u_bank1``
     - (176, 126)
     - R0
   * - ``u_bank2``
     - (0, 0)
     - MX
   * - ``u_bank3``
     - (176, 0)
     - MX

The band's 7,524 um2 hold the top's 16,000 cells (about 2,070 um2 at the bank's cell density) and the two register-file SRAMs (204 um2), about 30% of it (estimate before synthesis). Its width is set by the east-west wiring on M2, M4 and M6 (the request and sweep buses, the context pipeline and the results), not by cell area.

The west end holds the lookup input and hash, the centre the register block, and the east end the invalidation front end, the fill guard and the result output. The 91 west pins lie along the spine on M4. The 360 east pins lie on M4 within the spine band and on M6 over the east banks beside it. Their registers sit in the spine as near as the banks allow, and the two register-file SRAMs sit back from the east edge to leave the band to them. The 98 clock, reset, scan and register pins lie on the south edge on M7 near the centre. The top routes signals on M1 to M7 and its power on M8 and M9.

Clock
-----

The clock pin is at the middle of the south edge, at (171, 0). The H-tree runs north on M7 up the channel between banks 2 and 3 to the spine's centre, splits west and east on M6 along the spine to the banks' centre lines, and drops north and south on M7 to each bank's clock pin. For the first outline the branch points are these.

.. list-table::
   :header-rows: 1

   * - Point
     - Location (um)
     - Wire from the pin
   * - centre branch point
     - (171, 115)
     - 115 um
   * - west and east branch points
     - (83, 115) and (259, 115)
     - 203 um
   * - taps of banks 2 and 3
     - (83, 104) and (259, 104)
     - 214 um
   * - taps of banks 0 and 1
     - (83, 126) and (259, 126)
     - 214 um

All four taps have equal wire and equal buffer stages. The buffers are placed by script, and the tree's wires use double width and double spacing. The top's own registers hang off trees built from the west, centre and east branch points, balanced to the drop and the bank's internal latency.

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Specification's limit
   * - pin to tap
     - 250 ps
     -
   * - tap to bank sinks
     - 300 ps
     -
   * - insertion, pin to any sink
     - 250 ps + 300 ps = 550 ps
     - 595 ps
   * - tap arrival spread
     - equal wire and stages
     - 10 ps
   * - skew across both levels
     - balanced top trees
     - 100 ps

As built, the arms run on M6 along the middle of a gap between two M8 straps, where no power via stack blocks M6. The router still gives the two arms different jogs, so a stage after the ECO evens out the extracted taps by swapping cells of the earliest tap to their slower threshold twin. Flat timing of the routed layout reads the four taps at 238.5 to 244.3 ps at SS, a spread of 5.8 ps, an insertion delay of 450.9 ps and a skew of 79.5 ps over both levels' registers (run r12).

Bank-to-spine paths launch and capture on different branches below a branch point, with about 300 ps of tree on each side. The 5% OCV derate costs hold margin on both sides::

   OCV hold loss = 0.05 x 300 ps (launch early) + 0.05 x 300 ps (capture late) = about 30 ps

A boundary path therefore needs about 38 ps beyond the capture flop's hold time, with the 8 ps hold uncertainty. The port registers on both sides of each boundary get this from hold repair, and flat timing at SS and FF proves it. Setup loses the same 30 ps on these paths, which the partition budgets leave room for. The banks have about 1,000 boundary signal pins. With up to three hold buffers (``HB1xp67_ASAP7_75t_R``, 0.058 um2) on each, hold repair takes about 175 um2, about 1.2% of the design's 14,500 um2 of cells against the specification's 8% (estimate). SLVT cells are held to the specification's 28% of cells.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Static drop budget
   * - ``atc_bank``
     - M1 and M2 rails, M5 straps that also cross the SRAMs' M4 supply pins. The supply ends on M5.
     - 1% (7 mV)
   * - ``atc_top``
     - its own rails and M5 straps in the spine, and a mesh on M8 and M9 over the whole die, joined to every bank's M5 straps by via stacks through M6 and M7, which carry no straps
     - 2% (14 mV)

The drops of the two levels add, so the specification's 3% per rail is split as above. The millivolts are taken at the typical 0.7 V, where the drop is judged. Each ``fakeram_256x128`` is counted at 4 mW and each ``fakeregfile_32x46`` at 1 mW, which puts 16 mW of SRAM in each bank (about 23 mA at 0.7 V) and 2 mW in the top. The top is fed at points on M9 on a bump pitch, not along its whole straps.

As built, the mesh has a strap of each net every 5.4 um on M8 and M9, 1.6 um wide, and the stacks from the M5 straps up to M8 keep to six rows of cuts, so that their M6 pads stay within M6's 640 nm width limit. Each queue SRAM has its own M5 straps, 0.216 um wide on a 0.576 um pitch, across all its supply bars, because sign-off's power run gives it 6.8 mW (its Liberty power with the 1 mW above added), and the spine's straps alone left 4.9% of drop there (run r10). The top is fed at VDD and VSS bumps, each on a 50 um grid with the two grids 25 um apart, with 16 um pads, and the feed points are the points on each net's M9 straps under its pads. The top then drops 1.12% on VDD and 1.72% on VSS (run r12).

Budgets
-------

Every budget counts from the mean clock arrival at the port registers, with minimum delays of zero. A boundary cycle of 943 ps less 30 ps of setup uncertainty leaves 913 ps, which the two sides share.

The top's port budgets are given in the interface specification, section Ports. Inside the top, every input goes to a register and every output comes from one, with these shares.

.. list-table::
   :header-rows: 1

   * - Ports
     - Share inside the top
   * - west inputs
     - 913 - 380 = 533 ps, pin to register
   * - ``lookup_ready`` and east outputs
     - 913 - 420 = 493 ps, register to pin
   * - east inputs
     - 913 - 470 = 443 ps, pin to register
   * - register port, ``rst_n`` and ``scan_out``
     - 913 - 500 = 413 ps

The partition budgets give the top the larger share of each boundary cycle, because the top's side holds the long wires of the broadcast and the pair merge, while the bank registers every port next to its pin.

.. list-table::
   :header-rows: 1

   * - Bank ports
     - Budget in the bank's SDC (top's share)
     - Bank's share
   * - inputs (request, sweep, ``clear_all``, ``rst_n``)
     - input delay 450 ps
     - 913 - 450 = 463 ps, pin to input register
   * - outputs (result, ``sweep_done``)
     - output delay 550 ps
     - 913 - 550 = 363 ps, output register to pin

A register next to its pin needs far less than its share, and that spare time covers the 30 ps of OCV that the budgets leave out. Flat timing across both levels, with extracted parasitics, proves the split in ``func`` and ``shift``.

Workload figures
----------------

The testbench's workload run prints three figures as ``FIGURE`` lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured as
     - Bound
     - By design
   * - ``lookups_per_cycle``
     - lookups accepted per cycle over 10,000 cycles of back-to-back hits spread over all banks, with no fill, while a pass runs on ranges that those lookups do not touch
     - at least 1.0
     - 1.0
   * - ``latency_cycles``
     - the longest edge count from a lookup's acceptance to the capture of its result
     - at most 9
     - 8
   * - ``invalidation_cycles``
     - the longest time from accepting an invalidation into an idle front end to presenting its completion, under full lookup load to one bank
     - at most 1,100
     - about 1,072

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
