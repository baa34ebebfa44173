r27: flat timing against the top's sign-off on the poison level path
====================================================================

In run r25 flat timing read the top's worst setup path, ``u_inval_frontend.poison_base[10]`` to ``u_fill_guard.u_table.poison_level_q[29][0]``, at +9.336 ps (``func``, SS), and the top's sign-off read it at +17.1 ps. Both ends lie in the top, and so does the whole clock path to both flops, so neither the bank's timing view nor the bank's netlist is on it. This run compares the two reports stage by stage on the build of run r25 (release 1.1). Nothing in the layout, the constraints or the flat timing script was changed.

``make flat-timing`` ran into ``build/h2/flat`` and repeats run r25's summary to the last digit. ``signoff run signoff/atc_top.toml --only timing`` ran into ``build/h2/top-timing`` and gave setup +17.115 ps and hold +15.531 ps, as in run r25.

Cause
-----

The two sessions time the path with the same settings and differ only in the top's parasitics. Flat timing reads the router's SPEF of the routed top (``build/atc_top/final/atc_top.spef``), and sign-off extracts the top afresh with the kit's RC rules and cut resistances. Every other item of the comparison matches:

.. list-table::
   :header-rows: 1

   * - Item
     - Flat timing
     - Sign-off
   * - propagated clock
     - yes
     - yes
   * - derates (cells and nets, early and late)
     - 0.95 and 1.05, from the SDC
     - 0.95 and 1.05, from the SDC
   * - setup uncertainty
     - 30.000 ps
     - 30.000 ps
   * - clock reconvergence pessimism removed
     - 7.116 ps, at ``htree_root/Y``
     - 7.032 ps, at ``htree_root/Y``
   * - library setup time
     - 55.066 ps
     - 54.905 ps
   * - bank model or netlist on the path
     - neither
     - neither

Two sessions in the timer, of the top alone with the bank's slow view and the same SDC, settle it. On the router's SPEF the path reads +9.336 ps, as in flat timing, and on sign-off's SPEF +17.115 ps, as in sign-off. Reading the SPEF again after the SDC, as sign-off does, moves neither figure. A flat session on sign-off's SPEF of the top and the router's SPEF of the banks reads the same path at +17.115 ps, with all its own checks passing.

The two extractions move the path in opposite directions:

.. list-table:: Path stages at SS in ``func``, in ps (run r27)
   :header-rows: 1

   * - Stage
     - Router's SPEF
     - Sign-off's SPEF
     - Change of slack
   * - launch, ``clk`` to ``htree_root/Y``
     - 41.936
     - 41.416
     - +0.52
   * - launch, ``htree_root/Y`` to ``htree_arm_east/Y``
     - 74.245
     - 82.207
     - -7.96
   * - launch, ``htree_arm_east/Y`` to ``htree_gates_east/Y``
     - 51.766
     - 60.793
     - -9.03
   * - launch, the rest to ``poison_base[10]/CLK``
     - 220.588
     - 221.071
     - -0.48
   * - data, ``CLK`` to ``D``
     - 808.335
     - 791.980
     - +16.36
   * - capture, ``clk`` to ``htree_root/Y``
     - 34.820
     - 34.384
     - -0.44
   * - capture, ``htree_root/Y`` to ``htree_gates_centre/Y``
     - 48.421
     - 56.256
     - +7.84
   * - capture, the rest to ``poison_level_q[29][0]/CLK``
     - 257.915
     - 258.815
     - +0.90
   * - reconvergence pessimism and setup time
     - 7.116 and 55.066
     - 7.032 and 54.905
     - +0.08
   * - slack
     - +9.336
     - +17.115
     - +7.78

The data path is 16.4 ps faster in sign-off's extraction. Over the whole top, sign-off's extraction gives each net a median 12% less capacitance than the router's (92.9 against 100.8 pF in all), with nearly the same resistance (1.9% more). The path's heavily loaded nets show it, for example the 16-load net of ``rebuffer5870`` with 28.08 against 30.82 fF.

The clock runs the other way. The launch crosses two long nets of the H-tree (the trunk into the east arm buffer, then the east arm into the east gate root) and the capture one (the trunk into the centre gate root). Each of those stages is 8 to 9 ps slower in sign-off's extraction, although the nets' resistance and capacitance agree within 7%. Sign-off's extraction keeps the trunk's straight M7 wire of 118 um as one resistor of 1,467.9 ohm, with 16.2 of the net's 23.2 fF on its far node and 5.4 fF on its near one. Each arm's M6 run is likewise one resistor of about 1,000 ohm. The router's extraction cuts the same nets into pieces of about 49 ohm. The Elmore delay from ``htree_root`` to the arm buffers is therefore 28.2 ps in sign-off's extraction against 19.0 ps in the router's, and from each arm buffer to its four loads 22.1 to 26.5 ps against 14.7 to 17.6 ps. The launch pays for this twice and the capture once, so the clock costs sign-off 8.7 ps of what its data path gains.

Decision
--------

Flat timing applies the propagated clock, the derates, the uncertainty and the pessimism removal just as sign-off does, and it reads every net of the SPEF that it is given (0 drivers with loads left without parasitics, 0 SPEF objects not found). It differs only because it read the router's extraction, where sign-off signs off its own. The flat run was therefore at fault, not the design: a check across the hierarchy must time the parasitics that each level was signed off with. ``tests/checks.mk`` now gives flat timing each level's sign-off extraction of the corner (``build/signoff/LEVEL/parasitics/CORNER.spef``), so flat timing needs both sign-off runs first, as ``make signoff`` orders them. The flat timing script is unchanged.

The router's extraction is the more pessimistic reading of the data paths, and sign-off's the more pessimistic reading of the long clock wires. One check turns with it. On the router's extraction the top's earliest sweep control bit reached the banks 18.0 ps after the reference at FF, against a minimum of 15 ps (run r25). On sign-off's extraction it reaches bank 2's ``sweep_start`` 8.0 ps after it, so release 1.1's top misses its share of that hold budget by 7.0 ps, although the hold itself is met with 59.4 ps to spare, since the bank's side needs at most -44.3 ps. Release 1.1 is frozen, so its record keeps this miss. The ECO of release 1.2 repairs it on the top's side.

Results
-------

.. list-table:: Flat timing at SS in ``func``, in ps (run r27)
   :header-rows: 1

   * - Figure
     - Router's SPEF (``make flat-timing``)
     - Sign-off's SPEF of the top
     - Top's sign-off
   * - setup WNS
     - +9.336
     - +17.115
     - +17.115
   * - hold WNS at SS
     - +35.621
     - +40.216
     - not compared
   * - taps 0 to 3
     - 250.41, 255.71, 250.25, 255.74
     - 269.78, 276.11, 269.59, 276.11
     - -
   * - tap spread
     - 5.49
     - 6.52
     - -
   * - insertion
     - 437.94
     - 458.30
     - -
   * - skew across both levels
     - 72.23
     - 76.08
     - -

On sign-off's extraction the clock arrives about 20 ps later at every tap, because of the lumped H-tree nets above. With sign-off's extraction of both levels (``make flat-timing`` as now set), ``func`` and ``shift`` at SS pass with the same setup, +17.115 ps, and at FF hold reads +15.531 ps in both modes, but ``func`` at FF fails the sweep control budget above (8.0 against 15.0 ps).

Not checked
-----------

* Only the setup path was compared stage by stage. The hold paths, ``shift`` and the FF corner were not compared between the two extractions, and the flat session on sign-off's SPEF ran in ``func`` at SS only.
* That session read the router's SPEF for the banks. The later ``make flat-timing`` with the new setting read sign-off's extraction of both levels in all four sessions.
* Which extraction is nearer the silicon is not known. No field solver or third extraction was run, so the 12% of signal capacitance and the lumped resistance of the tree's long wires are both open.
* The top's timing run read the bank's sign-off report that was present when it started. That bank run had failed only its lock check, on ``signoff/atc_top_eco.limits.toml``.
