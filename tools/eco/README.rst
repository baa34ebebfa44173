Functional ECO tools
====================

``tools/eco.mk``, included at the end of ``tools/tools.mk``, holds the tool steps of the ECO on release 1.1's routed top. ``flow/eco.mk`` runs the patched synthesis through ``eco_synth_top`` (the same ``tools/synth.tcl`` and constraints as the top) and the stage through ``ECO_PNR``, laypnr pinned to 8 threads.

``tools/eco/changed_ends.sh`` names the registers whose function the patch changed. ``tools/eco/cut_registers.py`` takes the new registers out of the patched netlist and makes their outputs inputs of both netlists, so that every other register pairs by name, and eqcheck then runs with ``registers: paired`` and ``search: points``, which lists every point that differs rather than stopping at the first. The expected verdict is INCONCLUSIVE (exit 2) with no point left undecided; any other outcome stops the step. The list goes to ``build/eco/diff/changed_ends.txt``.

``make equiv-eco`` proves ``build/eco/final/atc_top.v`` against the patched RTL in ``build/eco/src`` with ``tools/equiv/check.sh --scan``, as ``make equiv-top EQUIV_TOP_SCAN=1`` does for the release. On routed netlists that check fails for release 1.1's own top too (2,759 points differ, the banks' request pins among them), so it says nothing about the ECO yet.

``make eco-layout-diff`` runs the same search with ``--scan`` between the patched synthesis and the ECO'd netlist, with ``scan_en`` held low, and passes when only ``scan_out`` differs. The eight scan head latches have no partner in the synthesis, so the banks' ``scan_in`` pins behind them are not compared in full.
