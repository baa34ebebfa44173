Runs
====

Each row is a run that decided something. Its record is the file of the same name. Timing is at SS with 5% OCV and 30 ps setup uncertainty, and with an ideal clock before the clock tree.

RTL freeze was declared at commit 11d9e55 for releases 1.0 to 1.2. Release 2.0 moved release 1.2's patch into ``rtl/`` at commit 1fbba3e, where its RTL freeze starts. The layout runs r09 and r10 called for no change of the RTL, since every failing path was mended in the floorplan, the clock tree or the flow. From here on an RTL change needs a reason from a report, a review or a failing test, named in its commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01
     - both
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 2,458.5 and 3,964.0
   * - r02
     - bank
     - placement
     - -210.3, then +74.9
     - -2,862, then 0
     - not run
     - not run
     - not run
     - 2,883.0
   * - r03
     - top
     - placement
     - -98.8, then +4.8
     - -2,397, then 0
     - not run
     - not run
     - not run
     - 5,515.1
   * - r05
     - both
     - RTL, mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - r04
     - bank
     - detailed route
     - +49.3
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - not recorded
   * - r06
     - top
     - clock tree
     - -45.1
     - -219.3
     - +14.5 (FF)
     - 0 (trial)
     - not run
     - not recorded
   * - r07
     - bank
     - sign-off
     - +56.0
     - 0
     - +10.0
     - 0
     - 0
     - 2,799.8
   * - r08
     - top
     - global route (stopped)
     - -258.4
     - -33,371.5
     - +10.9 (FF)
     - 13
     - not run
     - not recorded
   * - r09
     - top
     - detailed route, hold ECO, GDS
     - +8.4
     - 0
     - +15.2
     - 0
     - 0
     - 5,541.3
   * - r10
     - top
     - sign-off (SIGNOFF PASS)
     - +12.2
     - 0
     - +13.4
     - 0
     - 0
     - 5,324.2
   * - r11
     - both
     - make signoff (11 of 12 steps pass)
     - +12.2 (top), +56.0 (bank), +5.3 (flat)
     - 0
     - +13.4 (top), +10.0 (bank), +14.2 (flat)
     - 0
     - 0
     - 5,324.2 (top)
   * - r12
     - top
     - sign-off on a 1.47:1 outline, tap balance
     - +28.5
     - 0
     - +15.8
     - 0
     - 0
     - 5,506.1
   * - r13
     - both
     - make signoff (12 of 12 steps pass)
     - +28.5 (top), +56.0 (bank), +18.2 (flat)
     - 0
     - +15.8 (top), +10.0 (bank), +14.2 (flat)
     - 0
     - 0
     - 5,506.1 (top)
   * - r14
     - both
     - worst paths by class, read from r13
     - +28.5 (top), +56.0 (bank), +18.2 (flat)
     - 0
     - +15.8 (top), +10.0 (bank), +14.2 (flat)
     - -
     - -
     - -
   * - r15
     - both
     - rebuild with shared stage steps, byte-identical to r12
     - as r12
     - as r12
     - as r12
     - 0
     - 0
     - as r12
   * - r16
     - both
     - make signoff from a clean checkout of release 1.0 (13 of 13 steps pass)
     - +28.5 (top), +56.0 (bank), +18.2 (flat)
     - 0
     - +15.8 (top), +10.0 (bank), +14.2 (flat)
     - 0
     - 0
     - 5,506.1 (top)
   * - r17
     - both
     - release checks (SIGNOFF PASS at the release bars)
     - +28.5 (top), +56.0 (bank)
     - 0
     - +15.8 (top), +10.0 (bank)
     - 0
     - 0
     - 5,333.5 (top, sign-off)
   * - r18
     - both
     - further DRC draws on the release GDS (5 at the bank, 2 at the top)
     - -
     - -
     - -
     - -
     - 0
     - -
   * - r19
     - both
     - DRC draws counted by window (the counting script has since been removed)
     - -
     - -
     - -
     - -
     - 0
     - -
   * - r20
     - both
     - partition budgets measured on each side, ``scan_in`` from the latch, hold ECO on the routed bank (three trial layouts)
     - +25.6 (bank), +17.9 (top), +12.8 (flat), trial 3
     - 0
     - +15.0 (bank), +17.1 (top), +17.4 (flat), trial 3
     - 0
     - 0
     - as r24
   * - r21
     - top
     - H-tree arms routed as mirror images, tap swaps judged at SS and FF
     - +31.9 (top, trial)
     - 0
     - +15.8 (top, trial)
     - 0
     - 0
     - as r24
   * - r22
     - top
     - hold delay on the fill guard's short legs
     - +37.8 (top, trial)
     - 0
     - +7.4 (top, trial)
     - 0
     - 0
     - as r24
   * - r23
     - both
     - flushes in the random runs, all runs in four states, size sweep against two surviving mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - r24
     - both
     - make signoff, clean checkout of 18305d5: 11 of 13 steps, record failed on wire length
     - +22.6 (bank), +17.1 (top), +9.3 (flat)
     - 0
     - +17.9 (bank), +15.5 (top), +18.1 (flat)
     - 0
     - 0
     - 2,806.7 and 5,477.2
   * - r25
     - both
     - make signoff, clean checkout of af4abb7 (release 1.1): 13 of 13 steps
     - +22.6 (bank), +17.1 (top), +9.3 (flat)
     - 0
     - +17.9 (bank), +15.5 (top), +18.1 (flat)
     - 0
     - 0
     - 2,806.7 and 5,477.2
   * - r26
     - both
     - signoff run --release on the build of r25: SIGNOFF PASS at both levels
     - as r25
     - as r25
     - as r25
     - 0
     - 0
     - as r25
   * - r27
     - both
     - flat timing against the top's sign-off on release 1.1: the router's SPEF was the cause, flat timing moved to sign-off's extraction, sweep control budget 8.0 against 15 ps at FF
     - +17.1 (flat, sign-off's extraction), +9.3 (flat, router's)
     - 0
     - +15.5 (flat, FF)
     - -
     - -
     - as r25
   * - r28
     - top
     - H-tree east taps read on release 1.1: 3.7 fF more coupling on the east arm, no change
     - -
     - -
     - -
     - -
     - -
     - as r25
   * - r29
     - top
     - lookup-stall ECO on release 1.1's routed top: SIGNOFF PASS, 543 cells added, 237 removed, 0 moved
     - +16.0 (ECO'd top), +16.0 (flat)
     - 0
     - +14.7 (ECO'd top), +14.7 (flat)
     - 0
     - 0
     - 5,512.6
   * - r30
     - both
     - make signoff, clean checkout of 85fde8a: stopped at route-eco, the changed-register list's log folder was missing
     - -
     - -
     - -
     - -
     - -
     - as r25
   * - r31
     - both
     - make signoff with the release bars, clean checkout of 6d60d00 (release 1.2): 16 of 16 steps, SIGNOFF PASS for the bank, release 1.1's top and the ECO'd top
     - +22.6 (bank), +17.1 (release 1.1's top), +16.0 (ECO'd top), +16.0 (flat)
     - 0
     - +17.9 (bank), +15.5 (release 1.1's top), +14.7 (ECO'd top), +14.7 (flat)
     - 0
     - 0
     - 2,806.7 and 5,512.6
   * - r32
     - both
     - baseline at 833 ps, release 1.2's flow: routed, sign-off timing of each level, flat timing, worst paths; every timing target met, no change needed
     - +5.9 (bank), +5.8 (top), +5.8 (flat)
     - 0
     - +17.0 (bank), +10.7 (top), +10.7 (flat)
     - 0
     - 0
     - 2,883.1 and 5,888.0 (with taps)
   * - r33
     - both
     - closure run: arm tracks held, the top's flow holds its budget shares; whole sign-off of both levels with ``--record`` (SIGNOFF PASS), flat timing and the project's checks; the release candidate
     - +5.9 (bank), +4.7 (top), +4.7 (flat)
     - 0
     - +17.0 (bank), +11.2 (top), +10.8 (flat)
     - 0
     - 0
     - 2,883.1 and 5,888.8 (with taps)
   * - r34
     - both
     - make signoff with the release bars, clean checkout of 36191ee (release 2.0): 14 of 15 steps, SIGNOFF PASS for both levels at 833 ps with the lock and record checks; the hand-off check failed on the top's func SDC at SS (-2.90 ps, listed in signoff/pending)
     - +5.9 (bank), +4.7 (top), +4.7 (flat)
     - 0
     - +17.0 (bank), +11.2 (top), +10.8 (flat)
     - 0
     - 0
     - 2,815.4 and 5,716.2 (sign-off)
   * - r35
     - both
     - power by level, group and instance class, read from run r34's sign-off power run: 166.9 mW, the SRAMs and register files 79.8% (estimates), the valid and LRU flops with their clock 3.81 mW a bank
     - +5.9 (bank), +4.7 (top), +4.7 (flat)
     - 0
     - +17.0 (bank), +11.2 (top), +10.8 (flat)
     - as r34
     - as r34
     - as r34
   * - r36
     - bank
     - routing of the bank with release 2.1's clock gates, three builds: the SRAM gates on the way's enable missed setup by 31.7 ps and grew synthesis by 41 um2, a shared enable buffered at the gate met it, and delay buffers at the chain heads mended scan_in (-10.6 ps)
     - +11.6
     - 0
     - +17.4
     - 0
     - 0
     - 2,813.1
   * - r39
     - bank
     - sweep reads of valid ways only: not built, since a second read of the valid bits (about 70 to 90 um2, counted, no placed trial) is three times the bank's spare area and the power goals are met without it
     - -
     - -
     - -
     - -
     - -
     - -
   * - r40
     - top
     - rebuilt from the placement with the clock gates among their registers and an 8 ps output margin in the repairs: hold buffers 7.09% of the top, sign-off's timing group, flat timing and the hand-off check passed
     - +9.4 (flow), +9.45 (sign-off and flat)
     - 0
     - +17.5 (sign-off, FF), +16.96 (flat, FF)
     - 0
     - 0
     - 5,742.9 (with taps)
   * - r37
     - both
     - make signoff of release 2.1's first candidate: bank SIGNOFF PASS, the top failed only its logic-power goal (13.73 mW against 12.8); flat, scan, reset, metrics, arms, equivalence and hand-off passed; flat hold in shift +5.8 ps
     - +12.9 (bank), +20.6 (top), +20.6 (flat)
     - 0
     - +17.0 (bank), +10.6 (top), +5.8 (flat, shift)
     - 0
     - 0
     - 2,825.6 and 5,841.5 (sign-off)
   * - r38
     - top
     - trials on the gated banks: ECO hold margin 18 ps, a BUFx2 as the gates' fine step (logic 12.04 mW, 7.39% hold buffers), and slew repair in the ECO
     - +18.8 (sign-off, third trial)
     - 0
     - +13.9 (sign-off, third trial)
     - 0
     - 0
     - 5,778.0 (flow, fourth trial)
   * - r41
     - both
     - release 2.1 from a clean checkout of 2f84119: built each level once; the sign-off command refused --release with --record, so both levels' runs were recorded apart (SIGNOFF PASS, 28 and 29 checks, goals met); flat timing, arms, scan, reset, metrics and equivalence passed; the hand-off check failed on the top's func file at SS (-6.82 ps)
     - +12.9 (bank), +8.6 (top), +8.6 (flat)
     - 0
     - +17.0 (bank), +12.6 (top), +12.6 (flat)
     - 0
     - 0
     - 2,825.6 and 5,605.3 (sign-off)
   * - r42
     - both
     - release 2.2's repairs through both layouts: the replacement update written bit by bit (17,084 cells, bank 53.90% of its core), the bank's ECO repairing slew and setup, the pacer's grid kept past fill slots (every one-bank pass 1,074 to 1,079 cycles), the top's surplus hold buffers taken back
     - +11.8 (bank), +8.7 (top, flow); +13.0 (top, sign-off's slack check)
     - 0
     - +14.0 (bank), +18.2 (top, flow); +16.6 (top, sign-off, FF)
     - 0
     - 0
     - 2,815.2 and 5,719.0 (flow, with taps)
   * - r43
     - both
     - release 2.2 signed off on the final layouts: both levels' whole runs recorded (SIGNOFF PASS, 28 and 29 checks, goals met); flat timing, arms, metrics, power breakdown passed after the bank's inputs gave up surplus hold buffers and the top's ECO kept 12 ps of hold over its margin; the hand-off check failed on the top's func file at SS (-4.82 ps)
     - +21.1 (bank), +25.2 (top), +22.7 (flat)
     - 0
     - +14.5 (bank), +10.1 (top), +10.1 (flat)
     - 0
     - 0
     - 2,747.6 and 5,627.0 (sign-off)
   * - r44
     - both
     - release 2.2 from a clean checkout of 30e2a9d with the release bars: both levels SIGNOFF PASS (29 and 30 checks, record compared), scan, reset, metrics, arms, flat timing and equivalence passed; the hand-off check failed on the top's func file at SS (-4.82 ps); DEFs equal run r43's
     - +21.1 (bank), +25.2 (top), +22.7 (flat)
     - 0
     - +14.5 (bank), +10.1 (top), +10.1 (flat)
     - 0
     - 0
     - 2,747.6 and 5,627.0 (sign-off)
   * - r45
     - top
     - a register left out of reset (the request bus's ``slot_wait_q``) passed CI; the reset check fails on it on the RTL and the synthesized netlists, so CI now runs that check
     - -
     - -
     - -
     - -
     - -
     - -
