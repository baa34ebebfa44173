r22: hold delay on the fill guard's short legs
===============================================

The fill guard's stage registers take a fill's page and address bits once the size decode has marked the bits below the translation size (``write_ppn <= (input_page_q & ~below) | (input_addr_q[39:0] & below & mask)``). Each bit of ``write_ppn`` therefore has a long path from ``input_page_q[0]`` through the decode chain and a short leg from its own page bit through two gates, a ``NOR2x1`` and the ``AO21x1`` ahead of the register. The stage registers hang behind the stage gate on the centre gate tree. At FF their clock arrives 54 ps after that of the input registers on the west register tree (273.2 ps late against 218.9 ps early), so the short legs need hold delay.

Run r14 (section Other paths) found the design's least setup margin on ``u_fill_guard.input_page_q[0]`` to ``u_fill_guard.write_ppn[19]``, with +28.5 ps at sign-off and +18.2 ps in flat timing. This run finds the cause of the eight hold buffers on that path and moves the hold delay onto the short legs in the top's flow. The RTL, the constraints and the clock tree are unchanged. The trial below was built at 4 threads on the layout of release 1.0, and the step was then built into the final layout at 8 threads, with the budgets of run r20 and the H-tree of run r21.

Cause
-----

The top repairs hold three times, after the tree, at global route and in the ECO. Each time the repair put the delay where the failing path ends or where it starts, and both places are shared with the decode chain. On ``write_ppn[19]`` five buffers stand between the ``AO21x1`` and the register's D, and three stand on ``input_page_q[0]``'s output, which feeds the decode and the short leg into ``write_ppn[0]``. Together they take 269.5 ps at SS from the long path.

The repair also pads ends that already meet its margin. At global route, ``write_ppn[19]`` met the 15 ps margin with +21.0 ps at FF before the repair and left it with +54.2 ps, while its setup slack fell from +152.4 to +39.8 ps. In release 1.0, 39 of the 40 bits of ``write_ppn`` carry one to eight such buffers on their worst setup path and meet hold at FF by 45 to 70 ps, far above the flow's margins of 15 and 5 ps. Other fill guard paths of run r14's lists, such as those into ``fill_group_q[9][0]`` and ``lookup_group_q[1][2]``, carried two hold buffers each in the same way.

Fix
---

A stage step of the top's flow replaces the plain hold repair after the tree, at global route and in the ECO, each with the stage's own margins. Before the repair it looks at every endpoint within 50 ps of the hold margin. The input pin of the endpoint's worst hold path with the most setup slack is its leg, and for a path that joins a longer one that pin lies before the join. Where the path joins none, the leg is the endpoint's own pin, and the step leaves the endpoint to the repair as before. An endpoint under the margin gets ``BUFx2_ASAP7_75t_R`` buffers on that pin alone, one at a time, until it meets the margin. A pin takes no buffer that would leave it under 20 ps of setup slack, the ECO's setup margin.

The nets of that path whose drivers carry a longer path than the leg are shared, and the repair is kept off them (``set_dont_touch`` during the repair). An endpoint under the margin whose path runs through a shared net, such as a scan input on a shared register output, gets its delay on its own leg first, because the repair can no longer reach it. The new buffers are named ``hold_leg`` and kept from later repairs. The stage reports count them as hold buffers. The step uses OpenROAD commands only (``find_timing_paths``, ``insert_buffer``, ``set_dont_touch``, ``repair_timing``), and its file is in the stamps of the three stages, so ``make route-top`` reruns the top from the tree on.

The stages report what the step did:

.. code-block:: text

   93 buffers on short legs and 35 behind 5170 shared nets, for 9695 endpoints under 65 ps
   148 buffers on short legs and 33 behind 4811 shared nets, for 9414 endpoints under 65 ps
   0 buffers on short legs and 0 behind 2363 shared nets, for 8093 endpoints under 55 ps

The repair itself then added 1,310, 1,332 and 270 hold buffers, against 1,410, 1,461 and 340 in release 1.0.

Results
-------

Both builds start from the same placed top and H-tree. The flow's figures come from its final report on the router's extraction, flat timing from ``make flat-timing``, and sign-off from ``signoff run signoff/atc_top.toml --only slack,electrical``. Slacks are in ps, setup at SS and hold at FF, in ``func``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This run
   * - ``input_page_q[0]`` to ``write_ppn[19]``, flow and sign-off
     - +18.2 and +28.5
     - +259.7 and +270.9
   * - hold buffers on that path
     - 8 (3 after the launch, 5 at D)
     - none
   * - worst setup into ``write_ppn[19]``, flow, flat and sign-off
     - +18.2, +18.2, +28.5
     - +102.2, +102.4, +127.9
   * - hold into ``write_ppn[19]``, flow and sign-off
     - +68.5 and +64.9
     - +46.1 and +40.5
   * - top's worst setup, flow, flat and sign-off
     - +18.2, +18.2, +28.5
     - +20.5, +20.9, +37.8
   * - top's worst hold, flow, flat and sign-off
     - +15.8, +14.2, +15.8
     - +8.9, +9.2, +7.4
   * - hold buffers
     - 3,234 (276.9 um2)
     - 3,255 (273.2 um2), 309 on legs
   * - routing
     - 0 violations, 661 nets routed again in the ECO
     - 0 violations, 531 nets routed again in the ECO
   * - tap spread after the tap balance
     - 5.8
     - 5.5

Global routing ended without overflow, and both sign-off groups passed. The route from the tree to the final files took 3.5 minutes at 4 threads. A second run from the same files gave the same DEF, SPEF and netlist.

The long path keeps its 14 logic cells and loses its buffers. Its hold delay now sits on the leg from ``input_page_q[19]``, two leg buffers from the step after the tree and three that the repair added there at global route:

.. code-block:: text

   Startpoint: u_fill_guard.input_page_q[19]$_DFF_P_   (hold, fast corner)
    45.9  261.1 ^ u_fill_guard.input_page_q[19]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    18.2  279.4 ^ hold_leg7284/Y (BUFx2_ASAP7_75t_R)
    11.1  290.5 ^ hold_leg7285/Y (BUFx2_ASAP7_75t_R)
    10.9  301.4 ^ hold9741/Y (BUFx2_ASAP7_75t_R)
    11.0  312.4 ^ hold10268/Y (BUFx2_ASAP7_75t_R)
    11.4  323.9 ^ hold10652/Y (BUFx2_ASAP7_75t_R)
     6.6  330.4 v _32661_/Y (NOR2x1_ASAP7_75t_R)
    12.5  342.9 v _32662_/Y (AO21x1_ASAP7_75t_R)
                              63.9   slack (MET)

The other fill guard paths of run r14's lists, at sign-off and in flat timing:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Sign-off, before and after
     - Flat, before and after
   * - ``u_table.fill_group_q[9][0]``
     - +43.2, +167.7
     - +28.7, +152.5
   * - ``u_table.lookup_group_q[1][2]``
     - +68.8, +147.8
     - +31.5, +123.1
   * - ``u_table.lookup_group_q[1][1]``
     - +62.4, +109.6
     - +35.2, +60.3
   * - ``u_table.poison_hit_q[1]``
     - +52.3, +64.1
     - +28.6, +40.6
   * - ``u_table.poison_level_q[15][4]``
     - +45.6, +96.7
     - +33.8, +79.6
   * - ``u_table.poison_level_q[15][0]``
     - +73.6, +37.8
     - +53.9, +20.9
   * - ``size_log2_q[2]``
     - +53.7, +129.4
     - +42.0, +114.1

The worst setup path is now the poison level compare, ``u_inval_frontend.poison_keep[20]`` to ``u_table.poison_level_q[15][0]`` (+37.8 ps at sign-off). It carries no hold buffer. Its slack fell because the setup repair at global route buffered the fan-out of ``poison_keep[20]`` differently (``BUFx2`` stages into 17 to 18 fF), not through hold.

Hold
----

The worst hold at FF is now a one-gate path inside the miss table, ``u_table.poison_level_q[8][5]`` through an ``OAI22x1`` into ``g_entry[8].level_q[5]`` (+7.4 ps at sign-off). In release 1.0 these ends carried two or three hold buffers, from the step after the tree, global route and the ECO, and met hold by about 40 ps. Now both the launch register's output and the D net carry the poison compare, so both are shared, and the repairs can't pad them. They still meet the ECO's 5 ps margin in the router's extraction (+8.9 ps). The compare through those nets has 150 to 450 ps of setup slack, so padding them would cost nothing that binds. A bound on the setup slack of a shared net would let the repair pad such ends again, but the trial below shows that such a bound has to be chosen with care.

Trials that were not kept
-------------------------

* Shared nets were kept from the repair only where their setup slack was under 200 ps. The global route's repair then padded more, detailed routing left ``lookup_group_q[1][1]`` at -5.7 ps and hold at -4.2 ps, the ECO added 1,465 hold buffers and rerouted 2,520 nets, the taps came out 35.6 ps apart and the final setup was -11.5 ps.
* The ECO was left free of the shared nets, with the legs kept after the tree and at global route. The flow's final hold was +16.0 ps and setup +20.4 ps, but the ECO put hold buffers back on shared ends, such as ``lookup_group_q[1][1]`` (+26.4 ps) and six bits of ``write_ppn``. This layout was not signed off.

In that second trial the tap balance stopped with ``key "" not known in dictionary``. It found the earliest tap with ``lsearch -exact`` on the minimum of the arrivals, and the router's Tcl returns that minimum as ``226.2`` where the list holds ``226.200``. The tap balance of run r21 compares the arrivals by value.

Not checked
-----------

* Only the slack and electrical groups of sign-off ran. Routing, DRC, LVS, antennas, power and the other groups were not run on the new layout.
* The routed netlist was not proven equal to the RTL, and no gate-level simulation ran. The step adds buffers only.
* ``make worst-paths`` was not rerun, since it reads the sign-off folders under ``build/signoff``.
* The bank and its views are unchanged, and the bank's own hold margin (run r14, section The bank's hold margin) was not touched.
* TT and setup at FF were read from sign-off's summary only.

On the final layout
-------------------

On the final layout the step reported, after the tree, at global route and in the ECO:

.. code-block:: text

   42 buffers on short legs and 48 behind 5133 shared nets, for 9476 endpoints under 65 ps
   138 buffers on short legs and 11 behind 4798 shared nets, for 9531 endpoints under 65 ps
   20 buffers on short legs and 16 behind 5761 shared nets, for 9730 endpoints under 71 ps

The fill guard's path from ``input_page_q[0]`` to ``write_ppn[19]`` carries no hold buffer there either. The top's worst hold at sign-off was +7.4 ps with the ECO's hold margin of 5 ps, then +9.8 ps with 15 ps, because sign-off's extraction read the one-gate ``poison_level_q`` to ``level_q`` paths 6 ps worse than the router's, and the ECO can pad those ends only at their D pin. With a margin of 21 ps and a setup margin of 30 ps the top reads +14.2 ps of setup and +14.8 ps of hold at sign-off. Its worst setup path is now the east input ``cpl_ready`` into ``u_inval_frontend.cpl_itag_vector`` (+9.1 ps in flat timing), whose capture registers see their clock 35 ps before the register that the port budgets refer to, behind one hold buffer at the pin. That path belongs to the top's own port budget of 470 ps, which this release does not change.
