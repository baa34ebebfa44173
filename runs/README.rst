Runs
====

Each row is a run that decided something. Its record is the file of the same name. Timing is at SS with 5% OCV and 30 ps setup uncertainty, and with an ideal clock before the clock tree.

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
