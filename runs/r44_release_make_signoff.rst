r44: release 2.2 from a clean checkout, with the release bars
===============================================================

``make signoff THREADS=8 SIGNOFF_CORES=12 HANDOFF_RUN=r44 SIGNOFF_RELEASE=--release`` ran on a clean clone of commit 30e2a9d, beside the locked files, with ``build/`` linked to an empty folder. It took 47 minutes and built each level once, from synthesis to GDS and views. The routed DEFs of both levels equal run r43's byte for byte.

.. code-block:: text

   signoff-bank   PASS     SIGNOFF PASS atc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-top    PASS     SIGNOFF PASS atc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       18 of 18 items passed, 0 s
   handoff        FAIL     log in build/signoff-steps/handoff.log
   14 passed, 1 failed

Both sign-off runs passed with the release bars, their figures equal to the committed record (18 of 18 at each level), the lock compared and every goal met. Scan through both routed levels, the reset check, metrics, the arm check and its cases, flat timing (setup +22.7 ps, hold +10.1 ps in ``func`` and +15.4 ps in ``shift`` at FF, every budget held) and the equivalence of both routed netlists passed.

The hand-off step failed on the top's ``func`` file for SS, as in run r43: ``result_id[0]`` reads -4.82 ps there against +22.8 ps in the flow, which credits 27.8 ps of clock reconvergence pessimism that a reference given as a value cannot earn. The bank's four files and the top's other three pass. The item stays in signoff/pending.
