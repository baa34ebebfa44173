r19: how much of each die the DRC draws have read
==================================================

The script that this run wrote, ``scripts/drc_windows.py``, has been removed, because it read the sign-off command's own DRC output to audit which windows that check had read. This record stays as a record of what was run, and its figures are no longer used in the README or the integration notes.

The sign-off command runs the kit's DRC deck on a sample of each GDS, 36 of the bank's 176 windows and 173 of the top's 864, and ``--seed`` draws others. Run r18 added draws, but could not say how many distinct windows they had read. This run draws again, more often, and counts the distinct windows with ``scripts/drc_windows.py``, which reads the window files that each draw leaves in its output folder.

The layouts were rebuilt from commit 2c65878 with ``make THREADS=8 route-top``, in a new build folder. The design, constraints, flow and scripts of that commit equal those of 4f15bcc (release 1.0; ``git diff`` lists no file outside README, doc/ and runs/), and the build is repeatable at 8 threads (run r16), so these are the GDS files of run r16. The pictures made from them equal the committed ones pixel for pixel. For a later comparison, their MD5 sums are ``e8638a912d6e041155af60f4c30f3b34`` (``atc_bank.gds``) and ``6fe601fe6745d477ac430eeaac5ed5cb`` (``atc_top.gds``).

Each draw was ``signoff run signoff/atc_LEVEL.toml --only drc [--seed N] -j 6 or 8 --out build/drc/LEVEL_sN``, in its own output folder, one bank and one top draw side by side. The draw without ``--seed`` is the one that every full sign-off run makes. Every draw passed (``PASS  drc  3 of 3 items passed``), with no marker in a judged rule. Each took 3 to 5 minutes at the bank and 13 to 18 at the top.

Distinct windows
----------------

A window is known by its cut: for each layer, the shape count and the bounding box. The same seed drawn twice (bank, seed 7) gave the same 36 keys, so a key stands for one window.

.. code-block:: text

   $ scripts/drc_windows.py --die-windows 176 --map build/drc/bank_default build/drc/bank_s{2..15} build/drc/bank_s7_again
   draw                                      windows   new  distinct so far
   build/drc/bank_default                         36    36               36
   build/drc/bank_s2                              36    18               54
   build/drc/bank_s3                              36    12               66
   build/drc/bank_s4                              36     5               71
   build/drc/bank_s5                              36     6               77
   build/drc/bank_s6                              36     8               85
   build/drc/bank_s7                              36     3               88
   build/drc/bank_s8                              36     4               92
   build/drc/bank_s9                              36     4               96
   build/drc/bank_s10                             36     2               98
   build/drc/bank_s11                             36     3              101
   build/drc/bank_s12                             36     1              102
   build/drc/bank_s13                             36     1              103
   build/drc/bank_s14                             36     3              106
   build/drc/bank_s15                             36     2              108
   build/drc/bank_s7_again                        36     0              108
   distinct windows: 108 of 176 (61.4%)
   map: 16 x 11 squares of 10 um, 99 marked
     ................
     .#.#.#######..#.
     .....######.#.##
     #..#.######.##..
     .....######.#...
     #.###########.#.
     ##.########.....
     ...########..#..
     ...#.######.#.##
     #..##########...
     ..##.########...
   note: 9 squares hold more than one distinct window, so the map is an estimate

   $ scripts/drc_windows.py --die-windows 864 --map build/drc/top_default build/drc/top_s{2..12}
   draw                                      windows   new  distinct so far
   build/drc/top_default                         173   173              173
   build/drc/top_s2                              173    59              232
   build/drc/top_s3                              173    45              277
   build/drc/top_s4                              173    26              303
   build/drc/top_s5                              173    35              338
   build/drc/top_s6                              173    29              367
   build/drc/top_s7                              173    30              397
   build/drc/top_s8                              173    34              431
   build/drc/top_s9                              173    20              451
   build/drc/top_s10                             173    26              477
   build/drc/top_s11                             173    22              499
   build/drc/top_s12                             173    12              511
   distinct windows: 511 of 864 (59.1%)
   map: 36 x 24 squares of 10 um, 488 marked
     ..#..###...#...####.##...##...#.#...
     #.#.##.....##.#..#....###..##..#....
     .#.##.##..#..#..##.#......#.####.##.
     #....##..##..###.####.....####.#..#.
     #..###.####.#....#.####.##...##..#..
     .#....#.##.###...###..##.#.....#.##.
     #..####...##########.#.#....##.#.##.
     ###..#.###..######.##.#.##.#....#.#.
     ....##.#.#..###.###..###....###.#...
     .##.#..##.#.##.#.###..###.##.#...##.
     #.#################################.
     ###################################.
     .#.################################.
     ....###############################.
     ..##.#.#.##...#..###.#.#...###...##.
     #####.##..##..##.##..##.####.#..###.
     ##..###.#..##.######.....##.##..#...
     ....###...#.#....#..#..#....#.#####.
     .#.###..#....#...#.....##...........
     #.....#..#..###..#####..###..##.###.
     ..##..#...#...#.####.#..#..########.
     ##.##..##...##...##..##.#.#.#..#.#..
     ##.####..######..##.....####...##.#.
     #.#...##...##.#########...###.......
   note: 23 squares hold more than one distinct window, so the map is an estimate

The bank's 15 draws read 108 of its 176 windows, and the top's 12 draws read 511 of its 864. The draws overlap more than even draws would: 15 even draws of 36 windows in 176 would leave about 3% of the bank unread, and 12 even draws of 173 in 864 about 7% of the top. The last bank draws added one to three windows each, so more draws of this kind would add little.

Where the unread windows lie (from the maps, which place each window by its vias, since the cut writes cells and long wires whole):

- Bank: 77 of the map's 176 squares are unmarked. 32 of them lie at least half over an SRAM, whose body the deck takes as its LEF pins only. The rest lie beside the SRAMs, most at the west and east edges, and include the whole northmost row, a sliver 0.44 um high.
- Top: the spine's rows are read from edge to edge, apart from their ends. About half of each bank's area is unmarked, and so is the whole eastmost column, a sliver 0.35 um wide.

The top's windows over a bank also read that copy of the bank's layout, with the top's wires above it. They are not counted towards the bank's figure.

The script's own failures were seen once each: a folder with no window files stops it with exit 1 (``error: /tmp/emptydraw: no window*.gds files``), and so does a die count below the distinct count (``--die-windows 50`` on three bank draws: ``error: 66 distinct windows, more than the die's 50``).

What this does not give: 68 of the bank's windows and 353 of the top's have still not been through the deck. The sign-off command has no option to read every window, so the rest of each die stays unchecked. This run adds to the sign-off of run r16; it does not replace it.
