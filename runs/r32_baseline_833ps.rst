r32: baseline at 833 ps
=======================

Both levels were built at 833 ps from commit 7897d48 (release 1.2's function in ``rtl/``, the clock at 833 ps and the partition budgets derived for an 803 ps boundary cycle), with release 1.2's flow unchanged, at 8 threads: ``make route-bank abstract-bank route-top abstract-top THREADS=8``. Then ``signoff run signoff/LEVEL.toml --only timing`` ran on each level with its own ``--out``, and ``make flat-timing`` and ``make worst-paths`` read those two runs' extraction. Nothing was changed before these figures were taken.

The gap
-------

There is none: both levels and flat timing meet setup and hold at 833 ps in ``func`` and ``shift``, at SS and FF, on the flow as it stood. The margins are thin.

.. list-table:: Baseline at 833 ps, worst slack in ps (sign-off's timing group; flat timing on sign-off's extraction)
   :header-rows: 1

   * - Level
     - Setup, func SS
     - Hold, func SS
     - Hold, func FF
     - Setup, shift SS
     - Worst setup path
     - Worst hold path
   * - bank
     - +5.9
     - +23.7
     - +17.0
     - +831.0
     - ``scan_in[7]`` into the chain's first flop (the scan_in budget leaves the bank 103 ps)
     - ``u_sweep.set_q[3]`` to ``u_sweep.clear_set_q[2]``
   * - top
     - +5.8
     - +10.7
     - +12.1
     - +772.4
     - ``u_fill_guard.input_page_q[24]`` to ``size_log2_q[0]``
     - ``rst_n`` to ``u_fill_guard.fill_ready``
   * - flat
     - +5.8
     - +10.7
     - +12.1
     - +764.2
     - the top's
     - the top's

The flow's own final reports read +4.5 ps (bank) and +4.3 ps (top), so sign-off's extraction read 1.4 ps (bank) and 1.5 ps (top) more slack. At global route the top read -21.7 ps on the poison table (``u_fill_guard.u_table.poison_level_q[11][2]``) and the bank +16.9 ps; the top gained 26 ps from global route to the final layout, within the 20 to 45 ps that the closing notes of the sign-off command give for this kit.

The top's worst setup path is the fill guard's size decode, the class that the closure plan names. It launches from the east register root, whose four delay buffers carry it to the latency of the gated trees, at 430.9 ps, and captures behind the fill guard's own clock gate on the centre gates root at 384.8 ps: 46 ps of skew against setup. Three hold buffers (95 ps at SS) sit on it for the hold check of the same flops. The repairs closed it with SLVT cells (12.1% of the top's cells).

Budgets, clock and area
-----------------------

Every partition budget share held on both sides (flat timing). The tightest were the top's side of the request data, 537.2 ps against 545, and of the sweep data, 578.8 ps against 585; the bank's sweep data share came to 140.9 ps of its 218, against 210.6 ps at 943 ps in run r31, since the raised minimum of 20 ps took most of its input hold buffers away. At FF the top's earliest arrival into each input group lay 18.6 ps (sweep control) to 68.7 ps (control) above the group's minimum.

.. list-table:: Clock across both levels (flat timing)
   :header-rows: 1

   * - Corner
     - Taps 0 to 3 (ps)
     - Spread
     - Insertion
     - Skew
   * - SS
     - 272.64, 272.72, 271.94, 272.37
     - 0.78 ps
     - 454.15 ps
     - 80.95 ps
   * - FF
     - 179.50, 179.58, 179.07, 179.33
     - 0.51 ps
     - 290.02 ps
     - 62.80 ps

The H-tree arms came out with 16.85 and 17.03 fF on sign-off's extraction (``scripts/arm_check.py``), 0.19 fF apart, where run r28 found 3.4 fF; the router happened to leave the tracks beside both arms alike on this layout, which no rule held it to.

``make metrics`` on the routed DEFs: hold buffers 3.96% of the cell area of both levels (bank 1.80%, top 8.21%), SLVT 6.11% of cells (bank 2.89%, top 12.11%). The top's hold buffers grew from 4,903 at 943 ps (run r29) to 5,809. Routed cells: 19,894 in each bank and 42,801 in the top, 122,377 in all.

Worst paths by class
--------------------

``make worst-paths`` on the same layouts and extractions, worst slack in ps by class (the summary's lines for ``func``):

.. code-block:: text

   level  mode   corner side        sram  boundary  register      scan    lockup     other
   bank   func   SS     setup       42.3      66.8         -     157.0       5.9      36.5
   bank   func   SS     hold       106.2      23.7         -      49.4     322.6      57.5
   top    func   SS     setup      232.7     103.4      30.9      34.6         -       5.8
   top    func   SS     hold        83.1      96.1      56.3      58.2     469.6      10.7
   flat   func   SS     setup       53.3     107.2      30.9      34.6         -       5.8
   flat   func   SS     hold        83.1      93.1      56.3      49.5     471.4      10.7
   bank   func   FF     hold        23.4      19.6         -      17.0     329.0      21.7
   top    func   FF     hold        21.8      51.7      23.9      19.3     420.5      12.1
   flat   func   FF     hold        21.8      50.6      23.9      17.0     421.3      12.1

The bank's worst setup class at its own sign-off is the lockup class (``scan_in`` into the first flop of a chain, 5.9 ps), which its ``scan_in`` budget of 700 ps sets and which flat ``func`` does not time. The SRAM read paths, estimates on typical-only views, keep 42.3 ps in the bank and the register port's class 30.9 ps at the top. Hold inside the bank read the same in flat timing as at the bank's own sign-off (17.0 ps at FF), where runs r14 and r27 had seen it 4 to 6 ps worse, so the level margins stay as they are: hold margins of 15 ps in the repairs of both levels, and of 12 ps in the bank's ECO and 21 ps in the top's.

What it decided
---------------

No path needs another cycle, and no RTL change is called for. The closure run (r33) therefore takes the two fixes that release 1.2's records leave to this rebuild, equal neighbours for the H-tree arms and a top flow that holds its side of every partition budget, and keeps the flow's thresholds, placement and clock structure.

Not run here: the rest of sign-off (power, IR drop, DRC, LVS and the project checks), which the release run covers.
