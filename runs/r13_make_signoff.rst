r13: make signoff on the final layout
=====================================

``make signoff`` ran on the build of commit 101e04f, with the layout of run I of run r12, and every step passed. It took 44 minutes on 12 threads.

.. code-block:: text

   step           result   detail
   route-bank     PASS     log in build/signoff-steps/route-bank.log
   abstract-bank  PASS     log in build/signoff-steps/abstract-bank.log
   route-top      PASS     log in build/signoff-steps/route-top.log
   abstract-top   PASS     log in build/signoff-steps/abstract-top.log
   power-sources-check PASS     log in build/signoff-steps/power-sources-check.log
   signoff-bank   PASS     SIGNOFF PASS atc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff-top    PASS     SIGNOFF PASS atc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan-bank      PASS     log in build/signoff-steps/scan-bank.log
   scan-top       PASS     log in build/signoff-steps/scan-top.log
   reset-check    PASS     log in build/signoff-steps/reset-check.log
   metrics        PASS     log in build/signoff-steps/metrics.log
   flat-timing    PASS     log in build/signoff-steps/flat-timing.log
   12 passed, 0 failed

The figures are those of run r12: top setup +28.5 ps and hold +15.8 ps, flat setup +18.2 ps and hold +14.2 ps, taps 5.8 ps apart, the die 1.47:1. The top's record check passed against the rows that run r12 wrote.

The build was up to date, so the run did not rebuild the levels from synthesis. A clean checkout of commit 483425e had rebuilt both levels to byte-identical DEFs (run r12). The sign-off command's DRC ran on 173 of the top's 864 windows and 36 of the bank's 176.
