Functional ECO tools
====================

``tools/eco.mk``, included at the end of ``tools/tools.mk``, holds the tool steps of the ECO on release 1.1's routed top. ``flow/eco.mk`` runs the patched synthesis through ``eco_synth_top`` (the same ``tools/synth.tcl`` and constraints as the top) and the stage through ``ECO_PNR``, laypnr pinned to 8 threads.

``tools/eco/changed_ends.sh`` names the registers whose function the patch changed. ``tools/eco/cut_registers.py`` takes the new registers out of the patched netlist and makes their outputs inputs of both netlists, so that every other register pairs by name, and eqcheck then runs with ``registers: paired`` and ``search: points``, which lists every point that differs rather than stopping at the first. The expected verdict is INCONCLUSIVE (exit 2) with no point left undecided; any other outcome stops the step. The list goes to ``build/eco/diff/changed_ends.txt``.

``make equiv-eco`` proves ``build/eco/final/atc_top.v`` against the patched RTL in ``build/eco/src`` with ``tools/equiv/check.sh --scan``, as ``make equiv-top EQUIV_TOP_SCAN=1`` does for the release. Both hold ``scan_en`` low, drop ``scan_out`` and pass ``--head-latches scan_head_ 8 atc_bank``, which makes ``tools/equiv/open_latches.py`` put a buffer in place of each of the eight scan head latches in the copy of the netlist.

Those latches feed bank 2's ``scan_in`` pins from the ``scan_in`` port and are open while ``clk`` is low, so at each rising edge they pass what the port held, which is what a wire passes to the bank's flops. Left as latches, they have no partner in the RTL. The synthesis hints are then refused as a control hazard, and the check falls back to pairing registers by name, where every scan flop that holds its complement differs (2,792 points on the ECO'd top, 2,759 on the release). Without the buffers the only point that truly differs is the latches' power-up value at ``u_bank2.scan_in``. The helper opens only latches that are clocked from ``clk`` and fed from ``scan_in`` through buffers alone and are read by ``atc_bank`` pins alone, each port bit once. Any other latch stops the check.

``make eco-layout-diff`` runs the same search with ``--scan`` between the patched synthesis and the ECO'd netlist, with ``scan_en`` held low, and passes when only ``scan_out`` differs. The eight scan head latches have no partner in the synthesis, so the banks' ``scan_in`` pins behind them are not compared in full there. ``make equiv-eco`` covers them.
