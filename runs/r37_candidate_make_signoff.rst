r37: first make signoff of release 2.1
======================================

``make signoff THREADS=8 SIGNOFF_CORES=12 SIGNOFF_RELEASE=--record`` ran on main at commit 9951a95 (with the bank's ``scan_en`` buffers at the SRAM gates), in a fresh build, with the top's flow of run r40 and the register files' gates. It took 5,077 s and passed 14 of its 15 steps. The bank gave SIGNOFF PASS (28 checks). The top failed one check, the goal on its logic power, and passed the other 28. Flat timing, scan, reset, metrics, the arm check, equivalence of both routed netlists and the hand-off check on all eight files passed. The lock check compared the locked files.

.. list-table:: Run r37 against release 2.0 (runs r33 and r35), sign-off and flat timing
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Run r37
   * - bank setup / hold at FF
     - +5.9 / +17.0 ps
     - +12.9 / +17.0 ps
   * - top setup / hold at FF
     - +4.7 / +11.2 ps
     - +20.6 / +10.6 ps
   * - flat setup; hold ``func`` / ``shift`` at FF
     - +4.7; +11.2 / +10.8 ps
     - +20.6; +10.6 / +5.8 ps
   * - bank ``power_mw``, ``logic_power_mw``
     - 34.73, 5.24 mW
     - 29.64, 1.67 mW (goal at most 3.6)
   * - top ``power_mw``, ``logic_power_mw``
     - 166.9, 12.83 mW
     - 134.58, 13.73 mW (goals at most 140 and 12.8)
   * - top hold buffers (``make metrics``)
     - 9.02%
     - 7.94%
   * - SLVT cells, top / both levels
     - 12.45% / 6.22%
     - 20.62% / 9.34%
   * - taps at SS, spread, insertion, skew
     - 288.4 ps, 1.58, 467.14, 77.87 ps
     - 193.5 ps, 0.49, 437.37, 59.19 ps

The banks' registers are clocked later than in release 2.0: the bank's mean clock arrival is 175.4 ps at SS against 130.6 ps, since nearly every flop now sits behind a gate. The top's taps therefore come 95 ps earlier and the top's registers are aimed later. The top's logic power rose by 0.9 mW, almost all of it in its clock tree (4.98 mW against 3.80 mW): the gate balance of run r40 used the root buffer, a BUFx12f, as its fine step, and 126 of them ahead of the fill guard's gates drew 1.05 mW (``make power-breakdown``). The ECO added 2,750 hold buffers at its 21 ps margin.

The worst hold in flat timing is the east input ``cpl_ready`` into ``u_inval_frontend.cpl_itag_vector``, in ``shift`` at FF: +5.8 ps, against +10.6 ps in ``func``. Its input delay counts from a reference register on the west registers root, and the capture sits on the east root, so the path shares only the trunk. Setup was not the limit anywhere: the top's worst is +20.6 ps.

The figures that ``--record`` wrote were not committed, because run r38 changed the top.
