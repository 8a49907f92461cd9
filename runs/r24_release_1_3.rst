R24 Release 1.3
===============

Release 1.3 was run from a clean clone of commit 72e2b29 with an empty build folder and an empty
home, as CI starts: ``make signoff RELEASE=1`` and then ``make views``, 8 threads.

.. code-block:: text

   SIGNOFF PASS tignish_spe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tignish_spe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tignish_spe_grade: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tignish_spe_rows32: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: 0 of 35 steps failed

The run took 108 minutes, from 1.0's synthesis to the derivative's last own check, and ``make views``
another 11 minutes, with every view check passing for all four releases. The derivative's read-back
port slacks lie within 0.3 ps of sign-off's (4 ps tolerance), and its wire capacitance equals
sign-off's (49.24 pF). CI passed on another clean clone of the same commit beside this run, 21 steps
in 16 min 42 s.

Under the release bars the derivative's record check compared its figures with R23's and found them
within their bounds. Its frozen check found 0 changes of ports and pin order against release 1.1, and
its goals passed (die 33,472.3 um2 at most 33,472.3). Coverage by the design's own bench alone is
99.5% of lines and 99.2% of branches. 29 of 30 mutants and all 20 control mutants were caught. The
survivor is the counter-saturation constant of the histogram update, as survivor 23 is in the 64-row
releases, which only the 6.3-million-cycle extra bench catches (the path through the build link is
shortened here):

.. code-block:: text

   survivor 21 (all): rows32/src/rtl/spe_hist_update.sv:72: bit 5 of a constant inverted in
   'total[16] ? 16'hffff : total[15:0]', in the logic of u_hist_update.sum_word

Every own step passed for every release, the derivative's crossing runs included (52 of 52 at 32
rows). The derivative's build equals that of R22 and R23: its synthesized netlist, floorplan, placed
and final DEF, final netlist and GDS are equal apart from dates. ``make compare-releases`` against the
build of release run R20 found releases 1.0 to 1.2 unchanged:

.. code-block:: text

   compare_builds: flow/floorplan/tignish_spe.def equal apart from dates
   compare_builds: flow/place/tignish_spe.def equal apart from dates
   compare_builds: flow/final/tignish_spe.def equal apart from dates
   compare_builds: flow/final/tignish_spe.v equal apart from dates
   compare_builds: flow/final/tignish_spe.gds equal apart from dates
   compare_builds: eco/flow/final/tignish_spe.def equal apart from dates
   compare_builds: eco/flow/final/tignish_spe.v equal apart from dates
   compare_builds: eco/flow/final/tignish_spe.gds equal apart from dates
   compare_builds: grade/flow/final/tignish_spe.def equal apart from dates
   compare_builds: grade/flow/final/tignish_spe.v equal apart from dates
   compare_builds: grade/flow/final/tignish_spe.gds equal apart from dates
   compare_builds: 0 of 11 files differ

In another clean clone of the release commit, a plain ``python3 tests/gen_cases.py`` rewrote the
locked 64-row cases without a change (``git status`` clean), and ``make rows32-cases`` rewrote the
32-row cases without a change.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (R17)
     - 1.3 (R24)
   * - setup, func, SS
     - +23.7 ps
     - +30.0 ps
   * - hold, FF
     - +8.5 ps
     - +9.3 ps
   * - power, TT, workload
     - 67.26 mW
     - 50.83 mW
   * - static IR drop
     - 1.03%
     - 0.99%
   * - die
     - 45,387 um2
     - 33,472 um2
   * - placed cells
     - 53,296
     - 46,233

Not run: the derivative has no 48-row sibling and none was built. The comparison of 1.0 to 1.2 covers
the files that ``make compare-releases`` lists; the parasitics and the views were not compared.
