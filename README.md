# Address translation cache

This repository holds the address translation cache (ATC) of a PCIe accelerator, from RTL to layout, in ASAP7 at 1.06 GHz (943 ps). Lookups of 57-bit virtual addresses enter on the west edge, one a cycle, and return a hit with its physical page and permissions, or a miss, on the east edge eight cycles later. The host link answers misses with fills and sends size-encoded invalidation ranges, which a sweep engine removes from every bank in one pass. Four copies of one hardened bank partition (`atc_bank`, four ways of 256 sets in four 256x128 SRAMs plus eight large-page entries) sit around a spine in the top (`atc_top`), which also holds the invalidation queue in two 32x46 SRAMs, the fill guard and a register port.

![placed top level](doc/atc_top_placed.png)

The top level after placement (run r03): four banks around the spine, the two queue SRAMs at the east end.

The layout is not signed off. Both levels are placed with scan; the clock trees, routing, GDS and the sign-off runs are the next stage.

## Targets

| Target (the specification's) | Bound | Measured | Run, commit |
|---|---|---|---|
| Lookup latency, west to east | at most 9 cycles | 8 | testbench `test=workload`, RTL |
| Lookups per cycle, spread over banks, during a pass | at least 1.0 | 1.0 | testbench `test=workload`, RTL |
| Invalidation to completion under one-bank load | at most 1,100 cycles | 1,074 | testbench `test=workload`, RTL |
| Clock period at SS, bank placed | 943 ps | WNS +74.9 ps (ideal clock) | runs/r02, fc9acbe |
| Clock period at SS, top placed | 943 ps | WNS +4.8 ps (ideal clock) | runs/r03, f4a64b8 |
| Bank outline and utilization | about 1.6:1, 53% | 160.704 x 100.440 um (1.60:1), 53.6% | runs/r02 |
| Top outline | about 1.5:1 | 339.984 x 230.040 um (1.48:1) | runs/r03, f4a64b8 |
| Cells, whole design, placed | about 112,000 | 114,518 (4 x 19,202 + 37,710, taps not counted) | runs/r01, r03 |
| SLVT share of cells | at most 28% | bank 0.5%, top 13.2% | runs/r02, r03 |
| Hold buffers | under 8% of cell area | not measured yet | |
| H-tree tap spread, insertion, skew | 10 ps, 595 ps, 100 ps | not built yet | |
| Static IR drop | at most 3% | not measured yet | |
| Sign-off at both levels | SIGNOFF PASS | not run yet | |

## Using it

You need the installed tools listed in tools/README.rst, the `signoff` command (the project's sign-off), Verilator, Yosys, OpenROAD and OpenSTA, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make bench` | all testbench runs on the RTL |
| `make synth` | synthesis of both levels |
| `make place` | floorplan, power grid, scan and placement of both levels |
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
