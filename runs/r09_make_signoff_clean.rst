R09 make signoff from a clean checkout
======================================

``make signoff`` was run in a fresh clone of commit 1d3894b, with an empty build folder and an empty
home folder. It rebuilt the block from synthesis to the merged GDS and ran the whole sign-off and the
project's own checks, in 27 minutes on 8 threads:

.. code-block:: text

   SIGNOFF PASS tignish_spe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   === signoff-run passed
   === scan-sim passed
   === reset-sim passed
   === clock-check passed
   === cell-check passed
   === pin-check passed
   signoff: 0 of 6 steps failed

Every figure equals R08's (setup +21.2 ps, hold +7.6 ps, 45,746 cells, 67.6 mW), so the flow
rebuilds the signed-off layout from the committed files, and the ``record`` check now compares
against ``signoff.csv``.
