r34: make signoff from a clean checkout of release 2.0, with the release bars
============================================================================

Commit 36191ee was cloned afresh into a folder with the locked files beside it (``../shared/lock``), so that the lock check compared them, ``build/`` was linked to an empty folder, and ``make signoff THREADS=8 SIGNOFF_CORES=12 HANDOFF_RUN=r34 SIGNOFF_RELEASE=--release`` ran once, whole, without a stop. It took 5,179 s (06:34:09 to 08:00:28, with a CI dry run beside it for part of the time). 14 of its 15 steps passed; the hand-off step failed:

.. code-block:: text

   step           result   detail
   route-bank     PASS     log in build/signoff-steps/route-bank.log
   abstract-bank  PASS     log in build/signoff-steps/abstract-bank.log
   route-top      PASS     log in build/signoff-steps/route-top.log
   abstract-top   PASS     log in build/signoff-steps/abstract-top.log
   power-sources-check PASS     log in build/signoff-steps/power-sources-check.log
   signoff-bank   PASS     SIGNOFF PASS atc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-top    PASS     SIGNOFF PASS atc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan-bank      PASS     log in build/signoff-steps/scan-bank.log
   scan-top       PASS     log in build/signoff-steps/scan-top.log
   reset-check    PASS     log in build/signoff-steps/reset-check.log
   metrics        PASS     log in build/signoff-steps/metrics.log
   arm-check      PASS     log in build/signoff-steps/arm-check.log
   flat-timing    PASS     log in build/signoff-steps/flat-timing.log
   equiv          PASS     log in build/signoff-steps/equiv.log
   handoff        FAIL     log in build/signoff-steps/handoff.log
   14 passed, 1 failed

Both sign-off runs judged the release bars (``signoff run --release``) as well. The lock check passed at both levels (3 of 3 locked files, no pending row off the locked list), and the record check passed at both levels (17 of 17 figures each), against the figures that run r33 recorded. The goal ``period_ns`` at most 0.833 passed at both levels.

The routed DEFs and netlists of both levels are byte for byte those of run r33 (the same checksums), so every figure of run r33 holds for this build: setup +5.9 ps (bank) and +4.7 ps (top and flat), hold +17.0, +11.2 and +10.8 ps, every partition budget share held, taps 1.58 ps apart at SS with an insertion of 467.14 ps and a skew of 77.87 ps, the arms 0.401 fF apart, hold buffers 4.23% and SLVT 6.22%, static drop 0.27% / 0.23% in the bank and 1.24% / 1.92% at the top, power 34.73 mW a bank and 166.9 mW in all.

One inefficiency showed in the log: the top was built twice. The step ``route-top`` built it from its floorplan, and the step ``abstract-top`` built it again before writing the views, because the floorplan stage's stamp names the top's netlist, which did not exist yet when ``route-top``'s make read its rules, and so read differently in the next make. Both builds had the same inputs at the same thread count, and the final DEF equals run r33's. ``make route-top abstract-top`` in one make, as in runs r32 and r33, builds the top once.

The hand-off step
-----------------

``make handoff`` copied both levels' views, wrote each mode's constraints with the port reference as values, one file a corner, and checked each file in the timer on the handed-off netlist and the router's SPEF. The bank's four files and three of the top's passed. The top's ``func`` file at SS failed:

.. code-block:: text

   handoff-check atc_top func slow: setup, registers and macros slack      3.68 ps at u_result_return.result_valid$_SDFF_PN0_/D, flow 3.6
   handoff-check atc_top func slow: setup, outputs but scan_out slack     -2.90 ps at reg_rdata[9], flow 4.2
   handoff-check atc_top func slow: setup, scan_out slack                 -2.46 ps at scan_out[5], flow 4.7
   handoff-check atc_top func slow: hold slack                            45.06 ps at cpl_itag_vector[13], flow 48.49

The flow and sign-off time the ports against a reference register's clock pin, so the clock path that a launching register shares with the reference gets its reconvergence credit; on the top's worst register paths that credit is 7.0 ps in run r34's sign-off report (7.1 ps in run r32's). The hand-off file gives the reference as a value, which shares no clock path with anything, so it gets none. The register port's outputs kept 4.2 to 4.7 ps in the flow, less than that credit, and so read -2.90 and -2.46 ps here; the gap of 7.1 ps between the flow's +4.2 ps and the hand-off's -2.90 ps is the size of that credit, but the two reports were not compared cell by cell. At FF the same loss left hold at +10.55 ps against the flow's +21.16 ps, still met. At 943 ps these outputs had more than the credit to spare, and the check passed in every release before.

This is a miss of the project's own hand-off check, not of sign-off: both levels passed sign-off with the reference pin, and flat timing passed. It stands in signoff/pending as a row of the project's own. An integrator who times the top with the hand-off SDC at SS sees the register port's outputs 2.9 ps late. The fix for the next build is a setup margin of at least 8 ps on the top's output paths in the top's flow, which no run has tried yet.
