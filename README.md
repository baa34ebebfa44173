# Address translation cache

This repository holds the address translation cache (ATC) of a PCIe accelerator, from RTL to layout, in ASAP7 at 1.06 GHz (943 ps). Lookups of 57-bit virtual addresses enter on the west edge, one a cycle, and return a hit with its physical page and permissions, or a miss, on the east edge eight cycles later. The host link answers misses with fills and sends size-encoded invalidation ranges, which a sweep engine removes from every bank in one pass. Four copies of one hardened bank partition (`atc_bank`, four ways of 256 sets in four 256x128 SRAMs plus six large-page entries) sit around a spine in the top (`atc_top`), which also holds the invalidation queue in two 32x46 SRAMs, the fill guard and a register port.

![placed top level](doc/atc_top_placed.png)

The top level after placement (run r03): four banks around the spine, the two queue SRAMs at the east end.

The design is not signed off. The bank partition gives SIGNOFF PASS on its own (run r07). The top is placed with its H-tree and clock trees; its routing, GDS, flat timing across both levels and its sign-off run are the next stage. RTL freeze has not been declared.

## Targets

Figures from placement or the clock-tree stage rest on estimated wires; routed figures are extracted. The SRAMs have a typical-only timing view, so every slack through them is an estimate.

| Target (the specification's) | Bound | Measured | Run, commit |
|---|---|---|---|
| Lookup latency, west to east | at most 9 cycles | 8 | testbench `test=workload`, 11d9e55 |
| Lookups per cycle, spread over banks, during a pass | at least 1.0 | 1.0 | testbench `test=workload`, 11d9e55 |
| Invalidation to completion under one-bank load | at most 1,100 cycles | 1,074 | testbench `test=workload`, 11d9e55 |
| Bank setup and hold at 943 ps, routed | met at SS and FF | +56.0 ps and +10.0 ps (sign-off) | runs/r07, 2d58a73 |
| Top setup at 943 ps, placed | met at SS | +4.8 ps (ideal clock) | runs/r03, f4a64b8 |
| Top setup and hold after its clock trees | met | -45.1 ps on 8 scan paths, hold +14.5 ps | runs/r06, ea52939 |
| Top setup after global route | met, no overflow | -258.4 ps, 13 tracks of overflow after repair | runs/r08, 5121f69 |
| Bank outline and utilization | about 1.6:1, 53% | 158.544 x 100.440 um (1.58:1), 53.5% placed | runs/r04, 143e6a0 |
| Top outline, channels | about 1.5:1, channels at most 12 um | 339.984 x 230.040 um (1.48:1), channels 9.94 and 4.32 um | runs/r03, f4a64b8 |
| Cells, whole design, as placed | about 112,000 | 112,202 (4 x 18,623 + 37,710) | runs/r01, 143e6a0 |
| H-tree tap spread, insertion, skew across both levels | 10 ps, 595 ps, 100 ps | 0.9 ps, 531.9 ps, 66.1 ps (estimates) | runs/r06, ea52939 |
| Hold buffers | under 8% of cell area | bank 2.9%, top 7.9% | runs/r04, r06 |
| SLVT share of cells | at most 28% | bank 0.3%, top 12.2% | runs/r04, r06 |
| Static IR drop, bank's share | at most 1% | 0.23% | runs/r07, 2d58a73 |
| Static IR drop, top's share | at most 2% | not measured | |
| Flat timing across both levels | setup and hold met | not run | |
| Sign-off at both levels | SIGNOFF PASS | bank: SIGNOFF PASS; top: not run | runs/r07, 2d58a73 |

## Status

Done: the specification and interface, the ordering models, the RTL of both levels at full size, the independent testbench with its mutant and coverage runs, the constraints, synthesis and equivalence, both levels placed with scan on their designed floorplans at 943 ps, and the bank routed and signed off.

Open: the top's routing, GDS and sign-off run, flat timing across both levels with extracted parasitics in both modes, the top's IR drop, `make signoff`, and RTL freeze. Each open check stands in signoff/pending with its figure or reason.

The sign-off command (`signoff`, version 1.6d) is the project's sign-off and a tool that the project needs. The tools that synthesize, place and route, simulate and check equivalence are named, with their versions, in tools/README.rst.

## Using it

You need the installed tools listed in tools/README.rst, the `signoff` command, Verilator, Yosys, OpenROAD, OpenSTA and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs `rumur`.

| Command | What it does |
|---|---|
| `make bench` | all testbench runs on the RTL |
| `make synth` | synthesis of both levels |
| `make place` | floorplan, power grid, scan and placement of both levels |
| `make route-bank` | the bank's clock tree, routing and GDS |
| `make cts-top` | the top's H-tree and clock trees |
| `make checks` | scan shift and capture, reset, and floorplan metrics |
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
