r02: bank placement and the fill write path
===========================================

The first placement of the bank on its synthesized netlist, with scan swapped and stitched (8 chains of 435 flops) and repair of slew and load only, ended at a worst slack of -210 ps at SS with ideal clocks. Two groups of paths failed.

.. code-block:: text

   scan_out[1] (output)                  363.00  573.25 -210.25 (VIOLATED)
   g_way[1].u_sram.u_macro/we_in         863.00  989.34 -126.34 (VIOLATED)
   u_input.req_vpn_q[11]$_DFF_P_/QN ->  g_way[1].u_sram.u_macro/we_in  -126.34

The ``scan_out`` paths start at the lockup latches, which open on the falling edge, and met nothing against the 550 ps output budget of the bank's other outputs. Beyond the bank, ``scan_out`` only runs to the next bank's first scan flop, so the bank now gives it a 250 ps budget in ``func`` (0 to 250 ps in its sign-off configuration), which the placed bank meets with 62.8 ps to spare. No timing exception was needed.

The write-enable path ran from the set index in the input register through a 256:1 select of the 1,024 valid and 768 pseudo-LRU flops to the victim choice and the SRAMs' ``we_in``, all in one cycle. A trial setup repair on the placed database took it to -65.8 ps, so the cause was logic depth and fan-out, not placement. The RTL now registers the set's valid and LRU bits at E3 for a fill as for a lookup, and writes the way at E4. The top leaves the bank idle in the cycle after a fill, and the sweep pacer counts a fill as two busy cycles (commit fc9acbe). The interface lowers ``lookup_ready`` for two cycles per fill, which no figure of the specification depends on.

.. list-table:: Bank after placement and setup repair, SS, ideal clock
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells (taps)
     - Utilization
   * - fill written at E3, repair_design only
     - -210.3 (scan_out), -126.3 (we_in)
     - -2,862
     - 19,091 (2,321)
     - 53.6%
   * - fill written at E3, trial setup repair
     - -65.8 (we_in)
     -
     -
     -
   * - fill written at E4, with setup repair
     - +74.9
     - 0
     - 19,202 (2,321)
     - 53.6%

The die is 160.704 by 100.440 um (1.60:1), derived at the floorplan stage from the netlist's area at 53%. SLVT cells are 0.5% of the bank. Hold, the clock tree and routing were not run in this step.
