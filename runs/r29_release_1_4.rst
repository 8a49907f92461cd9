R29 Release 1.4
===============

``make signoff RELEASE=1`` ran in a clean clone of commit 9bc26b5 with an empty build folder and home,
as CI starts, on 8 threads, and then ``make views``. CI ran on another clean clone of the same commit
beside it.

Sign-off
--------

All 46 steps passed in 166 minutes (9,981 s): release 1.0 with its six own checks, the ECO, the grade
and the derivative with theirs, and the base (``make base``) with the whole sign-off run, the ECO's own
checks and the floorplan check on the placed and final databases with every spare unused::

    SIGNOFF PASS tignish_spe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tignish_spe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tignish_spe_grade: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tignish_spe_rows32: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tignish_spe_base: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: 0 of 46 steps failed

The base's final DEF is byte for byte the DEF of runs R26 to R28, and its figures equal theirs:
setup +25.1 ps at SS, hold +13.5 ps at FF, ``shift`` setup +978.6 ps, 67.48 mW, static IR drop 1.12%
(7.8 mV), port-register skew 17.4 ps, 54,153 placed cells and utilisation 56.3%. Its record check
compared 16 figures with R28, its goals held the die at 45,387.42 um2, and its frozen check found
ports, pin shapes, pin order and outline equal to 1.1's final layout. Under the release bars the
extra bench does not count: lines 99.5%, branches 99.2%, mutants 96.7% (survivor 23, the counter
saturation constant, as in 1.1) and control 100%. The own checks of the base passed: scan shift
through 8,036 flip-flops with 80 spares, the reset simulation of RTL and netlist, 52 crossing runs,
the clock check, the cell check with its 1,280 spares, the pin, driver and floorplan checks.

Released designs and views
--------------------------

``make compare-releases`` against the release run R24 found the floorplan, placed and final DEF,
final netlist and GDS of releases 1.0 to 1.3 equal apart from dates (0 of 16 files differ).
``make views`` then built and read back the views of all five in 13 min 8 s, with 0 failures each. The
base's port slacks in the read-back are within 4 ps of sign-off's, its wire capacitance equals
sign-off's (75.00 pF at both corners), and its LEF abstract equals 1.1's in size, origin, 372 pins
and 410 pin shapes (``make lef-compare``). ``make leakage`` in the same clone gave the base 226.48 uW
at SS and 21.42 uW at TT by the timer's default activity, and 329.46 and 31.46 uW as the state
average; 1.0 to 1.3 gave their figures of R24. The spare table written from the base's final
database equals ``doc/base_spare_cells.tsv``.

CI on the other clone passed its 21 steps in 21 min 25 s, beside the release run.
