r40: the top's clock gates among their registers, and a setup margin on its outputs
===================================================================================

Release 2.0's top carried 6,361 hold buffers, 9.02% of its cell area, and its hand-off file for ``func`` at SS read the register port's outputs short (run r34). This run found the cause of most of those buffers in the clock tree, mended it in the top's flow, held the top's outputs 8 ps inside their budgets during the repairs, and rebuilt the top from its placement at 8 threads. The bank, the RTL, the constraints and the placement are unchanged (the placed top is byte for byte run r33's).

Cause
-----

``scripts/hold_buffer_ends.tcl``, run in the router from the project's root (``$(PNR) -exit scripts/hold_buffer_ends.tcl``, with ``ROUTED`` naming another stage's database), follows each chain of hold buffers on release 2.0's routed top to its last buffer, takes the worst hold path through it at SS and FF, and maps both ends to their clock roots and gates, in ``build/atc_top/hold_buffers``. The fill guard's endpoints held 2,565 of the 6,361 buffers, and the largest pairs of roots were these:

.. code-block:: text

   by launch and capture root
     gates_west -> gates_west                           1239
     gates_east -> gates_west                           1017
     port -> registers_east                              712
     gates_centre -> gates_west                          471
     port -> registers_west                              366

The H-tree stage hangs each clock gate on the root nearest the gate itself, and the placer had left many gates beside their enable logic, far from the registers they clock. The miss table's allocation gate stood at x 128 um over registers at 330 to 341 um, and its fill and lookup gates (224 registers each, 126 to 311 um) hung on the west gates root while the entries that feed them hung on the east one, so those paths shared only the trunk. The stage gate of the fill guard, whose decode was the worst setup path, drove registers from 55 to 344 um from the spine's centre. Such trees were up to 209 ps deep once built, and every other gate was delayed up to the deepest one with weak buffers of about 42 ps each, counted from each gate's own depth. The gated registers' clocks then spread over 79 ps at SS (368 to 447 ps), and hold repair paid for the difference between gates and roots.

Two further faults showed once the gates were moved. The queue SRAMs' clock buffers were hung after the register roots had been delayed, on the last net of the east registers' delay chain, and took the east registers 9 to 16 ps past the aim, later than every other root at FF, so that each east input took about two more hold buffers and the east inputs' setup fell to +0.5 ps in a trial. And the ECO's setup repair, aimed at 5 ps, closed the poison compare to +5.0 ps, after which the new route of the 4,333 nets that the ECO's hold repair changed left it at +0.1 ps.

Fix
---

* The H-tree stage moves each clock gate to the middle of its registers' bounding box before it hangs the gates on the roots (commit d4b79e2).
* Each gate's delay buffers now land its registers at the latest gate of the same root, with weak and strong buffers in two passes, and the register roots are balanced again after the SRAMs are hung, a late root giving up delay buffers from its branch point end (commit 4f97efc).
* The repairs after the tree read every output delay 8 ps later than the SDC and put the budgets back before their reports (commit 0594f0e).
* The ECO's setup repair aims at 10 ps (commit b0c10d8).

The clock changes were judged at global route on trial builds from the same placement (hold buffers and worst setup at global route):

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers
     - Setup
   * - release 2.0's flow
     - 3,878 (5.93%)
     - -14.7 ps
   * - gates among their registers
     - 3,002 (4.71%)
     - -6.9 ps
   * - and one buffer size added, counted from each gate's depth
     - 3,381 (5.31%)
     - -30.1 ps
   * - and gates balanced per root in two passes
     - 3,019 (4.68%)
     - +0.3 ps
   * - and the roots balanced again after the SRAMs
     - 2,507 (4.00%)
     - +5.3 ps

The second trial left the gated registers nearly as far apart as before (340.7 to 379.1 ps at SS), because the gates' clock pins on one root arrive up to 40 ps apart and the balance counted from each gate's own depth, so it was replaced by the per-root balance. The third trial went on to the final files and read 5,261 buffers (7.54%) but +0.5 ps of setup on the east inputs, which the fourth step mended.

Results
-------

The top was built twice with ``make route-top abstract-top THREADS=8``, the second time from the detailed route with the ECO's new aim. The flow's figures are from its final report, sign-off's from ``signoff run signoff/atc_top.toml --only timing`` into a folder of its own, and flat timing from ``make flat-timing`` on that run's extraction and the bank's release 2.0 extraction.

.. code-block:: text

   213 delay buffers ahead of the gates, gated registers at 299.1 to 378.2 ps on the slow corner
   west gates: gated registers at 299.1 to 314.2 ps
   centre gates: gated registers at 361.1 to 378.2 ps
   east gates: gated registers at 342.4 to 360.0 ps
   taps at 165.5 ps, registers aimed at 366.6 ps on the slow corner
   east registers: 382.7 ps with the SRAMs on, 1 delay buffers taken out and 0 added, 366.0 ps after

.. list-table:: The top in release 2.0 (run r33) and in this run, ``func``, ps
   :header-rows: 1

   * - Figure
     - Release 2.0
     - This run
   * - hold buffers of the top (``make metrics``)
     - 6,361, 9.02%
     - 4,862, 7.09%
   * - of them ending in ``u_fill_guard``
     - 2,565
     - 1,537
   * - hold buffers added after the tree, at global route and in the ECO
     - 1,475, 2,403, 2,483
     - 1,214, 1,334, 2,314
   * - hold buffers, both levels
     - 4.23%
     - 3.55%
   * - SLVT cells, top and both levels
     - 12.45%, 6.22%
     - 11.74%, 5.87%
   * - routed cells of the top
     - 42,628
     - 40,454
   * - setup at SS, flow, sign-off and flat
     - +3.6, +4.7, +4.7
     - +9.4, +9.45, +9.45
   * - hold at FF, sign-off and flat
     - +11.2, +10.8
     - +17.5, +16.96
   * - setup in ``shift`` at SS, sign-off and flat
     - +768.3, +761.0
     - +708.9, +715.2
   * - outputs and ``scan_out``, flow
     - +4.2, +4.7
     - +37.5, +46.4
   * - fill guard decode (``input_page_q`` to ``write_size``, ``size_log2_q`` and ``write_ppn``), slack and hold buffers on it
     - +4.7 (sign-off), two
     - +59.7 (flow), none
   * - tap spread, insertion and skew at SS (flat)
     - 1.58, 467.14, 77.87
     - 0.36, 441.78, 75.61
   * - H-tree arms, sign-off's extraction
     - 16.889 and 17.290 fF
     - 17.879 and 17.578 fF

The worst setup path at sign-off is now the east input ``cpl_ready`` into ``u_inval_frontend.cpl_local`` (+9.45 ps), and the worst hold at FF ``u_fill_guard.u_table.g_entry[7].vpn_q[38]`` to ``lookup_group_q[7][3]`` (+17.5 ps). Every partition budget held on both sides in flat timing. The tightest shares were the top's request data (493.7 ps of 545) and the bank's sweep data (141.1 ps of 218), and the top's earliest sweep data came 72.6 ps after the mean at FF against a minimum of 20 ps. The router left no violation after the ECO.

Worst paths
-----------

``make worst-paths`` on this run's extraction listed the top's and the flat design's paths. At the top the ten worst setup paths at SS are all east inputs against their budget, from +9.5 ps (``cpl_ready``), and the fill guard's decode is not among them. Worst slack by class in ``func``, setup at SS and hold at FF, in ps:

.. code-block:: text

   level  side   sram  boundary  register   scan  lockup  other
   top    setup 277.1     122.7      27.8   99.7       -    9.5
   top    hold   31.4      57.6      36.1   21.2   422.5   17.5
   flat   setup  53.3     120.6      27.8   99.7       -    9.5
   flat   hold   23.4      56.6      36.1   17.0   423.3   17.5

Hand-off
--------

``make handoff HANDOFF_RUN=r40`` passed on all eight files. The top's ``func`` file at SS now reads +23.47 ps on the outputs (``result_id[5]``, flow +37.5 ps) and +39.31 ps on ``scan_out`` (flow +46.4 ps), and hold at FF reads +21.08 ps. The bank's files are release 2.0's and show the same kind of loss on their outputs, 43.76 against the flow's 50.0 ps and 71.28 against 80.9 ps on ``scan_out``, with ample slack, so the bank's flow needs no margin there.

Checked besides
---------------

``make arm-check`` on this run's extraction (arms 0.301 fF apart at SS and FF, 0.113 fF on the router's extraction), ``make equiv-top`` on the routed netlist with ``scan_en`` held low, and ``make scan-top`` on the routed netlists all passed.

Not checked
-----------

* Only the timing group of sign-off ran on the new top. Routing, DRC, LVS, power, IR drop and the other groups, the reset check and the record check were not run.
* The bank was not rebuilt, and its sign-off extraction of release 2.0 served flat timing. The bank's sessions of ``make worst-paths`` stopped, because the bank's sign-off scripts in the copied build name release 2.0's own checkout, so the target failed and its summary was not written.
* After routing, one gated tree ran later than the balance left it: ``u_fill_guard.u_table.g_entry[11].u_gate_tag`` clocks its registers at 428 ps at SS, against 363 to 395 ps for the other gates. Its cause was not traced.
* The ECO's hold repair still pads many ends that meet its margin: it found 104 ends under 21 ps and added 2,314 buffers, and 1,624 of the top's buffers sit on chains whose worst hold path keeps 30 to 40 ps. No setting of the repair was changed.
