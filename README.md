# Address translation cache

This repository holds the address translation cache (ATC) of a PCIe accelerator, from RTL to layout, in ASAP7 at 1.2 GHz (833 ps). Lookups of 57-bit virtual addresses enter on the west edge, one a cycle, and return a hit with its physical page and permissions, or a miss, on the east edge eight cycles later. The host link answers misses with fills and sends size-encoded invalidation ranges, which a sweep engine removes from every bank in one pass. Four copies of one hardened bank partition (`atc_bank`, four ways of 256 sets in four 256x128 SRAMs plus six large-page entries) sit around a spine in the top (`atc_top`), which also holds the invalidation queue in two 32x46 SRAMs, the fill guard and a register port.

![routed top level](doc/atc_top_routed.png)

The routed top level of release 2.0: four banks around the spine, with the top's wires over the banks on M6 (blue) and M7 (pink). The picture is of run r33's layout.

Release 2.0 is the 1.2 GHz speed grade: release 1.2's function, cycle for cycle, rebuilt from RTL at both levels and closed at 833 ps. It is commit 36191ee; the commits after it change records, documents, the pending list, the top's floorplan check (d9fd9ee, which CI runs and no build stage reads) and when make reruns a stage, so main builds the same layouts. Run r34, a `make signoff SIGNOFF_RELEASE=--release` from a clean checkout of it with the locked files beside it, passed 14 of its 15 steps: both levels gave SIGNOFF PASS at 833 ps with the release bars, the lock check and the record check, and flat timing, scan, reset, arm, equivalence and metrics passed; the hand-off check failed on the top's functional constraints at SS (see What is signed off). Its layouts are byte for byte those of run r33, the release candidate, whose figures the tables give. Release 1.2 is commit 6d60d00 (run r31), release 1.1 commit af4abb7 (runs r25 and r26), and release 1.0 commit 4f15bcc (run r16).

## Targets

Every figure below is from run r33 unless its row names another; run r34 rebuilt the same layouts and passed the same checks. Routed figures are extracted. The SRAMs have a typical-only timing view, so every slack through them is an estimate. The sign-off power run takes each SRAM's power from its Liberty view and adds the specification's figure, so the power and the IR drop are estimates too.

| Target (the specification's, release 2.0's clock) | Bound | Bank | Top | Flat, both levels |
|---|---|---|---|---|
| Sign-off at 833 ps | SIGNOFF PASS, goal `period_ns` at most 0.833 | SIGNOFF PASS (29 checks in run r34, lock and record included), goal met | SIGNOFF PASS (30 checks in run r34), goal met | - |
| Setup, `func` at SS (0.63 V, 100 C, 5% OCV, 30 ps uncertainty) | met | +5.9 ps | +4.7 ps | +4.7 ps |
| Hold at SS and FF (8 ps uncertainty) | met | +17.0 ps (FF) | +11.2 ps (FF) | +10.8 ps (FF, `shift`) |
| Setup and hold in `shift` (10 ns) | met | +831.0 ps, +17.0 ps | +768.3 ps, +11.2 ps | +761.0 ps, +10.8 ps |
| Partition budgets, both sides | every share held | - | the flow holds the top's side | all held; tightest the bank's sweep data, 141.2 of 218 ps, and the top's request data, 475.8 of 545 ps |
| H-tree tap spread, insertion, skew | 10 ps, 595 ps, 100 ps | - | - | 1.58 ps, 467.14 ps, 77.87 ps (SS) |
| H-tree arms, extracted capacitance | within 2.0 fF | - | 16.889 and 17.290 fF, 0.401 fF apart (sign-off's extraction) | - |
| Hold buffers | under 8% of cell area | 1.80% | 9.02% | 4.23% (both levels) |
| SLVT share of cells | at most 28% | 2.89% | 12.45% | 6.22% (both levels) |
| Static IR drop | 0.5% in the bank, 2.5% at the top | 0.27% (VDD), 0.23% (VSS) | 1.24% (VDD), 1.92% (VSS) | - |
| Power at 833 ps (sign-off's estimate, workload run) | - | 34.73 mW | 166.9 mW (banks included) | - |
| Lookup latency, west to east | at most 9 cycles | - | 8 | - |
| Lookups per cycle during a pass | at least 1.0 | - | 1.0 | - |
| Invalidation to completion under one-bank load | at most 1,100 cycles | - | 1,074 | - |
| Die area (outline goal) | bank 15,400 to 16,300 um2; top at most 85,000 um2 | 15,924 um2 | 83,622 um2 | - |
| Outline, utilization, channels | bank about 1.6:1 at 53%; top about 1.5:1, channels at most 12 um | 158.544 x 100.440 um (1.58:1), 54.33% of the core in cells and taps | 350.352 x 238.680 um (1.47:1), channels 11.66, 9.94 and 4.32 um | - |
| Cells, whole design | about 112,000 | 122,204 routed (4 x 19,894 in the banks and 42,628 in the top); 99,690 synthesized (4 x 17,661 and 29,046) | | |

## Changes from release 1.2

* The clock runs at 833 ps in `func`, in the SDC of both levels, the design files, the constraint check and the bench's period; `shift` stays at 10 ns. The top's port delays stay at the specification's figures in ps.
* Release 1.2's lookup-stall counter and `ID` 0x4154_4302 are in `rtl/`, and the testbench and model equal the locked copies. The ECO configuration, its patches, stage and make targets are retired; both levels are built from RTL.
* The partition budgets are derived again for an 803 ps boundary cycle (833 ps less 30 ps of setup uncertainty), from the shares that run r31 measured. The sweep data's minimum rose from 5 to 20 ps, so that the bank needs fewer input hold buffers.
* The top's flow holds its side of every partition budget: before each repair it sets an exception on each bank pin where the budget is tighter than the pin's own check, counted from the bank's mean clock arrival, which the bank's views now carry.
* While the other nets route, obstructions keep the two tracks on either side of both H-tree arms free, so both arms see the same neighbours, and `make arm-check` compares the arms' extracted capacitance.
* The top's floorplan check traces the scan chains through their head latches and through the clock-inverter cells that the repairs use, and follows `scan_en` through inverter pairs. It had failed on every top since the head latches went in, unnoticed because no step ran it; CI now runs it on the placed top.
* The thresholds, placement and clock structure are release 1.2's. At 833 ps the flow's repairs close both levels with more SLVT cells and hold buffers (run r32, the baseline, met every timing target before any change).

| Figure | Release 1.2 (943 ps, run r31) | Release 2.0 (833 ps, run r33) |
|---|---|---|
| Setup, bank / top / flat, `func` at SS | +22.6 / +16.0 / +16.0 ps | +5.9 ps / +4.7 ps / +4.7 ps |
| Hold, bank / top / flat | +17.9 / +14.7 / +14.7 ps | +17.0 ps (FF) / +11.2 ps (FF) / +10.8 ps (FF, `shift`) |
| Tap spread at SS, insertion, skew | 6.45, 463.34, 74.06 ps | 1.58 ps, 467.14 ps, 77.87 ps (SS) |
| H-tree arms, sign-off's extraction | 22.99 and 26.38 fF (3.39 fF apart) | 16.889 and 17.290 fF, 0.401 fF apart (sign-off's extraction) |
| Hold buffers, both levels (bank, top) | 3.91% (2.44%, 6.91%) | 4.23% (1.80%, 9.02%) |
| SLVT cells, both levels (bank, top) | 3.86% (0.95%, 9.60%) | 6.22% (2.89%, 12.45%) |
| Static IR drop, bank / top (worst rail) | 0.23% / 1.73% | 0.27% / 1.92% |
| Cells routed, bank and top | 19,760 and 40,045 | 19,894 and 42,628 |
| Cell area, bank and top | 2,806.7 and 5,512.6 um2 | 2,815.4 and 5,716.2 um2 (sign-off) |

## What is signed off

Both levels of release 2.0 give SIGNOFF PASS at 833 ps in the sign-off command (`signoff`, version 1.6d), which is the project's sign-off and a tool that the project needs, with the goal `period_ns` at most 0.833 (run r33). The configurations include the locked limits unchanged. Flat timing across both levels meets setup and hold in `func` and `shift` at SS and FF, with every partition budget held on both sides. The project's own scan, reset, floorplan, arm, feed-point and equivalence checks pass on the routed layouts, and coverage and the mutants pass on the locked bench alone.

The project's hand-off check fails on one file, and that miss stands in signoff/pending: the top's `func` constraints for SS, which `make handoff` writes with the port reference as a value so that any timer can read them, give the register port's outputs -2.90 ps (`reg_rdata[9]`) and -2.46 ps (`scan_out[5]`) of setup on the handed-off netlist and SPEF (run r34). The flow (+4.2 ps) and sign-off time the same ports against a reference register's clock pin, which shares clock path with the launching register and so gets a reconvergence credit of about 7 ps that a value cannot get. An integrator who times the top with the hand-off SDC sees those outputs 2.9 ps late at SS. The fix, a setup margin of at least 8 ps on the top's output paths in its flow, has not been run.

These rest on estimates or samples, or are weaknesses, and are not signed off beyond them:

* The SRAMs have typical-only timing views, so every slack through an SRAM pin is an estimate, and their power, and so the IR drop, comes from their Liberty views plus the specification's figures.
* The sign-off command's DRC reads a sample of each layout's windows, and the rest of each layout has not been through the deck.
* The design holds 99,690 cells as synthesized and 122,204 as routed; the specification's about 112,000 lies between.
* The margins are thin: setup +4.7 ps at the top and +5.9 ps in the bank, on paths that the repairs closed to the last few ps. The top's worst setup path is the fill guard's size decode, which launches on the east register root and captures behind the fill guard's clock gate on the centre gates root, 46 ps later in run r32, with three hold buffers on it; the clock structure was not changed for release 2.0.
* The top's hold buffers take 9.02% of the top's cell area, over the specification's 8% if the top were judged alone; the specification's figure is for both levels together.
* The top flow's budget exceptions are measured against the bank's views and the router's extraction, with 10 ps of margin; flat timing on sign-off's extraction is the check that the shares hold.
* Which extraction (the router's or sign-off's) is nearer the silicon is not known (run r27).
* The crossing from `scan_in` into the head latches is listed to the sign-off command as scheme `other`, with its reason, and is not verified by it. The sign-off command's equivalence holds `scan_in` and bank 2's `scan_in` at 0, and the project's equivalence check takes the head latches as wires once their structure is confirmed.
* `LOOKUP_STALLS` bits 17 to 31 and its wrap are not simulated. The model's compare is checked for a 32-bit wrap.

RTL freeze for release 2.0 starts at commit 1fbba3e, which moved release 1.2's change into `rtl/`. `rtl/` has not changed since.

The tools that synthesize, place and route, simulate and check equivalence are named, with their versions, in tools/README.rst.

## Using it

You need the installed tools listed in tools/README.rst, the `signoff` command, Verilator, Yosys, OpenROAD, OpenSTA and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs `rumur`, `make signoff` needs `flock`, and `make doc-pictures` needs ImageMagick's `convert`.

| Command | What it does |
|---|---|
| `make bench` | all testbench runs on the RTL |
| `make synth` | synthesis of both levels |
| `make place` | floorplan, power grid, scan and placement of both levels |
| `make route-bank`, `make route-top` | a level's clock tree, routing, ECO and GDS |
| `make abstract-bank`, `make abstract-top` | a level's LEF and one Liberty view per corner (the bank's with its mean clock arrival per corner) |
| `make handoff` | both levels' GDS, LEF, Liberty, netlist and SPEF, copied to `build/handoff`, and their SDC for each mode and corner with the port reference written as values, each read back by the timer and checked (`HANDOFF_RUN=rNN` names the routed run in the files) |
| `make signoff` | both levels from a clean build to GDS, both sign-off runs, and the checks below, with a table of results |
| `make signoff-bank`, `make signoff-top` | one level's layout and its sign-off run |
| `make checks` | scan shift and capture, reset, and floorplan metrics |
| `make flat-timing` | setup, hold, the partition budgets and the clock across both levels, at SS and FF in both modes |
| `make arm-check`, `make arm-check-cases` | the H-tree arms' extracted capacitance, and the check on broken inputs, which must fail |
| `make equiv-routed` | both routed netlists proved against the RTL |
| `make worst-paths` | the ten worst setup and hold paths of each level and of the flat design, by class |
| `make power-breakdown` | each level's sign-off power by group and instance class, checked against its report, with the clock share of the bank's valid and LRU flops, the SRAMs and the register files |
| `make handoff-check-cases` | the hand-off check on broken constraints, which must fail |
| `make power-sources` | the top's bump feed points for the IR-drop check, from its power grid |
| `make early` | the sign-off command's early checks of both levels |
| `make model` | the Murphi models of the ordering rules (needs `rumur`; outside CI) |
| `bash .ci/run` | what CI runs, ending with a line `N passed, N failed` |

`build/` holds every result. Make it a link to a roomy folder before the first build. Stages rerun only when the content of their inputs changes. Keep `THREADS` at its default of 8 for a rebuild that repeats a release, since the router repeats its results exactly only at one thread count.

To rebuild release 2.0 (commit 36191ee) and hand it off, clone the repository into a folder that has the locked files in `../shared/lock` beside it (the lock check then compares them; without them it reads N/A), check out the release commit, link `build/` to an empty folder, and run `make signoff HANDOFF_RUN=r34 SIGNOFF_RELEASE=--release`. It builds both levels from synthesis to GDS, writes the views, runs both sign-off runs and the project's checks, and ends with `make handoff`, whose files are in `build/handoff/atc_bank` and `build/handoff/atc_top`; its check fails on the top's `func` file for SS, as above. At the release commit both levels are built twice, because each floorplan stage's stamp names its level's netlist, which the same make writes (run r34). Main sums the netlists after they are written and builds each level once. The integration notes say what each view is for and how to clock and feed the block.

Earlier releases rebuild from their own commits in a checkout with no `../shared/lock` beside it, since today's lock holds release 2.0's limits and bench; their lock check then reads N/A. Release 1.2: commit 6d60d00, `make signoff HANDOFF_RUN=r31 SIGNOFF_RELEASE=--release` (it rebuilds release 1.1's levels and applies the ECO). Release 1.1: commit af4abb7, `make signoff HANDOFF_RUN=r25`. Release 1.0: commit 4f15bcc, `make signoff HANDOFF_RUN=r16`.

## Where things are

| Folder | Contents |
|---|---|
| rtl/ | the RTL: `common/` wrappers, `bank/` the partition, `top/` the spine |
| tb/, model/ | the testbench, the reference model (both locked) and the Murphi models |
| constraints/ | SDC by level and mode, and the partition budget table |
| flow/ | the layout stages of each level |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations, the specification's locked limits, and the pending list |
| doc/ | specification, interface, integration notes, design review, verification plan |
| runs/ | the table of runs and a record of each run that decided something |
