Placement bring-up of both levels
=================================

The stage scripts for the bank and the top were first run end to end on a development netlist, before the first synthesis of the RTL was available. That netlist has the bank's ports, its four SRAMs in ways named by hierarchy, one clock gate and 3,480 registers (2,515 um2 of cells), and a top with the four bank instances, the two queue SRAMs and 4,288 registers. Its figures size nothing in the design. They show that the stages run, that the outline follows the synthesized area, and what the checks catch.

Outline and grid
----------------

The floorplan stage sums the SRAM and cell area of the netlist, adds the growth of every flop into its scan twin and the eight lockup latches, and allows 3% for taps and repairs. At 53% and 1.6:1 that gave the bank 162.000 x 100.440 um (372 rows), and 53.6% was measured after placement. The plan's 166 x 104 um follows from the same rule with about 3,100 um2 of cells, so the outline will move once the real netlist lands.

The bank spans 8q+4 rows, so that its height is an odd number of M4 half pitches and its rails and M4 tracks fall on the top's own when the top mirrors banks 2 and 3 about x. Bank origins in the top stand on 0.432 um in x and 4.32 um in y. The spine then came out at 20.52 um, the nearest height on that grid to 22 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization
     - Cells
     - WNS (ps)
     - TNS (ps)
   * - bank
     - 162.000 x 100.440
     - 53.6%
     - 20,719
     - -146
     - -4,572
   * - top
     - 342.576 x 230.040
     - 87.4% (banks counted as macros)
     - 21,404
     - -312
     - -11,347

Timing is at SS with ideal clocks and placement parasitics. In both levels the worst endpoints are the ``scan_out`` ports in ``func``, which take the 500 ps output budget from a lockup latch that opens on the falling edge. These paths only matter in ``shift``, and the constraints must say so with a written reason. The worst register paths of the bank run from the SRAM read data into the sweep clear and the way compare, within 106 ps of the period. Neither figure stands for the design.

Checks
------

The floorplan check passed on the placed bank and failed, as it must, on a copy of its DEF with way 2 in R0 (orientation, pin edge, channel and hold buffer strip, four failures). A constraint that names a missing port stopped the floorplan stage with ``constraint matches nothing``, and constraints without the bank's output delays stopped the scan stage at its endpoint check (49 unconstrained endpoints). Neither the tap distance nor the top's via stacks were judged by the sign-off command, and congestion was not measured, since no global route was run.
