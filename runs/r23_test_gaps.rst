r23: flushes in the random runs, four-state runs, and the size sweep
=====================================================================

The random runs issued no flush, and the four-state simulator had been run only on the races and register tests. This run adds flushes to the random runs, runs every testbench run in both simulators, and adds the directed size sweep that the mutant draw then called for. The RTL is unchanged.

Flushes
-------

Each random run starts a flush (a write of 1 to ``FLUSH``) in 2, 3 or 4 cycles out of a thousand for seeds 1, 2 and 3, while the register port is free, and the reference model judges every outcome. A run fails with fewer than four flushes, or with no flush that had lookups, fills and invalidations all in flight between the write and the acknowledge.

.. list-table::
   :header-rows: 1

   * - Run
     - Flushes
     - Lookups in flight
     - Fills in flight
     - Invalidations in flight
     - All three
   * - ``test=random,seed=1``
     - 8
     - 4
     - 8
     - 8
     - 4
   * - ``test=random,seed=2``
     - 14
     - 5
     - 14
     - 14
     - 5
   * - ``test=random,seed=3``
     - 12
     - 7
     - 12
     - 11
     - 6

Three RTL copies with a flush fault, outside the repository, each failed all three random runs: bank 2 never flushed (``lookup ... hit page d59c317c6b perm 11, which no live translation gives``), the acknowledge one cycle early (``reg_ack for the flush at 006 rose at E+4, expected E+5``), and the large-page arrays not cleared.

Four-state runs
---------------

The random and workload runs had not been the same runs in both simulators: Verilator evaluates the arguments of a call from right to left and the four-state simulator from left to right, and a call with two random draws got them in a different order. Every draw now stands in a statement of its own, in Verilator's former order, so the directed runs' Verilator logs are unchanged line for line. All twelve runs pass in both simulators, and every output has the same value in every cycle from edge 2 on.

The four-state runner wrote its file list once and again only when its make files changed, so a run with other ``BENCH_SOURCES`` simulated the old files: the bank 2 fault above passed ``test=random,seed=1`` there. The list is now written for every run, and the same fault then fails.

Mutants
-------

With the flushes, the sign-off draw left two of its 30 top mutants alive: bit 9 of the inval front end's poison mask stuck at 1, and the sweep's size decode with ``exactly[5]`` stuck at 0. Each flush empties the cache, so the random invalidations found fewer cached translations and outstanding misses. The queue run now ends with a sweep of all 47 size encodings, over translations at both ends of each range and one page past each end, and over misses held at the lowest, highest and middle pages until the completion. RTL copies with either mutation fail it (the first at 4 MB and above, the second at 256 KB), and the draw catches 30 of 30 and 20 of 20 top mutants again. The bank's draw caught 30 of 30 and 20 of 20 before and after.

What stays thin
---------------

* With flushes, the random runs hit in 180 to 320 of their 715 to 851 lookups, against about 70% without them, because each flush refills the miss table.
* The flush count check is set for seeds 1 to 3. Other seeds fall under it in about 2% of runs.
* Mutant 11 is caught by one lookup, at the top page of the 256 KB range.
* The mutant copies ran in Verilator only.
