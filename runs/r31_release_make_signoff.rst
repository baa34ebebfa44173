r31: make signoff from a clean checkout of release 1.2, with the release bars
=============================================================================

Commit 6d60d00 was cloned afresh, with the locked files beside the clone so that the lock check could compare, ``build/`` was linked to an empty folder, and ``make signoff THREADS=8 SIGNOFF_CORES=12 HANDOFF_RUN=r31 SIGNOFF_RELEASE=--release`` ran once, whole, without a stop. It took 6,543 s. All 16 steps passed:

.. code-block:: text

   step           result   detail
   route-bank     PASS     log in build/signoff-steps/route-bank.log
   abstract-bank  PASS     log in build/signoff-steps/abstract-bank.log
   route-top      PASS     log in build/signoff-steps/route-top.log
   abstract-top   PASS     log in build/signoff-steps/abstract-top.log
   power-sources-check PASS     log in build/signoff-steps/power-sources-check.log
   route-eco      PASS     log in build/signoff-steps/route-eco.log
   signoff-bank   PASS     SIGNOFF PASS atc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-top    PASS     SIGNOFF PASS atc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff-eco    PASS     SIGNOFF PASS atc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   scan-bank      PASS     log in build/signoff-steps/scan-bank.log
   scan-eco       PASS     log in build/signoff-steps/scan-eco.log
   reset-eco      PASS     log in build/signoff-steps/reset-eco.log
   metrics        PASS     log in build/signoff-steps/metrics.log
   flat-timing    PASS     log in build/signoff-steps/flat-timing.log
   equiv-eco      PASS     log in build/signoff-steps/equiv-eco.log
   handoff        PASS     log in build/signoff-steps/handoff.log
   16 passed, 0 failed

Each of the three sign-off runs judged the release bars (``signoff run --release``) as well. The lock check passed in all three, with ``rtl/`` among the locked files, and the record check passed for the bank and release 1.1's top (17 of 17 figures each), so ``make`` rebuilt release 1.1 unchanged. The ECO'd top passed with 31 checks, its record (against the figures of run r29), its frozen table and its goals (0 cells moved, 543 added, 237 removed) among them. The hand-off check read the ECO'd top's constraints in every mode and corner.

Release 1.1's routed databases and the ECO'd top's DEF are byte for byte those of run r29 (the same checksums), so every figure of run r29 holds for this build.

Flat timing of the bank and the ECO'd top, on sign-off's extraction of both (times in ps):

.. code-block:: text

   mode   corner  status  setup WNS  setup TNS  hold WNS  hold TNS  tap 0   tap 1   tap 2   tap 3   spread  insertion  skew
   func   SS      PASS    15.988     0.000      45.663    0.000     276.92  283.19  276.74  283.19  6.45    463.34     74.06
   shift  SS      PASS    781.080    0.000      44.123    0.000     276.92  283.19  276.74  283.19  6.45    463.34     74.06
   func   FF      PASS    215.161    0.000      14.711    0.000     184.98  189.92  184.83  189.88  5.09    304.58     61.24
   shift  FF      PASS    854.782    0.000      14.711    0.000     184.98  189.92  184.83  189.88  5.09    304.58     61.24

Every partition budget share held on both sides. The sweep control bit that release 1.1 misses on sign-off's extraction reaches bank 2 29.1 ps after the reference at FF, against a minimum of 15 ps.
