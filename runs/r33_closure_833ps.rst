r33: closure run at 833 ps, the release candidate
==================================================

The baseline (run r32) met every timing target at 833 ps, so this run took only the two fixes that release 1.2's records leave to a rebuild, and changed neither thresholds nor placement nor the clock structure:

* obstructions on M6 and M7 on either side of every straight run of both H-tree arms while the other nets route, so that both arms keep the two nearest tracks on each side free (commit f02fc03);
* exceptions in the top's flow sessions that hold the top's side of every partition budget, from the bank's mean clock arrival that the bank's views now carry, with 10 ps of margin, before the repairs after the clock tree, after global route and in the ECO (commit 4d761d1).

The flow files are those of commit ffe2b22. The bank was rebuilt from its floorplan, because the endpoint check in the shared stage file changed, and came out byte for byte as in run r32 (the same DEF); its views were written again with the mean clock arrival: 130.591 ps at SS, 98.917 ps at TT and 81.718 ps at FF. The top was rebuilt from its floorplan at 8 threads. Then both levels went through a whole sign-off run with ``--record`` (bank first, then the top), and ``make flat-timing``, ``make arm-check``, ``make arm-check-cases``, ``make scan-bank``, ``make scan-top``, ``make reset-check``, ``make metrics`` and ``make equiv-routed`` ran on the routed layouts. The lock check reads N/A in this run, since its work tree had no lock folder beside it; run r34, the release run, compares the lock.

At global route the top's budget exceptions held 976 of 980 bank pins to their maximum and all 980 to their minimum (four ``scan_en`` pins are untimed under case analysis in ``func``); the top read -14.7 ps at global route (run r32: -21.7 ps) and +3.6 ps in the flow's final report (run r32: +4.3 ps).

.. list-table:: Run r33 at 833 ps (sign-off's timing and flat timing on sign-off's extraction), in ps
   :header-rows: 1

   * - Figure
     - Bank
     - Top
     - Flat
   * - verdict
     - SIGNOFF PASS (27 checks)
     - SIGNOFF PASS (28 checks)
     - PASS
   * - setup, ``func`` at SS
     - +5.9
     - +4.7
     - +4.7
   * - hold, ``func`` at SS / FF
     - +23.7 / +17.0
     - +27.5 / +11.2
     - +27.5 / +11.2
   * - setup and hold, ``shift`` (SS setup, worst hold)
     - +831.0, +17.0
     - +768.3, +11.2
     - +761.0, +10.8
   * - worst setup path
     - ``scan_in[7]`` into the chain's first flop
     - ``u_fill_guard.input_page_q[26]`` to ``write_size[3]``
     - the top's
   * - static IR drop, VDD / VSS
     - 0.273% / 0.235% (share 0.5%)
     - 1.24% / 1.92% (share 2.5%)
     -
   * - power on the workload (TT, estimate)
     - 34.73 mW
     - 166.9 mW, the whole block
     -

The top's worst setup path is the baseline's class: the fill guard's decode, launched on the east register root at 442.5 ps and captured behind the fill guard's clock gate at 396.5 ps, 46 ps against it, with two hold buffers on it.

Clock across both levels (flat timing): taps 288.38, 289.38, 287.81 and 288.71 ps at SS (spread 1.58 ps), 192.49 to 193.15 ps at FF (spread 1.03 ps); insertion 467.14 ps and skew 77.87 ps at SS. The arms carry 16.889 and 17.290 fF on sign-off's extraction (0.401 fF apart) and 14.205 and 14.080 fF on the router's, against a bound of 2.0 fF; ``make arm-check-cases`` passed.

Every partition budget share held on both sides, and the top's side moved in from run r32 on every group that it holds:

.. list-table:: Top's shares, run r32 and run r33 (flat timing)
   :header-rows: 1

   * - Group
     - Budget
     - Run r32
     - Run r33
   * - request data, setup at SS
     - at most 545 ps
     - 537.2 ps
     - 475.8 ps
   * - sweep data, setup at SS
     - at most 585 ps
     - 578.8 ps
     - 532.1 ps
   * - sweep control, setup at SS
     - at most 490 ps
     - 438.7 ps
     - 415.0 ps
   * - sweep done, setup at SS
     - at most 540 ps
     - 462.6 ps
     - 430.2 ps
   * - request data, earliest at FF
     - at least 0 ps
     - 38.8 ps
     - 54.9 ps
   * - sweep control, earliest at FF
     - at least 15 ps
     - 33.6 ps
     - 90.8 ps
   * - sweep data, earliest at FF
     - at least 20 ps
     - 44.3 ps
     - 75.9 ps

``make metrics``: hold buffers 4.23% of the cell area of both levels (bank 1.80%, top 9.02%, 6,361 buffers against 5,809 in run r32: the minimum exceptions added about 550), SLVT 6.22% of cells (bank 2.89%, top 12.45%). Routed cells: 19,894 in each bank and 42,628 in the top, 122,204 in all. Scan: eight chains of 2,381 to 2,386 flops, 19,054 in all, shift and capture passed; the reset check passed on the RTL and the routed netlists; the equivalence check proved both routed netlists equal to the RTL with ``scan_en`` held low.

On the locked bench alone, coverage and the mutants passed at both levels (separate ``--only coverage,mutants`` runs of commit 7897d48's configuration and again inside these sign-off runs).

What it decided: this layout is the release candidate. ``--record`` wrote both levels' figures to runs/signoff.csv, and the release run (r34) rebuilds it from a clean checkout.
