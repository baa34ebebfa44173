# Address translation cache

This repository holds the address translation cache (ATC) of a PCIe accelerator, from RTL to layout, in ASAP7 at 1.06 GHz (943 ps). Lookups of 57-bit virtual addresses enter on the west edge, one a cycle, and return a hit with its physical page and permissions, or a miss, on the east edge eight cycles later. The host link answers misses with fills and sends size-encoded invalidation ranges, which a sweep engine removes from every bank in one pass. Four copies of one hardened bank partition (`atc_bank`, four ways of 256 sets in four 256x128 SRAMs plus six large-page entries) sit around a spine in the top (`atc_top`), which also holds the invalidation queue in two 32x46 SRAMs, the fill guard and a register port.

![routed top level](doc/atc_top_routed.png)

The routed top level: four banks around the spine, with the top's wires over the banks on M6 (blue) and M7 (pink). The picture is of run r12's layout, which run r16 rebuilt byte for byte.

Release 1.0 is commit 4f15bcc. Its figures come from run r16, a `make signoff` from a clean checkout of that commit, in which every step passed and both levels gave SIGNOFF PASS.

## Targets

Every figure below is from run r16 at commit 4f15bcc unless its row names another. Routed figures are extracted. The SRAMs have a typical-only timing view, so every slack through them is an estimate. The sign-off power run takes each SRAM's power from its Liberty view and adds the specification's figure, so the power and the IR drop are estimates too.

| Target (the specification's) | Bound | Measured | Run, commit |
|---|---|---|---|
| Lookup latency, west to east | at most 9 cycles | 8 | r16 (testbench `test=workload` in the sign-off bench), 4f15bcc |
| Lookups per cycle, spread over banks, during a pass | at least 1.0 | 1.0 | r16, 4f15bcc |
| Invalidation to completion under one-bank load | at most 1,100 cycles | 1,074 | r16, 4f15bcc |
| Sign-off, bank | SIGNOFF PASS | SIGNOFF PASS, 28 checks (the lock check had no locked copy to compare beside the clone) | r16, 4f15bcc |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks (the lock check had no locked copy to compare beside the clone) | r16, 4f15bcc |
| Bank setup and hold at 943 ps | met at SS and FF | +56.0 ps and +10.0 ps (sign-off) | r16, 4f15bcc |
| Top setup and hold at 943 ps | met at SS and FF | +28.5 ps and +15.8 ps (sign-off, banks by their views) | r16, 4f15bcc |
| Flat timing across both levels, func and shift | setup and hold met at SS and FF | setup +18.2 ps (func, SS), hold +14.2 ps (FF) | r16, 4f15bcc |
| H-tree tap spread, insertion, skew across both levels | 10 ps, 595 ps, 100 ps | 5.8 ps, 450.9 ps, 79.5 ps (flat timing, SS) | r16, 4f15bcc |
| Bank die area (outline goal) | 15,400 to 16,300 um2 | 15,924 um2 | r16, 4f15bcc |
| Bank outline and utilization | about 1.6:1, 53% | 158.544 x 100.440 um (1.58:1), 54.2% of the core in cells and taps | r16, 4f15bcc |
| Top die area (outline goal) | at most 85,000 um2 | 83,622 um2 | r16, 4f15bcc |
| Top outline, channels | about 1.5:1, channels at most 12 um | 350.352 x 238.680 um (1.47:1), channels 11.66, 9.94 and 4.32 um | r16, 4f15bcc |
| Cells, whole design, as placed | about 112,000 | 107,659 (4 x 18,623 + 33,167); 116,740 routed | r16, 4f15bcc |
| Hold buffers | under 8% of cell area | 3.6% (bank 2.8%, top 5.2%) | r16, 4f15bcc |
| SLVT share of cells | at most 28% | 3.3% (bank 1.4%, top 7.5%) | r16, 4f15bcc |
| Static IR drop, bank's share | at most 1% | 0.23% VDD, 0.19% VSS | r16, 4f15bcc |
| Static IR drop, top's share | at most 2% | 1.12% VDD, 1.72% VSS | r16, 4f15bcc |

## What is signed off

Both levels of release 1.0 give SIGNOFF PASS in the sign-off command (`signoff`, version 1.6d), which is the project's sign-off and a tool that the project needs. Flat timing across both levels meets setup and hold in `func` and `shift` at SS and FF, and the project's own scan, reset, floorplan, feed-point and hand-off checks pass on the routed layouts. The release bars (`signoff run --release`) were run at both levels as run r17. Nothing is pending in signoff/pending.

These rest on estimates or samples, and are not signed off beyond them:

* The SRAMs have typical-only timing views, so every slack through an SRAM pin is an estimate, and their power, and so the IR drop, comes from their Liberty views plus the specification's figures.
* The sign-off command's DRC reads a sample of each layout's windows: its report gives 36 of the bank's 176 and 173 of the top's 864.
* The design holds 107,659 cells as placed, 4% under the specification's about 112,000.
* The bank's input budget of 450 ps is smaller than the top's share on the request and sweep paths, which reach the banks 570 and 671 ps after their mean clock arrival. Only flat timing closes those boundaries, because the bank's side uses at most 150 ps (the specification, section Budgets).
* The thinnest margins are the bank's hold, +10.0 ps at FF, and the top's fill-guard setup path, +18.2 ps in flat timing. Run r14 gives the worst paths of each level by class, with their causes.

RTL freeze is declared at commit 11d9e55. The RTL has not changed since, because the tests added for release 1.0 found no fault.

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

To rebuild release 1.0 and hand it off, check out commit 4f15bcc, link `build/` to an empty folder, and run `make signoff HANDOFF_RUN=r16`. It builds both levels from synthesis to GDS (at the default 8 threads, which the byte-identical rebuild needs), writes their views, runs both sign-off runs and the project's checks, and ends with `make handoff`, whose files are in `build/handoff/atc_bank` and `build/handoff/atc_top`. The integration notes say what each view is for and how to clock and feed the block.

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
