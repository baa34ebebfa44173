r29: lookup-stall ECO on release 1.1's routed top
==================================================

Release 1.2 adds ``LOOKUP_STALLS`` at 0x034 and the ``ID`` 0x4154_4302 to release 1.1's routed top, by a functional ECO. The RTL change is ``eco/lookup_stalls.patch``: a registered stall flag at the lookup input and a tenth event counter with its own clock gate in the register block. The ECO stage (``flow/atc_top_eco/functional_eco.tcl``) starts from ``build/atc_top/final/atc_top.odb``, the routed top after its hold ECO and tap trim. ``make`` rebuilt release 1.1's databases from its unchanged RTL and scripts for this run, and both levels' sign-off passed with the record check (17 of 17 figures each) and the lock check, which now holds ``rtl/``.

Stage
-----

The patched synthesis has 28,734 cells against 28,630. The changed registers were found by pairing the registers of both syntheses by name and proving each next-state function. Only the 32 ``u_reg_block.reg_rdata`` registers changed; the other ends are the 33 new flops and the new gate's enable. Their cones hold 440 gates, 414 of which the base synthesis lacks. The stage copies every gate of those cones into the database, shares none with the release (the release's repairs rebuilt cones under the old gate names, and a trial that shared gates by name broke the reset of ``west_stall``), and removes the 236 release cells that then drive nothing, with one scan buffer.

The new cells are placed at the mean place of the cells that they connect with, and legalized with every release cell locked. Counter 9's gate hangs on the leaf that drives its siblings' delay chains, behind two delay buffers, with one root and four leaf buffers under it. Its flops see 386.2 to 389.0 ps of clock at SS, inside the siblings' 384.7 to 416.0 ps. ``west_stall`` takes the nearest ungated leaf. The 32 counter flops enter chain 4 as one group and ``west_stall`` enters chain 0, so those chains' top segments hold 797 and 766 flops.

The stage also puts two buffers on each bank's ``sweep_start`` leg. On sign-off's extraction release 1.1's earliest ``sweep_start`` reached bank 2 8.0 ps after the reference at FF, under the 15 ps minimum of the sweep control budget (run r27). It then repairs setup and hold on the changed nets alone, with every other cell and net kept from the repair, routes the changed nets, and fills.

.. code-block:: text

   cells added                                543
   cells removed                              237
   cells moved                                0
   nets rerouted                              958
   worst setup slack through new cells, ps    33.4
   worst hold slack through new cells, ps     29.5

These are the router's figures. Its worst path through the new logic runs from ``u_reg_block.word_q`` through the new read multiplexer into ``reg_rdata``.

Sign-off
--------

``signoff run signoff/atc_top_eco.toml --record`` gave SIGNOFF PASS with 30 checks, among them frozen (ports, pins, pin order, outline and placement, with the 237 removed cells excepted) and goals (0 cells moved, 543 added against at most 569, 237 removed against at most 306). Release 1.1's top, signed off on the same build, is beside it.

.. list-table:: Release 1.1's top and the ECO'd top, sign-off and flat timing (ps, um2, um)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - After the ECO
   * - cells placed
     - 39,739
     - 40,045
   * - cells added, removed, moved
     - -
     - 543, 237, 0
   * - nets rerouted (sign-off's count, wires that moved included)
     - -
     - 1,285
   * - setup, ``func`` at SS
     - +17.115 (``poison_base[10]`` to ``poison_level_q[29][0]``)
     - +15.988 (the same path)
   * - hold, FF
     - +15.531 (``g_entry[13].vpn_q[37]`` to ``lookup_group_q[13][3]``)
     - +14.711 (the same path)
   * - worst setup through the new logic, at sign-off
     - -
     - +65.967 (``reg_rdata[11]`` to its port)
   * - flat setup, ``func`` at SS
     - +17.115
     - +15.988
   * - flat hold, FF
     - +15.531
     - +14.711
   * - sweep control, top's earliest at FF (minimum 15)
     - 8.0, FAIL
     - 29.1
   * - taps at SS, spread, insertion, skew (flat)
     - 269.77 to 276.11, 6.52, 456.26, 74.04
     - 276.74 to 283.19, 6.45, 463.34, 74.06
   * - cell area
     - 5,477.2
     - 5,512.6
   * - wire length
     - 483,154
     - 490,537
   * - power (estimate)
     - 154.88 mW
     - 154.97 mW

Both worst paths are release paths that the ECO did not touch. They lost 1.1 and 0.8 ps because the router moved wires beside them while it routed the changed nets. The H-tree's taps come 7 ps later at SS on the ECO'd top, all four alike, for the same reason: no clock cell moved, but the trunk's neighbours changed.

Checks of the project
---------------------

* Flat timing of the bank and the ECO'd top, on sign-off's extraction of both, passed in ``func`` and ``shift`` at SS and FF, with every partition budget held on both sides (27 shares).
* Scan shift and capture passed through all eight chains (2,378, 2,377, 2,377, 2,377, 2,409, 2,377, 2,377 and 2,382 flops, 19,054 in all).
* The four-state reset run passed on the patched RTL and on the ECO'd netlist with the routed bank.
* The ECO'd netlist proves equal to the patched RTL in the equivalence checker, with ``scan_en`` low and the eight scan head latches taken as wires once their structure is confirmed. A copy with two inputs of one read multiplexer gate swapped fails, as does release 1.1's netlist against the patched RTL.

Not checked
-----------

* The stage's retry after a router stop on a pin without access has never run, because no route stopped.
* About 200 new cells were legalized more than 12 rows from the place that the stage chose, the furthest by 15.2 um.
* The head latches' cut in the equivalence check rests on the latch meeting setup, which timing covers, and the check does not compare shift mode or ``scan_out``.
