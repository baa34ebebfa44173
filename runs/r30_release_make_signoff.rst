r30: make signoff from a clean checkout of 85fde8a, stopped at the ECO stage
============================================================================

Commit 85fde8a was cloned afresh, ``build/`` was linked to an empty folder, and ``make signoff THREADS=8 SIGNOFF_CORES=12 HANDOFF_RUN=r30`` was started. Both levels of release 1.1 were rebuilt to GDS and their views written, and the feed-point check passed. The ECO step then failed:

.. code-block:: text

   route-bank     PASS
   abstract-bank  PASS
   route-top      PASS
   abstract-top   PASS
   power-sources-check PASS
   route-eco      FAIL

.. code-block:: text

   tools/eco/changed_ends.sh build/atc_top/synth/atc_top.v build/eco/synth/atc_top.v ... build/eco/diff/ 8 2>&1 | tee build/eco/diff/changed_ends.log
   tee: build/eco/diff/changed_ends.log: No such file or directory
   make[1]: *** [tools/eco.mk:39: build/eco/diff/changed_ends.txt] Error 1

The rule that lists the changed registers wrote its log through ``tee`` into ``build/eco/diff``, which the checker's script makes itself, but only after ``tee`` has opened the log. In the build of run r29 that folder was left from earlier trials, so the fault did not show there. The rule now makes the folder first (commit 6da0336). The run was stopped once the bank's sign-off had started, since every later ECO step depended on the missing list, and run r31 repeated the whole build from a clean checkout of the fixed commit.
