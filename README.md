# Address translation cache

This repository holds the address translation cache (ATC) of a PCIe accelerator, from RTL to layout, in ASAP7 at 1.06 GHz (943 ps). Lookups of 57-bit virtual addresses enter on the west edge, one a cycle, and return a hit with its physical page and permissions, or a miss, on the east edge eight cycles later. The host link answers misses with fills and sends size-encoded invalidation ranges, which a sweep engine removes from every bank in one pass. Four copies of one hardened bank partition (`atc_bank`, four ways of 256 sets in four 256x128 SRAMs plus six large-page entries) sit around a spine in the top (`atc_top`), which also holds the invalidation queue in two 32x46 SRAMs, the fill guard and a register port.

![routed top level](doc/atc_top_routed.png)

The routed top level (run r12): four banks around the spine, with the top's wires over the banks on M6 (blue) and M7 (pink).

`make signoff` passes every step on the final layout (run r13): SIGNOFF PASS at both levels, flat timing across both levels in both modes at SS and FF, the scan and reset runs on the routed netlists, the floorplan metrics and the feed-point check. RTL freeze is declared at commit 11d9e55.

## Targets

Routed figures are extracted. The SRAMs have a typical-only timing view, so every slack through them is an estimate, and sign-off's power run takes the SRAMs' power from their Liberty views and the specification's figures, so the IR drop is an estimate too.

| Target (the specification's) | Bound | Measured | Run, commit |
|---|---|---|---|
| Lookup latency, west to east | at most 9 cycles | 8 | testbench `test=workload`, 11d9e55 |
| Lookups per cycle, spread over banks, during a pass | at least 1.0 | 1.0 | testbench `test=workload`, 11d9e55 |
| Invalidation to completion under one-bank load | at most 1,100 cycles | 1,074 | testbench `test=workload`, 11d9e55 |
| Sign-off, bank | SIGNOFF PASS | SIGNOFF PASS, 28 checks | runs/r13, 101e04f |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks | runs/r13, 101e04f |
| Bank setup and hold at 943 ps | met at SS and FF | +56.0 ps and +10.0 ps (sign-off) | runs/r11, d3f6d99 |
| Top setup and hold at 943 ps | met at SS and FF | +28.5 ps and +15.8 ps (sign-off, banks by their views) | runs/r12, cb2dd6f |
| Flat timing across both levels, func and shift | setup and hold met at SS and FF | setup +18.2 ps (func, SS), hold +14.2 ps (FF) | runs/r12, cb2dd6f |
| H-tree tap spread, insertion, skew across both levels | 10 ps, 595 ps, 100 ps | 5.8 ps, 450.9 ps, 79.5 ps (flat timing, SS) | runs/r12, cb2dd6f |
| Bank outline and utilization | about 1.6:1, 53% | 158.544 x 100.440 um (1.58:1), 53.5% placed, 54.2% routed | runs/r04, r11 |
| Top outline, channels | about 1.5:1, channels at most 12 um | 350.352 x 238.680 um (1.47:1), channels 11.66, 9.94 and 4.32 um | runs/r12, cb2dd6f |
| Cells, whole design, as placed | about 112,000 | 107,659 (4 x 18,623 + 33,167); 116,740 routed | runs/r12, cb2dd6f |
| Hold buffers | under 8% of cell area | 3.6% (bank 2.8%, top 5.2%) | runs/r12, cb2dd6f |
| SLVT share of cells | at most 28% | 3.3% (bank 1.4%, top 7.5%) | runs/r12, cb2dd6f |
| Static IR drop, bank's share | at most 1% | 0.23% | runs/r11, d3f6d99 |
| Static IR drop, top's share | at most 2% | 1.12% VDD, 1.72% VSS | runs/r12, cb2dd6f |

## Status

Done: the specification and interface, the ordering models, the RTL of both levels at full size, the independent testbench with its mutant and coverage runs, the constraints, synthesis and equivalence, both levels routed to GDS with scan, clock trees and the H-tree, both sign-off runs, flat timing, the scan and reset runs on the routed netlists, the hand-off views and `make signoff` (run r13). A `make signoff` from a clean checkout rebuilt both levels to the same DEF files, byte for byte (run r12).

RTL freeze is declared at commit 11d9e55, the last change to `rtl/`. The layout runs of this stage called for no RTL change: every path that failed was mended in the floorplan, the clock tree or the flow (runs r09 to r12). From here on an RTL change needs a reason from a report, a review or a failing test.

Nothing is pending in signoff/pending.

Not judged by any check: the sign-off command's DRC runs on a sample of windows (173 of the top's 864 and 36 of the bank's 176), so the rest of each GDS has not been through the deck. The design holds 107,659 cells as placed, 4% under the specification's about 112,000.

The sign-off command (`signoff`, version 1.6d) is the project's sign-off and a tool that the project needs. The tools that synthesize, place and route, simulate and check equivalence are named, with their versions, in tools/README.rst.

## Using it

You need the installed tools listed in tools/README.rst, the `signoff` command, Verilator, Yosys, OpenROAD, OpenSTA and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs `rumur`, `make signoff` needs `flock`, and `make doc-pictures` needs ImageMagick's `convert`.

| Command | What it does |
|---|---|
| `make bench` | all testbench runs on the RTL |
| `make synth` | synthesis of both levels |
| `make place` | floorplan, power grid, scan and placement of both levels |
| `make route-bank`, `make route-top` | a level's clock tree, routing, ECO and GDS |
| `make abstract-bank`, `make abstract-top` | a level's LEF and one Liberty view per corner |
| `make handoff` | each level's GDS, LEF, Liberty, netlist, SPEF and SDC, copied to `build/handoff` |
| `make signoff` | both levels from a clean build to GDS, both sign-off runs, and the checks below, with a table of results |
| `make signoff-bank`, `make signoff-top` | one level's layout and its sign-off run |
| `make checks` | scan shift and capture, reset, and floorplan metrics |
| `make flat-timing` | setup, hold and the clock across both levels, at SS and FF in both modes |
| `make power-sources` | the top's bump feed points for the IR-drop check, from its power grid |
| `make early` | the sign-off command's early checks of both levels |
| `make model` | the Murphi models of the ordering rules (needs `rumur`; outside CI) |
| `bash .ci/run` | what CI runs, ending with a line `N passed, N failed` |

`build/` holds every result. Make it a link to a roomy folder before the first build. Stages rerun only when the content of their inputs changes.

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
