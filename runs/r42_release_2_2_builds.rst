r42: release 2.2's repairs through both levels' layouts
========================================================

Release 2.2 repairs two faults of release 2.1 (commit 2f84119): a hit's update of the replacement bits was dropped when a fill of the same set updated them at the same edge, and a forced sweep slot that fell in a fill slot was lost, so that under full load to one bank with fills a pass overran 1,100 cycles. This run took the repairs through synthesis and both levels' flows at 8 threads, from a clean build folder, and judged each step on the flow's own reports and on the directed tests of ``make directed``. Sign-off came later (run r43).

Replacement update
------------------

The first form applied the hit's bits and then the fill's as two ``if`` blocks in one ``always_ff``. The locked testbench passed at both levels, but synthesis grew the bank from 17,872 to 18,731 cells (7,878.1 to 7,949.4 um2), and the routed bank filled 55.04% of its fixed core, outside the specification's aim of 53% within 1.5 points (``make metrics``). Written as one assignment per bit from the set's own hit and fill terms, the same update gave 17,084 cells and 7,796.3 um2, and the routed bank filled 53.90%.

.. list-table:: Bank synthesis and routing (flow reports, SS)
   :header-rows: 1

   * - Build
     - Synthesized cells
     - Routed cells
     - Utilization
     - Setup after the ECO
   * - release 2.1 (run r41)
     - 17,872
     - 20,134
     - 54.4%
     - +11.6 ps
   * - two blocks, hold ECO only
     - 18,731
     - 21,260
     - 55.04%
     - -59.6 ps
   * - two blocks, ECO repairing slew and setup first
     - 18,731
     - 21,261
     - 55.04%
     - +10.3 ps
   * - one assignment per bit
     - 17,084
     - 19,334
     - 53.90%
     - +11.8 ps

The -59.6 ps path ran from ``u_state.set_lru_q[2]`` to ``g_way[3].u_sram.u_macro/ce_in``. Its AND2x2 in the bank's centre column drove way 3's ``we_in`` and the OR2 before ``ce_in`` over 217 um of routed wire against a 45 um span, with a slew of 280.5 ps (-13.8 ps at global route). The bank's ECO had repaired hold only. It now repairs slew and then setup in the functional mode, aiming at 10 ps, before its hold repair (commit 8c20c85).

Forced sweep slots
------------------

The first mend held a force that met a fill slot until the cycle after the slot and restarted the four-cycle cool-down there. ``make directed`` (test ``sweep_pace``) showed that this was not enough. Each held force moved every later force by up to two cycles, and the pacer, which forces no faster than one cycle in four, never made it up. The second mend lets the cool-down run on while the force is held, so forces stay due on the same grid.

.. list-table:: Completion after the invalidation, one-bank load with a miss every P cycles (cycles)
   :header-rows: 1

   * - P
     - 6
     - 8
     - 9
     - 10
     - 11
     - 12
     - 14
     - 16
     - 20
     - 24
     - 32
     - no fills
   * - release 2.1
     - 1,079
     - 1,079
     - 1,200
     - 1,333
     - 1,174
     - 1,079
     - 1,078
     - 1,079
     - 1,074
     - 1,079
     - 1,079
     - 1,074
   * - force held, cool-down restarted
     - 1,079
     - 1,079
     - 1,199
     - 1,331
     - 1,174
     - 1,079
     - 1,245
     - 1,079
     - 1,074
     - 1,079
     - 1,079
     - 1,074
   * - force held, grid kept
     - 1,079
     - 1,079
     - 1,076
     - 1,077
     - 1,074
     - 1,079
     - 1,074
     - 1,079
     - 1,074
     - 1,079
     - 1,079
     - 1,074

With release 2.1, ``lookup_ready`` showed 68 runs of exactly two low cycles at P = 10, each a fill slot that swallowed a forced slot, and 4 with either mend. A stream spread over the banks kept ``lookup_ready`` high in every case, and the locked testbench's invalidation figure stayed at 1,074 cycles.

The top's east inputs
---------------------

The top was rebuilt for each bank and each pacer form. With the final RTL its flow closed at +0.9 ps and sign-off's slack check read +4.4 ps, both on east inputs into the fill guard and the invalidation front end (``inval_addr[41]`` to ``u_inval_frontend.input_addr_q[41]``). That path ran through six hold buffers of about 41 ps each at SS, two from the clock-tree stage, three from global route and one from the ECO, and kept 57.6 ps of hold at FF at sign-off. The earlier stages buffer hold against their own clock, before the taps and register roots are balanced again, and no stage removed a buffer. The top's ECO now takes back a repair hold buffer with one load from each path under its setup aim while the endpoint keeps the ECO's hold margin without it (commit 7138028):

.. code-block:: text

   262 surplus hold buffers taken back from 131 endpoints under 10 ps of setup
   [INFO RSZ-0032] Inserted 1301 hold buffers.

.. list-table:: Top with the final RTL (SS setup, FF hold, in ps)
   :header-rows: 1

   * - ECO
     - Flow setup
     - Flow hold
     - Sign-off setup
     - Sign-off hold
     - Top's own hold buffers
   * - release 2.1's
     - +0.9
     - +18.4
     - +4.4
     - +16.8
     - not measured
   * - surplus hold buffers taken back
     - +8.7
     - +18.2
     - +13.0
     - +16.6
     - 6.80%

Sign-off's figures here are from ``signoff run --only slack,electrical`` with an output folder of its own. Not checked in this run: the rest of sign-off, flat timing and the hand-off files (run r43).
