R11 Whole sign-off run on the rebuild: SIGNOFF PASS
===================================================

The whole run was made with ``--record`` on the layout rebuilt for the RTL of commit f775f97 with the
flow of commit 7f8547b and the tests of commit de96de7. It took 32 minutes at ``-j 8`` and gave
SIGNOFF PASS, and its figures replaced those of R08 in ``signoff.csv``. The verdict lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  placement    4 of 4 items passed, 84 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  grid         7 of 7 items passed, 102 s
   PASS  crossings    7 of 7 items passed, 166 s
   PASS  macros       7 of 7 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  bench        16 of 16 items passed, 217 s
   PASS  lvs          7 of 7 items passed, 421 s
   PASS  electrical   13 of 13 items passed, 479 s
   PASS  parasitics   3 of 3 items passed, 482 s
   PASS  slack        36 of 36 items passed, 485 s
   PASS  corners      11 of 11 items passed, 485 s
   PASS  coverage     3 of 3 items passed, 488 s
   PASS  power        4 of 4 items passed, 854 s
   PASS  routing      5 of 5 items passed, 1046 s
   PASS  constrained  19 of 19 items passed, 1302 s
   PASS  clocks       16 of 16 items passed, 1302 s
   PASS  exceptions   3 of 3 items passed, 1302 s
   PASS  sdc          21 of 21 items passed, 1303 s
   PASS  gatesim      24 of 24 items passed, 1357 s
   PASS  ir           2 of 2 items passed, 1373 s
   PASS  rtl          7 of 7 items passed, 1637 s
   PASS  mutants      2 of 2 items passed, 1786 s
         note: all: 93.3% by the design's own bench alone, which is what binds at a release
         note: survivor 3 (all): rtl/spe_apb.sv:140: u_apb.reload_blocked_seen inverted
   PASS  drc          3 of 3 items passed, 1874 s
   SIGNOFF PASS tignish_spe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Mutant 3 makes the register block raise ``CONFIG_ERROR`` in every cycle while a reload stays
refused, instead of once. No run had a core reset while the registers held values that a commit
would refuse. It survived every run, the counter-saturation bench included. The ``core_reset`` run
now has a third core reset with ``TRACE_FRAMES`` at 0 and no commit: no reload may follow,
``CONFIG_ERROR`` is set once and, once cleared, stays clear while the values are still refused, and a
valid write then brings the reload by itself. The mutant fails that run (6 errors, ``CONFIG_ERROR``
set again after the clear), and the design passes it. The other mutant that the design's own runs miss (23, the saturation
constant of the histogram counters) is caught by the counter-saturation bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - R08
     - R11
   * - setup slack (func, SS)
     - +21.2 ps
     - +23.8 ps
   * - hold slack (FF)
     - +7.6 ps
     - +8.0 ps
   * - cells after synthesis
     - 45,746
     - 44,750
   * - cell area
     - 7,565 um2
     - 7,507 um2
   * - core, die
     - 43,613 um2, 45,472 um2
     - 43,530 um2, 45,387 um2
   * - wire length
     - 510,869 um
     - 508,662 um
   * - power (workload, typical)
     - 67.6 mW
     - 67.3 mW
   * - mutants, own and extra bench
     - 96.7%, control 100%
     - 96.7% (29 of 30), control 100%
