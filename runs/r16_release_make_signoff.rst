r16: make signoff from a clean checkout of release 1.0
======================================================

Commit 4f15bcc was cloned afresh into a new folder, ``build/`` was linked to an empty folder, and ``make signoff THREADS=8 SIGNOFF_CORES=12 HANDOFF_RUN=r16`` ran once, whole, without a stop. It took 3,698 s (62 minutes), from synthesis of both levels to the hand-off views. Every step passed:

.. code-block:: text

   step           result   detail
   route-bank     PASS     log in build/signoff-steps/route-bank.log
   abstract-bank  PASS     log in build/signoff-steps/abstract-bank.log
   route-top      PASS     log in build/signoff-steps/route-top.log
   abstract-top   PASS     log in build/signoff-steps/abstract-top.log
   power-sources-check PASS     log in build/signoff-steps/power-sources-check.log
   signoff-bank   PASS     SIGNOFF PASS atc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff-top    PASS     SIGNOFF PASS atc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   scan-bank      PASS     log in build/signoff-steps/scan-bank.log
   scan-top       PASS     log in build/signoff-steps/scan-top.log
   reset-check    PASS     log in build/signoff-steps/reset-check.log
   metrics        PASS     log in build/signoff-steps/metrics.log
   flat-timing    PASS     log in build/signoff-steps/flat-timing.log
   handoff        PASS     log in build/signoff-steps/handoff.log
   13 passed, 0 failed

The layout took 17 minutes of the run (synthesis, both levels to GDS and their views), the bank's sign-off 10 minutes, the top's 22, and the scan, reset, metrics, flat timing and hand-off steps the last 13. The lock check had no locked copy beside the clone to compare, so it was not applicable at either level. It passes in the project's own folder.

Every synthesized netlist, placed DEF and final DEF, GDS, SPEF and netlist of both levels, and the bank's and the top's Liberty views, equal those of the incremental build of runs r12 and r13, byte for byte. The record check passed against runs/signoff.csv at both levels (17 of 17 figures each), so the file was not renewed.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``atc_bank``
     - ``atc_top``
     - Flat, both levels
   * - setup at SS (ps)
     - +56.0
     - +28.5
     - +18.2 (func)
   * - hold at FF (ps)
     - +10.0
     - +15.8
     - +14.2
   * - taps at SS, spread (ps)
     -
     -
     - 244.31, 238.61, 244.19, 238.50, spread 5.81
   * - insertion and skew at SS (ps)
     -
     -
     - 450.93, 79.53
   * - static IR drop, VDD and VSS
     - 0.23%, 0.19%
     - 1.12%, 1.72%
     -
   * - power at TT on the workload (mW)
     - 32.4
     - 154.2
     -
   * - die area (um2)
     - 15,924
     - 83,622
     -
   * - cells after routing, without taps and fill
     - 19,690
     - 37,980
     -

The hand-off step wrote each level's SDC in ``func`` and ``shift`` at the slow and fast corners with the port reference as values, read each one back in the timer with the handed-off netlist, Liberty and SPEF, found every object and no unconstrained endpoint, and printed the worst slacks beside the route stage's own. They agree, except at the outputs, where the files are 4 to 8 ps tighter because a plain number can't carry the router's common-clock credit:

.. code-block:: text

   level     mode   corner check                          hand-off       flow
   atc_bank  func   slow   setup, registers and macros       51.17       51.1
   atc_bank  func   fast   hold                               6.99       7.01
   atc_top   func   slow   setup, registers and macros       18.18       18.2
   atc_top   func   slow   setup, outputs but scan_out       16.92       23.7
   atc_top   func   fast   hold                              15.81      15.81

What was not checked: the sign-off command's DRC ran on 36 of the bank's 176 windows and 173 of the top's 864. The SRAMs' slacks and power rest on their typical-only views and Liberty power, and are estimates.
