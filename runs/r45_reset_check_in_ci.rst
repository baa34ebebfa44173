r45: a register left out of reset, and the reset check in CI
=============================================================

A copy of the RTL at commit 74d136c with one line changed, in the request bus's reset branch (``rtl/top/atc_request_bus.sv``, ``slot_wait_q <= 1'b0;`` replaced by an empty statement), passed every step of CI. This run put that copy through the project's reset check and through a two-state build of the same bench, to find which test sees it at the ports of ``atc_top``. The RTL of ``main`` is unchanged.

What the fault does
-------------------

``slot_wait_q`` holds a fill back one cycle before its fill slot, and it also lowers ``lookup_ready`` through ``slot_busy``. Left out of reset, it keeps its start value through the reset. If that value is 1, the first edge after the top leaves reset (X+3) loads ``lookup_ready`` low once more and loads a fill slot, which carries the fill registers' leftover contents to the bank that ``write_bank`` names.

Four-state reset check
----------------------

The reset check (``tests/reset/reset_tb.sv``) starts from an unknown state, holds ``rst_n`` low for six cycles, and checks the outputs until a lookup, a register read and one invalidation pass have run. CI did not run it; ``make signoff`` ran it on the routed netlists only.

.. list-table::
   :header-rows: 1

   * - Copy
     - ``make reset-rtl``
     - ``make reset-netlist`` (synthesized netlists)
   * - ``main`` (74d136c)
     - RESET PASS, 1.4 s
     - RESET PASS, 2.1 s
   * - ``slot_wait_q`` out of reset
     - RESET FAIL, 8 errors: ``lookup_ready`` unknown at X+4, and the three lookups' results with an unknown hit bit
     - RESET FAIL, 299 errors, of which the bench prints the first ten: ``lookup_ready`` unknown at X+4 and at two edges during the lookups, and the three results with unknown hit, page and permission bits

Two-state build
---------------

The same bench and RTL were built once with Verilator (``--x-initial unique``, outside the project's checks, not committed) and run with the registers' start values all 0, all 1, and random under seeds 1 to 6.

.. list-table::
   :header-rows: 1

   * - Copy
     - All 0
     - All 1
     - Random, seeds 1 to 6
   * - ``main`` (74d136c)
     - pass
     - pass
     - pass, all six
   * - ``slot_wait_q`` out of reset
     - pass
     - fail: readies 0 1 1 at X+4
     - fail under seeds 2, 3, 5 and 6 (readies 0 1 1 at X+4), pass under 1 and 4

In no run did a lookup after the reset hit, so the stray fill slot was seen only through ``lookup_ready``.

Decision
--------

The test that the fault lacked in CI is the reset check. CI now runs ``make reset-rtl`` beside the directed tests and ``make reset-netlist`` after synthesis. The two-state build was not made a check; the verification plan, section Not covered, lists what the four-state check cannot see.

CI with the reset check
-----------------------

``.ci/run`` of commit 5f9bcd0, run with an empty ``HOME`` and a bare environment on a clean clone, passed all 17 of its steps. The same clone with the one-line change above failed 2 of 17, ``reset-rtl`` and ``reset-netlist``, and passed the other 15, among them the sign-off command's bench, coverage and mutant steps on both levels and the directed tests.
