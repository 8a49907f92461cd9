R33 Release 1.5
===============

``make signoff RELEASE=1`` ran in a clean clone of commit 0f7bfa4 with an empty build folder and home,
as CI starts, on 8 threads, beside CI on another clean clone. The clone was then moved on to commit
f286ca3, which adds ``make fix-views`` and documents and changes no input of a stage, and ``make
views`` and ``make compare-releases`` ran in it.

Sign-off
--------

All 56 steps passed in 148 minutes (8,866 s): releases 1.0 to 1.4 with their own checks as in R29,
and the fix (``make fix``) with the whole sign-off run and its own checks, among them the floorplan
check on the final database with the spares in use::

    SIGNOFF PASS tignish_spe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tignish_spe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tignish_spe_grade: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tignish_spe_rows32: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tignish_spe_base: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tignish_spe_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: 0 of 56 steps failed

The structure check of every release passed with the narrowed allowances, listing 6 constant outputs
and 17 unread inputs, and the crossing check of every release passed with the reload wait's entry in
its own include. The fix's figures equal those of its record run (R32): setup +25.1 ps at SS, hold
+13.5 ps at FF, ``shift`` setup +978.6 ps, 67.48 mW, static IR drop 1.12% (7.8 mV), port-register
skew 17.3 ps, 54,153 placed cells and utilisation 56.3%. Its record check compared its figures with
R32, its goals held the die at 45,387.42 um2 with no cell added, removed, moved or resized, and its
frozen check found the base layers, ports, pin shapes, pin order and outline equal to the base's
final layout, with 45 nets routed again. Under the release bars the extra bench does not count: lines
99.5%, branches 99.2%, mutants 96.7% (survivor 23, the counter saturation constant, as in 1.1 to 1.4)
and control 100%. The fix's own checks passed: scan shift through 8,036 flip-flops with 80 spares,
chain 15 at 183, the reset simulation of RTL and netlist, 52 crossing runs, the clock, cell, pin,
driver and floorplan checks.

Released designs and views
--------------------------

``make compare-releases`` against the working build of R32 found the floorplan, placed and final DEF,
final netlist and GDS of releases 1.0 to 1.4 equal apart from dates (0 of 21 files differ), and
``scripts/compare_builds.py`` found the fix's final DEF, netlist and GDS equal to those of its record
run (0 of 3). ``make views`` then built and read back the views of all six in 14 min 17 s, with 0
failures each. The fix's port slacks in the read-back are within 4 ps of sign-off's, its wire
capacitance equals sign-off's (75.07 pF at both corners), and its LEF abstract equals the base's in
size, origin, 372 pins and 410 pin shapes (``make fix-views``).

CI on the other clone, of commit fc37e85, passed its 27 steps in 23 min 37 s beside the release run.
