r24: make signoff from a clean checkout of 18305d5, the first candidate for release 1.1
=====================================================================================

Commit 18305d5 was cloned afresh into a new folder, ``build/`` was linked to an empty folder, and ``make signoff THREADS=8 SIGNOFF_CORES=12 HANDOFF_RUN=r24`` ran once, whole. Eleven of its 13 steps passed. Both sign-off runs failed, each on one check of its own, and the top's also on ``levels``, which reads the bank's report:

* ``signoff-bank``: 27 checks passed, and ``record`` failed on the wire length, 179,040 um against the record's 174,892 um.
* ``signoff-top``: 27 checks passed, and ``record`` failed on the wire length, 483,150 um against 471,376 um, and ``levels`` failed because the bank's report failed.

Every other step passed: the layout of both levels, their views, the feed-point check, scan shift and capture at both levels, the reset check, the floorplan metrics, flat timing and the hand-off.

Cause
-----

runs/signoff.csv had been renewed from the incremental build in the project's own folder. There, the bank's synthesis had not rerun after the budget table changed, because the table was missing from the list of files whose content decides whether synthesis reruns. The synthesized bank therefore came from the earlier constraints, and the clean build, which synthesized the bank against the budget table, routed 2.4% more wire in the bank and 2.5% more in the top. Every other figure of the record lay within 2%. Commit 1a65dff adds the table to that list, and 382d343 removes the flow's own, second addition of it. A clean build does not depend on the list, so the layout of 18305d5 and of the later commits is the same.

Figures of the clean build
--------------------------

These were read from the run's reports during the session. The machine was then shut down and the run's build folder was lost, so no excerpt is kept; run r25 rebuilt the same commit's design from a clean checkout and its records carry the reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``atc_bank``
     - ``atc_top``
     - Flat, both levels
   * - setup at SS (ps)
     - +22.6
     - +17.1
     - +9.3 (func)
   * - hold at FF (ps)
     - +17.9
     - +15.5
     - +18.1
   * - taps at SS, spread (ps)
     -
     -
     - 250.41, 255.71, 250.25, 255.74, spread 5.49
   * - taps at FF, spread (ps)
     -
     -
     - 163.45, 167.09, 163.30, 167.08, spread 3.79
   * - insertion and skew at SS (ps)
     -
     -
     - 437.94, 72.23
   * - cell area (um2)
     - 2,806.7
     - 5,477.2
     -
   * - power at TT on the workload (mW)
     - 32.6
     - 154.9
     -

Decision
--------

Renew the record's two wire lengths from this build (commit af4abb7), and rebuild from a clean checkout of that commit as run r25, the release run.
