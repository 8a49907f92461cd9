R20 Release 1.2: make signoff RELEASE=1 from a clean checkout
=============================================================

Release 1.2 is commit 77fba66. A clean clone of it, with ``build`` linked to an empty folder and an
empty ``HOME``, ran ``make signoff RELEASE=1`` and then ``make views``. The run rebuilt release 1.0
from its sources, ran the 1.1 ECO stage on it and the grade's stage on the ECO's database, and signed
off all three under the release bars.

.. list-table::
   :header-rows: 1

   * - Step
     - 1.0
     - 1.1 (ECO)
     - 1.2 (grade)
   * - stage
     - full flow to GDS
     - ECO stage passed
     - grade stage passed
   * - sign-off, ``--release``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - own steps
     - 6 of 6 passed
     - 7 of 7 passed
     - 7 of 7 passed

``make signoff`` ended with ``signoff: 0 of 25 steps failed`` after 86 minutes on 8 threads. The
grade's own steps are the scan shift, the reset simulation of RTL and netlist, the 52 crossing runs at
``clk_core`` 813.8 ps, and the clock, cell, pin and driver checks. The grade's sign-off compared its
figures with the record of run R19 (``record`` 16 of 16) and met its goals (9 of 9)::

   PASS  frozen       7 of 7 items passed, 266 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_frame=512 synth_cells=44901 die_area_um2=45387 core_area_um2=43530
            cell_area_um2=7511.1 wire_length_um=5.1033e+05 power_mw=71.892 period_ns=0.8138
            setup_slack_ns=0.005046 hold_slack_ns=0.008515 timed_endpoints=35404 exceptions=15
   SIGNOFF PASS tignish_spe_grade: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: 0 of 25 steps failed

``make views`` then built and read back the views of the three releases in 8 min 25 s.

Figures of the grade
--------------------

The grade's figures equal those of the record run R19, so the stage repeats exactly on a clean build.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
   * - setup, func SS and FF at 813.8 ps
     - +5.0 ps, +247.5 ps
   * - setup, shift SS and FF
     - +785.4 ps, +1,263.2 ps
   * - hold, FF and SS, both modes
     - +8.5 ps, +19.6 ps
   * - cells resized, added, removed, moved; nets rerouted
     - 3,161, 0, 0, 0; 0
   * - SLVT, LVT, RVT share (own cell check)
     - 1.7%, 34.4%, 63.8%
   * - power at 813.8 ps, static IR drop
     - 71.89 mW, 1.12%
   * - port-register skew
     - 16.6 ps
   * - coverage at the release bars
     - 99.5% of lines, 99.2% of branches
   * - mutants, all and control
     - 96.7%, 100% (survivor 23, counter saturation, as in 1.1)
   * - bench
     - 512 cycles per frame at 813.8 ps

The views of 1.2 were read back within 1.1 ps of the 14 port slacks of this run, against the 4 ps
tolerance, and their SPEF has sign-off's wire capacitance (75.95 pF). Those of 1.0 were within 0.7 ps
(75.67 pF) and those of 1.1 within 1.1 ps (75.95 pF).

CI
--

CI passed on a clean clone of commit fca52ab, which differs from the release only in the grade's
crossing runs and documents (16 steps in 11 min 51 s), and on one of commit a04f198, which adds this
record and the documents' figures (16 steps in 9 min 54 s).
