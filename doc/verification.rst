Verification
============

The testbench (``atc_tb``) drives ``atc_top`` through its ports alone, with the four banks in place, and checks every result, completion, ready and register read against a transaction-level reference model. It is written from the Interface specification and does not look inside the design. For the races between a sweep and a fill that the top's ports cannot reach, it also drives a second ``atc_bank`` of its own through the partition ports.

Testbench
---------

The bench has three parts:

* ``model/atc_reference.sv`` holds the reference model. It keeps the translations that may be cached, the miss table with its counts, poison levels and poison counts, the invalidation queue, the passes that completions report, and the counters. It files entries by bank and set so that a result finds them quickly, but does not model ways or replacement. It also holds the register acknowledge latencies and the outcome of a fill against the sweep of its set or large-page entry, by edges.
* ``tb/atc_bench_pkg.sv`` holds the random number generator, the page table that the host link answers from, and the size encodings.
* ``tb/atc_tb.sv`` holds the clock, reset, drivers, monitors and host link, and the second bank with its driver and monitor. ``tb/atc_tests.svh`` holds the test sequences.

Every input is driven at the falling edge of ``clk`` and every output is sampled there, so that a transfer at a rising edge is known exactly. The host link answers each miss with one fill after a random delay, in miss order for each page and PASID. ``scan_en`` and ``scan_in`` are held at zero. The bench uses its own random number generator, seeded by ``+seed``, and draws each random value in a statement of its own, so that a run repeats in any simulator. Verilator evaluates the arguments of a call from right to left and the four-state simulator from left to right, so two draws in one call would give the two simulators different runs.

Wherever the Interface specification leaves an outcome open, the model accepts every allowed outcome and then follows each of them. These cases are:

* an invalidation accepted one or two edges before a miss leaves, or one or two edges after a fill is accepted;
* a lookup that reads an entry before a sweep or a flush removes it;
* a fill in flight during a flush;
* a lookup to a set that may have overflowed its four ways, or a bank whose large-page array may have overflowed;
* a fill written while a pass may clear a translation of the same set or large-page array, which may be lost to the clear, unless a directed case has placed it and tells the model its outcome;
* a counter that counts its event a few cycles before or after the port shows it.

A hit must give the page and permissions of a translation that may still be cached, and never one that a presented completion, a flush or a reset has removed. A miss is an error only where the translation is certainly cached, which means that its fill was written and its slot has passed, no flush, reset or overlapping invalidation has followed, and its set or large-page array cannot have overflowed.

The bench takes the size of the large-page array from ``LARGE_ENTRIES`` in ``model/atc_reference.sv``, which must equal the parameter of the same name in ``atc_bank``. Every test that fills or replays the array follows this constant, so a change of the parameter needs only this line changed in the bench.

Where a test controls the whole history of a set or a large-page array, it predicts the replacement exactly. It keeps its own copy of the set's ways and pseudo-LRU bits, or of the large entries and the round-robin pointer, and expects each lookup to hit or miss as that copy says. Filling the four ways of an empty set in order leaves the three bits at zero whatever they held before, so a flush is enough to start from a known state. Looking up the four ways of a full set in way order also leaves them at zero.

Checks in every cycle
---------------------

.. list-table::
   :header-rows: 1

   * - Output
     - Check
   * - every output but ``scan_out``
     - low as sampled from edge R+1 until reset ends
   * - ``lookup_ready``, ``inval_ready``, ``fill_ready``
     - high as sampled at edge X+4, unless a transfer was already taken
   * - ``result_*``
     - one result for each accepted lookup, eight edges after acceptance, in order, with the lookup's ID, address and PASID
   * - ``result_page``, ``result_perm``
     - zero on a miss
   * - ``lookup_ready``
     - low when the miss table has had fewer than 10 free entries for two cycles
   * - ``fill_ready``
     - low in the cycle after each accepted fill
   * - ``inval_ready``
     - high while at most 31 invalidations can be queued, and no acceptance into a full queue
   * - ``cpl_*``
     - the vector and local bit of the next one to four queued invalidations, held until ``cpl_ready``, no sooner than 264 cycles after the pass's last invalidation, and a full pass of four when four were queued
   * - ``reg_ack``, ``reg_rdata``
     - four-phase protocol, ``reg_ack`` rising exactly at E+1, or at E+5 after a write of 1 to ``FLUSH``, ``reg_rdata`` zero outside a read acknowledge and steady during it, every read checked against the model

Runs
----

Each run is one entry of ``BENCH_RUNS`` in ``tb/bench.mk``. Every run prints its progress, the number of register acknowledges checked at E+1 and at E+5, the number of flushes and how many of them had lookups, fills and invalidations in flight, the ``FIGURE latency_cycles`` line, and ends with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - What it does
     - Rules and review cases
   * - ``test=workload``
     - Warms 82 translations over all banks, then offers a lookup hit in every cycle for 10,000 cycles while passes run on ranges that the lookups never touch, with completions under random backpressure and register reads. It then loads bank 0 alone with hits and times two invalidations taken into an idle front end.
     - Lookups, Invalidations and completions, R6
   * - ``test=reset``
     - Resets three times in mid-traffic (three cycles with valid held on every port, one cycle, and twenty cycles with a flush request pending), then takes a lookup, invalidation, fill and register read in the first cycle that each port allows, and reads every register.
     - Clock and reset, R9
   * - ``test=races``
     - Runs the sequence miss, 16 other misses, invalidation, second miss, old fill and new fill. Places an invalidation from four edges before to one edge after a miss leaves, and from two edges before to four edges after a fill is accepted. Races lookups against a fill and against the sweep of their own page. Last, places fills against the sweep (see below).
     - Where requests meet, Bank partition ports, R2
   * - ``test=queue``
     - Holds a completion, fills the queue to 32, checks ``inval_ready`` and ``STATUS``, then releases completions under backpressure. The ranges cover every size encoding, the whole space and other PASIDs, and every cached translation is looked up afterwards. It then caches a 2 MB translation in every bank and four 4 KB translations in one set of every bank inside it, and runs full passes of four ranges that each differ from a cached entry in one address bit (VA[56:12]) or one PASID bit. Every range reaches every pass position, and only the ranges inside the 2 MB block may remove it. Last, every range size from 2^19 to 2^57 bytes is sent once in each pass position, each range with its own PASID. Each range has a 4 KB entry in every bank just inside its top (the bit below the size set) and one just above it (the size bit set). After the passes, every entry inside must miss and every entry above must hit. Then every size encoding (S low, runs of 0 to 44 ones, and the all-ones field) is sent with two PASIDs of its own, two encodings at a time. With the first PASID, 4 KB translations are cached at the lowest and highest page of the range and one page past each end. With the second, misses of the lowest, highest and middle pages are outstanding when the range is accepted, and their fills are held until the completion. After it, the held fills must be dropped, the translations inside must miss and those outside must hit.
     - Invalidations and completions, Size encoding, Fills and the miss table
   * - ``test=misstable``
     - Sends 48 lookups to 40 pages with the host link silent, checks that lookups stall and that no fill is lost, and counts the fill slots of written, failed, unmatched and poisoned fills. Then sends 48 misses back to back, which take all 32 entries, and checks every poison level from 12 to 57. Each page is missed twice and poisoned at one level (some by a second, wider invalidation too), and its fills of one size below the level and of the level itself must be written and dropped, as ``FILLS_WRITTEN`` and ``FILLS_POISONED`` show. Then 90 rounds each fill all 32 entries with pages that differ from one 4 KB range in a single bit, so that every entry takes every level from 13 to 57 twice, once answered one size below it and once at it. Then 500 lookups of one page miss with the host link silent. They must share one entry, and the 500 fills must all be written, none unmatched. Last, page B misses once before and once after an invalidation of its 128 KB block, and an invalidation of page A beside it follows. That second invalidation resets B's poison count to two, so both 4 KB fills of B must be dropped and the next miss of B must be written.
     - Fills and the miss table, R2
   * - ``test=registers``
     - Reads every register and unmapped address, clears each counter by writing, writes read-only and unmapped addresses, flushes with lookups and fills in flight, and reads ``STATUS`` with a pass, a completion and misses outstanding.
     - Register port
   * - ``test=pages``
     - Hits every 4 KB page of 8 KB to 2 MB entries and a spread of pages of 4 MB to 1 GB entries, three 1 GB blocks of 2 GB and 512 GB translations, and checks the guard at the full size. Also checks the smaller entry over a larger one, duplicate ways, five translations in one set and a full large-page array in one bank. In every bank it then replays three more 2 MB translations than the array holds, checks the replacement order, removes the whole array with one range and expects every entry to miss. The pseudo-LRU check runs in all 256 sets of each bank at once. Every set takes four fills in order, two hits (ways 2 and 1 in sets whose number has even parity, ways 0 and 3 in the others), a fifth fill, a hit on way 0 (way 3 in one set, which goes last), and a sixth fill, and its four resident translations must hit after each fill. Because neighbouring sets hit other ways, a tree that a foreign hit moves, or that its own hit misses, replaces the wrong way. Every set then takes a hit on way 0 and four fills in a row, a hit on way 2 and three fills in a row, and hits on ways 0 and 3 and one fill, with its residents checked after each run. No lookup hits between these fills, so each victim depends on the tree update of the fill before it. Last in each bank, one range removes every translation, and all four ways of every set must miss. Six translations are replayed at random through two sets of each bank, with one way freed by an invalidation.
     - Lookups, Size encoding, R1, R10
   * - ``test=upgrade``
     - Upgrades a read-only page through a local invalidation, and keeps missing on one page across an invalidation until fills after it return. Then misses, fills and hits with 40 PASIDs that hold each bit both set and clear, and checks that invalidations with PASIDs 0 and 0xFFFFF, one bit away from them, remove nothing. Last, two read-only pages are upgraded in turn while both are looked up every few cycles, with only one local invalidation outstanding at a time. Each page must miss in its first lookup after its ``cpl_local`` and hit read-write after that, and the other page must keep its translation.
     - Rules for the host link, R3, R2
   * - ``test=stream``
     - Streams 3,072 lookups in 4 KB steps, 16 in a row to each bank, during passes, with ``lookup_ready`` required high throughout. Then, one bank at a time, loads the bank with hits so that its sweep runs at the forced pace, invalidates a 64 MB range over entries in sets 0, 127 and 240 to 255, and looks these entries up from the first cycle of the completion. None may hit, and entries of the same sets outside the range must stay. Last, lookups of 4,096 pages of bank 0 keep missing, and the host link answers every miss as soon as ``fill_ready`` allows, so that lookups and fills alternate. An invalidation is queued into an idle front end at each of the eight phases of the fill period. The first fill taken more than three edges after the invalidation must come within 32 cycles, which shows that the pass has loaded its ranges, and the completion must follow within 1,100 cycles. The run prints both times for each phase.
     - Invalidations and completions, R6, S1
   * - ``test=random,seed=N``
     - Mixes lookups, fills, invalidations with page-table changes, completion backpressure, register accesses and flushes for 4,000 cycles. Seed 1 is lookup-heavy, seed 2 invalidation-heavy and seed 3 register-heavy, and they start a flush in 2, 3 and 4 cycles out of a thousand (see below).
     - all of the above

The sweep and fill race ends the races run, because the sign-off takes at most twelve runs, and runs alone as ``make bench-one TEST=sweepfill``. It places a fill in the cycle before, of and after the read and the clear of a set, and of the check and the clear of a large-page entry. Each position is placed twice, once with a fill inside the range that takes a free slot and once with a fill outside it that takes the slot that the clear removes. The outcome comes from lookups after the pass and is compared with the model's rule.

* At the top, bank 1 gets one pass for each set from set 3 up, with one fill that missed three edges after the invalidation and is taken at the first edge that ``fill_ready`` allows. The first set whose fill is removed is the one read after the fill, which gives the edge at which the fill reaches its bank (8 edges after the bank loads ``sweep_start``). That places the way positions before the read, at the clear and after the clear, and the large-page position after the clear of entry 5. The ports do not show when a bank reads a set, and the sign-off does not let the bench reach inside the design, so these positions rest on the bank's rules in the Interface specification and on the first removed fill. A fill reaches its bank after the last large-page check has ended, so the run asserts that the other large-page positions cannot be reached from the top.
* On the second bank, one pass places a fill in eight sets at exact edges, and one pass for each position places a fill in large-page entry 2. The fills meant for the cycle of the read and the cycle after it must find their read deferred past the write, and ``sweep_done`` must rise at the edge that clears the last set.

The run prints every placement and fails if a position is not placed.

Review finding S1 (steady fills can keep an invalidation pass from starting) is checked by the end of the stream run. The RTL passes it. The pass loads within 18 cycles of the invalidation and completes within 440.

A random run starts each flush, a write of 1 to ``FLUSH``, in a random cycle in which the register port is free, with bits 1 and 0 of ``reg_addr`` set at random. The model judges it like every other request. ``reg_ack`` must rise at E+5, no lookup accepted after that edge may hit a translation whose fill took its slot before E, and a fill in flight may be kept or lost. The run prints each flush with the traffic that was in flight from E to the acknowledge. A lookup counts while its result is due, a fill from its acceptance until ``fill_ready`` rises again, and an invalidation until its completion is presented. The run fails with fewer than four flushes, or with no flush that had all three in flight.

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

A fill is in flight at nearly every flush, because the host link's answers keep the fill port busy. Each flush empties the cache, and the misses that follow fill the miss table and hold ``lookup_ready`` low, so only 320 of 851, 186 of 737 and 179 of 715 lookups hit in the three runs. With flushes turned off the same runs hit in about 70% of their lookups. Because of the flushes, their invalidations find few cached translations and outstanding misses to act on, and the size sweep at the end of the queue run checks every range size against both.

Ordering model cases
--------------------

The testbench cases that the ordering models' counterexamples gave (see ``model/README.rst``) are covered as follows.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Run
   * - fill at F with an overlapping invalidation at F+1 or F+2 into an idle front end
     - ``test=races`` (fill against invalidation)
   * - miss of P, misses filling the table, invalidation of P, second miss, old fill, new fill
     - ``test=races`` (R2)
   * - page P missing every few cycles across an invalidation
     - ``test=upgrade`` (busy page)
   * - two pages upgraded with local invalidations
     - ``test=upgrade`` (two pages in turn)
   * - hundreds of misses of one page with the fills held back
     - ``test=misstable`` (500 misses of one page)
   * - miss of B between an invalidation of B's block and one of page A
     - ``test=misstable`` (last case)
   * - lookups of the set that the sweep clears last, around its clear
     - ``test=stream`` (sets 240 to 255 under load)
   * - fill in flight when a pass is due, overlapping the range
     - ``test=races`` (invalidation at F+3 and F+4, removed by the pass)
   * - every lookup sent to one bank during a pass
     - ``test=workload`` (``invalidation_cycles``) and ``test=stream``
   * - fill and sweep clear on one valid bit at one edge
     - ``test=races`` (sweep and fill race)

Figures
-------

The workload run prints the figures that the top's limits judge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured as
     - Bound
   * - ``lookups_per_cycle``
     - lookups accepted in the 10,000 cycles, divided by 10,000
     - at least 1.0
   * - ``latency_cycles``
     - the largest count of edges from acceptance to the capture of the result, over all lookups of the run
     - at most 9
   * - ``invalidation_cycles``
     - the larger of the two times from accepting an invalidation into an idle front end to the first cycle of its completion, with every lookup sent to bank 0
     - at most 1,100

Running
-------

From the project root:

* ``make bench`` builds the bench under ``build/bench`` and runs every entry of ``BENCH_RUNS``. It prints each run's verdict and figures and a line ``N passed, N failed``, and fails if any run fails.
* ``make bench-one TEST=races`` runs one entry, with its progress on the terminal. The log of each run is kept in ``build/bench``.
* ``make bench-sim`` runs the same entries in the four-state simulator (see ``tools/`` and Four-state runs below).
* ``make gate-check`` runs the same entries with the clock gates checked against ungated copies (see Clock gates below).

The runs take about 16 s together in Verilator, of which the pages run takes 9 s. Each run stops with ``BENCH FAIL`` after 20 errors or 100,000 cycles (250,000 for the pages run, which needs about 170,000).

Four-state runs
---------------

``make bench-sim`` runs every entry of ``BENCH_RUNS`` in the four-state simulator, in which every register and memory starts unknown. All twelve runs pass, the random runs with their flushes included, in about 15 s together. Each run prints the same progress lines, counts and figures as in Verilator, and every output has the same value in every cycle from edge 2 on. At edge 1, before the reset has acted, the result data, ``result_hit``, ``cpl_itag_vector`` and ``cpl_local`` are unknown, which Clock and reset in the Interface specification allows. Inside the miss table, the registered compare of a lookup with an entry that has not yet been written stays unknown until the next lookup loads it again. The design uses it only in a cycle with a recorded miss, after such a load, and no unknown value reached an output in any run.

The runner writes its file list anew for every run, so a run with other ``BENCH_SOURCES`` simulates those files.

Clock gates
-----------

Release 2.1 clocks the valid and pseudo-LRU flops of each bank through 32 clock gates, one for the valid bits and one for the LRU bits of each group of 16 sets. It also gates each SRAM macro's clock by the bank's SRAM clock enable (any lookup, sweep read or small fill), while the SRAM's own enable still selects the access, and each register file's write and read clocks by their port enables. A gate may only skip edges at which its flops or its macro would have held their value, so that every port behaves cycle for cycle as it would without the gates. ``make gate-check`` checks this in simulation. It builds the testbench again under ``build/gate_check``, with the checkers of ``tests/gates`` bound into the design and the bench's own files unchanged, and runs every entry of ``BENCH_RUNS``.

Each checker keeps an ungated copy of what it watches. The copy is clocked at every rising edge of the instance's ``clk``, takes the instance's own inputs, and is compared with the gated original at every falling edge.

.. list-table::
   :header-rows: 1
   :widths: 18 22 32 28

   * - Checker
     - Bound into
     - Ungated copy
     - Compared
   * - ``atc_bank_state_check``
     - ``atc_bank_state``, in the four banks and the bench's second bank
     - the 1,024 valid and 768 LRU bits, with the registered set state, ``fill_q`` and the victim
     - every valid and LRU bit from the first edge with ``reset`` high, and ``fill_q``, ``set_valid_q`` and ``victim`` from the edge after it
   * - ``atc_sram_check``
     - each of the 20 ``atc_sram_256x128``
     - a ``fakeram_256x128`` with the wrapper's enable, write, address and data
     - the read word, while the last word read had been written
   * - ``atc_regfile_check``
     - both ``atc_regfile_32x46``
     - a ``fakeregfile_32x46`` with both ports on ``clk``
     - the read word, while the last entry read had been written

The copy of the bank state follows release 2.0's rules. Reset clears the valid and LRU bits, and a flush clears the valid bits. A fill sets the valid bit of its victim, and a sweep clear of the same bit in the same cycle wins. A fill points its set's tree away from the victim, and a hit points it away from the hit way unless a fill updates the same set in that cycle. The victim is chosen from the copy's own registered set state, not from the design's.

The macros are never cleared, so a word that has not been written since the start of the run is unknown in the four-state simulator, and the two copies need not agree on it in Verilator either. A read of such a word is not compared, and the compares resume at the next read of a written word. Sweeps read every set, most of them empty, so an SRAM is compared in far fewer cycles than the bank state.

At the first mismatch of an instance its checker prints an ``ERROR gate-check:`` line with the instance, the set, way (or LRU bit) and group, the cycle and both values, and it counts every cycle that differs. A cycle is numbered by the rising edges of the instance's ``clk``, which for every instance inside ``atc_top`` gives the bench's edge numbers. After the bench's verdict each run prints a line for each checker and then ``gate-check: PASS`` or ``gate-check: FAIL``. The line gives the instances, the instances that compared at least once, the cycles compared summed over the instances, the gated edges and the mismatches. A gated edge is a rising edge of ``clk`` at which one gate was closed, counted for each gate after the instance's compares began. A checker that compared nothing fails the run, so that a lost bind cannot pass. A run passes only when the bench's last line is ``BENCH PASS`` and the checkers pass, and the target fails if any run fails.

You can point the check at other RTL with ``GATE_RTL``, which replaces the list of design files, and keep that build apart with ``GATE_DIR``. ``GATE_RUNS`` selects some of the runs::

   make gate-check GATE_DIR=build/gate_check_copy GATE_RTL="$(find /tmp/copy/rtl -name '*.sv')"

The build takes about 9 minutes and the twelve runs about 30 s together. On the RTL of release 2.1 every run passes with no mismatch.

.. list-table:: Cycles compared on release 2.1, summed over instances
   :header-rows: 1

   * - Run
     - Bank state (instances)
     - SRAMs (instances)
     - Register files
     - Gated edges of the bank state
     - Mismatches
   * - ``test=workload``
     - 56,452 (4)
     - 15,988 (4)
     - 26,596
     - 1,793,417
     - 0
   * - ``test=reset``
     - 6,808 (4)
     - 721 (3)
     - 3,136
     - 212,774
     - 0
   * - ``test=races``
     - 47,825 (5)
     - 10,990 (15)
     - 23,332
     - 1,526,464
     - 0
   * - ``test=queue``
     - 269,192 (4)
     - 278,644 (16)
     - 133,730
     - 8,604,272
     - 0
   * - ``test=misstable``
     - 225,904 (4)
     - 41,572 (10)
     - 110,526
     - 7,219,439
     - 0
   * - ``test=registers``
     - 23,132 (4)
     - 16,043 (9)
     - 11,152
     - 735,609
     - 0
   * - ``test=pages``
     - 729,976 (4)
     - 1,682,021 (16)
     - 357,248
     - 23,297,541
     - 0
   * - ``test=upgrade``
     - 28,004 (4)
     - 8,980 (10)
     - 13,852
     - 893,541
     - 0
   * - ``test=stream``
     - 66,872 (4)
     - 78,491 (16)
     - 32,314
     - 2,129,668
     - 0
   * - ``test=random,seed=1``
     - 66,224 (4)
     - 40,716 (16)
     - 33,048
     - 2,110,490
     - 0
   * - ``test=random,seed=2``
     - 75,588 (4)
     - 39,118 (16)
     - 37,730
     - 2,411,508
     - 0
   * - ``test=random,seed=3``
     - 67,424 (4)
     - 34,136 (16)
     - 33,486
     - 2,150,375
     - 0

The bench's second bank is clocked only in the races run, so the bank state is compared in five instances there and in four elsewhere. Both register files compared in every run.

The check was run on two copies of the release's first gated RTL (commit 9cc2558, whose state arrays and SRAM enables were later rewritten) outside the repository, each with one gate enable broken in every group. In the first, the LRU gates lost their hit term, so a hit to a group that no fill opened left its tree as it was. In the second, the valid gates lost their flush term, so a flush cleared only the groups that a sweep clear or a fill opened in that cycle. The table gives each run's outcome for the bench and for the checkers. The checkers only read the design, and ``make bench`` on the first copy gave the bench's outcomes of the table.

.. list-table:: Runs that failed on a broken gate enable
   :header-rows: 1

   * - Run
     - LRU hit term: bench
     - LRU hit term: checkers
     - Flush term: bench
     - Flush term: checkers
   * - ``test=workload``
     - pass
     - pass
     - pass
     - pass
   * - ``test=reset``
     - pass
     - pass
     - pass
     - pass
   * - ``test=races``
     - pass
     - fail, 190 cycles
     - fail
     - fail, 19,988 cycles
   * - ``test=queue``
     - pass
     - fail, 126,383 cycles
     - pass
     - fail, 189,872 cycles
   * - ``test=misstable``
     - pass
     - fail, 223,265 cycles
     - pass
     - fail, 208,404 cycles
   * - ``test=registers``
     - pass
     - fail, 15,359 cycles
     - fail
     - fail, 532 cycles
   * - ``test=pages``
     - fail
     - fail, 37,942 cycles
     - fail
     - fail, 175,923 cycles
   * - ``test=upgrade``
     - pass
     - fail, 6,716 cycles
     - pass
     - pass
   * - ``test=stream``
     - pass
     - fail, 6,271 cycles
     - pass
     - pass
   * - ``test=random,seed=1``
     - pass
     - fail, 64,441 cycles
     - fail
     - fail, 208 cycles
   * - ``test=random,seed=2``
     - pass
     - fail, 73,379 cycles
     - fail
     - fail, 244 cycles
   * - ``test=random,seed=3``
     - pass
     - fail, 65,586 cycles
     - fail
     - fail, 372 cycles

The checkers failed 10 of the 12 runs on the first copy, and the bench failed only the pages run, whose pseudo-LRU test replaced the wrong way (``bank 0 after the fifth fill: 256 lookups wrong``). The first random run, for example, reported::

   ERROR gate-check: atc_tb.dut.u_bank1.u_state.u_gate_check: LRU bit 1 of set 173 (group 10) differs at cycle 185 (154.105 ns): gated 0, ungated 1

No hit of the workload and reset runs changed a tree in a closed group. On the second copy the checkers failed the 8 runs that flush, and the bench failed 6 of them. In five of these a lookup hit a translation that a flush had removed, and in the pages run stale valid bits chose the wrong victims. A run that the bench stops after 20 errors compares fewer cycles. A third copy gated each SRAM's clock by its write enable and each register file's read clock by the write enable. The bench failed all 12 runs, and so did the checkers. The SRAM checker found mismatches in every run, and the register-file checker in the 10 runs that read the queue before the bench stopped them.

Not every part of the gates is covered:

* The bench holds ``scan_en`` low, so no gate is seen with its test enable high.
* An SRAM read of a word that was never written is not compared. Such a word is never valid, so its value cannot reach a result.
* The checks run in Verilator alone, on the RTL, with the clock gate cell's zero-delay model. Glitches and the timing of the enables are left to timing analysis, and the netlists to the equivalence check.

Layout checks
-------------

These checks of the project's own cover what the sign-off command does not measure. Each prints its progress and ends with a PASS or FAIL line, and ``make signoff`` runs them on the routed layouts.

.. list-table::
   :header-rows: 1

   * - Command
     - What it checks
   * - ``make scan-bank``, ``make scan-top``
     - traces every chain of the netlist, shifts a pattern through it, and runs one load, capture and unload
   * - ``make reset-check``
     - a four-state simulation from an unknown state, in which no control output may be unknown once reset has ended, the three readies must be high at X+4, and lookups after the reset must miss; ``make reset-rtl`` runs it on the RTL and ``make reset-netlist`` on both synthesized netlists (or the netlists that ``RESET_TOP_NETLIST`` and ``RESET_BANK_NETLIST`` name)
   * - ``make metrics``
     - utilization, aspect ratios and channel widths, and the hold-buffer and SLVT shares of each level
   * - ``make flat-timing``
     - setup and hold across both levels, and the clock's tap arrivals, insertion and skew
   * - ``make power-sources-check``
     - that the committed bump feed points are those of the power grid as built
   * - ``make arm-check``
     - that the H-tree's two arms differ by at most 2.0 fF of extracted capacitance, on sign-off's extraction at SS and FF and on the router's SPEF
   * - ``make equiv-routed``
     - that both routed netlists, with ``scan_en`` held low and ``scan_out`` dropped, equal the RTL (equivalence check)

CI runs the reset check on the RTL and, after synthesis, on both synthesized netlists; ``make signoff`` runs it on the routed netlists. It fails on a copy of the RTL whose request bus leaves its fill-wait register (``slot_wait_q``) out of reset: the register keeps its unknown start through the reset, ``lookup_ready`` is unknown at X+4, and the three lookups after the reset return results whose hit bit is unknown, on the RTL and on that copy's synthesized netlists (run r45). A silicon register starts at 0 or 1, not unknown. In a two-state build of the same bench, made once outside the checks, that copy held ``lookup_ready`` low at X+4 whenever the register started at 1 and passed whenever it started at 0 (run r45), since the stale value lowers ``lookup_ready`` for one more cycle and gives a fill slot at X+3.

``make arm-check`` reads the total capacitance of ``clknet_htree_arm_west`` and ``clknet_htree_arm_east`` from the ``*D_NET`` lines of each SPEF and fails where they differ by more than 2.0 fF, where a net or a unit line is missing, or where a line does not parse. The specification, section Clock, derives the bound from the tap spread. It failed on release 1.2's routed top, whose arms differed by 3.39 fF on sign-off's extraction and 3.68 fF on the router's (the top of run r31, read in this release's work). ``make arm-check-cases`` runs it on two copies of the routed top's SPEF, one with the east arm 4.5 fF above the west arm and one without the east arm's line, and passes only if the check fails on both and passes on the SPEF as routed.

``make flat-timing`` times ``atc_top`` with the four banks as real hierarchy, not their timing views. It runs ``scripts/flat_timing.tcl`` in OpenSTA once for each of ``func`` and ``shift`` at SS and FF, with one corner in each session and two sessions at a time. Each session reads both routed netlists, the top's SPEF, and the bank's SPEF once for each of ``u_bank0`` to ``u_bank3``. The SPEF of each level is the sign-off run's own extraction of the session's corner (``build/signoff/LEVEL/parasitics/CORNER.spef``), so flat timing runs after both sign-off runs. The router's SPEF read the top's worst setup path 7.8 ps worse than sign-off, although every other setting agreed (run r27). It stops with FAIL if a file is missing, the link leaves a black box, or a SPEF annotates nothing. The port budgets refer to the register nearest the mean clock arrival of the top's own registers, as in the top's sign-off, and not of both levels. In ``shift`` the scan flops' enables are held at 1 in place of ``scan_en``, because the timer passes no rising edge through a clock gate whose test enable is held at 1. The check reports setup and hold, the clock arrival at each bank's ``clk`` pin and their spread, the insertion delay and the skew over the register clock pins of both levels, and judges the clock figures at SS against the specification's 10 ps, 595 ps and 100 ps. In ``func`` it also measures every partition budget of the bank's budget table, at the bank's own cells on each port's nets: the top's share and the bank's share at SS, and the top's earliest arrival and the bank's need at FF, for each of the four banks. It fails if either side leaves its part of the budget, and writes each group's and each port's figures to ``build/flat/func.CORNER.budgets.txt``. On the layout of release 1.0 it failed four shares (run r20). The figures of each session are written to ``build/flat/MODE.CORNER.figures`` and gathered in ``build/flat/summary.txt``. ``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF``, ``FLAT_BANK_NETLIST``, ``FLAT_BANK_SPEF`` and ``FLAT_DIR`` point it at other inputs.

The locked testbench
--------------------

From release 2.0 on, the testbench and the reference model are locked: ``tb/atc_bench_pkg.sv``, ``tb/atc_tb.sv``, ``tb/atc_tests.svh``, ``tb/macros/*.sv`` and ``model/atc_reference.sv`` equal the copies that the sign-off command's lock check compares against, and every sign-off run checks that. They are release 1.2's bench and model: release 1.2 kept its changes as a patch to release 1.1's bench, and release 2.0 applied that patch in place, together with release 1.2's RTL change. ``tb/bench.mk``, the list of runs and the bench's period, is not locked. The bench's own period default stays 0.943 ns, and every run gets ``+period_ns=0.833`` from the design files, so all runs clock at 833 ps. No sign-off configuration names an extra bench: coverage and the mutants are judged on the locked bench alone, as a release requires.

Release 1.2 changed the bench as follows.

* The model holds ``ID`` (0x4154_4302) and a tenth counter, ``LOOKUP_STALLS``. The bench notes a stall at every edge at which it drives ``lookup_valid`` high and samples ``lookup_ready`` low, from X+3 after each reset, and checks every read of 0x034 as it checks the other counters, with no margin: a read must hold every stall up to E-1 and none after ``reg_ack``, and stalls at E and E+1 may go either way, as the specification's window allows. 0x034 left the registers run's list of unmapped addresses, and 0x044 took its place.
* The random runs read ``LOOKUP_STALLS`` every 160 cycles and clear it every 800, and fail unless they read it non-zero and clear it at least once.
* The registers run ends with a directed stall test. Under a lookup offered in every cycle, each written fill must stall exactly two lookups in a row and a fill without permission none. With 48 misses held, the miss table keeps ``lookup_ready`` low, and the counter is cleared twice in a cycle with a stall and read three times after each clear while the stalls go on. Hits to bank 0 alone during a pass give 257 stalls in forced sweep slots, read during the pass and exactly after it. After a reset a lookup is offered from R+1 on, and the counter must read 1 at X+4, since only the stall at X+3 counts. A one-cycle reset under a full miss table must discard the stall at edge R. Last, a single stall is placed at E-3 to E+3 around a write and around a read.
* The reset run reads the counter after each of its three resets, and the pages and stream runs read every register at their end, so the counter is also read at 103,011 and 5,317.
* A random run now lasts 16,000 cycles and starts no flush within 2,500 cycles of its start or of the last flush, because refilling the cache after a flush takes about 1,000 cycles. Each run prints its hit share and fails under 60%.

.. list-table:: Hit shares of the random runs
   :header-rows: 1

   * - Run
     - Release 1.1 (4,000 cycles)
     - Release 1.2 (16,000 cycles)
     - Flushes, 1.1 and 1.2
   * - ``test=random,seed=1``
     - 0.38 (320 of 851)
     - 0.70 (4,833 of 6,886)
     - 8 and 5
   * - ``test=random,seed=2``
     - 0.25 (186 of 737)
     - 0.64 (3,327 of 5,201)
     - 14 and 5
   * - ``test=random,seed=3``
     - 0.25 (179 of 715)
     - 0.65 (3,801 of 5,864)
     - 12 and 5

Without flushes the same runs hit in 0.74, 0.70 and 0.68 of their lookups at 4,000 cycles. The twelve runs of the bench took 17.5 s together in Verilator in release 1.2. In release 1.2 only one of the sign-off command's mutants fell in the new logic, so 22 more mutants of the new RTL were planted in a scratch copy. Five survived the first bench (a counter reset taken from the pin, and read bits 10, 12 and 16 held at 0), and the tests above that kill them were added. All 22 failed a run. Those scratch mutants are not part of release 2.0's checks.

The counter's wrap is not simulated, since it takes 2^32 stalls. The model's compare is checked for a 32-bit wrap at 2^32-1, 2^32 and 2^32+1 at the start of the registers run, and the counter's bits 0 to 16 are seen by the read at 103,011. Bits 17 to 31 and the carry into them are not checked by any run. The random runs now flush 15 times in all instead of 34, each into a warm cache, and the 60% floor of the hit share lies 4 to 5 points under seeds 2 and 3.

Directed tests
--------------

Two directed tests stand beside the locked testbench in ``tests/directed`` and run in CI (``make directed``, about 40 s). Each is built with the same cell and SRAM models as the bench and judged by its last line, ``DIRECTED PASS`` or ``DIRECTED FAIL``; a time-out or an early end fails. ``DIRECTED_RTL`` names another copy of ``rtl/`` to build them against.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Test
     - Ports
     - Checks
   * - ``bank_lru``
     - one bank, with 4, 6 and 16 large entries side by side
     - A lookup that hits way 2 of a full set whose bits are 000, with a fill of the set loaded one or two cycles later, leaves the bits pointing at way 3 or way 1, so the next fill replaces neither way 2 nor the page hit. A hit moves its own set's bits and not those of another set of its group of 16. Hits of a pair move that pair's bit and leave the other pair's, in both pairs.
   * - ``sweep_pace``
     - the top
     - Under a lookup offered to one bank in every cycle, with a miss every P cycles (P = 6, 8, 9, 10, 11, 12, 14, 16, 20, 24, 32) answered at once, with a backlog of 16 misses answered one fill every 9, 10 or 11 cycles, and with refused lookups held until accepted, the completion of an invalidation accepted into an idle front end at cycle 200 comes within 1,100 cycles, and within 1,074 cycles with no fills. A stream spread over the banks, 16 lookups in a row to each, keeps ``lookup_ready`` high through a pass.

Both tests fail on release 2.1's RTL (commit 2f84119): there the fill after the hit replaced way 2, and the passes took 1,200, 1,333 and 1,174 cycles at P = 9, 10 and 11 and 1,302 to 1,368 cycles with the backlog (run r42). ``bank_lru`` also fails on five mutants of the replacement update, made by hand in copies of ``rtl/``, among them the three that survived the sign-off command's mutation runs of release 2.2 in that update (the hit's set compare stuck at 1, and the hit's pair bit stuck at 1 or inverted in bit 1), which the locked testbench does not see.

Not covered
-----------

The following are not checked:

* Which of two duplicate ways answers, which cannot be seen at the ports.
* The range boundary in every pass position for sizes of 8 KB to 256 KB. A range that small fixes VA[17:16] of the entries just inside it, and these bits choose the bank, so one range cannot have such entries in every bank.
* The round-robin pointer of the large entries after a flush that follows a replacement. Each bank's order is checked once, from the pointer's reset value.
* Counter wrap at 32 bits, bits 17 to 31 of ``LOOKUP_STALLS``, and the exact cycle at which a counter write beats an event.
* ``STATUS`` bits outside its named fields, and ``CONTROL`` bits other than ``FLUSH``.
* ``cpl_itag_vector`` and ``cpl_local`` while ``cpl_valid`` is low and an invalidation is outstanding. The bench checks them zero only while none is outstanding, and checks every result field zero while ``result_valid`` is low.
* Scan, which is covered by the gate-level scan run.
* Power-up state in two-state simulation. The reset check starts every register unknown and runs in four states, so a register left out of reset is seen only where its unknown value reaches an output. The RTL simulation takes the ``else`` branch of an ``if`` on an unknown condition, so such a register that reaches the outputs only through the condition of an ``if`` can pass on the RTL; the netlist runs see the gates instead. A stale ``slot_wait_q`` also gives a fill slot at X+3, which carries the fill registers' leftover contents to a bank; no lookup of the reset check hit in the two-state runs of run r45, so the check sees that fault through ``lookup_ready`` alone.
* The clock gates with ``scan_en`` high, and SRAM reads of words never written (see Clock gates).
* The directed tests that a sweep reading only valid ways would need, since that sweep was not built (run r39).
