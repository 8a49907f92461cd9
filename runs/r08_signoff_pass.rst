R08 Whole sign-off run: SIGNOFF PASS
====================================

The third whole run was made with ``--record`` on the layout of commit 637e28a (RTL of commit
dafef73), after ``pstrb[3]`` was allowed as an unread input. It took 26 minutes at ``-j 8`` and gave
SIGNOFF PASS. Its figures are in ``signoff.csv``, which the ``record`` check of later runs compares
with. The verdict lines of the report:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 51 s
   PASS  placement    4 of 4 items passed, 51 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  crossings    7 of 7 items passed, 188 s
   PASS  macros       7 of 7 items passed, 219 s
   PASS  bench        14 of 14 items passed, 224 s
   PASS  electrical   13 of 13 items passed, 259 s
   PASS  parasitics   3 of 3 items passed, 260 s
   PASS  slack        36 of 36 items passed, 267 s
   PASS  corners      11 of 11 items passed, 267 s
   PASS  coverage     3 of 3 items passed, 288 s
   PASS  lvs          7 of 7 items passed, 335 s
   PASS  routing      5 of 5 items passed, 709 s
   PASS  power        4 of 4 items passed, 720 s
   PASS  rtl          7 of 7 items passed, 744 s
   PASS  gatesim      20 of 20 items passed, 939 s
   PASS  ir           2 of 2 items passed, 1044 s
   PASS  exceptions   3 of 3 items passed, 1092 s
   PASS  clocks       16 of 16 items passed, 1093 s
   PASS  constrained  19 of 19 items passed, 1093 s
   PASS  sdc          21 of 21 items passed, 1094 s
   PASS  mutants      2 of 2 items passed, 1371 s
   PASS  drc          3 of 3 items passed, 1560 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tignish_spe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Notes that the report gives with them, in short: paths that touch the SRAMs are estimates, since
their timing view is typical only; one set of RC rules serves both corners; the static drop is fed
over the 12 M9 pin shapes of each rail, with no bump positions given; the DRC deck ran on 94 of the
die's 468 windows, and 43,635 markers lie in 14 rules that stock blocks break too; the SRAMs are
black boxes for DRC and LVS; the reset inputs are timed by ``set_max_delay`` alone; coverage is
99.5% of lines and 99.2% of branches; mutants 96.7% of all and 100% of control.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack (func, SS)
     - +21.2 ps
   * - hold slack (FF)
     - +7.6 ps
   * - cells after synthesis
     - 45,746
   * - cell area
     - 7,565 um2
   * - core, die
     - 43,613 um2, 45,472 um2
   * - wire length
     - 510,869 um
   * - power (workload, typical)
     - 67.6 mW
