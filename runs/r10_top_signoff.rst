r10: the top's first sign-off runs
==================================

The bank's whole sign-off run was repeated on its GDS as the new merge script writes it, and gave SIGNOFF PASS again (28 passed, setup +56.0 ps, hold +10.0 ps). The top's whole run followed, on the layout of run r09 (commit ff5f310).

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 706 s
           fail drop/VDD: 4.9244 % (at most 2), 34.5 mV at u_inval_frontend.u_queue_low.u_macro (302.632, 119.472)
   FAIL  drc          3 of 5 items passed, 1320 s
           fail rule/M6.W.2: 1011 of 'Max. vertical width of M6 : 640nm' at (99.56, 119.34) in atc_top, ...
           fail rule/V7.M7.EN.1: 247 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (108.20, 120.12) ...
   ERROR record       0 of 1 items passed, 0 s
   figures: ... cell_area_um2=5369.7 wire_length_um=4.4686e+05 power_mw=153.92 period_ns=0.943 setup_slack_ns=0.029777 hold_slack_ns=0.014925
   SIGNOFF FAIL atc_top (not signed off): 27 passed; failed: ir, drc, record

Every other check passed, among them slack, clocks, electrical, parasitics, routing, lvs, equiv, rtl, gatesim, bench, coverage, mutants and levels. The DRC deck ran on 164 of the die's 816 windows.

Causes
------

The drop was worst at the two queue SRAMs, at the east end of the spine. Sign-off's power run gives each of them 6.8 mW, its Liberty power and the specification's 1 mW on top, which is 13.7 of the 16 mW drawn in the east end's 95 by 40 um. Only two of the spine's M5 straps of each net crossed an SRAM, and they joined the mesh at one M8 strap. Elsewhere the drop stayed under 1.9%, with the banks' pins at 1.9%.

The via stacks from the M5 straps to the M8 straps were as tall as the M8 strap, 1.6 um, so their M6 pads were wider than the deck's 640 nm limit for M6, and their V7 cuts reached the ends of the M7 pads. The stacks stand wherever an M5 strap crosses an M8 strap, in the spine and over the banks.

The record check needs the top's rows in runs/signoff.csv, which a run with ``--record`` writes once the top passes.

Fixes, in run D of the top flow
-------------------------------

* Each queue SRAM has its own grid of M5 straps, 0.216 um wide on a 0.576 um pitch, crossing all its supply bars (110 cuts of each net) and joining the mesh at every M8 strap over it.
* Each net has an M8 and an M9 strap every 5.4 um instead of 10.8 um, and the bump feed points were generated again (105 for VDD, 72 for VSS).
* The stacks from M5 to M8 keep to six rows of cuts.
* The H-tree's arms run along the middle of the gap between two M8 straps, where no stack blocks M6. In run r09 they ran under a strap, and the west arm's jogs round the stacks gave it 20% more resistance than the east one. In run D the arms have 27 and 28 um of M7 instead of 48 and 54, and the clock reaches the four bank pins within 3.7 ps (217.4, 214.4, 217.3 and 213.7 ps at SS, the router's extraction).

Result
------

The whole run on run D's layout, with the hold ECO's setup margin (run E, commit 2c481cc), passed, and was made with ``--record``, which wrote the top's rows of runs/signoff.csv.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 715 s
   PASS  drc          3 of 3 items passed, 1314 s
           note: the deck ran on 164 of the die's 816 windows; --seed draws others
           note: 117824 markers lie in 16 rules that stock blocks break too, and are not judged
   figures: ... cell_area_um2=5324.2 wire_length_um=4.3725e+05 power_mw=154.04 period_ns=0.943 setup_slack_ns=0.012167 hold_slack_ns=0.013371
   SIGNOFF PASS atc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r09 (first whole run)
     - Run E
   * - setup, SS (ps)
     - +29.8
     - +12.2
   * - hold, FF (ps)
     - +14.9
     - +13.4
   * - static drop, VDD and VSS
     - 4.92% and 4.78%
     - 1.27% and 1.68%
   * - DRC markers judged (164 of 816 windows)
     - 1,258 in two rules
     - 0
   * - power (mW)
     - 153.9
     - 154.0

The outline
-----------

With the spine at 29.16 um the die is 1.41:1, and ``make metrics`` holds the specification's "about 1.5:1" to 1.45 to 1.55. Run F tried west and east strips of 11.664 um in place of 4.32 um, which gave a die of 350.352 by 238.680 um (1.47:1) and kept every plain channel under 12 um. The top's registers near the two edges moved away from the branch points, and the figures fell back:

.. list-table::
   :header-rows: 1

   * - Figure (the router's own, SS)
     - Run E
     - Run F
   * - skew across both levels after the tree
     - 60.0 ps
     - 82.0 ps
   * - setup after detailed route
     - +26.0 ps
     - -11.7 ps
   * - setup after the ECO
     - +26.0 ps
     - -12.0 ps
   * - hold buffers
     - 4.6% of the top's logic area
     - 5.4%

Run F was not taken at first, and the layout of run E was built again from the committed flow. Run r12 found the cause of run F's loss and took the wider strips.
