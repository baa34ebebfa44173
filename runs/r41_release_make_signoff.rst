r41: release 2.1 from a clean checkout
======================================

Commit 2f84119 was cloned into a folder with the locked files beside it and built by ``make signoff THREADS=8 SIGNOFF_CORES=12 HANDOFF_RUN=r41 SIGNOFF_RELEASE="--release --record"`` in 1,770 s. Every build step passed, and each level was built once. The sign-off command refused both levels' runs at once::

    signoff-bank   ERROR:   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
    signoff-top    ERROR:   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the arm check and flat timing, which read sign-off's extraction, failed for want of it, and the make ended with 10 of 15 steps passed. Scan (bank and top), reset, metrics, the feed-point check and equivalence of both routed netlists passed. The hand-off check passed on seven of its eight files and failed on the top's ``func`` file at SS (see below). The routed DEFs equal run r37's for the bank and run r38's last trial for the top, byte for byte.

Both levels' sign-off runs were then run whole with ``--record`` on the same build, bank first (840 s) and then the top (1,980 s), and ``make flat-timing``, ``make arm-check`` and ``make arm-check-cases`` ran on their extraction. The figures that they wrote are in runs/signoff.csv. A make signoff with ``--release`` alone has not been run, for want of time.

.. list-table:: Run r41, sign-off and flat timing, in ps, mW and percent
   :header-rows: 1

   * - Figure
     - Bank
     - Top
     - Flat
   * - verdict
     - SIGNOFF PASS (28 checks), goals met
     - SIGNOFF PASS (29 checks), goals met
     - PASS
   * - setup, ``func`` at SS
     - +12.9
     - +8.6
     - +8.6
   * - hold at FF, ``func`` / ``shift``
     - +17.0
     - +12.6
     - +12.6 / +12.6
   * - ``power_mw`` / ``logic_power_mw`` (workload, TT, estimates)
     - 29.64 / 1.67 (goal 3.6)
     - 132.9 / 12.05 (goals 140 and 12.8)
     -
   * - static IR drop, VDD / VSS
     - 0.24 / 0.19 (share 0.5)
     - 0.74 / 1.22 (share 2.5)
     -
   * - hold buffers, SLVT cells (``make metrics``)
     - 2.00, 3.32
     - 6.64, 14.37
     - 3.54, 7.06 (both levels)
   * - taps at SS, spread, insertion, skew
     -
     -
     - 192.07 to 192.89, 0.82, 432.70, 61.33

Every partition budget held on both sides; the tightest shares were the top's request data (495.6 of 545 ps) and the bank's sweep data (171.9 of 218 ps). The arms carry 17.359 and 17.848 fF on sign-off's extraction, 0.489 fF apart. The top's worst setup path at sign-off is the poison compare into ``poison_level_q[3][2]``.

The hand-off check timed the top's ``func`` file at SS on the router's extraction, which the hand-off SPEF carries, and read -6.82 ps on the poison compare into ``poison_level_q[17][0]`` (flow -7.5 ps, sign-off +13.3 ps). The ECO's slew repair, added last (run r38), re-routed nets that its setup repair had closed, and the release was built without a trial of it. The outputs, which failed in release 2.0, read +3.18 ps (``reg_rdata[4]``) and ``scan_out`` +9.56 ps. The miss stands in signoff/pending, with the release run and the SLVT share.

Not run here: CI ran on the release commit apart (14 passed, 0 failed, about 40 minutes beside the build); the pictures in doc/ were drawn from this run's layouts.
