r05: mutant runs and the testbench
==================================

The first mutant run of the sign-off command on the top (``--only coverage,mutants``, RTL of commit 468bf41) caught 22 of 30 mutants drawn over all modules and 11 of 20 in control logic, against bars of 26 and 14. Coverage already passed.

.. code-block:: text

   fail all: 73.333 % (at least 85), 22 of 30 caught
   fail control: 55 % (at least 70), 11 of 20 caught (1 set aside)
   survivor: rtl/bank/atc_bank_state.sv:98: u_bank3.u_state.hit_way[1] stuck at 1 ... lru_q
   survivor: rtl/bank/atc_bank_sweep.sv:155: bit 4 of a constant inverted in 'set_q == 8'd255'
   survivor: rtl/top/atc_context_pipe.sv:57: ... pasid_stage[11] stuck at 1

Each survivor was a gap in the testbench. It never checked which way a fill replaced, so the pseudo-LRU mutants survived. It never looked at entries in the last sets of a pass after its completion, so a pass that ended at set 239 went unseen. Its PASIDs left some bits at one value, and no invalidation differed from a large entry only in a high address bit. The interface now fixes the replacement order exactly (lowest free way, else the tree, and round robin for large entries), and the testbench predicts every victim in all 256 sets of each bank, checks sets 0, 127 and 240 to 255 from the first cycle of the completion, moves every PASID and address bit, and checks each poison level from 12 to 57 on every miss-table entry (commit dfe6cb4). No RTL was changed for a mutant.

.. list-table::
   :header-rows: 1

   * - Run
     - All (of 30)
     - Control (of 20)
     - Lines / branches
   * - top, first bench
     - 22
     - 11
     - passed
   * - top, commit dfe6cb4
     - 30
     - 18
     - 99.7% / 99.2%
   * - bank, commit dfe6cb4
     - 26
     - 14
     - 100% / 100%

The bank passes at exactly the bars. Its survivors are pseudo-LRU updates after a fill that a hit rewrites before another fill reads them, one set that a sweep might never clear, and a size bit of one range slot. The longer replacement sequence and the wide ranges that catch them are the next bench work. The top's mutant 104 (the flush acknowledge one cycle later) cannot be seen at the ports, because the interface gives the flush no latency.
