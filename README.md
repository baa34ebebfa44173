# Address translation cache

This repository holds the address translation cache (ATC) of a PCIe accelerator, from RTL to layout, in ASAP7 at 1.2 GHz (833 ps). Lookups of 57-bit virtual addresses enter on the west edge, one a cycle, and return a hit with its physical page and permissions, or a miss, on the east edge eight cycles later. The host link answers misses with fills and sends size-encoded invalidation ranges, which a sweep engine removes from every bank in one pass. Four copies of one hardened bank partition (`atc_bank`, four ways of 256 sets in four 256x128 SRAMs plus six large-page entries) sit around a spine in the top (`atc_top`), which also holds the invalidation queue in two 32x46 SRAMs, the fill guard and a register port.

![routed top level](doc/atc_top_routed.png)

The routed top level of release 2.1: four banks around the spine, with the top's wires over the banks on M6 (blue) and M7 (pink). The picture is of run r41's layout.

Release 2.1 is the power recovery of release 2.0: the same function, cycle for cycle, at the same 833 ps and in the same outlines, with the banks' valid and replacement flops, the SRAMs and the register files clocked only in the cycles that use them. It is commit 2f84119; the commits after it change records, documents and the pending list. Run r41 built it from a clean checkout with the locked files beside it (see What is signed off for the state of its sign-off). Release 2.0 is commit 36191ee (runs r33 and r34), release 1.2 commit 6d60d00 (run r31), release 1.1 commit af4abb7 (runs r25 and r26), and release 1.0 commit 4f15bcc (run r16).

## Targets

Every figure below is from run r41 unless its row names another. Routed figures are extracted. The SRAMs have a typical-only timing view, so every slack through them is an estimate. The sign-off power run takes each SRAM's power from its Liberty view and adds the specification's figure, so the power and the IR drop are estimates too.

| Target (the specification's, and release 2.1's own power goals) | Bound | Bank | Top | Flat, both levels |
|---|---|---|---|---|
| Sign-off at 833 ps | SIGNOFF PASS, goal `period_ns` at most 0.833 | SIGNOFF PASS (28 checks, run with `--record`, lock compared), goals met | SIGNOFF PASS (29 checks, run with `--record`, lock compared), goals met | - |
| Logic power (`power_mw` less `macro_power_mw`), workload at TT | bank at most 3.6 mW, top at most 12.8 mW | 1.67 mW | 12.05 mW | - |
| Whole block's power (`power_mw`), workload at TT, estimate | at most 140 mW | 29.64 mW | 132.9 mW (banks included) | - |
| Setup, `func` at SS (0.63 V, 100 C, 5% OCV, 30 ps uncertainty) | met, and no thinner than release 2.0 (+5.9, +4.7, +4.7 ps) | +12.9 ps | +8.6 ps | +8.6 ps |
| Hold at FF (8 ps uncertainty) | at least +10 ps | +17.0 ps | +12.6 ps | +12.6 ps (`func` and `shift`) |
| Partition budgets, both sides | every share held | - | the flow holds the top's side | all held; tightest the top's request data, 495.6 of 545 ps, and the bank's sweep data, 171.9 of 218 ps |
| H-tree tap spread, insertion, skew | 10 ps, 595 ps, 100 ps | - | - | 0.82 ps, 432.70 ps, 61.33 ps (SS) |
| H-tree arms, extracted capacitance | within 2.0 fF | - | 17.359 and 17.848 fF, 0.489 fF apart (sign-off's extraction) | - |
| Hold buffers | under 8% of cell area, and the top's own under 8% | 2.00% | 6.64% | 3.54% (both levels) |
| SLVT share of cells | at most 28% | 3.32% | 14.37% | 7.06% (both levels) |
| Static IR drop | 0.5% in the bank, 2.5% at the top | 0.24% (VDD), 0.19% (VSS) | 0.74% (VDD), 1.22% (VSS) | - |
| Lookup latency, lookups per cycle, invalidation | at most 9 cycles, at least 1.0, at most 1,100 cycles | - | 8, 1.0, 1,074 | - |
| Die area (outline goal) | bank 15,400 to 16,300 um2; top at most 85,000 um2 | 15,924 um2 | 83,622 um2 | - |
| Outline, utilization, channels | bank about 1.6:1 at 53%; top about 1.5:1, channels at most 12 um | 158.544 x 100.440 um (1.58:1), 54.4% of the core in cells and taps | 350.352 x 238.680 um (1.47:1), channels 11.66, 9.94 and 4.32 um | - |
| Cells, whole design | about 112,000 | 121,653 routed (4 x 20,134 in the banks and 41,117 in the top) | | |

## Changes from release 2.0

* Each bank's 1,024 valid and 768 pseudo-LRU flops are clocked through 32 gates, one for the valid bits and one for the LRU bits of each group of 16 sets, each enabled by exactly the registered terms that write its group.
* Each SRAM is clocked through a gate in its wrapper that opens on any lookup, sweep read or small fill of its bank, while the SRAM's own enable still selects the access. Each register file's write and read clocks are gated by the write and read enables. Every gate's test enable is `scan_en`.
* Both levels' clock-tree stages hang the gates' clock pins on the tree where they hung the macro pins, with a buffer between gate and pin. The bank buffers each SRAM gate's enable and `scan_en` at the gate, clocks each chain head through a delay buffer, and keeps its outline fixed at release 2.0's.
* The top's gates stand among their registers and are balanced against their root's latest gate, the register roots are balanced again after the queue SRAMs are hung, the repairs after the tree hold every output 8 ps inside its budget, and the ECO repairs slew first and holds hold at 18 ps (runs r38 and r40).
* `make gate-check` runs every bench run with the gated state and macros compared against ungated copies; CI runs it. `make power-breakdown` splits each level's sign-off power by group and class.
* `make signoff` builds each level once.

| Figure | Release 2.0 (runs r33 and r35) | Release 2.1 (run r41) |
|---|---|---|
| Whole block, `power_mw` (workload, TT, estimate) | 166.9 mW | 132.9 mW |
| fixed SRAM and register-file figures | 66.0 mW | 66.0 mW |
| SRAMs, from their Liberty views (clock pins, leakage and other pins) | 54.0 mW | 47.9 mW |
| register files, from their Liberty views | 13.2 mW | 0.3 mW |
| banks' logic, 4 x | 4 x 5.24 mW | 4 x 1.67 mW |
| top's logic | 12.83 mW | 12.05 mW |
| Setup, bank / top / flat | +5.9 / +4.7 / +4.7 ps | +12.9 / +8.6 / +8.6 ps |
| Hold at FF, bank / top / flat (`func`, `shift`) | +17.0 / +11.2 / +11.2, +10.8 ps | +17.0 / +12.6 / +12.6, +12.6 ps |
| Hold buffers, bank / top / both levels | 1.80% / 9.02% / 4.23% | 2.00% / 6.64% / 3.54% |
| SLVT cells, bank / top / both levels | 2.89% / 12.45% / 6.22% | 3.32% / 14.37% / 7.06% |
| Taps at SS, spread, insertion, skew | 288.4 ps, 1.58, 467.14, 77.87 ps | 192.6 ps, 0.82, 432.70, 61.33 ps |
| Bank's mean clock arrival at SS | 130.6 ps | 175.4 ps |

## What is signed off

Release 2.1 is not signed off as a release. Run r41's `make signoff SIGNOFF_RELEASE="--release --record"` built both levels from a clean checkout of commit 2f84119, but the sign-off command refuses `--record` together with `--release` (SIGNOFF ERROR: "CI and releases compare figures with the record; write it in a run of your own"), so both sign-off steps stopped at once, and the arm check and flat timing, which read sign-off's extraction, failed for want of it. Both levels' sign-off runs were then run with `--record` on the same build (whole runs, lock compared): the bank gave SIGNOFF PASS (28 checks) and the top SIGNOFF PASS (29 checks), both with their goals met. The make signoff with `--release` alone, which compares the recorded figures, has not been run on release 2.1, and the items below stand in signoff/pending. On the recorded runs' extraction, flat timing then met setup and hold in `func` and `shift` at SS and FF (+8.6 ps setup, +12.6 ps hold at FF) with every partition budget held on both sides, and the arm check passed; scan, reset, metrics, the feed-point check and equivalence of both routed netlists passed in the make itself.

* The project's hand-off check fails on the top's `func` file for SS: the poison compare (`u_inval_frontend.poison_keep[41]` to `u_fill_guard.u_table.poison_level_q[17][0]`) reads -6.82 ps on the router's extraction, which the hand-off SPEF carries, and -7.5 ps in the flow's final report. The ECO's slew repair, added last (run r38), re-routed nets that the ECO's setup repair had closed. The other seven files pass, and the outputs, which failed in release 2.0, read +3.18 (`reg_rdata[4]`) and +9.56 (`scan_out[2]`) ps.
* SLVT cells are 14.37% of the top's cells and 7.06% of both levels', against 12.45% and 6.22% in release 2.0; the specification's 28% holds, release 2.0's share does not.

These rest on estimates or samples, or are weaknesses, and are not signed off beyond them:

* The SRAMs have typical-only timing views, so every slack through an SRAM pin is an estimate, and their power, and so the IR drop and the power goals, comes from their Liberty views plus the specification's figures. The macros' saving (SRAMs 54.0 to 47.9 mW, register files 13.2 to 0.3 mW) holds only on views that charge every clock edge; a compiled SRAM that gates its own clock by `ce_in` would show little of it. The logic's saving holds on any macro.
* The power is measured on the locked workload only, which holds about 80 entries in 4,096 ways. At full occupancy the sweep clears more valid bits, each opening one valid gate; with a valid gate open in every cycle a bank draws at most about 0.14 mW more, and the block about 0.6 mW more (integration notes, section Power).
* The bank's registers are clocked 45 ps later than in release 2.0 (mean 175.4 ps at SS), since nearly every flop sits behind a gate, and the top's registers are aimed later to match.
* The sign-off command's DRC reads a sample of each layout's windows, and the rest of each layout has not been through the deck.
* The design holds 100,562 cells as synthesized (4 x 17,868 and 29,090) and 121,653 as routed; the specification's about 112,000 lies between.
* The gate check compares the gated state and macros with ungated copies in simulation of the RTL only, with `scan_en` low, and skips reads of SRAM words never written.
* The top flow's budget exceptions are measured against the bank's views and the router's extraction, with 10 ps of margin; flat timing on sign-off's extraction is the check that the shares hold.
* Which extraction (the router's or sign-off's) is nearer the silicon is not known (run r27).
* The crossing from `scan_in` into the head latches is listed to the sign-off command as scheme `other`, with its reason, and is not verified by it. The sign-off command's equivalence holds `scan_in` and bank 2's `scan_in` at 0, and the project's equivalence check takes the head latches as wires once their structure is confirmed.
* `LOOKUP_STALLS` bits 17 to 31 and its wrap are not simulated. The model's compare is checked for a 32-bit wrap.

RTL freeze for release 2.1 starts at commit 7f98b1a; the design review's rows P1 to P5 cover its plan. `rtl/` has not changed since.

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
| `make gate-check` | every testbench run with the clock gates compared against ungated copies of the state and macros |
| `make power-breakdown` | each level's sign-off power by group and instance class, checked against its report, with the clock share of the bank's valid and LRU flops, the SRAMs and the register files |
| `make handoff-check-cases` | the hand-off check on broken constraints, which must fail |
| `make power-sources` | the top's bump feed points for the IR-drop check, from its power grid |
| `make early` | the sign-off command's early checks of both levels |
| `make model` | the Murphi models of the ordering rules (needs `rumur`; outside CI) |
| `bash .ci/run` | what CI runs, ending with a line `N passed, N failed` |

`build/` holds every result. Make it a link to a roomy folder before the first build. Stages rerun only when the content of their inputs changes. Keep `THREADS` at its default of 8 for a rebuild that repeats a release, since the router repeats its results exactly only at one thread count.

To rebuild a release, clone the repository beside the locked files, where the sign-off command's lock check looks for them (it then compares them; without them it reads N/A), check out the release's commit, link `build/` to an empty folder, and run `make signoff` with the arguments below. It builds both levels from synthesis to GDS, writes the views, runs both sign-off runs and the project's checks, and ends with `make handoff`, whose files are in `build/handoff/atc_bank` and `build/handoff/atc_top`. The integration notes say what each view is for and how to clock and feed the block.

* Release 2.1, commit 2f84119: first `signoff run signoff/atc_bank.toml --record` and then the same for `atc_top` on a built tree (`make route-bank abstract-bank route-top abstract-top`), then `make signoff HANDOFF_RUN=r41 SIGNOFF_RELEASE=--release`. The sign-off command refuses `--record` together with `--release`. Its hand-off check fails on the top's `func` file for SS (see What is signed off). This release's commit builds each level once.
* Release 2.0, commit 36191ee: `make signoff HANDOFF_RUN=r34 SIGNOFF_RELEASE=--release`, with today's lock, which is release 2.0's. Its hand-off check fails on the top's `func` file for SS, and its make builds each level twice (run r34).
* Releases 1.2, 1.1 and 1.0 rebuild in a checkout with no locked files beside it, since the lock holds release 2.0's limits and bench; their lock check then reads N/A. Release 1.2: commit 6d60d00, `make signoff HANDOFF_RUN=r31 SIGNOFF_RELEASE=--release` (it rebuilds release 1.1's levels and applies the ECO). Release 1.1: commit af4abb7, `make signoff HANDOFF_RUN=r25`. Release 1.0: commit 4f15bcc, `make signoff HANDOFF_RUN=r16`.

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
