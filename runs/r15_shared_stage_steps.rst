r15: shared route, fill and write-out steps
===========================================

The detailed-route, antenna, fill, extraction and write-out steps were written out twice, once in each level's stage scripts, and three times for the top's ECO. Commit 6b1c501 moves them into five procedures of the shared stage file (``route_in_detail``, ``check_no_antennas``, ``fill_rows``, ``extract_spef`` and ``write_final``), each called with the level's layers, reports and files.

Both levels were then rebuilt from the floorplan at 8 threads in a build folder of their own. The stamps name the netlist by its path under the build folder, so every stage of both levels ran again, not only the changed ones.

.. list-table::
   :header-rows: 1

   * - Target
     - Wall time
     - Result
   * - ``route-bank``
     - 217 s
     - 0 routing violations
   * - ``abstract-bank``
     - 10 s
     - LEF and three Liberty views
   * - ``route-top``
     - 310 s
     - 0 violations after routing and after the ECO (661 nets routed again), 2 tap cells swapped, taps 5.8 ps apart

Every final file of both levels equals the signed-off one of run r12, byte for byte, as ``cmp`` shows:

.. list-table::
   :header-rows: 1

   * - File
     - ``atc_bank``
     - ``atc_top``
   * - DEF, GDS, SPEF, netlist, database
     - identical
     - identical
   * - LEF and Liberty views
     - identical
     - not compared here (written by ``abstract-top``)

The stage databases and DEFs of the global route, clock tree, timing repair and detailed route of both levels, and the top's ECO and tap stages, are identical too. The layouts of run r12 therefore stand for the new scripts, and no sign-off run was repeated for this change alone.
