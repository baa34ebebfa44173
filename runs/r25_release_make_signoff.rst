r25: make signoff from a clean checkout of release 1.1
=======================================================

Commit af4abb7 was cloned afresh into a new folder, ``build/`` was linked to an empty folder, and ``make signoff THREADS=8 SIGNOFF_CORES=12 HANDOFF_RUN=r25`` ran once, whole, without a stop. It took 5,641 s. Every step passed:

.. code-block:: text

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

The lock check had no locked copy beside the clone to compare, so it was not applicable. The record check passed at both levels (17 of 17 figures each); the wire lengths, 179,036.78 um and 483,153.679 um, match those of run r24, which built the same design.

Flat timing (times in ps):

.. code-block:: text

   mode   corner  status  setup WNS  setup TNS  hold WNS  hold TNS  tap 0   tap 1   tap 2   tap 3   spread  insertion  skew
   func   SS      PASS    9.336      0.000      35.621    0.000     250.41  255.71  250.25  255.74  5.49    437.94     72.23
   shift  SS      PASS    786.564    0.000      37.454    0.000     250.41  255.71  250.25  255.74  5.49    437.94     72.23
   func   FF      PASS    212.658    0.000      18.089    0.000     163.45  167.09  163.30  167.08  3.79    285.35     60.13
   shift  FF      PASS    863.777    0.000      18.089    0.000     163.45  167.09  163.30  167.08  3.79    285.35     60.13

Every partition budget share that flat timing times held (16 at SS, 18 at FF). The thinnest are the bank's share of the sweep data, 209.5 ps of 213 ps, and the top's earliest sweep control bit, 18.0 ps against a minimum delay of 15 ps.

Worst paths at sign-off: bank setup +22.6 ps (``sweep_pasid[19]`` into ``u_input.sweep_pasid_q[19]``), bank hold +17.9 ps at FF (``u_sweep.read_set_q[3]`` to ``u_sweep.set_q[2]``); top setup +17.1 ps (``u_inval_frontend.poison_base[10]`` to ``u_fill_guard.u_table.poison_level_q[29][0]``), top hold +15.5 ps at FF (``g_entry[13].vpn_q[37]`` to ``lookup_group_q[13][3]``). The bank's hold ECO moved its worst hold at FF in the router's extraction from +5.23 ps (``req_vpn_q[6]``) to +16.83 ps (``fill_ppn_q[14]``).

The H-tree's east taps come 5.3 ps after the west ones at SS with arms of equal wire, and the trim stage found no swap that helps at both corners. The cause is not found.
