# Address translation cache

This repository holds the address translation cache (ATC) of a PCIe accelerator, from RTL to layout, in ASAP7 at 1.06 GHz (943 ps). Lookups of 57-bit virtual addresses enter on the west edge, one a cycle, and return a hit with its physical page and permissions, or a miss, on the east edge eight cycles later. The host link answers misses with fills and sends size-encoded invalidation ranges, which a sweep engine removes from every bank in one pass. Four copies of one hardened bank partition (`atc_bank`, four ways of 256 sets in four 256x128 SRAMs plus six large-page entries) sit around a spine in the top (`atc_top`), which also holds the invalidation queue in two 32x46 SRAMs, the fill guard and a register port.

![routed top level](doc/atc_top_routed.png)

The routed top level: four banks around the spine, with the top's wires over the banks on M6 (blue) and M7 (pink). The picture is of run r25's layout, release 1.1's top, which the ECO of release 1.2 leaves in place.

Release 1.2 is commit 6d60d00. It adds a lookup-stall counter and a new `ID` to release 1.1's routed top by a functional ECO, and leaves the bank as release 1.1 has it. Its figures come from run r31, a `make signoff SIGNOFF_RELEASE=--release` from a clean checkout of that commit, in which every step passed and the bank, release 1.1's top and the ECO'd top gave SIGNOFF PASS with the release bars (`signoff run --release`) judged in the same runs. The clean build of the commit before it (run r30) stopped at the ECO stage on a missing log folder. Release 1.1 is commit af4abb7 (runs r25 and r26), and release 1.0 commit 4f15bcc (run r16).

## Changes in release 1.2

* `LOOKUP_STALLS` at 0x034 counts every edge at which `lookup_valid` is sampled high while `lookup_ready` is low, with the rules of the other counters, and `ID` reads 0x4154_4302. Nothing else changes at the ports or registers.
* The change is a functional ECO on release 1.1's routed top. Release 1.1's RTL, scripts and databases stay as they are, and `make` still rebuilds them. The RTL and test changes are patches in `eco/`, which make applies to a copy under `build/eco/src`. The ECO stage copies the patched synthesis's cones of the new and changed registers into the routed top, removes the cells that then drive nothing, places the new cells with every release 1.1 cell locked, clocks the new counter through its own clock gate, stitches the 33 new flops into chains 0 and 4, and reroutes only the nets that it touched (run r29).
* Flat timing now reads each level's sign-off extraction. The router's SPEF had read the poison path 7.8 ps worse than sign-off (run r27). On sign-off's extraction release 1.1's top reached bank 2's `sweep_start` 8.0 ps after the reference at FF, under the 15 ps minimum of its budget, so the ECO adds two buffers to each bank's `sweep_start` leg, which gives 29.1 ps.
* The random runs space their flushes and hit in 64 to 70% of their lookups, against 25 to 38%, and the testbench checks the new counter and `ID` on every read.

| What the ECO changed (run r29) | Release 1.1's top | ECO'd top |
|---|---|---|
| Cells placed | 39,739 | 40,045 (543 added, 237 removed, 0 moved) |
| Nets rerouted | - | 1,285 (sign-off's count, wires that the router moved included) |
| Setup, `func` at SS (sign-off) | +17.1 ps | +16.0 ps, the same release path |
| Hold at FF (sign-off) | +15.5 ps | +14.7 ps, the same release path |
| Worst setup through the new logic | - | +66.0 ps (`reg_rdata[11]` to its port) |
| Cell area | 5,477.2 um2 | 5,512.6 um2 |
| Wire length | 483,154 um | 490,537 um |
| Scan chains (flops) | 2,377 to 2,382 | 2,377 to 2,409 (chain 0 +1, chain 4 +32) |

The picture marks in red the cells that the ECO added: the register block's read multiplexer and counter at the south edge, the stall flag at the west edge, and the buffers ahead of each bank's `sweep_start`.

![ECO'd top with the new cells marked](doc/atc_top_eco.png)

## Targets

Every figure below is from run r31 at commit 6d60d00 unless its row names another. The top's figures are the ECO'd top's. Routed figures are extracted. The SRAMs have a typical-only timing view, so every slack through them is an estimate. The sign-off power run takes each SRAM's power from its Liberty view and adds the specification's figure, so the power and the IR drop are estimates too.

| Target (the specification's) | Bound | Measured | Run |
|---|---|---|---|
| Lookup latency, west to east | at most 9 cycles | 8 | r31 (testbench `test=workload` in the sign-off bench) |
| Lookups per cycle, spread over banks, during a pass | at least 1.0 | 1.0 | r31 |
| Invalidation to completion under one-bank load | at most 1,100 cycles | 1,074 | r31 |
| Sign-off, bank | SIGNOFF PASS | SIGNOFF PASS | r31 |
| Sign-off, ECO'd top (`signoff/atc_top_eco.toml`, frozen table and goals included) | SIGNOFF PASS | SIGNOFF PASS | r31 |
| Sign-off, release 1.1's top (the ECO's start) | SIGNOFF PASS | SIGNOFF PASS, record check within 2% | r31 |
| ECO goals: cells moved, added, removed | 0, at most 569, at most 306 | 0, 543, 237 | r31 |
| Bank setup and hold at 943 ps | met at SS and FF | +22.6 ps and +17.9 ps (sign-off) | r31 |
| Top setup and hold at 943 ps | met at SS and FF | +16.0 ps and +14.7 ps (sign-off, banks by their views) | r31 |
| Flat timing across both levels, func and shift | setup and hold met at SS and FF | setup +16.0 ps (func, SS), hold +14.7 ps (FF), every partition budget held on both sides | r31 |
| H-tree tap spread, insertion, skew across both levels | 10 ps, 595 ps, 100 ps | 6.5 ps, 463.3 ps, 74.1 ps (flat timing, SS) | r31 |
| Bank die area (outline goal) | 15,400 to 16,300 um2 | 15,924 um2 | r31 |
| Bank outline and utilization | about 1.6:1, 53% | 158.544 x 100.440 um (1.58:1), 54.28% of the core in cells and taps | r31 |
| Top die area (outline goal) | at most 85,000 um2 | 83,622 um2 | r31 |
| Top outline, channels | about 1.5:1, channels at most 12 um | 350.352 x 238.680 um (1.47:1), channels 11.66, 9.94 and 4.32 um | r31 |
| Cells, whole design, as placed | about 112,000 | 108,199 (4 x 18,767 placed in the bank, and release 1.1's 32,825 in the top with the ECO's 306 more); 119,085 routed (4 x 19,760 + 40,045) | r31 |
| Hold buffers | under 8% of cell area | 3.91% (bank 2.44%, ECO'd top 6.91%) | r31 |
| SLVT share of cells | at most 28% | 3.86% (bank 0.95%, ECO'd top 9.60%) | r31 |
| Static IR drop, bank's share | at most 1% | 0.23% VDD, 0.18% VSS | r31 |
| Static IR drop, top's share | at most 2% | 1.73% (worst rail) | r31 |

## What is signed off

The bank and the ECO'd top of release 1.2 give SIGNOFF PASS in the sign-off command (`signoff`, version 1.6d), which is the project's sign-off and a tool that the project needs. The ECO's configuration includes the locked limits of the top unchanged, a frozen table that keeps the ports, pins, pin order, outline and placement of release 1.1's routed top (the 237 removed cells excepted, each named), and its own goals. Flat timing across the bank and the ECO'd top meets setup and hold in `func` and `shift` at SS and FF, with every partition budget held on both sides. The project's own scan, reset, floorplan, feed-point, equivalence and hand-off checks pass on the routed layouts. The release bars (`signoff run --release`) were judged in the same three sign-off runs of run r31. Nothing is pending in signoff/pending.

`make signoff` also signs off release 1.1's top, although release 1.2 hands off the ECO'd one. That run is the ECO's start, and its record check shows that `make` rebuilt release 1.1 unchanged from its locked RTL and scripts. It costs about half an hour.

These rest on estimates or samples, or are weaknesses, and are not signed off beyond them:

* The SRAMs have typical-only timing views, so every slack through an SRAM pin is an estimate, and their power, and so the IR drop, comes from their Liberty views plus the specification's figures.
* The sign-off command's DRC reads a sample of each layout's windows, and the rest of each layout has not been through the deck.
* The design holds 108,199 cells as placed, 3% under the specification's about 112,000.
* The top's flow does not see the partition budgets, so the top's share is measured by flat timing and not closed by the flow. The ECO had to mend the sweep control share, which release 1.1 misses on sign-off's extraction (run r27).
* Flat timing now reads sign-off's extraction, which reads data faster and the H-tree's long wires slower than the router's. Which extraction is nearer the silicon is not known (run r27).
* The crossing from `scan_in` into the head latches is listed to the sign-off command as scheme `other`, with its reason, and is not verified by it. The sign-off command's equivalence holds `scan_in` and bank 2's `scan_in` at 0, and the project's equivalence check takes the head latches as wires once their structure is confirmed.
* The thinnest margins are the top's hold, +14.7 ps at FF, and setup, +16.0 ps on the poison path, both release 1.1 paths that lost about 1 ps when the ECO's routing moved wires beside them, and the bank's side of the sweep data budget, 2.4 ps inside its share (run r29).
* The H-tree's east taps come about 6 ps after the west ones at SS with arms of equal wire, because the router placed other nets beside the east arm for 152 um against 100 um on the west (run r28). The ECO freezes the tree. The next release that rebuilds the top should keep the tracks beside both arms free alike.
* `LOOKUP_STALLS` bits 17 to 31 and its wrap are not simulated. The model's compare is checked for a 32-bit wrap.

RTL freeze is declared at commit 11d9e55. `rtl/` has not changed since, and release 1.2's RTL change stands in `eco/lookup_stalls.patch`.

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
| `make handoff` | the bank's and the ECO'd top's GDS, LEF, Liberty, netlist and SPEF, copied to `build/handoff`, and its SDC for each mode and corner with the port reference written as values, each read back by the timer and checked (`HANDOFF_RUN=rNN` names the routed run in the files) |
| `make eco-sources` | release 1.1's RTL, model and tests with the patches in `eco/`, under `build/eco/src` |
| `make route-eco` | the patched synthesis and the ECO on release 1.1's routed top, to GDS, with a picture of the new cells |
| `make equiv-eco` | the ECO'd netlist proved against the patched RTL |
| `make signoff` | both levels and the ECO from a clean build to GDS, the three sign-off runs, and the checks below, with a table of results |
| `make signoff-bank`, `make signoff-top`, `make signoff-eco` | one level's layout and its sign-off run |
| `make checks` | scan shift and capture, reset, and floorplan metrics |
| `make flat-timing` | setup, hold and the clock across both levels, at SS and FF in both modes |
| `make worst-paths` | the ten worst setup and hold paths of each level and of the flat design, by class |
| `make handoff-check-cases` | the hand-off check on broken constraints, which must fail |
| `make power-sources` | the top's bump feed points for the IR-drop check, from its power grid |
| `make early` | the sign-off command's early checks of both levels |
| `make model` | the Murphi models of the ordering rules (needs `rumur`; outside CI) |
| `bash .ci/run` | what CI runs, ending with a line `N passed, N failed` |

`build/` holds every result. Make it a link to a roomy folder before the first build. Stages rerun only when the content of their inputs changes.

To rebuild release 1.2 and hand it off, check out commit 6d60d00, link `build/` to an empty folder, and run `make signoff HANDOFF_RUN=r31 SIGNOFF_RELEASE=--release`. It builds both levels of release 1.1 from synthesis to GDS (at the default 8 threads, which the byte-identical rebuild needs), applies the ECO to the routed top, writes the views, runs the three sign-off runs and the project's checks, and ends with `make handoff`, whose files are in `build/handoff/atc_bank` and `build/handoff/atc_top` (the ECO'd top). The integration notes say what each view is for and how to clock and feed the block. Release 1.1 rebuilds the same way from commit af4abb7 with `HANDOFF_RUN=r25`, and release 1.0 from commit 4f15bcc with `HANDOFF_RUN=r16`.

## Where things are

| Folder | Contents |
|---|---|
| rtl/ | release 1.1's RTL: `common/` wrappers, `bank/` the partition, `top/` the spine |
| eco/ | release 1.2's changes to the RTL, the testbench and the reset check, as patches |
| tb/, model/ | the testbench, the reference model and the Murphi models |
| constraints/ | SDC by level and mode |
| flow/ | the layout stages of each level, and the ECO stage in `flow/atc_top_eco` |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations, the specification's locked limits, and the pending list |
| doc/ | specification, interface, integration notes, design review, verification plan |
| runs/ | the table of runs and a record of each run that decided something |
