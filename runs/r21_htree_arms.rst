r21: the H-tree's arms matched in the wire
==========================================

Release 1.0 had the four bank taps 5.8 ps apart at SS and 7.7 ps at FF in flat timing. The taps stage had trimmed an 11.5 ps spread at SS by swapping two east tap cells to a slower threshold, which offsets far less at FF (run r14). This run routes both arms alike and judges the trim at both corners. The top was rebuilt from the H-tree stage with ``THREADS=4`` on the layout of release 1.0, and the change was then built into the final layout at 8 threads.

Cause
-----

In release 1.0 the global router held the arms to M6 and M7 only "as far as it can". The spine's M6 is full: the via stacks up to the M8 straps block it in each strap row, so only the gaps between straps carry M6 wires. The global router therefore put the west arm on M4 and M5 for about 40 um of the spine's middle (x 115 to 174, where the centre logic sits) and the east arm for shorter stretches. Detailed routing, bound to M6 and M7, had no guide on its layers there. It routed each arm together with all other nets, and the arms wove round the other nets' M6 wires. The routed west arm had 84.2 um of M6 and 41.3 um of M7, with 22 M7 jogs between y 116.8 and 119.5. The east arm had 81.7 um of M6 and 30.4 um of M7, with 7 jogs between x 185 and 215. In the extraction the west arm had 2,251 ohm and 23.0 fF, the east arm 1,898 ohm and 21.9 fF.

The cells were not a mirror image either. The legalizer moved the east arm buffer 0.8 um further out than the west one, where the centre gate root took the middle of the arm's row, and it put the bank 3 tap buffer and the east delay buffers up to 0.3 um from bank 1's. The east drop therefore ran in two M7 columns (x 258.3 and 258.6), and the west drop in one.

Fix
---

* ``htree.tcl`` places the tree as a mirror image about the core's middle, about which the rows and sites are symmetric. Each west cell goes on the sites nearest its point. Its east twin goes on the mirrored sites, flipped, so that its pins mirror too. The centre cells go on the middle. Both twins of a pair step out together from well taps, and all are fixed before legalizing. ``clock_tree.tcl`` does the same for the taps' delay buffers once they are chosen.
* ``detailed_route.tcl`` routes the tree's 16 nets (clock port, trunk, arms, taps and the nets between the taps' delay buffers) alone first. All other nets are held back by marking them special, and the tree's global routes are dropped. On an empty die but for pins and the power grid, each arm runs straight on one M6 track in the gap between the M8 straps and drops on one M7 column. The other nets are then routed round the tree, whose wires are FIXED for that route and ROUTED again after it. As ROUTED wires in a trial, the router moved the whole east arm to make way, up to y 127 through the spine, with 60 um of M7 and a 38.9 ps spread. The router does not count faults on fixed wires, so the stage counts markers with a ``-check_only`` pass after the route. The ECO stage routes round the tree the same way. In this run the FIXED wires did not stall the router (48 s, as before).
* ``taps.tcl`` judges each swap at both corners. Each step tries every tap cell that has a slower twin and keeps the swap that most narrows the worse of the SS and FF spreads, with an aim of 3 ps at both. Where two taps are equally early, it keeps a swap that narrows the taps' total lag. In this run no swap was needed.
* ``eco.tcl`` repairs setup to +5 ps on the extracted wires before the hold repair. The rebuilt top had one fill-guard path 2.0 ps short in the flow (``u_context_pipe.g_stage[4].pasid_stage[3]`` to ``u_fill_guard.u_table.lookup_group_q[1][4]``, -1.5 ps flat, but +29.5 ps at sign-off). One cell was resized, and the path reads +5.8 ps.

Routed arms (``report_wire_length``):

.. code-block:: text

   net                     release 1.0                 this run
   clknet_htree_arm_west   M6 84.23 um, M7 41.34 um    M6 85.12 um, M7 26.69 um  (2,251 -> 1,758.5 ohm)
   clknet_htree_arm_east   M6 81.65 um, M7 30.40 um    M6 85.19 um, M7 26.69 um  (1,898 -> 1,758.0 ohm)

Each arm is one M6 segment (west y 118.160 from x 90.512 to 174.108, east y 118.224 from 176.028 to 259.856) and one M7 drop (x 90.512 and 259.856, from y 106.0 to 132.7). The drops lie 16 nm from exact mirrors because the M7 tracks are a quarter pitch off the axis. The arms start 0.2 um apart from their mirror points, because the router reached the two driver pins at different places, and they run one M6 track apart. The west arm carries 1.3 fF more (22.6 against 21.3 fF), from the denser wiring beside it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (SS / FF)
     - This run (SS / FF)
   * - taps stage, before swaps (ps)
     - 243.3, 232.0, 243.2, 231.9 / not judged
     - 230.9, 230.3, 231.0, 230.2 / 154.3, 154.0, 154.3, 153.9
   * - taps stage, after swaps (ps)
     - 243.3, 237.6, 243.2, 237.5 (2 swaps) / not judged
     - no swap
   * - spread, taps stage (ps)
     - 11.5, then 5.8 / not judged
     - 0.8 / 0.4
   * - flat taps 0 to 3 (ps)
     - 244.31, 238.61, 244.19, 238.50 / 166.63, 159.01, 166.54, 158.91
     - 231.94, 231.34, 231.99, 231.21 / 155.37, 155.07, 155.39, 154.98
   * - flat spread (ps)
     - 5.81 / 7.72
     - 0.78 / 0.41
   * - flat insertion (ps)
     - 450.93 / 290.08
     - 438.64 / 285.32
   * - flat skew, both levels (ps)
     - 79.53 / 66.21
     - 75.03 / 59.46
   * - flat setup, func SS (ps)
     - +18.18
     - +6.49
   * - flat hold, SS / FF (ps)
     - +34.94 / +14.18
     - +34.94 / +14.18
   * - sign-off setup / hold (ps)
     - +28.5 / +15.8
     - +31.9 / +15.8

The specification's limits are 10 ps of spread, 595 ps of insertion and 100 ps of skew. Straight arms also take 12.3 ps off the insertion at SS. The flow's global route ended without overflow (the stage stops on any), and both detailed routes, of the tree alone and of the rest, left 0 violations. ``signoff run --only slack,electrical,routing`` passed on the layout before the setup ECO (setup +29.5 ps, hold +15.8 ps) and on the final layout (setup +31.9 ps, hold +15.8 ps; routing and electrical passed).

Not checked, and weaknesses
---------------------------

* Flat setup margin fell from +18.2 to +6.5 ps (func, SS) on the fill guard's paths, because the rebuild moved the logic, although sign-off setup rose from +28.5 to +31.9 ps. The setup ECO only lifts paths to +5 ps in the flow's extraction.
* The whole sign-off was not run: DRC, LVS, antenna, IR drop and the record check are not checked on the new layout. The GDS and picture were rebuilt, but nobody looked at them.
* The ``htree_double`` rule is not kept on M6 and M7. The router writes every tree wire there at the least width, as taper (``DRT-9973``), because 0.064 um is not in those layers' width tables (0.032, 0.16, ...). The tree has had single-width wires since the rule was added. A rule of 0.16 um, or single width with double spacing, would do what the rule means.
* Holding back the other nets relies on the router leaving special nets as they are. Its warning that names each held net is suppressed for that route.
* The arms still differ by 1.3 fF of neighbour load, and the centre roots (``htree_gates_centre``, ``htree_root``) are off the middle where well taps stand. At 0.8 and 0.4 ps of spread these do not matter.

On the final layout, which also carries the budgets of run r20 and the fill guard's repair of run r22, flat timing reads the taps at 269.53, 270.83, 269.39 and 270.91 ps at SS (spread 1.52 ps) and 175.47, 176.42, 175.43 and 176.48 ps at FF (spread 1.05 ps), with no swap, an insertion of 472.25 ps and a skew of 92.40 ps. The skew grew from 79.5 ps, between two clock gates of the fill guard's table (``g_entry[15]`` and ``g_entry[29]``), not in the H-tree.

The router's own commands for this run (the note on held-back nets and the route check that counts violations on fixed wires) are in the H-tree hook, as the tools README lists.
