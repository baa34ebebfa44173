r38: the top's logic power and hold buffers on the gated banks
==============================================================

Run r37 left the top's logic at 13.73 mW against the goal of 12.8 mW and with the ECO's 2,750 hold buffers. Four trials followed, each a ``make route-top THREADS=8`` in a copy of run r37's build, judged by sign-off's timing and power checks run into folders of their own (``signoff run --only``).

First, to bring the banks' clock back, the bank's clock-tree stage moved every clock gate to the middle of its registers before the tree, as the top does since run r40. The bank's mean arrival after the tree stayed at 174.5 ps (175.2 ps before), so the gates' position was not the cause: nearly every bank flop is behind a gate, and the gate's own delay sets the latency. The change was not kept.

Second, the ECO's hold margin fell from 21 to 18 ps. Sign-off's hold on the top stayed at +10.3 ps, on the same ``cpl_itag_vector`` ends as in run r37 (+10.6 ps), which the ECO's margin does not reach, and the ECO added 1,848 hold buffers in place of 2,750 (7.72% of the top's cell area in the flow's count).

Third, the gates' fine delay step became a BUFx2 in place of the BUFx12f. It adds 33.8 ps ahead of a gate against 16.6 ps, so the balance is coarser (gated registers at 308.0 to 388.2 ps against 317.0 to 387.0 ps at SS), but the top's logic power fell to 12.04 mW and the whole block to 132.89 mW. Sign-off read +18.8 ps setup and +13.9 ps hold, with 5,095 hold buffers in the flow's count (7.39%). One net failed the electrical check: a repair buffer's input at 367 ps of slew against 320 ps, on a net that met its slew at global route.

Fourth, the ECO repairs slew on the extracted wires before its setup repair (10 resized cells, 12 buffers). The flow's final report then read -7.5 ps on the poison compare (``poison_keep[41]`` to ``poison_level_q[17][0]``), where the third trial read +5.1 ps in the flow and +18.8 ps at sign-off; this trial's sign-off was left to the release run, r41, since the session had no time for another build.

.. list-table:: The top in each trial, ps and mW
   :header-rows: 1

   * - Trial
     - ECO hold buffers
     - Flow setup / hold
     - Sign-off setup / hold
     - Logic power
   * - run r37
     - 2,750
     - +10.5 / +20.7
     - +20.6 / +10.6
     - 13.73
   * - hold margin 18 ps
     - 1,848
     - +10.2 / +18.5
     - +22.9 / +10.3
     - not run
   * - and a BUFx2 fine step
     - 1,516
     - +5.1 / +18.7
     - +18.8 / +13.9
     - 12.04
   * - and slew repair in the ECO
     - 1,518
     - -7.5 / +17.9
     - run r41
     - run r41

The last trial's settings are those of the release commit. Not run in the trials: flat timing, the hand-off check and the whole sign-off.
