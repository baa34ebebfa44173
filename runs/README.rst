Runs
====

Each row is a run that decided something. Its record is the file of the same name. Timing is at SS with 5% OCV and 30 ps setup uncertainty, and with an ideal clock before the clock tree.

RTL freeze is declared at commit 11d9e55, the last change to ``rtl/``. The layout runs r09 and r10 called for no change of the RTL, since every failing path was mended in the floorplan, the clock tree or the flow. From here on an RTL change needs a reason from a report, a review or a failing test, named in its commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01
     - both
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 2,458.5 and 3,964.0
   * - r02
     - bank
     - placement
     - -210.3, then +74.9
     - -2,862, then 0
     - not run
     - not run
     - not run
     - 2,883.0
   * - r03
     - top
     - placement
     - -98.8, then +4.8
     - -2,397, then 0
     - not run
     - not run
     - not run
     - 5,515.1
   * - r05
     - both
     - RTL, mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - r04
     - bank
     - detailed route
     - +49.3
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - not recorded
   * - r06
     - top
     - clock tree
     - -45.1
     - -219.3
     - +14.5 (FF)
     - 0 (trial)
     - not run
     - not recorded
   * - r07
     - bank
     - sign-off
     - +56.0
     - 0
     - +10.0
     - 0
     - 0
     - 2,799.8
   * - r08
     - top
     - global route (stopped)
     - -258.4
     - -33,371.5
     - +10.9 (FF)
     - 13
     - not run
     - not recorded
   * - r09
     - top
     - detailed route, hold ECO, GDS
     - +8.4
     - 0
     - +15.2
     - 0
     - 0
     - 5,541.3
   * - r10
     - top
     - sign-off (SIGNOFF PASS)
     - +12.2
     - 0
     - +13.4
     - 0
     - 0
     - 5,324.2
   * - r11
     - both
     - make signoff (11 of 12 steps pass)
     - +12.2 (top), +56.0 (bank), +5.3 (flat)
     - 0
     - +13.4 (top), +10.0 (bank), +14.2 (flat)
     - 0
     - 0
     - 5,324.2 (top)
   * - r12
     - top
     - sign-off on a 1.47:1 outline, tap balance
     - +28.5
     - 0
     - +15.8
     - 0
     - 0
     - 5,506.1
   * - r13
     - both
     - make signoff (12 of 12 steps pass)
     - +28.5 (top), +56.0 (bank), +18.2 (flat)
     - 0
     - +15.8 (top), +10.0 (bank), +14.2 (flat)
     - 0
     - 0
     - 5,506.1 (top)
   * - r14
     - both
     - worst paths by class, read from r13
     - +28.5 (top), +56.0 (bank), +18.2 (flat)
     - 0
     - +15.8 (top), +10.0 (bank), +14.2 (flat)
     - -
     - -
     - -
   * - r15
     - both
     - rebuild with shared stage steps, byte-identical to r12
     - as r12
     - as r12
     - as r12
     - 0
     - 0
     - as r12
   * - r16
     - both
     - make signoff from a clean checkout of release 1.0 (13 of 13 steps pass)
     - +28.5 (top), +56.0 (bank), +18.2 (flat)
     - 0
     - +15.8 (top), +10.0 (bank), +14.2 (flat)
     - 0
     - 0
     - 5,506.1 (top)
   * - r17
     - both
     - release checks (SIGNOFF PASS at the release bars)
     - +28.5 (top), +56.0 (bank)
     - 0
     - +15.8 (top), +10.0 (bank)
     - 0
     - 0
     - 5,333.5 (top, sign-off)
   * - r18
     - both
     - further DRC draws on the release GDS (5 at the bank, 2 at the top)
     - -
     - -
     - -
     - -
     - 0
     - -
   * - r19
     - both
     - DRC draws counted by window (the counting script has since been removed)
     - -
     - -
     - -
     - -
     - 0
     - -
