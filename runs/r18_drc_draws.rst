r18: further DRC draws on release 1.0
======================================

The script that run r19 wrote to count the distinct windows of these draws, ``scripts/drc_windows.py``, has been removed, because it read the sign-off command's own DRC output to audit which windows that check had read. This record stays as a record of the draws that were run.

The sign-off command runs the kit's DRC deck on a sample of each GDS: 36 of the bank's 176 windows and 173 of the top's 864. ``--seed`` draws other windows, so the deck was run again, with ``--only drc``, on the GDS files of run r16 (commit 4f15bcc), each draw in its own output folder. Every draw passed, with no marker in a judged rule:

.. list-table::
   :header-rows: 1

   * - Level
     - Seeds
     - Windows in each draw
     - Result
   * - ``atc_bank``
     - 2, 3, 4, 5 and 6
     - 36 of 176
     - PASS in each, 11 to 14 minutes each
   * - ``atc_top``
     - 2 and 3
     - 173 of 864
     - PASS in each, 28 and 23 minutes

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1372 s
           note: the deck ran on 173 of the die's 864 windows; --seed draws others
           note: 123655 markers lie in 16 rules that stock blocks break too, and are not judged

These runs are partial (SIGNOFF PARTIAL), so they add to the sign-off of run r16 and do not replace it. Draws may overlap, and the command does not report which windows it drew, so the number of distinct windows that the deck has now read is not known. Together with the sign-off runs, the bank's GDS has been through six draws of 36 windows and the top's through three draws of 173, and the rest of each die has still not been through the deck. A fourth draw at the top was not run, to leave time for the release.
