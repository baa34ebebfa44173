r04: bank routing under the SRAMs
=================================

The bank's clock tree met timing on the first try (setup +41.8 ps at SS, hold +15.0 ps at FF, 3.2% of cell area in hold buffers, insertion 182 to 237 ps at SS), but global routing failed.

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion: 26 gcell edges over capacity
   629 nets cross x = 104.9 um (under way 2), 626 tracks on M2 and M4

The SRAMs are 84 um tall in a 99.4 um core, so every wire from west to east below their height runs in a band of about 16 um, on M2 and M4 only. Three ideas were tried, each judged at global route by the nets crossing the edge of each SRAM that faces the centre.

.. list-table::
   :header-rows: 1

   * - Run
     - Nets crossing ways 0 / 1 / 2 / 3
     - Global route
     - Setup after extraction (ps)
     - DRC
   * - commit 389e4f1, logic free to spread
     - 272 / 493 / 609 / 277
     - 26 edges over
     - not routed
     - not run
   * - each pair's way cones fenced into its channel
     - 377 / 910 / 800 / 468
     - 25% of the die over capacity
     - not routed
     - not run
   * - outline changed to 1.5:1 (154.2 x 104.8 um)
     - not counted
     - no overflow
     - +8.5
     - 0
   * - commit f79a1d0, soft blockages beside the centre column and in both channels
     - 274 / 436 / 448 / 279
     - no overflow
     - +49.3 (hold +6.3 at FF)
     - 0

Fencing the way cones into the channels, as the plan placed them, made routing far worse, because each way's compares read the four sweep ranges and the lookup key that every way and the large-page array share. The cause of the overflow was centre logic that the placer spilled under way 2 and into the west channel. The 1.5:1 outline routed, but it would have moved the bank off 1.6:1 and the top off 1.5:1. The last run keeps the planned outline and utilization (53.4% placed, 54.2% routed) and routes clean, with 965 hold buffers (2.9% of cell area), on the netlist with six large-page entries (158.544 x 100.440 um).

The routed bank is pictured in doc/atc_bank_routed.png, drawn from this run's final database.

Not yet done: the bank's sign-off run on this layout, its timing views for the top, and flat timing. Extracted hold inside the bank is +6.3 ps, and flat timing at the top is expected to lose 4 to 6 ps of it. The floorplan check now counts the new soft blockages as hold strips too, so it reports six strips where four are needed, and no longer tells them apart.
