r07: the bank's sign-off runs
=============================

The bank's whole sign-off run (``signoff run signoff/atc_bank.toml``) was run four times on routed layouts of the committed flow. Each run's misses were fixed in the flow, and the next run was made on the rebuilt layout.

.. list-table::
   :header-rows: 1

   * - Layout
     - Verdict
     - What failed
     - Fix
   * - commit f79a1d0
     - FAIL, 25 passed
     - electrical: slew 0.580 and 0.428 ns at two hold buffers' inputs (limit 0.32 ns); record: no runs/signoff.csv
     - the global-route stage repairs slew again after hold repair, with a 20% margin (commit 143e6a0)
   * - commit 143e6a0
     - FAIL, 26 passed (record written)
     - electrical: ``scan_out[6]`` and ``scan_out[7]`` driven straight from their lockup latches
     - the clock-tree stage buffers every latch-driven output (commit 2d58a73)
   * - commit 2d58a73, figures recorded
     - FAIL, 26 passed
     - only the pending row for the electrical miss, under which nothing failed any more
     - the row was dropped (commit 1c9fee6)
   * - commit 2d58a73, pending list of commit 1c9fee6
     - **SIGNOFF PASS**, 28 passed
     - nothing
     -

.. code-block:: text

   PASS  slack        setup +56.0 ps, hold +10.0 ps (func and shift, SS, TT, FF)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           0.23% against the bank's share of 1%
   PASS  mutants      30 of 30, 20 of 20
   SIGNOFF PASS atc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures of the third run stand in runs/signoff.csv, which the last run's record check matched. Clock latency is 192 ps at SS and clock skew 14 ps between the bank's registers. Power is 32.4 mW on the workload, 28.0 mW of it in the four SRAMs.

Not judged here, and still open: flat timing with the top, where the bank's hold margin of +10 ps is expected to lose 4 to 6 ps, and the top's sign-off, which reads this run's report as the bank's level check.
