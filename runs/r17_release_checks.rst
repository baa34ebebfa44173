r17: release checks of release 1.0
===================================

``signoff run --release`` ran whole at each level on the clean build of run r16 (commit 4f15bcc), one level at a time on 12 cores, each with its own output folder. The release bars found nothing open, and both levels gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS atc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The bank's run took 13 minutes and the top's 24. The main figures equal run r16's: setup +56.0 ps and hold +10.0 ps in the bank, +28.5 ps and +15.8 ps at the top, IR drop 0.23% in the bank and 1.72% at the top (VSS), and every recorded figure within its band of runs/signoff.csv (17 of 17 at each level). The mutant runs caught 30 of 30 mutants and 20 of 20 in control logic at each level. At the top one control mutant was set aside by the sign-off command's own rule (it changes only an SRAM's idle pins, unused reads, word order or scan mode) and another drawn in its place.

The lock check had no locked copy beside the clone, so it was not applicable. Before the tests of the flush acknowledge and the sweep and fill race were added, the same release runs in the project's own folder, on the same layouts, gave SIGNOFF PASS with 29 checks in the bank and 30 at the top, the lock check among them.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks passed
     - Wall time
   * - ``atc_bank``
     - SIGNOFF PASS
     - 28
     - 13 min
   * - ``atc_top``
     - SIGNOFF PASS
     - 29
     - 24 min

What the release runs did not check: the DRC deck ran, as in every run, on a sample of windows (36 of the bank's 176 and 173 of the top's 864), and the SRAMs' timing and power rest on their typical-only views and Liberty power.
