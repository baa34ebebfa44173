Integration notes
=================

The address translation cache (``atc_top``) is a hard block of 350.352 by 238.680 um in ASAP7, with its long side west to east. The accelerator's requesters drive its west edge, the host link connects to its east edge, and the register port, clock, reset and scan pins are on its south edge. It runs on one clock at 1.2 GHz (833 ps) from release 2.0 on; releases 1.0 to 1.2 ran at 1.06 GHz (943 ps). These notes tell you, as chip integrator or host-link designer, what the block expects of its neighbours. The ports, registers and cycle behaviour are given in the interface specification, and the design's floorplan, clock and budgets in the specification.

The block you take is release 2.2: release 2.1's block, at the same 833 ps, with the same outline, pins and port budgets, and with two faults of release 2.1 repaired. Where a hit and a fill update one set's replacement bits at the same edge, both now apply, so the page just hit is not the next one evicted, and a forced sweep slot that falls due in a fill slot is taken in the cycle after it, so a pass under full load to one bank with fills ends within 1,100 cycles (the interface specification gives both). It was built in run r43 and rebuilt from a clean checkout in run r44; the README says what of its sign-off is open. Release 2.1 (run r41) cut the power on the workload from release 2.0's 166.9 mW with clock gates, and release 2.2 draws 133.26 mW (section Power). Release 2.0 was signed off by ``make signoff SIGNOFF_RELEASE=--release`` in runs r33 and r34. Every figure below names the run that produced it. Figures of runs r16, r25, r33 and r41 are of earlier releases and are given where release 2.2 did not measure them again.

Clocking release 2.0
~~~~~~~~~~~~~~~~~~~~

Clock ``clk`` at 833 ps in functional mode and at 10 ns (100 MHz) in scan shift. The block's setup was closed at SS (0.63 V, 100 C) with 5% OCV and 30 ps of setup uncertainty, and hold at SS and FF with 8 ps: give the chip's clock no more jitter and skew at the block's pin than that. The port budgets did not shrink with the clock: your logic keeps 380 ps at the west inputs, 470 ps at the east inputs, 420 ps at the outputs and 500 ps at the register port, counted from the mean clock arrival at the block's registers, as at 943 ps; it is the block's side of each port that has 110 ps less. The block has one clock domain; the register port runs on ``clk`` too, so a register bus on a slower clock needs your own crossing.

Feed it as release 1.2: the same bumps and power pins. Power rises with the clock, so the static drop is judged again at 833 ps (section Power).

Host link
---------

The binding rules are in the interface specification, section Rules for the host link. The design's correctness depends on each of them, for the reasons below.

Answer every miss result with exactly one fill, and answer the misses of one page and PASID in the order in which they left. The miss table counts outstanding misses per page and frees an entry only when every miss has had its fill, so a missing fill holds an entry for ever and an extra one is dropped. The poison that an invalidation leaves on a busy page clears after a counted number of fills, which is only right if those fills answer the oldest misses.

Answer a failed translation with a fill that has neither read nor write permission. It frees the miss and is not cached. Sending nothing instead would hold the entry.

To upgrade a cached page's permissions, invalidate the page with ``inval_local`` set and wait for a completion with ``cpl_local`` high. The next lookup then misses, and you answer it with the new translation. A fill with the new permissions sent while the old entry is cached is either dropped or written beside the old one, which keeps answering. A local invalidation never sets a bit of ``cpl_itag_vector``, so the translation agent can keep using all 32 ITags.

Take every result in the cycle in which it is presented. The result port has no ready, and the block does not hold a result.

After a reset of the block, send no fill for a miss that you saw before it, and complete towards the translation agent every invalidation whose completion you had not received. The block comes out of reset with an empty cache, queue and miss table, so those invalidations are already done, and an old fill could be matched to a new miss of the same page.

Clock and reset
---------------

Connect ``clk`` to the south clock pin, at the middle of the edge on M7. The block's own H-tree takes it to one tap at each bank's clock pin and to the top's own register trees.

Balance the chip's clock to the block's registers, not to its pin. The port budgets count from the mean clock arrival at the block's registers, so your registers at the block's ports should see each edge that long after it reaches ``clk``. In a clock tree tool, give ``clk`` the mean as its insertion delay. The block's Liberty views carry its clock insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk``, so a timer that reads them accounts for the block's tree. The tap arrivals and the insertion to the latest register are internal to the block and are not the reference.

.. list-table:: Budget reference at the top (sign-off of the top, run r33)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - mean clock arrival at the block's registers, from ``clk``
     - 392.3 ps
     - 301.0 ps
     - 249.7 ps
   * - largest distance of a port register from that mean (500 port registers, at most 41.65 ps in sign-off at 833 ps)
     - 25.6 ps
     - 19.8 ps
     - 19.6 ps

.. list-table:: Clock across both levels (flat timing on sign-off's extraction, run r33)
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Specification's limit
   * - tap of ``u_bank0`` (north-west)
     - 288.38 ps
     - 192.49 ps
     -
   * - tap of ``u_bank1`` (north-east)
     - 289.38 ps
     - 193.15 ps
     -
   * - tap of ``u_bank2`` (south-west)
     - 287.81 ps
     - 192.13 ps
     -
   * - tap of ``u_bank3`` (south-east)
     - 288.71 ps
     - 192.75 ps
     -
   * - tap spread
     - 1.58 ps
     - 1.03 ps
     - 10 ps, judged at SS
   * - insertion, ``clk`` to the latest register
     - 467.14 ps
     - 301.75 ps
     - 595 ps
   * - skew across both levels
     - 77.87 ps
     - 60.71 ps
     - 100 ps
   * - skew with the derates (latest late against earliest early arrival)
     - 132.22 ps
     - 92.52 ps
     - not judged

A tap is measured at the first clock buffer inside the bank. In release 1.2 the east taps came about 6 ps after the west ones at SS, because the router placed other nets on the track beside the east arm for 152 um against 100 um on the west arm (run r28). From release 2.0 on, obstructions keep the two nearest tracks beside both arms free while the other nets route, and the arms' extracted capacitance is checked to lie within 2.0 fF of each other: 16.889 and 17.290 fF in run r33, with the taps 1.58 ps apart at SS. The figures here are on sign-off's extraction. At SS the skew's latest end is a register of the fill guard and its earliest a register of the fill guard's entry table.

``rst_n`` is active low and must be synchronous to ``clk``, both in assertion and release, because it is only registered inside the block. Drive it from a register on ``clk``. A reset of one cycle is enough. The readies rise at most four cycles after ``rst_n`` is sampled high, as the interface specification, section Clock and reset, gives.

Port budgets
------------

The port budgets, drivers and loads are given in the interface specification, section Ports. Your logic must deliver each input within its input delay after the reference above, and capture each output with no more than its output delay. The budgets assume a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load at every port. A weaker driver or a larger load uses up your side of the budget. The west pins lie on M4 along the spine. The east pins lie on M4 within the spine's band and on M6 over the east banks, and the south pins on M7.

Power
-----

The block takes VDD and VSS on a mesh of M8 and M9 straps over the whole die. Its power pins are the M9 straps, and you feed it at bumps on M9. The signals use M1 to M7.

.. list-table:: Supply as built (run r25)
   :header-rows: 1

   * - Level
     - Rails and straps
     - Power pins
   * - ``atc_top``
     - M1 and M2 rails, M5 straps in the spine, dense M5 straps over the two queue SRAMs, and the mesh of 1.6 um straps on M8 and M9 with one of each net every 5.4 um
     - M9
   * - ``atc_bank``
     - M1 and M2 rails, and M5 straps 0.12 um wide on a 2.88 um pitch across the SRAMs' M4 supply bars
     - M5, joined to the mesh by via stacks through M6 and M7

The drop was judged with VDD and VSS bumps each on a 50 um grid, the VSS grid offset by 25 um in x and y from the VDD grid, the first VDD bump at (25, 25) um from the die's lower left corner, and 16 um square pads. Each bump feeds every M9 strap of its own net under its pad, on the pad's centre row. That gives 35 VDD bumps with 105 feed points and 24 VSS bumps with 72 (``make power-sources``, run r25). The points are committed in ``signoff/atc_top.power.toml``, which ``scripts/bump_sources.tcl`` writes from the power grid, and ``make signoff`` checks that the committed table still matches the grid. If your bump map differs, change the map at the top of ``scripts/bump_sources.tcl``, run ``make power-sources``, and run the sign-off again.

The static drop of the two levels adds, so the specification's 3% per rail is split into 0.5% for a bank and 2.5% for the top from release 2.0 on (1% and 2% before). A bank's drop is taken from ideal supplies at its M5 pins, and the top's from the bump feed points down to its cells and the banks' pins.

.. list-table:: Static drop at TT, 0.7 V, on the workload at 833 ps, an estimate (sign-off, run r33)
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Specification's share
     - Worst point
   * - ``atc_bank``
     - 0.27% (1.91 mV)
     - 0.23% (1.64 mV)
     - 0.5%
     - way 2's SRAM clock feed buffer
   * - ``atc_top``
     - 1.24% (8.69 mV)
     - 1.92% (13.4 mV)
     - 2.5%
     - the two queue SRAMs at the spine's east end
   * - both levels, added
     - 1.51%
     - 2.15%
     - 3%
     -

The sign-off power run takes each SRAM's power from its Liberty view on the workload and adds the specification's figure for that SRAM. Both the power and the drop are therefore estimates, and they count each SRAM above either figure alone. The top's worst drop sits at the queue SRAMs, so it rests on this estimate.

.. list-table:: SRAM power in the power and IR-drop runs, an estimate (sign-off, run r16, with the same SRAMs and workload in release 1.1)
   :header-rows: 1

   * - SRAM
     - Count
     - Specification's figure
     - From its Liberty view
     - Used, each
   * - ``fakeram_256x128``
     - 4 in each bank
     - 4 mW
     - 2.98 to 3.05 mW
     - 6.98 to 7.05 mW
   * - ``fakeregfile_32x46``
     - 2 in the top
     - 1 mW
     - 5.83 mW
     - 6.83 mW

With these figures a bank of release 2.0 drew 34.73 mW at 833 ps, and the whole block 166.9 mW (run r33, estimates). Release 2.1 clocks the banks' valid and replacement flops, the SRAMs and the register files only in the cycles that use them, and draws less on the same workload (runs r41 and r35, sign-off's power run at TT on the testbench's workload test).

.. list-table:: Power on the workload at 833 ps by share, estimates (sign-off, release 2.0 in run r35, release 2.1 in run r41 and release 2.2 in run r43)
   :header-rows: 1

   * - Share
     - Release 2.0
     - Release 2.1
     - Release 2.2
   * - the specification's fixed figures, 16 x 4 mW and 2 x 1 mW
     - 66.0 mW
     - 66.0 mW
     - 66.0 mW
   * - the 16 SRAMs, from their Liberty views
     - 54.0 mW
     - 47.9 mW
     - 47.9 mW
   * - the two register files, from their Liberty views
     - 13.2 mW
     - 0.3 mW
     - 0.3 mW
   * - the banks' logic
     - 4 x 5.24 mW
     - 4 x 1.67 mW
     - 4 x 1.61 mW
   * - the top's logic
     - 12.83 mW
     - 12.05 mW
     - 12.62 mW
   * - whole block
     - 166.9 mW
     - 132.9 mW
     - 133.26 mW

The macros' part rests on their typical-only Liberty views, which charge every clock edge at the clock pin whatever the enable, so the gates remove it there. A compiled SRAM that gates its own clock by its enable would show little of that saving. The logic's part holds on any macro.

The workload keeps about 80 entries in the 4,096 ways of the banks. The sweep reads every set whatever its valid bits, so the SRAMs draw the same at any occupancy. What grows with occupancy is the sweep's clears: each opens one valid gate of 64 flops for one cycle. As an estimate for a full cache, a valid gate open in every cycle of a bank clocks 64 of the bank's 1,792 gated flops, whose ungated clocking cost 3.81 mW with their buffers (run r35), so the bank draws at most about 0.14 mW more, and the whole block at most about 0.6 mW more than on the workload. That bounds release 2.2 at full occupancy at about 133.9 mW.

Scan
----

The block has eight chains. Chain k runs from ``scan_in[k]`` through a lockup latch, banks 2, 0, 1 and 3 and then the top's own segment, to ``scan_out[k]``. The latch at the chain's head is open while ``clk`` is low, so ``scan_in`` must be steady around the rising edge of ``clk`` only, as for any input. Each bank's segment ends on a lockup latch, and the top's segment ends on a rising-edge flop of the register port near the south pins. If you chain ``scan_out`` into a block on another clock branch, put a lockup latch at that joint.

``scan_en``, ``scan_in`` and ``scan_out`` are not registered in the block, and ``scan_en`` also drives the test enable of every clock gate. Drive ``scan_en`` from the tester or your test controller, hold it low in functional mode, and shift at 100 MHz. Each chain holds 2,381 to 2,386 flops, 19,054 in all, and five lockup latches (``make scan-top`` on the routed layout of run r33). Release 1.2's ECO had added its 33 flops to chains 0 and 4; release 2.0 stitches them by location with the rest.

Release 1.2's change
--------------------

Release 1.2 added the ``LOOKUP_STALLS`` counter and ``ID`` 0x4154_4302 to release 1.1's routed top by a functional ECO (run r29). Release 2.0 has that change in its RTL and builds both levels from it, so no ECO is applied; the ports, registers and cycle behaviour are release 1.2's. The ECO's stage and patches stand in release 1.2's commit (6d60d00), which still rebuilds that release.

Hand-off views
--------------

``make handoff`` copies each level's views into ``build/handoff/LEVEL/``, with ``LEVEL`` either ``atc_top`` or ``atc_bank``, and stops on any view that is missing. It then writes the constraints and checks each file in the timer on the handed-off netlist and parasitics, and fails unless the file reads cleanly, constrains every path, gives no negative slack and keeps the flow's port reference. ``make handoff-bank`` and ``make handoff-top`` do one level each. The views are not committed. You need the bank's views only to rebuild the top.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Built by
     - ``atc_top``
     - ``atc_bank``
   * - layout
     - ``LEVEL.gds``
     - ``make route-top``, ``make route-bank``
     - run r34
     - run r34
   * - netlist of the routed layout
     - ``LEVEL.v``
     - ``make route-top``, ``make route-bank``
     - run r34
     - run r34
   * - parasitics of the routed layout
     - ``LEVEL.spef``
     - ``make route-top``, ``make route-bank``
     - run r34
     - run r34
   * - abstract
     - ``LEVEL.lef``
     - ``make abstract-top``, ``make abstract-bank``
     - run r34
     - run r34
   * - timing views at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C), each written with one corner loaded
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``make abstract-top``, ``make abstract-bank``
     - run r34
     - run r34
   * - constraints of ``func`` and ``shift`` at SS and FF
     - ``LEVEL.func.slow.sdc``, ``LEVEL.func.fast.sdc``, ``LEVEL.shift.slow.sdc``, ``LEVEL.shift.fast.sdc``
     - ``make handoff``
     - run r34
     - run r34

Run r34 rebuilt both levels and their views from a clean checkout of release 2.0 and signed them off. The bank's views come with ``atc_bank_slow.clock.tcl``, ``atc_bank_typical.clock.tcl`` and ``atc_bank_fast.clock.tcl``, the mean clock arrival at its registers per corner, which the top's flow reads to hold its side of the budgets. The project's own SDC files refer their port delays to the register nearest the mean clock arrival, through the sign-off command's helper. ``make handoff`` writes each mode's constraints with that reference given as values, one file a corner because the reference's arrival differs between corners, so the hand-off SDC reads in any timer without the helper. Each file names the routed run and commit that it was written from.

Partition budgets
-----------------

If you rebuild the top from the bank's views, the bank was signed off with the budgets below, in the bank's own sign-off configuration and SDC. Each budget is the top's share of the 803 ps of a boundary cycle (833 ps less 30 ps of setup uncertainty; 913 ps at 943 ps before release 2.0), counted from the mean clock arrival at the bank's registers, as a minimum and a maximum delay. Your top must deliver each input group no earlier than its minimum and no later than its maximum, and capture each output group within its maximum. The bank changes an output no earlier than the negative of the minimum. The budgets are kept in one table among the bank's constraints, and the specification, section Budgets, gives their derivation and each side's share as built.

The top's sign-off times the boundary with the bank's timing views, which see only the sum of the two shares. From release 2.0 on, the top's flow holds its own side of each budget before its repairs. Flat timing times the boundary with both levels' netlists and parasitics, and also measures each side's share against the budget, so it is the check that the split holds.

.. list-table:: Bank budgets in ``func``, and the worst slack across the boundary at 833 ps (flat timing, run r33)
   :header-rows: 1

   * - Group
     - Ports
     - Budget (top's share)
     - Driven or captured in the top by
     - Setup, ``func`` at SS
     - Hold, ``func`` at FF
   * - request valid
     - ``req_valid``, ``req_fill``
     - input delay 10 to 395 ps
     - the request register of ``u_request_bus`` (E1)
     - +123.06 ps
     - +115.66 ps
   * - request data
     - ``req_vpn``, ``req_pasid``, ``fill_size``, ``fill_ppn``, ``fill_perm``
     - input delay 0 to 545 ps
     - the request register of ``u_request_bus`` (E1), broadcast across the spine
     - +137.55 ps
     - +83.72 ps
   * - sweep control
     - ``sweep_load``, ``sweep_start``, ``clear_all``
     - input delay 15 to 490 ps
     - the sweep registers of ``u_inval_frontend`` at the spine's east end, and ``u_reg_block``
     - +119.83 ps
     - +124.30 ps
   * - sweep data
     - ``sweep_index``, ``sweep_base``, ``sweep_size``, ``sweep_pasid``
     - input delay 20 to 585 ps
     - the sweep registers of ``u_inval_frontend``, broadcast across the spine
     - +157.97 ps
     - +85.14 ps
   * - control
     - ``rst_n``, ``scan_en``
     - input delay 35 to 450 ps
     - the second reset stage in ``u_reset``, and the ``scan_en`` pin (held low in ``func``)
     - +322.55 ps
     - +99.43 ps
   * - scan in
     - ``scan_in``
     - input delay 345 to 700 ps
     - the lockup latch of the bank before, or the chain's head latch for bank 2
     - not timed in ``func``
     - +424.09 ps
   * - result
     - ``rsp_valid``, ``rsp_hit``, ``rsp_ppn``, ``rsp_perm``
     - output delay 0 to 460 ps
     - the pair-merge registers of ``u_result_return`` (E6)
     - +282.26 ps
     - +74.83 ps
   * - sweep done
     - ``sweep_done``
     - output delay 0 to 540 ps
     - the completion logic of ``u_inval_frontend``
     - +157.15 ps
     - +147.53 ps
   * - scan out
     - ``scan_out``
     - output delay -100 to 150 ps
     - the next bank's first scan flop, or the top's segment after bank 3
     - not timed in ``func``
     - +451.17 ps

Paths into and between the banks' scan ports carry no data while ``scan_en`` is low, so the top's ``func`` constraints take out their setup and ``shift`` times it. Hold was timed in ``func`` at FF, which covers ``shift`` as well, since the hold check is the same in both modes. In ``shift`` every port keeps the minimum delay of the table, ``scan_in`` counts from the falling edge at 5 ns, and every other maximum is 40% of the 10 ns period.

Status
------

``make signoff SIGNOFF_RELEASE=--release`` ran from a clean checkout of release 2.0 (commit 36191ee) in run r34 and passed 14 of its 15 steps. Both levels gave SIGNOFF PASS at 833 ps with the release bars, the lock check and the record check; flat timing, scan, reset, the arm check, equivalence and the metrics passed. The hand-off check failed on one file: the top's ``func`` constraints for SS, with the port reference written as a value, give the register port's outputs -2.90 ps (``reg_rdata[9]``) and -2.46 ps (``scan_out[5]``) of setup, because a value gets none of the clock reconvergence credit (about 7 ps) that the flow's and sign-off's reference pin gets. If you time the top with that file, expect those outputs 2.9 ps late at SS; the item stands in signoff/pending. Run r34's layouts are byte for byte those of run r33.

.. list-table:: Sign-off figures at 833 ps
   :header-rows: 1

   * - Figure
     - ``atc_bank`` (run r34)
     - ``atc_top`` (run r34)
     - Flat, both levels (run r34)
   * - verdict
     - SIGNOFF PASS (29 checks)
     - SIGNOFF PASS (30 checks)
     - PASS in ``func`` and ``shift`` at SS and FF, with every partition budget held on both sides
   * - setup, ``func`` at SS
     - +5.9 ps
     - +4.7 ps
     - +4.7 ps
   * - hold, FF
     - +17.0 ps
     - +11.2 ps
     - +10.8 ps
   * - layout windows that the DRC deck ran on
     - 36 of 176
     - 173 of 864
     -

The sign-off command's DRC runs on a sample of the layout windows, and the rest of each layout has not been through the deck. The SRAMs have typical-only timing views, so every slack through them is an estimate, and the power and IR drop rest on the SRAMs' Liberty power, as given under Power above.
