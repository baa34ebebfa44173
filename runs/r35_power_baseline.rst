r35: power of release 2.0 by level, group and instance class
============================================================

Release 2.0 draws 166.9 mW at 833 ps in sign-off's estimate: 34.73 mW in each of the four banks and 28.00 mW in the top's own cells and its two register files. The next release is to recover power at the same period by gating the clock of the valid and pseudo-LRU flops in each bank's ``u_state``, of the register files' ``rclk`` and ``wclk``, and of the SRAMs' clock pins. This run gives the baseline for that work. It reads the power run of run r34's sign-off at both levels (commit 36191ee, the layouts of run r33) and builds and runs nothing else. The command was ``make power-breakdown POWER_SIGNOFF=BUILD/signoff``, where ``BUILD`` is run r34's build folder.

What the figures are
--------------------

Sign-off's power check loads each level's final database with sign-off's own TT extraction, the kit's TT Liberty (0.7 V, 25 C) and the macros' typical views. From the functional SDC it takes only the ports' drivers and loads, so that no clock is run at the SDC's rate. Every pin's activity comes from a zero-delay simulation of the locked bench's workload (``test=workload``, 11,756 ns with ``clk`` at 0.833 ns), and 100% of the pins are annotated (82,683 in the bank, 159,180 in the top). Because the simulation has no cell delays, glitch power is left out. The macros' clocked arcs are rewritten as combinational for this run so that activity passes through them. The timer then writes the internal, switching and leakage power of every leaf instance in W, fill and tap cells included, to ``instances.tsv``. That file holds no total line.

Sign-off then adds to each macro what its Liberty view does not state, and reports the sum as ``power_mw``:

.. list-table:: What sign-off adds to the instance table
   :header-rows: 1

   * - Macro
     - Liberty power in the table (each)
     - Added (each)
     - Source of the addition
   * - ``fakeram_256x128`` (16 in the block)
     - 3.36 to 3.41 mW
     - 4.0 mW
     - the specification's figure, ``power.macro_mw`` of the bank's locked limits
   * - ``fakeregfile_32x46`` (2 in the top)
     - 6.59 mW
     - 1.0 mW
     - the specification's figure, ``power.macro_mw`` of the top's locked limits
   * - ``atc_bank`` (4 in the top)
     - 0
     - 34.73 mW
     - the bank's own sign-off run, since the bank's timing view carries no power

The bank's table sums to 18.73 mW, and with 16.00 mW added gives ``power_mw`` 34.73 mW, of which ``macro_power_mw`` is 29.49 mW. The top's table sums to 26.00 mW, and with 140.91 mW added gives 166.91 mW, of which ``macro_power_mw`` is 154.08 mW. The SRAMs and register files have typical-only Liberty views, and the added figures are the specification's, so every macro figure here is an estimate. The macros make up 79.8% of the block, so the total is an estimate too. The Liberty power of both macros is almost all clock pin: each view gives 1.345 pJ on each edge of a clock pin, which is 3.23 mW at 1.2 GHz, once for an SRAM (``clk``) and twice for a register file (``rclk`` and ``wclk``). The added 4.0 and 1.0 mW do not depend on activity, so gating will not reduce them in sign-off's estimate.

The classes
-----------

``scripts/power_breakdown.py`` puts each instance in the first class that fits it:

.. list-table::
   :header-rows: 1

   * - Class
     - Instances
   * - physical
     - fill and tap cells (``FILLER*``, ``TAPCELL*``, ``DECAP*``). The script fails if one has power.
   * - macros
     - every cell that is not from the ASAP7 standard-cell library: the SRAMs, the register files and, at the top, the banks
   * - registers
     - flops and latches (``DFF*``, ``SDF*``, ``DLL*``, ``DHL*``), the scan lockup and head latches included
   * - clock gates
     - ``ICG*``
   * - clock tree
     - buffers and inverters that the flow adds on clock nets: ``clkbuf_*`` (the tree builder and the SRAM and register-file clock buffers), ``htree_*`` (the top's H-tree) and ``delay_*`` (the delay buffers of the top's trees)
   * - hold buffers
     - ``hold*``, the hold repair's buffers and the top's leg buffers (``hold_leg*``), as the flow's hold-buffer report counts them
   * - other combinational
     - all other cells: the synthesized logic, the repairs' buffers and resized cells, port and scan-enable buffers, tie cells

The clock tree and clock gates together equal sign-off's ``clock`` group, which it takes from the pins that carry a clock, and the registers equal its ``sequential`` group, at both levels. The script checks this against the report.

The synthesized netlist is flat. Only registers and clock gates keep their module's path (``u_state.valid_q[5]``), while the synthesized logic is named ``_NNNNN_`` and the flow's cells after the step that added them. A module's group therefore holds its registers and clock gates only. Cells without a module are grouped as ``(unnamed logic)``, ``(timing repair)`` (``rebuffer``, ``remap``, ``load_slew`` and ``wire`` cells), ``(clock tree)``, ``(hold buffers)``, ``(ports and scan)`` and ``(physical)``. Each macro is a group of its own.

Power by level and class
------------------------

The bank and top columns are the script's class tables. The whole-block column is the sum of four banks and the top's own cells, with the SRAMs and register files shown apart, so it was worked out from those two tables and is not printed by the script. Shares are of the level's ``power_mw``.

.. list-table:: Power by class at 833 ps, TT, locked workload (mW, share of the level)
   :header-rows: 1

   * - Class
     - Bank
     - Top (banks as macros)
     - Whole block
   * - registers
     - 3.01 (8.7%)
     - 3.37 (2.0%)
     - 15.42 (9.2%)
   * - clock gates
     - 0.01 (0.0%)
     - 0.06 (0.0%)
     - 0.10 (0.1%)
   * - clock tree
     - 1.62 (4.7%)
     - 3.80 (2.3%)
     - 10.26 (6.1%)
   * - hold buffers
     - 0.02 (0.1%)
     - 1.04 (0.6%)
     - 1.12 (0.7%)
   * - other combinational
     - 0.58 (1.7%)
     - 4.56 (2.7%)
     - 6.89 (4.1%)
   * - SRAMs
     - 29.49 (84.9%)
     - -
     - 117.94 (70.7%)
   * - register files
     - -
     - 15.18 (9.1%)
     - 15.18 (9.1%)
   * - banks
     - -
     - 138.91 (83.2%)
     - -
   * - physical
     - 0.00
     - 0.00
     - 0.00
   * - total (``power_mw``)
     - 34.73
     - 166.91
     - 166.91

Cell counts: 3,233 registers, 16 clock gates, 192 clock-tree cells, 635 hold buffers and 15,818 other cells in each bank, and 6,162, 95, 1,129, 7,414 and 27,828 in the top.

Power by group
--------------

.. list-table:: Bank groups (script's table, mW, share of 34.73 mW)
   :header-rows: 1

   * - Group
     - Cells
     - Total
     - Share
   * - ``g_way[0..3].u_sram.u_macro`` (each)
     - 1
     - 7.36 to 7.41 (3.23 clock pin, 0.13 leakage, 4.00 added)
     - 21.2 to 21.3%
   * - ``u_state``
     - 1,808
     - 2.63
     - 7.6%
   * - (clock tree)
     - 192
     - 1.62
     - 4.7%
   * - (timing repair)
     - 1,468
     - 0.31
     - 0.9%
   * - (unnamed logic)
     - 14,132
     - 0.27
     - 0.8%
   * - ``u_ways``, ``u_output``, ``u_sweep``, ``u_large``, ``u_input``
     - 139, 48, 330, 718, 198
     - 0.11, 0.10, 0.07, 0.05, 0.05
     - 0.3% to 0.2% each
   * - (hold buffers), (ports and scan), ``g_way[N]`` tie cells
     - 635, 171, 55
     - 0.02, 0.01, 0.00
     - 0.1% or less

.. list-table:: Top groups (script's table, mW, share of 166.91 mW)
   :header-rows: 1

   * - Group
     - Cells
     - Total
     - Share
   * - ``u_bank0`` to ``u_bank3`` (each)
     - 1
     - 34.73
     - 20.8%
   * - ``u_inval_frontend.u_queue_high.u_macro``, ``u_queue_low.u_macro`` (each)
     - 1
     - 7.59 (6.46 clock pins, 0.13 leakage, 1.00 added)
     - 4.5%
   * - (clock tree)
     - 1,129
     - 3.80
     - 2.3%
   * - (timing repair)
     - 5,354
     - 3.16
     - 1.9%
   * - (unnamed logic)
     - 22,043
     - 1.37
     - 0.8%
   * - ``u_fill_guard``
     - 4,328
     - 1.13
     - 0.7%
   * - (hold buffers)
     - 7,414
     - 1.04
     - 0.6%
   * - ``u_context_pipe``, ``u_result_return``, ``u_inval_frontend``
     - 546, 301, 518
     - 0.86, 0.49, 0.36
     - 0.5% to 0.2%
   * - ``u_reg_block``, ``u_lookup_input``, ``u_request_bus``, ``u_sweep_pacer``, (ports and scan), ``u_reset``
     - 381, 91, 126, 65, 329, 3
     - 0.19, 0.16, 0.12, 0.11, 0.04, 0.00
     - 0.1% or less

The gating targets
------------------

The valid and LRU flops are the registers ``u_state.valid_q[0..1023]`` (256 sets of 4 valid bits) and ``u_state.lru_q[0..767]`` (256 sets of 3 LRU bits), 1,792 of ``u_state``'s 1,808. The other 16 (``set_valid_q``, ``set_lru_q``, ``fill_set_q`` and ``fill_q``) are not counted with them. The script traces the clock nets of the routed netlist (sign-off's ``final.v``) from these flops to the clock cells that drive them. It gives the power of those cells in full, and the part of every clock buffer and gate above them split by the number of sinks (clock pins of registers, gates and macros) below each cell.

.. list-table:: Clock gating targets (script's clock-share tables, mW)
   :header-rows: 1

   * - Target
     - Cells
     - Own power
     - Clock cells that drive them
     - Clock tree part, by sinks
     - Together
     - Share
   * - valid and LRU flops, one bank
     - 1,792
     - 2.60
     - 56 leaf buffers, 1.07 (42 of them, 0.80, drive nothing else)
     - 1.21
     - 3.81
     - 11.0% of the bank
   * - valid and LRU flops, four banks
     - 7,168
     - 10.41
     - 224 leaf buffers, 4.28
     - 4.83
     - 15.24
     - 9.1% of the block
   * - SRAMs, one bank
     - 4
     - 29.49 (12.92 clock pins, 16.00 added)
     - 4 pin buffers, 0.09
     - 0.16, nearly all in their pin and feed buffers
     - 29.65
     - 85.4% of the bank
   * - register files, top
     - 2
     - 15.18 (12.92 clock pins, 2.00 added)
     - 2 buffers, 0.07
     - 0.07
     - 15.24
     - 9.1% of the block

Each valid or LRU flop draws 1.45 uW, almost all of it internal power, because nothing gates its clock. The bank's other 1,441 registers draw 0.29 uW on average: 1,289 of them sit behind the bank's 16 clock gates at 0.12 uW each, and the remaining 152 ungated flops draw 1.73 uW each. The clock tree's part grows with the flops' count, since they take 1,792 of the bank's clock sinks. Of the bank's 1.62 mW of clock tree, 1.17 mW is in the 64 leaf buffers of the ungated tree (``clkbuf_leaf_*_clk``), 0.05 mW in the 86 leaf buffers behind the clock gates, 0.16 mW in the SRAM clock buffers and 0.23 mW in the levels above. In the whole block the SRAMs' and register files' clock pins draw 51.68 and 12.92 mW of Liberty power, 38.7% of the total.

The script's checks
-------------------

Both levels passed ``make power-breakdown``. The script checks each row's total against its three parts, and then compares its sums with sign-off's report to within 1 nW, so that a single lost cell shows. The lines for the bank:

.. code-block:: text

   power-breakdown: file total 18.73 mW, macro additions 16.00 mW
   power-breakdown: power_mw 34.73 mW, sign-off 34.73 mW, match
   power-breakdown: internal_power_mw 16.66 mW, sign-off 16.66 mW, match
   power-breakdown: switching_power_mw 1.54 mW, sign-off 1.54 mW, match
   power-breakdown: leakage_power_mw 0.53 mW, sign-off 0.53 mW, match
   power-breakdown: macro_power_mw 29.49 mW, sign-off 29.49 mW, match
   power-breakdown: clock_power_mw 1.62 mW, sign-off 1.62 mW, match
   power-breakdown: sequential_power_mw 3.01 mW, sign-off 3.01 mW, match
   power-breakdown: combinational_power_mw 0.60 mW, sign-off 0.60 mW, match
   power-breakdown: PASS atc_bank, 34.73 mW

The top gave the same eight matches and ``PASS atc_top, 166.91 mW``. To confirm that the checks can fail, the script was run on broken copies of the bank's table under ``/tmp``, each with the bank's report beside it. Every run exited with 1:

.. code-block:: text

   cut after 6,000,000 bytes: FAIL, .../instances.tsv:118766: unparsed line: 'FILLER_281_2319\tFILLER_ASAP7_75t_R\t0.0'
   first 240,000 lines only:  FAIL, power_mw: 0.239778 mW from the table, 34.726809 mW in sign-off's report
   one valid_q flop removed:  FAIL, power_mw: 34.725357 mW from the table, 34.726809 mW in sign-off's report
   no file:                   FAIL, cannot read .../instances.tsv: No such file or directory

Not checked
-----------

* The macro figures are estimates, as above, and make up most of the total. The added 4.0 and 1.0 mW are fixed, so a gated SRAM or register file will show only the drop in its Liberty clock power.
* Power is at TT on the one locked workload, without glitch power. No other workload or corner was run.
* The clock tree's part is split by sink count rather than by the capacitance that each sink loads. The leaf buffers' full 1.07 mW and the split 1.21 mW are two ways of counting the flops' part of a bank's tree, and neither is what a gated tree will draw.
* Combinational logic cannot be assigned to a module in the flat netlist, so the enable logic of the valid and LRU flops stands in ``(unnamed logic)`` and ``(timing repair)``, not in ``u_state``.
* The whole-block column was added up from the two levels' tables and is not printed by the script.
