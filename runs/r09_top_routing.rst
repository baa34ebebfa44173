r09: the top routed to GDS
==========================

Run r08 stopped at global route with 13 tracks of overflow and -258.4 ps. Three runs of the whole top flow, each from synthesis, took the top to a routed, extracted database and a GDS. Each run takes about three and a half minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers after the tree
     - Skew, both levels (SS)
     - Global route
     - Routed, extracted
   * - A (commit 088c8fe without its delay-buffer choice)
     - the router's crosstalk cures off, a 29.16 um spine, scan segments kept under one clock gate, scan paths from the lockup latches not timed for setup in ``func``
     - 1,424 (2.3%)
     - 102.5 ps
     - first routes 21,983 tracks over, then 0; +25.3 ps, hold +15.1 ps
     - not run
   * - B (commit 088c8fe)
     - the register roots' delay buffers chosen weak or strong, whichever lands nearer the banks' latency
     - 1,364 (2.2%)
     - 62.7 ps
     - 0 overflow; +10.8 ps, hold +15.4 ps
     - 0 violations; +29.1 ps, hold -5.9 ps
   * - C (commit ff5f310)
     - buffers at the inputs that reach gates, nets of the tree named apart from their buffers, and a hold ECO on the extracted wires
     - 1,249 (2.1%)
     - 61.0 ps
     - 0 overflow; +8.7 ps, hold +15.2 ps
     - 0 violations after the ECO; +8.4 ps, hold +15.2 ps

Figures are the flow's own, at SS for setup and at SS and FF for hold, with 5% OCV.

Causes and fixes
----------------

The router's repairs also buffered nets into and over the banks against crosstalk, which no limit asks for. At r08's global route that added 14,656 buffers on 12,727 nets (``RSZ-9972``), and the overflow followed. The repair hook in tools/ turns those cures off, and run A's global-route repair added 35 buffers.

At 22 um the spine could not hold the top's logic with room for its wires. The first routes of r08 overflowed by 95,600 tracks, and 9.6% of the die was over what detailed routing can fill. The miss table's entries were spread over 100 to 200 um. With the spine at 29.16 um, the first routes overflowed by 21,983 tracks and 3.5% of the die was over that mark. The die is now 335.664 by 238.680 um (1.41:1, against about 1.5:1).

The top's scan segments were cut into slices and walked in columns, so that nearly every shift went from one clock gate's tree to another's. Hold repair after the tree added 6,397 buffers (8.8% of the logic area), most of them at ``SI`` pins. Keeping each gate's flops together in the walk cut that to 1,424.

The first delay buffer on the centre gates' root drives the whole tree, so it added 93 ps and overshot the banks' latency by 54 ps. Each step now tries the weak and the strong buffer and keeps the nearer, or neither. Skew across both levels fell from 102.5 to 62.7 ps.

Sign-off checks of run B (``--only`` timing and electrical) found three faults, which run C fixed:

.. code-block:: text

   fail SS: 173 of 38797 loaded nets have no or partial parasitics (unrouted or open?): delay_centre_gates_0_0, ...
   fail port_buffers: 3 ports meet logic with no buffer or pad between: cpl_ready, lookup_valid, rst_n
   fail hold/func/FF: -0.00176 ns (at least 0), u_fill_guard.input_perm_q[5]$_DFF_P_/QN to u_fill_guard.write_perm[5]$_DFF_P_/D

The tree scripts had named each new net like its buffer, so the SPEF reader took the net's nodes for pins of the buffer (``STA-1652``). The hold miss is the step from the flow's extraction to sign-off's, which the new ECO stage covers with a 5 ps margin. On run C, slack, electrical and parasitics passed in a sign-off run of those checks alone.

The GDS of run B was wrong: the merge named the bank's LEF by a relative path, which the reader counts from the DEF's folder, so the bank became an empty dummy, placed by a wrong origin where it is mirrored. The merge now names every file by its full path and stops when a component's master is in no LEF file. That check was seen to fail on the top's DEF with the bank's LEF left out (``error: no abstract for atc_bank``).

Not done in this run: flat timing across both levels, and the whole sign-off run of the top, which follow in run r10.
