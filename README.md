# Address translation cache

This repository holds the address translation cache (ATC) of a PCIe accelerator, from RTL to layout, in ASAP7 at 1.06 GHz (943 ps). Lookups of 57-bit virtual addresses enter on the west edge, one a cycle, and return a hit with its physical page and permissions, or a miss, on the east edge eight cycles later. The host link answers misses with fills and sends size-encoded invalidation ranges, which a sweep engine removes from every bank in one pass. Four copies of one hardened bank partition (`atc_bank`, four ways of 256 sets in four 256x128 SRAMs plus six large-page entries) sit around a spine in the top (`atc_top`), which also holds the invalidation queue in two 32x46 SRAMs, the fill guard and a register port.

![routed top level](doc/atc_top_routed.png)

The routed top level: four banks around the spine, with the top's wires over the banks on M6 (blue) and M7 (pink). The picture is of run r25's layout.

Release 1.1 is commit af4abb7. Its figures come from run r25, a `make signoff` from a clean checkout of that commit, in which all 13 steps passed and both levels gave SIGNOFF PASS, and `signoff run --release` passed at both levels on that build (run r26). An earlier clean build of commit 18305d5 (run r24) failed only the record check, on wire length, because the record had come from a build with a stale bank synthesis. Release 1.0 is commit 4f15bcc (run r16), and rebuilds from that commit as the section Using it says.

## Changes since release 1.0

* Partition budgets hold on each side. Each bank port group has a minimum and a maximum delay taken from the top's arrivals as built, kept in one table that the bank's constraints and flat timing both read, and flat timing measures the top's and the bank's share of every group at SS and FF. Every share that flat timing times is inside its budget (16 at SS, 18 at FF), where release 1.0's request and sweep inputs arrived 120 and 220 ps after the bank's 450 ps budget (runs r20 and r25).
* `scan_in` counts from the lockup latch that feeds it, and each chain enters bank 2 through a head latch at the top, so the bank's `scan_in` hold buffers are gone. The bank's chains keep each clock gate's flops together.
* A hold ECO on the routed bank raises the bank's hold at FF from +10.0 to +17.9 ps at sign-off, and its hand-off SDC now reads +16.81 ps (runs r20 and r25).
* The H-tree's arms are routed as mirror images, so the taps are 5.5 ps apart at SS and 3.8 ps at FF, against 5.8 and 7.7 ps, with no threshold swap. The east taps still come about 5 ps after the west ones at SS; the cause is not found (runs r21 and r25).
* The fill guard's worst path, `input_page_q[0]` to `write_ppn[19]`, lost its eight hold buffers, which now sit on the short legs: +270.9 ps at sign-off, against +28.5 ps (run r22).
* The random runs issue flushes, every testbench run passes in both simulators, and the queue run sweeps every invalidation size (run r23).

## Targets

Every figure below is from run r25 at commit af4abb7 unless its row names another. Routed figures are extracted. The SRAMs have a typical-only timing view, so every slack through them is an estimate. The sign-off power run takes each SRAM's power from its Liberty view and adds the specification's figure, so the power and the IR drop are estimates too.

| Target (the specification's) | Bound | Measured | Run, commit |
|---|---|---|---|
| Lookup latency, west to east | at most 9 cycles | 8 | r25 (testbench `test=workload` in the sign-off bench), af4abb7 |
| Lookups per cycle, spread over banks, during a pass | at least 1.0 | 1.0 | r25, af4abb7 |
| Invalidation to completion under one-bank load | at most 1,100 cycles | 1,074 | r25, af4abb7 |
| Sign-off, bank | SIGNOFF PASS | SIGNOFF PASS, 28 checks (the lock check had no locked copy to compare beside the clone) | r25, af4abb7 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks (the lock check had no locked copy to compare beside the clone) | r25, af4abb7 |
| Bank setup and hold at 943 ps | met at SS and FF | +22.6 ps and +17.9 ps (sign-off) | r25, af4abb7 |
| Top setup and hold at 943 ps | met at SS and FF | +17.1 ps and +15.5 ps (sign-off, banks by their views) | r25, af4abb7 |
| Flat timing across both levels, func and shift | setup and hold met at SS and FF | setup +9.3 ps (func, SS), hold +18.1 ps (FF), every partition budget held on both sides | r25, af4abb7 |
| H-tree tap spread, insertion, skew across both levels | 10 ps, 595 ps, 100 ps | 5.5 ps, 437.9 ps, 72.2 ps (flat timing, SS) | r25, af4abb7 |
| Bank die area (outline goal) | 15,400 to 16,300 um2 | 15,924 um2 | r25, af4abb7 |
| Bank outline and utilization | about 1.6:1, 53% | 158.544 x 100.440 um (1.58:1), 54.28% of the core in cells and taps | r25, af4abb7 |
| Top die area (outline goal) | at most 85,000 um2 | 83,622 um2 | r25, af4abb7 |
| Top outline, channels | about 1.5:1, channels at most 12 um | 350.352 x 238.680 um (1.47:1), channels 11.66, 9.94 and 4.32 um | r25, af4abb7 |
| Cells, whole design, as placed | about 112,000 | 107,893 (4 x 18,767 + 32,825); 118,779 routed | r25, af4abb7 |
| Hold buffers | under 8% of cell area | 3.92% (bank 2.44%, top 6.94%) | r25, af4abb7 |
| SLVT share of cells | at most 28% | 3.84% (bank 0.95%, top 9.58%) | r25, af4abb7 |
| Static IR drop, bank's share | at most 1% | 0.23% VDD, 0.18% VSS | r25, af4abb7 |
| Static IR drop, top's share | at most 2% | 1.12% VDD, 1.73% VSS | r25, af4abb7 |

Release 1.1 makes these figures worse than release 1.0, each for the cause given (run r25 unless named):

* The bank's setup at sign-off is +22.6 ps, against +56.0 ps. The worst path was the `scan_in` path, which carries no function. It is now the sweep data input `sweep_pasid[19]` into its port register, whose budget carries the top's real arrival and leaves the bank 213 ps (runs r20 and r25).
* The top's setup at sign-off is +17.1 ps, against +28.5 ps, and flat setup +9.3 ps, against +18.2 ps. Both worst paths are the same: the invalidation front end's `poison_base[10]` into the fill guard's `poison_level_q[29][0]`, across the spine. Why flat timing reads it 7.8 ps worse than the top's sign-off was not studied.
* The top's hold at sign-off is +15.5 ps, against +15.8 ps, on a one-gate path inside the fill guard's miss table (`g_entry[13].vpn_q[37]` to `lookup_group_q[13][3]`).
* The top's hold buffers take 6.94% of its cell area, against 5.2%, with the fill guard's leg buffers of run r22, and 3.92% of both levels, within 8%.

The skew across both levels is 72.2 ps, against 79.5 ps, and the insertion 437.9 ps, against 450.9 ps.

## What is signed off

Both levels of release 1.1 give SIGNOFF PASS in the sign-off command (`signoff`, version 1.6d), which is the project's sign-off and a tool that the project needs. Flat timing across both levels meets setup and hold in `func` and `shift` at SS and FF, with every partition budget held on both sides, and the project's own scan, reset, floorplan, feed-point and hand-off checks pass on the routed layouts. The release bars (`signoff run --release`) passed at both levels as run r26. Nothing is pending in signoff/pending.

These rest on estimates or samples, and are not signed off beyond them:

* The SRAMs have typical-only timing views, so every slack through an SRAM pin is an estimate, and their power, and so the IR drop, comes from their Liberty views plus the specification's figures.
* The sign-off command's DRC reads a sample of each layout's windows: its report gives 36 of the bank's 176 and 173 of the top's 864.
* The design holds 107,893 cells as placed, 4% under the specification's about 112,000.
* The top's flow does not see the partition budgets, so the top's share is measured by flat timing and not closed by the flow. It moved by up to 60 ps between trial layouts (run r20).
* The crossing from `scan_in` into the head latches is listed to the sign-off command as scheme `other`, with its reason, and is not verified by it. The functional equivalence checks hold `scan_in` and bank 2's `scan_in` at 0.
* The thinnest margins are flat setup, +9.3 ps on the poison path above, the bank's side of the sweep data budget, 3.5 ps inside its share, and the top's earliest sweep control bit, 3.0 ps after its minimum delay (run r25).
* The H-tree's east taps come about 5 ps after the west ones at SS (250.3 and 250.4 ps west, 255.7 ps east) with arms of equal wire; no threshold swap was possible, and the cause is not found (run r25).

RTL freeze is declared at commit 11d9e55. The RTL has not changed since, because the tests added for releases 1.0 and 1.1 found no fault.

The tools that synthesize, place and route, simulate and check equivalence are named, with their versions, in tools/README.rst.

## Using it

You need the installed tools listed in tools/README.rst, the `signoff` command, Verilator, Yosys, OpenROAD, OpenSTA and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs `rumur`, `make signoff` needs `flock`, and `make doc-pictures` needs ImageMagick's `convert`.

| Command | What it does |
|---|---|
| `make bench` | all testbench runs on the RTL |
| `make synth` | synthesis of both levels |
| `make place` | floorplan, power grid, scan and placement of both levels |
| `make route-bank`, `make route-top` | a level's clock tree, routing, ECO and GDS |
| `make abstract-bank`, `make abstract-top` | a level's LEF and one Liberty view per corner |
| `make handoff` | each level's GDS, LEF, Liberty, netlist and SPEF, copied to `build/handoff`, and its SDC for each mode and corner with the port reference written as values, each read back by the timer and checked (`HANDOFF_RUN=rNN` names the routed run in the files) |
| `make signoff` | both levels from a clean build to GDS, both sign-off runs, and the checks below, with a table of results |
| `make signoff-bank`, `make signoff-top` | one level's layout and its sign-off run |
| `make checks` | scan shift and capture, reset, and floorplan metrics |
| `make flat-timing` | setup, hold and the clock across both levels, at SS and FF in both modes |
| `make worst-paths` | the ten worst setup and hold paths of each level and of the flat design, by class |
| `make handoff-check-cases` | the hand-off check on broken constraints, which must fail |
| `make power-sources` | the top's bump feed points for the IR-drop check, from its power grid |
| `make early` | the sign-off command's early checks of both levels |
| `make model` | the Murphi models of the ordering rules (needs `rumur`; outside CI) |
| `bash .ci/run` | what CI runs, ending with a line `N passed, N failed` |

`build/` holds every result. Make it a link to a roomy folder before the first build. Stages rerun only when the content of their inputs changes.

To rebuild release 1.1 and hand it off, check out commit af4abb7, link `build/` to an empty folder, and run `make signoff HANDOFF_RUN=r25`. It builds both levels from synthesis to GDS (at the default 8 threads, which the byte-identical rebuild needs), writes their views, runs both sign-off runs and the project's checks, and ends with `make handoff`, whose files are in `build/handoff/atc_bank` and `build/handoff/atc_top`. The integration notes say what each view is for and how to clock and feed the block. Release 1.0 rebuilds the same way from commit 4f15bcc with `HANDOFF_RUN=r16`.

## Where things are

| Folder | Contents |
|---|---|
| rtl/ | the RTL: `common/` wrappers, `bank/` the partition, `top/` the spine |
| tb/, model/ | the testbench, the reference model and the Murphi models |
| constraints/ | SDC by level and mode |
| flow/ | the layout stages of each level |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations, the specification's locked limits, and the pending list |
| doc/ | specification, interface, integration notes, design review, verification plan |
| runs/ | the table of runs and a record of each run that decided something |
