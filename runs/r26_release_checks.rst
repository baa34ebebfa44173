r26: release bars of release 1.1
================================

On the build of run r25 (commit af4abb7), ``signoff run signoff/atc_bank.toml --release`` and then ``signoff run signoff/atc_top.toml --release`` ran, one at a time, each into a folder of its own:

.. code-block:: text

   SIGNOFF PASS atc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Nothing is open in signoff/pending. The figures equal those of run r25's sign-off runs.
