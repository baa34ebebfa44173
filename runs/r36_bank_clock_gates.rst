r36: the bank's clock gates through routing
==========================================

The first build of the bank with release 2.1's clock gates (32 state gates, one gate in each SRAM wrapper) went through routing three times, at 8 threads, each from synthesis. The flow's own reports at the ECO stage are quoted; sign-off came later.

In the first build each SRAM gate took the way's own enable, ``ce_in``, which includes the victim decode from the registered set state. Synthesis grew the bank from 2,361.6 to 2,418.2 um2. Synthesizing release 2.0's state with the SRAM gates alone gave 2,403.0 um2, so 41.4 um2 came from the four gates' enables, which synthesis upsized because the gate is clocked ahead of the SRAM. After routing the cells took 2,905 um2 (comb +51.6, gates +9.4, repair +12.4, hold +10.5 and clock +8.3 um2 against release 2.0), 54.5% of a core that the floorplan had widened from 158.544 to 159.840 um, and the enable of way 2's gate missed setup by 31.7 ps::

    u_input.req_valid_q/QN -> ... load_slew3164/Y (BUFx3, 36.5 fF, slew 205.8)
    g_way[2].u_sram.u_gate.u_cell/ENA   slew 327.5   arrival 811.7
    gate clock at 82.9 ps, library setup time 112.6   required 780.0   slack -31.7

Its sign-off power run on the workload read 29.723 mW for the bank, 1.76 mW of it logic (release 2.0: 34.73 and 5.24 mW), so the gates pay for themselves in power. The enable's wire from the centre column to the gate, shared with ``ce_in``, had a slew of 327.5 ps, which raised the gate's setup time to 112.6 ps.

The second build gave the SRAM gates one enable for the bank's four ways (any lookup, sweep read or small fill), buffered that enable at each gate, fixed the outline at release 2.0's and wrote the state's update per set as in release 2.0. Synthesis gave 2,374.3 um2 (+12.7 um2), the gates' enables met setup by 50.5 to 52.8 ps after the tree, and the bank routed at 54.4%. Setup failed on three chain heads by up to 10.6 ps: ``scan_in``'s budget counts from the registers' mean, which the state's gated trees had raised to 204.0 ps after routing, while ``sweep_base_q[13]`` was clocked at 166.7 ps. Evening out the gated trees against the mean at the clock-tree stage found no gate more than 10 ps early there, so the gap opens only after routing; that step was taken out again. The third build puts a delay buffer at each chain head's clock pin.

.. list-table:: Bank at the ECO stage (flow reports, SS), in ps and um2
   :header-rows: 1

   * - Figure
     - Release 2.0 (run r33)
     - First build
     - Second build
     - Third build
   * - synthesized cell area
     - 2,361.6
     - 2,418.2
     - 2,374.3
     - 2,374.3
   * - setup
     - +5.9
     - -31.7
     - -10.6
     - +11.6
   * - hold
     - +17.0
     - +17.4
     - +17.4
     - +17.4
   * - hold buffers
     - 635 (1.80%)
     - 711 (2.11%)
     - 657 (1.95%)
     - 672 (2.00%)
   * - utilization
     - 54.33%
     - 54.5% of a wider core
     - 54.4%
     - 54.3%

The third build's netlist and layout are the candidate's; sign-off's figures are in the release records. Not checked here: sign-off's extraction, the shift mode and the bank's views.
