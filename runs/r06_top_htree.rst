r06: the top's H-tree and clock trees
=====================================

The H-tree and the top's register trees were built on the placed top (run r03's layout) with the routed bank's timing views (run r04). All figures are from placement estimates at SS and FF, without extraction.

The first tree hung each branch point's registers on one root and left the gated branches unbalanced. Skew across both levels was 409 ps and hold repair took 13.1% of the top's cell area. The bank's clock pin also read 1 pF in the placement-stage views, which padded every tap. With the routed bank's views, a root each for the gated and the free registers at every branch point, and the gated trees evened out to the bank's latency, the figures came within the specification's limits.

.. list-table::
   :header-rows: 1

   * - Run
     - Skew, both levels (ps)
     - Insertion (ps)
     - Tap spread (ps)
     - Hold buffers (top's cell area)
   * - one root per branch point, no balancing
     - 409
     - not recorded
     - not recorded
     - 13.1%
   * - placement-stage bank views, padded
     - 82
     - not recorded
     - not recorded
     - 12.0%
   * - commit ea52939, routed bank views
     - 66.1 (SS), 55.3 (FF)
     - 531.9 (SS)
     - 0.9 (SS), 0.6 (FF)
     - 7.9%

The pin-to-tap delay is 300 ps at SS against the plan's 250 ps, because four delay buffers at each tap match the taps to the deepest gated trees at the top. Those gated trees are 77 to 273 ps deep, because some clock gates' registers spread over about 100 um. Grouping each gate's registers at placement would shorten them and take the padding off the unshared clock paths, where the 5% OCV acts.

After setup and hold repair, setup is -45.1 ps (TNS -219.3 ps) on eight paths from a bank's lockup latch, which opens on the falling edge, to the next bank's scan input. The bank's budgets give ``scan_out`` 250 ps in ``func`` and ``scan_in`` 450 ps, which together exceed the half cycle that the latch leaves, so the bank's ``scan_in`` budget in ``func`` must grow. Hold is met (+21.7 ps at SS, +14.5 ps at FF), with 5,574 hold buffers. Paths across a bank boundary have at least +139.8 ps of setup and +17.2 ps of hold.

A trial global route had no overflow, but before any repair setup fell to -328.6 ps on the miss table's poison-level logic and hold to -71.8 ps. The top needs a global-route stage with repair, as the bank has, before detailed routing. The trunk's routing guides also showed some M4 and M5 segments, so the tree is not yet held to M6 and M7.
