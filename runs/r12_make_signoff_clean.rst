R12 make signoff from a clean checkout
======================================

``make signoff`` was run in a fresh clone of commit 2aa3d42, with an empty build folder and an empty
home folder. It rebuilt the block from synthesis to the merged GDS and ran the whole sign-off and the
project's own checks, in 28 minutes on 8 threads:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1371 s
         note: all: 96.7% by the design's own bench alone, which is what binds at a release
         note: control: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tignish_spe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   === signoff-run passed
   === scan-sim passed
   === reset-sim passed
   === clock-check passed
   === cell-check passed
   === pin-check passed
   signoff: 0 of 6 steps failed

Every figure equals R11's (setup +23.8 ps, hold +8.0 ps, 44,750 cells, 67.3 mW), so the flow rebuilds
the signed-off layout from the committed files. The mutant that survived R11 is caught by the new
``core_reset`` run, and the one left to the design's own runs is the counter saturation constant,
which the counter-saturation bench catches. Later commits change documents only.
