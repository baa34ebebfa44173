r01: first synthesis and the large-page entry count
===================================================

Both levels were synthesized at full size at 943 ps, at SS with LVT and RVT cells, from the RTL of commit d2bd4ff (bank) and the top of the same day. The cell counts were then used to choose ``LARGE_ENTRIES``, the one sizing parameter of the bank, which has no effect on the lookup rate.

.. list-table:: Synthesized cells (buffers and ties included, no scan, no taps)
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Cell area (um2)
   * - ``atc_bank`` with 8 large entries
     - 17,983
     - 3,445
     - 2,458.5
   * - ``atc_top`` (banks as black boxes)
     - 29,111
     - 5,801
     - 3,964.0
   * - whole design, 4 banks and the top
     - 101,043
     - 19,581
     - 13,798

The bank was synthesized again with 4 and 16 large entries to find the cost of one entry.

.. list-table::
   :header-rows: 1

   * - ``LARGE_ENTRIES``
     - Bank cells
     - Whole design (synthesized)
   * - 4
     - 16,964
     - 96,967
   * - 8
     - 17,983
     - 101,043
   * - 16
     - 20,007
     - 109,139

One entry costs about 253 cells in each bank at synthesis and about 270 after placement, so about 1,080 cells over the design as placed. The specification's 112,000 cells is a count as placed, where scan, the lockup latches, the scan-enable tree and timing repair have been added. After placement with repair (r02 and r03) the whole design held 114,518 cells with 8 entries (4 x 19,202 + 37,710, taps and end caps not counted). Six entries bring that to about 112,400, the nearest of the accepted values, so ``LARGE_ENTRIES`` is set to 6. The counts at synthesis alone would have pointed to 16 (109,139), and the clock trees and hold repair will add cells after placement (the bank's clock-tree stage added about 1,300 hold buffers), so the routed count will be higher. The placed count is the one that the specification names. With six entries the bank placed at 18,623 cells (commit 143e6a0), so the design holds 4 x 18,623 + 37,710 = 112,202 cells as placed, with the top's count from run r03.

The top came out at 29,111 cells against the plan's estimate of 16,000. Most of the difference is the miss table: 32 entries of page, PASID, count, poison level and poison count in flops, each with three comparators and a leading-one finder for the poison level. The limits allow 1.5 times 32,000 synthesized cells at the top, so the size check is not at risk.
