r43: release 2.2's sign-off, flat timing and hand-off on the final layouts
============================================================================

This run signed off the layouts of run r42 at 8 threads and mended what sign-off and the project's checks found in them. Each level's sign-off ran whole with ``--record`` and an output folder of its own, the bank first, and ``make flat-timing``, ``make arm-check arm-check-cases``, ``make metrics`` and ``make handoff HANDOFF_RUN=r43`` ran on their extraction. The figures of the last pass are those of the committed record (runs/signoff.csv) and of release 2.2.

Findings and fixes
------------------

Flat timing on the first pass failed one partition budget. The bank's share of request data read 258.4 of 258 ps at ``fill_ppn[37]`` (``u_bank2/hold2308/A``), a path with +26.4 ps of setup in the bank alone, behind five hold buffers that left it 35.9 ps of hold at FF. Flat timing counts the bank's share of an input budget about 27 ps above what the bank's own slack leaves. The bank's ECO now takes back surplus hold buffers on input paths under 40 ps of setup, keeping its hold margin (commit bdfbb2a). It took back 2 buffers, and the share fell to 253.6 ps.

The top's sign-off then read +9.3 ps of hold at FF on ``cpl_ready`` into ``completion_event``, where the flow had +20.1 ps:

.. code-block:: text

   flow      reference 217.5  data 72.2  capture clock 254.9  hold time 6.7  slack 20.1
   sign-off  reference 213.1  data 71.6  capture clock 260.2  hold time 7.3  slack  9.3

The top's ECO now keeps 12 ps of hold over its margin where it takes back buffers (commit dce74f4). That build's ECO route left one short at the south edge, which extraction refused (RCX-0577). The ECO now takes the wires off the signal nets of any violation left and routes them once more; two nets were routed again, and none was left.

The hand-off check failed the bank's two slow files because the bank's final report held no port path to confirm the reference against. The bank's ECO now writes a boundary report of its worst port paths, which the check reads, and the check fails on a missing report (commit e4b6397).

Results
-------

.. list-table:: Release 2.2 (sign-off's extraction; SS setup, FF hold)
   :header-rows: 1

   * - Figure
     - Bank
     - Top
     - Flat
   * - sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - PASS in ``func`` and ``shift``
   * - setup
     - +21.1 ps
     - +25.2 ps
     - +22.7 ps
   * - hold
     - +14.5 ps
     - +10.1 ps (``cpl_ready``)
     - +10.1 ps (``func``), +15.4 ps (``shift``)
   * - power on the workload, logic
     - 29.58 mW, 1.61 mW
     - 133.26 mW, 12.62 mW
     - -
   * - IR drop, VDD and VSS
     - 0.17%, 0.20%
     - 0.74%, 1.21%
     - -
   * - hold buffers (repair and leg buffers)
     - 2.04% (660)
     - 6.58% (4,461, 285 of them leg buffers)
     - 3.57% of both levels
   * - SLVT cells
     - 4.10%
     - 22.72%
     - 10.47% of both levels
   * - cells routed
     - 19,334
     - 40,194
     - 117,530 in all

Flat timing put the taps at 227.67 to 228.60 ps at SS (spread 0.93 ps), the insertion at 442.64 ps and the skew at 55.25 ps, and held every partition budget. The tightest shares were the bank's request data (253.6 of 258 ps), the top's sweep data (539.3 of 585 ps) and the top's request data (471.4 of 545 ps). The H-tree's arms carry 17.032 and 17.452 fF on sign-off's extraction, 0.420 fF apart, and ``make arm-check-cases`` failed both broken copies as it must.

Open
----

The hand-off check passes the bank's four files and three of the top's, and fails the top's ``func`` file for SS. There ``result_id[0]`` reads -4.82 ps against +22.9 ps in the flow:

.. code-block:: text

   clock reconvergence pessimism   27.8   (flow, reference u_fill_guard.u_table.lookup_group_q[14][0])
   handoff-check atc_top func slow: setup, outputs but scan_out slack     -4.82 ps at result_id[0], flow 22.8

The flow and sign-off time the outputs against a reference register whose clock path shares most of the launch register's, and credit the pessimism of the shared part. The hand-off file gives the reference as a value, which earns no credit. The top's repairs hold the outputs 8 ps inside their budgets, which covered the 7 ps credit of release 2.0 but not 27.8 ps. The output register's path to the pin also runs through eleven repair buffers and inverters.

SLVT cells are 22.72% of the top's cells against 14.37% in release 2.1. The top's global-route stage started its setup repair 167 ps short after the tree, on estimated wires, and resized 9,051 cells, 5,106 of them to another threshold (``RSZ-0051``). The repair sizes cells of paths that met as well. The specification's 28% holds.

Not checked in this run: scan, reset and the equivalence of the routed netlists (run r44's make), and power recovery.
