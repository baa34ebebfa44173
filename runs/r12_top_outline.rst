r12: the top's outline back near 1.5:1
=======================================

Run r10 left the top at 1.41:1, and its run F, with west and east strips of 11.664 um, lost 12 ps of setup. The tree stage's report of run F showed the cause. On the wider die the deepest gated tree was 208 ps deep instead of 192, so the top's registers were aimed at 386 ps. The banks' taps could only move in steps of one delay buffer (about 38 ps), and the loop stopped with the banks 13.5 ps early, at 372.5 ps. Every path from the top into a bank lost those 13.5 ps.

.. code-block:: text

   taps at 163.2 ps, registers aimed at 386.0 ps on the slow corner
   west gates: 386.0 ps before, 0 delay buffers, 386.0 ps after
   bank registers: 334.5 ps before, 1 delay buffers at each tap, 372.5 ps after

Fixes
-----

* The taps' delay buffers are chosen weak or strong at each step, whichever lands nearer the aim, as the register roots' are (commit 2948f48). With the strips at 11.664 um (run H), the banks landed at 389.2 ps, and skew across both levels after the tree fell from 82.0 to 69.7 ps.
* Flat timing of run H read the taps 11.5 ps apart at SS, against the specification's 10 ps. The west arm had 41 um of M7 jogs and the east arm 30 um. A new stage after the ECO times the extracted taps and swaps cells of the earliest tap to their slower threshold twin, which shares footprint and pins, so no wire changes (commit cb2dd6f, run I). Two swaps took the spread to 5.8 ps:

.. code-block:: text

   taps at 243.3, 232.0, 243.2, 231.9 ps, spread 11.5 ps
   delay_tap_1_htree_tap_u_bank3_0: BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, spread 11.3 ps
   delay_tap_1_htree_tap_u_bank1_0: BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, spread 5.8 ps

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run E (r10, r11)
     - Run H
     - Run I
   * - die, aspect ratio
     - 335.664 x 238.680 um, 1.41
     - 350.352 x 238.680 um, 1.47
     - same as H
   * - top setup and hold, sign-off (ps)
     - +12.2, +13.4
     - +28.5, +15.8
     - +28.5, +15.8
   * - flat setup (func, SS) and hold (FF) (ps)
     - +5.3, +14.2
     - +18.2, +14.2
     - +18.2, +14.2
   * - tap spread, insertion, skew, flat at SS (ps)
     - 3.7, 425.0, 71.7
     - 11.5, 450.9, 79.5
     - 5.8, 450.9, 79.5
   * - hold buffers, SLVT, both levels
     - 3.4%, 3.3%
     - 3.6%, 3.3%
     - 3.6%, 3.3%

Runs H and I each gave SIGNOFF PASS at the top (29 checks; the DRC deck ran on 173 of 864 windows; static drop 1.12% on VDD and 1.72% on VSS in run I), and run I's was made with ``--record``. On run I, flat timing, the scan run through every chain of the routed netlists, the reset check, ``make metrics`` and the feed-point check all pass.

A ``make signoff`` from a clean checkout of commit 483425e (the layout of run E) rebuilt both levels from synthesis to the same DEF files, byte for byte, as the incremental build.
