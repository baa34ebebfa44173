r28: the H-tree's east taps
===========================

In run r25 flat timing read the four bank taps at 250.41, 255.71, 250.25 and 255.74 ps at SS, the east ones 5.3 ps later, although both arms are one M6 run and one M7 drop of equal length (run r21). This run reads the four tap paths cell by cell and wire by wire on the build of run r25 (release 1.1), from the routed DEF, the router's SPEF (``build/atc_top/final/atc_top.spef``, which flat timing reads) and sign-off's own extraction. Nothing was changed, since the ECO keeps the H-tree as it is.

Cause
-----

The east arm carries 3.7 fF more capacitance than the west arm, all of it coupling to the signal and clock wires routed beside it. Its cells, wire, layers and vias are the same as the west arm's:

.. list-table:: The arms as routed (run r28)
   :header-rows: 1

   * - Figure
     - ``clknet_htree_arm_west``
     - ``clknet_htree_arm_east``
   * - M6 and M7
     - 85.116 um and 26.688 um
     - 85.188 um and 26.688 um
   * - M2 to M5 at the pins
     - 0.400 um
     - 0.312 um
   * - vias
     - 5 each of VIA12 to VIA56, 4 VIA67
     - 5 each of VIA12 to VIA56, 4 VIA67
   * - loads
     - ``htree_gates_west``, ``htree_registers_west`` (``BUFx12f_ASAP7_75t_L``), the first delay buffers of banks 0 and 2 (``BUFx4_ASAP7_75t_R``)
     - the east twins of the same masters, for banks 1 and 3
   * - resistance, router's SPEF
     - 1,758.5 ohm
     - 1,758.0 ohm
   * - capacitance to ground and coupling, router's SPEF
     - 10.42 and 12.42 fF
     - 10.03 and 16.49 fF
   * - total capacitance, router's and sign-off's SPEF
     - 22.84 and 22.99 fF
     - 26.52 and 26.38 fF
   * - other nets on the next M6 track of the run (64 nm either side)
     - 99.9 um of 167.2 um
     - 151.6 um of 167.7 um
   * - other nets within 128 nm of the M7 drop
     - 0.4 um
     - 17.2 um
   * - Elmore delay to the two tap delay buffers, router's SPEF
     - 14.85 and 14.89 ps
     - 17.57 and 17.62 ps

The tree is routed alone first, and the other nets are then routed round its fixed wires. The tree's rule of double width and spacing is not kept on M6 and M7 (run r21), so the router puts other wires on the tracks right next to the arms. Along the east arm's row it did so on 17 nets a side, against 8 to 10 on the west arm's. Beside the east drop it ran ``net5677`` on the next M7 track for 4.4 um (0.44 fF) and the east gate root's own net two tracks off for 12.1 um, to which the router's SPEF gives the arm no coupling. The west drop has a neighbour within two tracks for 0.4 um only. The largest neighbours of the east arm are ``net9207`` (2.42 fF) and the leaf clock net ``clknet_leaf_13__06524_`` (2.33 fF), and those of the west arm ``net9083`` (1.86 fF) and ``_04904_`` (1.69 fF).

The rising tap paths at SS on the router's SPEF show where the time goes. Banks 0 and 1 are the twins of the north pair:

.. list-table:: Tap paths at SS, in ps (run r28)
   :header-rows: 1

   * - Stage
     - Bank 0 (west)
     - Bank 1 (east)
     - East later by
   * - ``clk`` to ``htree_root/Y``, trunk to the arm buffer
     - 41.936, 27.476
     - 41.936, 27.500
     - 0.02
   * - arm buffer (its load)
     - 46.391 (28.37 fF)
     - 46.745 (32.05 fF)
     - 0.35
   * - arm wire to ``delay_tap_0`` (slew at its input)
     - 17.876 (61.7)
     - 20.169 (68.8)
     - 2.29
   * - ``delay_tap_0``
     - 51.325
     - 53.816
     - 2.49
   * - ``delay_tap_1``, ``htree_tap`` and their nets
     - 65.067
     - 65.200
     - 0.13
   * - stub into the bank
     - 0.221
     - 0.223
     - 0.00
   * - tap at the bank's pin
     - 250.291
     - 255.588
     - 5.30

Banks 2 and 3 read 250.131 and 255.621 ps. Half of the lag is the arm's own wire delay, and the other half the first delay buffer, a small ``BUFx4`` whose delay grows with the slower edge at the arm's far end. Each tap net to a bank's pin holds 0.35 to 0.43 fF and 128 to 129 ohm, and banks 0 and 1 (both R0) and banks 2 and 3 (both MX) have the same clock net inside, so the banks add nothing to the lag. The sinks below each side do not reach the arms either, since the arm sees only the input pins of its four buffers. The later east side has fewer of them (4 clock gates and 198 registers against 44 and 345).

A copy of the router's SPEF with the east arm's coupling scaled down to the west arm's 12.42 fF reads the taps at 250.29, 250.53, 250.13 and 250.56 ps, 0.43 ps apart, which confirms the cause. On sign-off's own extraction the east taps lag by 6.3 ps (269.65, 275.99, 269.47 and 275.99 ps). The trim stage could not help. Its only slower twins are the tap buffers (``BUFx24_ASAP7_75t_L`` to ``_R``), since the delay buffers are already RVT, and one such swap moves a tap by about 6.8 ps at SS (run r21), which takes a west tap past the east ones. The stages before routing could not see the lag either, since their estimates read the taps 0.2 ps apart (``atc_top_htree_taps.rpt``).

Fix for the next release
------------------------

Give both arms the same neighbours. Before the route round the tree, put routing obstructions on M6 over the two tracks on each side of each arm's run and on M7 beside each drop, alike on both sides, and remove them after the route. A tree rule that the router keeps on M6 and M7, with the least width and at least double spacing, would do the same (run r21 proposed it). The taps stage should also report each arm's capacitance from the extraction and fail on a difference of more than 1 fF, because its threshold swaps can't trim a lag of a few ps.

Not checked
-----------

* The FF lag of 3.8 ps was not split into stages. The same cause is assumed there.
* The scaled SPEF tests the coupling as a lumped load only. The timer treats coupling capacitance as grounded, and no crosstalk analysis ran, so the lag that switching neighbours add or take away is unknown.
* The obstructions were not tried. They would leave the arms' second-nearest tracks free for other nets, so some neighbour load would remain, and they take tracks from the spine, whose routing is tight (run r09).
* The router's extraction and sign-off's disagree on the tree's long wires (run r27), so the absolute tap arrivals differ by about 20 ps between them. The lag appears in both.
