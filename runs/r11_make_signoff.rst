r11: make signoff
=================

``make signoff`` ran on the build of commit d3f6d99, in which every stage was up to date, so it rebuilt the top's views and ran the sign-off command on both levels and the project's own checks on the routed layouts. It took 38 minutes on 12 threads.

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
   metrics        FAIL     log in build/signoff-steps/metrics.log
   flat-timing    PASS     log in build/signoff-steps/flat-timing.log
   11 passed, 1 failed

The one miss is the top's aspect ratio, 1.41 against 1.45 to 1.55, which run r10 records. Flat timing across both levels:

.. code-block:: text

   mode   corner  status  setup WNS  setup TNS  hold WNS  hold TNS  tap 0   tap 1   tap 2   tap 3   spread  insertion  skew
   func   SS      PASS    5.312      0.000      34.940    0.000     218.35  215.38  218.26  214.69  3.66    424.99     71.73
   shift  SS      PASS    4338.959   0.000      34.940    0.000     218.35  215.38  218.26  214.69  3.66    424.99     71.73
   func   FF      PASS    173.098    0.000      14.184    0.000     148.23  145.78  148.16  145.28  2.95    268.31     56.39
   shift  FF      PASS    4642.193   0.000      14.184    0.000     148.23  145.78  148.16  145.28  2.95    268.31     56.39

The layout is that of run E in run r10, built again from the committed flow, with the same DEF and netlist. The scan runs shifted a pattern through all eight chains of each level's routed netlist and ran one load, capture and unload, and the reset check found no unknown control output after reset in the routed netlists.

Not run: ``make signoff`` from a clean checkout, which would also rebuild both levels from synthesis. The sign-off command's DRC covered 164 of the top's 816 windows and 36 of the bank's 176.
