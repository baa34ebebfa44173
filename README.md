# Address translation cache

This repository holds the address translation cache (ATC) of a PCIe accelerator, from RTL to layout, in ASAP7 at 1.2 GHz (833 ps). Lookups of 57-bit virtual addresses enter on the west edge, one a cycle, and return a hit with its physical page and permissions, or a miss, on the east edge eight cycles later. The host link answers misses with fills and sends size-encoded invalidation ranges, which a sweep engine removes from every bank in one pass. Four copies of one hardened bank partition (`atc_bank`, four ways of 256 sets in four 256x128 SRAMs plus six large-page entries) sit around a spine in the top (`atc_top`), which also holds the invalidation queue in two 32x46 SRAMs, the fill guard and a register port.

![routed top level](doc/atc_top_routed.png)

The routed top level of release 2.2: four banks around the spine, with the top's wires over the banks on M6 (blue) and M7 (pink). The picture is of run r43's layout.

Release 2.2 repairs two faults of release 2.1 in the RTL, one in the banks' replacement update and one in the spine's sweep pacer, and narrows two checks, at the same 833 ps and in the same outlines, pins and port budgets. Both levels were rebuilt from synthesis; no ECO or metal change was made to release 2.1's layout, so no ECO script or patch of release 2.1 is kept. Release 2.2 is commit 30e2a9d; the commits after it change records, documents, a comment of the gate check, `make power-breakdown` and the steps that CI runs, none of which the build or sign-off reads. Since then CI also runs the reset check, on the RTL and on both synthesized netlists; until then only `make signoff` ran it, on the routed netlists. Run r43 built and signed it off, and run r44 rebuilt it from a clean checkout with the release bars (see What is signed off). Release 2.1 is commit 2f84119 (run r41), release 2.0 commit 36191ee (runs r33 and r34), release 1.2 commit 6d60d00 (run r31), release 1.1 commit af4abb7 (runs r25 and r26), and release 1.0 commit 4f15bcc (run r16).

## Targets

Every figure below is from run r43 unless its row names another. Routed figures are extracted. The SRAMs have a typical-only timing view, so every slack through them is an estimate. The sign-off power run takes each SRAM's power from its Liberty view and adds the specification's figure, so the power and the IR drop are estimates too.

| Target (the specification's, and the project's own goals) | Bound | Bank | Top | Flat, both levels |
|---|---|---|---|---|
| Sign-off at 833 ps | SIGNOFF PASS, goal `period_ns` at most 0.833 | SIGNOFF PASS (28 checks, run with `--record`, lock compared), goals met | SIGNOFF PASS (29 checks, run with `--record`, lock compared), goals met | - |
| Logic power (`power_mw` less `macro_power_mw`), workload at TT | bank at most 3.6 mW, top at most 12.8 mW | 1.61 mW | 12.62 mW | - |
| Whole block's power (`power_mw`), workload at TT, estimate | at most 140 mW | 29.58 mW | 133.26 mW (banks included) | - |
| Setup, `func` at SS (0.63 V, 100 C, 5% OCV, 30 ps uncertainty) | met | +21.1 ps | +25.2 ps | +22.7 ps |
| Hold at FF (8 ps uncertainty) | at least +10 ps | +14.5 ps | +10.1 ps | +10.1 ps (`func`), +15.4 ps (`shift`) |
| Partition budgets, both sides | every share held | - | the flow holds the top's side | all held; tightest the bank's request data, 253.6 of 258 ps, and the top's sweep data, 539.3 of 585 ps |
| H-tree tap spread, insertion, skew | 10 ps, 595 ps, 100 ps | - | - | 0.93 ps, 442.64 ps, 55.25 ps (SS) |
| H-tree arms, extracted capacitance | within 2.0 fF | - | 17.032 and 17.452 fF, 0.420 fF apart (sign-off's extraction) | - |
| Hold buffers (repair and leg buffers) | under 8% of cell area, the top's own under 8% | 2.04% | 6.58% | 3.57% (both levels) |
| SLVT share of cells | at most 28% | 4.10% | 22.72% | 10.47% (both levels) |
| Static IR drop | 0.5% in the bank, 2.5% at the top | 0.17% (VDD), 0.20% (VSS) | 0.74% (VDD), 1.21% (VSS) | - |
| Lookup latency, lookups per cycle, invalidation | at most 9 cycles, at least 1.0, at most 1,100 cycles | - | 8, 1.0, 1,074 | - |
| Invalidation under one-bank load with fills (`make directed`) | at most 1,100 cycles | - | at most 1,081 cycles | - |
| Die area (outline goal) | bank 15,400 to 16,300 um2; top at most 85,000 um2 | 15,924 um2 | 83,622 um2 | - |
| Outline, utilization, channels | bank about 1.6:1 at 53%; top about 1.5:1, channels at most 12 um | 158.544 x 100.440 um (1.58:1), 53.9% of the core in cells and taps | 350.352 x 238.680 um (1.47:1), channels 11.66, 9.94 and 4.32 um | - |
| Cells, whole design | about 112,000 | 117,530 routed (4 x 19,334 in the banks and 40,194 in the top) | | |

## Changes from release 2.1

Function, at the ports:

* Where a hit and a fill update one set's replacement bits at the same edge, both apply, the fill's after the hit's. Release 2.1 dropped the hit's update, so with the set's bits at 000, a lookup that hit way 2 one cycle before a fill of the same set reached the bank left the bits pointing at way 2, and the set's next fill evicted the page just hit. At the top that befell a lookup accepted at the last edge before a fill slot (F+5 for a fill accepted at F). A fill loaded one or two cycles after such a hit still chooses its way without it, as the interface specification, section Bank partition ports, allows.
* A forced sweep slot that falls due in a fill slot is taken in the first cycle after the slot, so `lookup_ready` is then low as sampled at F+6, F+7 and F+8, and forced slots still fall due one cycle in four. Release 2.1 spent such a slot in a cycle in which the fill's bank could not read, so under full load to one bank with a miss every 9 to 11 cycles a pass took up to 1,333 cycles, and up to 1,368 with a backlog of misses. Release 2.2 completes every such pass in at most 1,081 cycles (directed test `sweep_pace`), and with no fills in 1,074 cycles as before. A stream spread over the banks still forces no slot.

Checks and flow:

* `make directed` runs two directed tests beside the locked testbench, one for each fault; both fail on release 2.1's RTL, and CI runs them.
* `make metrics` counts the top's leg buffers (`hold_leg<N>`) as hold buffers, and judges the top's own share against 8%.
* The top's waiver of unread inputs names `reg_wdata[31:1]`, not `reg_wdata[0]`, which is `FLUSH`.
* The hand-off check confirms the bank's port reference on a boundary report of the bank's worst port paths, and fails on a missing report.
* `make power-breakdown` counts the bank's chain-head clock delay buffers as clock tree, so its clock power matches sign-off's.
* The bank's ECO repairs slew and setup before hold. Both ECOs take back repair hold buffers that earlier stages left in surplus on paths short of setup, and the top's ECO routes the nets of a violation left once more (run r42).

| Figure | Release 2.1 (run r41) | Release 2.2 (run r43) |
|---|---|---|
| Whole block, `power_mw` (workload, TT, estimate) | 132.9 mW | 133.26 mW |
| banks' logic, 4 x | 4 x 1.67 mW | 4 x 1.61 mW |
| top's logic | 12.05 mW | 12.62 mW |
| Setup, bank / top / flat | +12.9 / +8.6 / +8.6 ps | +21.1 / +25.2 / +22.7 ps |
| Hold at FF, bank / top / flat | +17.0 / +12.6 / +12.6 ps | +14.5 / +10.1 / +10.1 ps |
| Hold buffers, bank / top / both levels (leg buffers counted from release 2.2) | 2.00% / 6.64% / 3.54% | 2.04% / 6.58% / 3.57% |
| SLVT cells, bank / top / both levels | 3.32% / 14.37% / 7.06% | 4.10% / 22.72% / 10.47% |
| Taps at SS, spread, insertion, skew | 192.6 ps, 0.82, 432.70, 61.33 ps | 228.1 ps, 0.93, 442.64, 55.25 ps |
| Cells synthesized, bank / top | 17,868 / 29,090 | 17,080 / 29,092 |
| Cells routed, bank / top | 20,134 / 41,117 | 19,334 / 40,194 |

## What is signed off

Release 2.2 rests on run r43: both levels' sign-off runs, whole and with `--record` (lock compared), gave SIGNOFF PASS with every goal met (bank 28 checks, top 29), flat timing met setup and hold in `func` and `shift` at SS and FF with every partition budget held on both sides, and the arm check, metrics, the gate check, the directed tests and the power breakdown passed. Run r44, a `make signoff SIGNOFF_RELEASE=--release` from a clean checkout of commit 30e2a9d with the locked files beside it, rebuilt the same layouts byte for byte and passed 14 of its 15 steps: both sign-off runs gave SIGNOFF PASS with the release bars (bank 29 checks, top 30, each comparing its 18 recorded figures), and scan, reset, metrics, the arm check, flat timing and the equivalence of both routed netlists passed. The hand-off step failed, as below, and the items below stand in signoff/pending.

* The project's hand-off check fails on the top's `func` file for SS: `result_id[0]` reads -4.82 ps there, against +22.9 ps in the flow and at sign-off, which credit 27.8 ps of clock reconvergence pessimism between its register and the reference register (`u_fill_guard.u_table.lookup_group_q[14][0]`). A hand-off file that gives the reference as a value earns no such credit, and the top's repairs hold the outputs only 8 ps inside their budgets. The other seven files pass. An integrator who times the block with that file sees the result outputs up to 4.82 ps late at SS.
* SLVT cells are 22.72% of the top's cells and 10.47% of both levels' (release 2.0: 12.45% and 6.22%). The top's global-route stage starts its setup repair about 167 ps short and changes the threshold of some 5,100 cells, most on paths that met (run r43). The specification's 28% holds.

These rest on estimates or samples, or are weaknesses, and are not signed off beyond them:

* The SRAMs have typical-only timing views, so every slack through an SRAM pin is an estimate, and their power, and so the IR drop and the power goals, comes from their Liberty views plus the specification's figures. The macros' saving of release 2.1 (SRAMs 54.0 to 47.9 mW, register files 13.2 to 0.3 mW, run r41) holds only on views that charge every clock edge; a compiled SRAM that gates its own clock by `ce_in` would show little of it.
* The power is measured on the locked workload only, which holds about 80 entries in 4,096 ways. At full occupancy the sweep clears more valid bits, each opening one valid gate; with a valid gate open in every cycle a bank draws at most about 0.14 mW more, and the block about 0.6 mW more (integration notes, section Power).
* Flat timing counts the bank's share of an input budget about 27 ps above what the bank's own slack leaves, so the bank's ECO keeps 40 ps of setup on its input paths where hold allows; the cause of the gap was not traced (run r43).
* The flow times the top's ports against a port reference and clock that sign-off reads up to 11 ps differently at FF, so the top's ECO keeps 12 ps of hold over its margin where it takes back buffers (run r43).
* The sign-off command's DRC reads a sample of each layout's windows, and the rest of each layout has not been through the deck.
* The design holds 97,412 cells as synthesized (4 x 17,080 and 29,092) and 117,530 as routed; the specification's about 112,000 lies between.
* The gate check compares the gated state and macros with ungated copies in simulation of the RTL only, with `scan_en` low, and skips reads of SRAM words never written.
* The mutation runs of the sign-off command leave survivors in the replacement update that the locked testbench does not see; the directed test `bank_lru` kills them, outside the sign-off command's count.
* The top flow's budget exceptions are measured against the bank's views and the router's extraction, with 10 ps of margin; flat timing on sign-off's extraction is the check that the shares hold.
* Which extraction (the router's or sign-off's) is nearer the silicon is not known (run r27).
* The crossing from `scan_in` into the head latches is listed to the sign-off command as scheme `other`, with its reason, and is not verified by it. The sign-off command's equivalence holds `scan_in` and bank 2's `scan_in` at 0, and the project's equivalence check takes the head latches as wires once their structure is confirmed.
* The reset check starts every register unknown and runs in four-state simulation only, so a register left out of reset is seen only where its unknown value reaches an output, and on the RTL not through the condition of an `if` (verification plan, section Not covered).
* `LOOKUP_STALLS` bits 17 to 31 and its wrap are not simulated. The model's compare is checked for a 32-bit wrap.

RTL freeze for release 2.2 starts at commit 7223aed, the last change of `rtl/`; the design review's rows are unchanged, since neither repair changes the plan.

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
| `make reset-rtl`, `make reset-netlist` | the reset check from an unknown state, on the RTL or on both synthesized netlists (CI runs both) |
| `make flat-timing` | setup, hold, the partition budgets and the clock across both levels, at SS and FF in both modes |
| `make arm-check`, `make arm-check-cases` | the H-tree arms' extracted capacitance, and the check on broken inputs, which must fail |
| `make equiv-routed` | both routed netlists proved against the RTL |
| `make worst-paths` | the ten worst setup and hold paths of each level and of the flat design, by class |
| `make gate-check` | every testbench run with the clock gates compared against ungated copies of the state and macros |
| `make directed` | the directed tests of the replacement update and the sweep pace (`DIRECTED_RTL=folder` builds them on another copy of `rtl/`) |
| `make power-breakdown` | each level's sign-off power by group and instance class, checked against its report, with the clock share of the bank's valid and LRU flops, the SRAMs and the register files |
| `make handoff-check-cases` | the hand-off check on broken constraints, which must fail |
| `make power-sources` | the top's bump feed points for the IR-drop check, from its power grid |
| `make early` | the sign-off command's early checks of both levels |
| `make model` | the Murphi models of the ordering rules (needs `rumur`; outside CI) |
| `bash .ci/run` | what CI runs, ending with a line `N passed, N failed` |

`build/` holds every result. Make it a link to a roomy folder before the first build. Stages rerun only when the content of their inputs changes. Keep `THREADS` at its default of 8 for a rebuild that repeats a release, since the router repeats its results exactly only at one thread count.

To rebuild a release, clone the repository beside the locked files, where the sign-off command's lock check looks for them (it then compares them; without them it reads N/A), check out the release's commit, link `build/` to an empty folder, and run `make signoff` with the arguments below. It builds both levels from synthesis to GDS, writes the views, runs both sign-off runs and the project's checks, and ends with `make handoff`, whose files are in `build/handoff/atc_bank` and `build/handoff/atc_top`. The integration notes say what each view is for and how to clock and feed the block.

* Release 2.2, commit 30e2a9d: `make signoff HANDOFF_RUN=r44 SIGNOFF_RELEASE=--release`, which compares both levels' figures with the committed record (run r44). Its hand-off check fails on the top's `func` file for SS (see What is signed off).
* Release 2.1, commit 2f84119: first `signoff run signoff/atc_bank.toml --record` and then the same for `atc_top` on a built tree (`make route-bank abstract-bank route-top abstract-top`), then `make signoff HANDOFF_RUN=r41 SIGNOFF_RELEASE=--release`. The sign-off command refuses `--record` together with `--release`. Its hand-off check fails on the top's `func` file for SS, and its RTL has the two faults that release 2.2 repairs.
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
