r03: top placement and the miss table's paths
=============================================

The first placement of the top with setup repair, on the banks' placement-stage views, ended at -98.8 ps with 67 failing register ends at SS with an ideal clock. The figure in the README's picture comes from the last run below.

.. code-block:: text

   u_fill_guard.u_table  record_miss -> table_full        -98.8   (full-adder chain)
   rst_n (input)  -> u_reg_block.reg_rdata[*]/D           -82.7   (12 ends)
   east outputs result_addr[7], result_id[1], result_id[10]  -19.5

Fifty of the failing ends were in the miss table. The count of entries in use was a popcount of 32 valid bits, compared with the threshold in the same cycle as a miss was recorded. The lookup and fill compares (32 entries of 65 bits) ran in one cycle each. The reset pin, which arrives 500 ps into the cycle, fed the read-data logic, because every output had been made to clear straight from the pin (commit 468bf41).

The table now compares a lookup in registered groups of 10 bits a cycle earlier (E5), and checks an entry allocated at that edge against a copy of its tag. The fill compare is split the same way. The count and the full flags are kept in registers. The interface lets the data outputs keep their last values at R+1, so only the six valid, ready and acknowledge registers take the pin, as the last gate before their input (commit f4a64b8).

.. list-table:: Top after placement and setup repair, SS, ideal clock
   :header-rows: 1

   * - RTL
     - WNS (ps)
     - TNS (ps)
     - Failing ends
     - Cells (taps)
   * - commit 468bf41, first flow
     - -98.8
     - -2,397
     - 70
     - 36,897 (5,584)
   * - commit 468bf41, flow of 10:00
     - -33.5
     - -498
     - 18
     -
   * - commit f4a64b8, flow of 10:00
     - +4.8
     - 0
     - 0
     - 37,710 (5,584)

The same RTL placed at -33.5 ps and at -98.8 ps under two versions of the flow, and RTL that differed only in an encoding placed anywhere from +4.8 to -140 ps. The margin of +4.8 ps is therefore not robust, and the clock tree will move it. The die is 339.984 by 230.040 um (1.48:1), with utilization of 90.6% counting the banks as macros. SLVT cells are 13.2% of the top's cells. The table added about 560 flops and 300 um2 of cells. Hold, the H-tree and routing were not run.
