r08: the top's first global route
=================================

The top was placed and given its clock trees again on the rerouted bank's views (158.544 x 100.440 um), then routed globally with the new stage (commit of this record). The stage stops on overflow, so the top has no routed database yet.

.. list-table::
   :header-rows: 1

   * - Step
     - Overflow
     - Setup WNS / TNS at SS (ps)
     - Hold WNS (ps)
     - Hold buffers
   * - placement, die 335.664 x 230.040 um
     - -
     - -3.0 / -3.0
     - -
     - -
   * - clock trees (tap spread 1.8 ps, skew 117.1 ps, insertion 563.5 ps)
     - -
     - -54.2 / -355.9
     - +14.1
     - 6,397 (8.81%)
   * - global route, before repair
     - 0
     - -163.6 / -25,876.8
     - -45.8
     - -
   * - after repair and the incremental route
     - 13 tracks on 13 gcell edges
     - -258.4 / -33,371.5
     - +10.9 (FF)
     - 13,391 (14.27%)

.. code-block:: text

   u_fill_guard.input_addr_q[25] -> write_bank[1]                       -258.4
   u_bank0/scan_out[3] -> u_bank1/scan_in[3]                            -254.8
   u_bank3/scan_out[0] -> u_request_bus.req_vpn[27]/SI                  -207.5
   poison_base[13] -> u_table.poison_level_q[22][0]                     -206.5

The first repair of slew and load added 14,656 buffers on 12,727 nets and took setup to -788 ps before setup repair brought it back. The paths point to four causes, none of which is a repair setting.

1. The two queue SRAMs (6.08 x 16.8 um, blocking M1 to M4) fill 16.8 um of the spine's 20.5 um height at its east end, where 1,543 nets cross into the port band against 1,792 tracks. The overflow after repair lies on their edges. They must move out of the band, for example into the 9.9 um column between the east and west banks.
2. The fill input registers sit beside their M6 pins in the east edge strip, while the bank's fill inputs are at the west end of its port edge. The worst path runs about 400 um through 13 buffers. The fill guard needs one more register stage before the bank select, or the bank's fill pins must move to the east end of its edge.
3. The miss table's 4,328 cells spread along the whole spine, and the poison-level registers sit about 150 um from the invalidation's base registers. Registering the poison level at the table before the entries update would cut that path, if the ordering models accept the extra cycle.
4. The bank-to-bank scan paths from a lockup latch still fail in ``func``, and the top's own segments start at flops in the west edge strip, about 250 um from bank 3's ``scan_out``. The segments should start at the flops nearest that pin.

The H-tree's nets also have routing guides on M1 to M5, so the tree is not yet held to M6 and M7. Detailed routing was not started.
