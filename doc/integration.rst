Integration notes
=================

The address translation cache (``atc_top``) is a hard block of 350.352 by 238.680 um in ASAP7, with its long side west to east. The accelerator's requesters drive its west edge, the host link connects to its east edge, and the register port, clock, reset and scan pins are on its south edge. It runs on one clock at 1.06 GHz. These notes tell you, as chip integrator or host-link designer, what the block expects of its neighbours. The ports, registers and cycle behaviour are given in the interface specification, and the design's floorplan, clock and budgets in the specification.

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

Connect ``clk`` to the south clock pin. The block's own H-tree takes it to the four banks. Its insertion delay is budgeted at 550 ps from the pin to any register, against the specification's 595 ps. The port budgets count from the mean clock arrival at the block's port registers, so balance the chip's clock to that arrival and use the reported tap arrivals of the block's timing run, not the budget, when you close timing at the boundary.

``rst_n`` is active low and must be synchronous to ``clk``, both in assertion and release, because it is only registered inside the block. Drive it from a register on ``clk``. A reset of one cycle is enough. The readies rise at most four cycles after ``rst_n`` is sampled high, as the interface specification, section Clock and reset, gives.

Scan
----

The block has eight chains. Chain k runs from ``scan_in[k]`` through banks 2, 0, 1 and 3 and then the top's own segment, to ``scan_out[k]``. Each bank's segment ends on a lockup latch, and the top's segment ends on a rising-edge flop near the south pins. If you chain ``scan_out`` into a block on another clock branch, put a lockup latch at that joint.

``scan_en``, ``scan_in`` and ``scan_out`` are not registered in the block, and ``scan_en`` also drives the test enable of every clock gate. Drive ``scan_en`` from the tester or your test controller, hold it low in functional mode, and shift at 100 MHz. Each chain holds about 2,000 flops (estimate before the chains are stitched).

Power
-----

The block takes its supply on an M8 and M9 mesh over the whole die and must be fed on M9 at bumps. The drop is judged with VDD and VSS bumps each on a 50 um grid, the VSS grid offset by 25 um in x and y, the first VDD bump at (25, 25) um from the die's lower left corner, and 16 um square pads. Its 3% static drop budget counts from those bumps, 2% in the top and 1% in each bank. If your bump map differs, regenerate the feed points with ``make power-sources`` after changing the map at the top of ``scripts/bump_sources.tcl``, and run the sign-off command again. The block's signals use M1 to M7, and M8 and M9 carry its power mesh.

Port budgets
------------

The port budgets, drivers and loads are given in the interface specification, section Ports. Your logic must deliver each input within its input delay after the clock at the block's port registers, and capture each output with no more than its output delay. The budgets assume a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load at every port. A weaker driver or a larger load uses up your side of the budget. Pins lie on M4 and M6 on the east and west edges and on M7 on the south edge.

Hand-off views
--------------

``make handoff-bank`` and ``make handoff-top`` copy each level's views from its routed database into ``build/handoff/LEVEL/``, with ``LEVEL`` either ``atc_top`` or ``atc_bank``, and stop on any view that is missing. The views are not committed. You need the bank's views only to rebuild the top.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``LEVEL.gds``
   * - abstract
     - ``LEVEL.lef``
   * - timing model at SS (0.63 V, 100 C), TT and FF, each written with one corner loaded
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
   * - netlist
     - ``LEVEL.v``
   * - parasitics of the routed layout
     - ``LEVEL.spef``
   * - constraints of the flow, ``func`` and ``shift``
     - ``LEVEL.sdc``, ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``

Status
------

Both levels give SIGNOFF PASS, and flat timing across both levels meets setup and hold in ``func`` and ``shift`` at SS and FF (run r10). The sign-off command's DRC runs on a sample of the top's layout windows (164 of 816), so the rest has not been through the deck. Figures that rest on the SRAMs' typical-only timing view, and the IR drop, which rests on their Liberty power, are estimates.
