Runs
====

One row per run that decided something. Slack is clk_core setup at SS in the ``func`` mode unless the
row says otherwise. Placement rows use placement parasitics and ideal clocks. The records beside
this table give the paths, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - R01
     - before 95f5832
     - synthesis
     - estimate met
     - 
     - not run
     - 
     - 
     - 6,259 (46,093 cells)
     - ``r01_first_synthesis.rst``
   * - R02
     - before 85f2146
     - detailed placement
     - -124.5
     - -490.7
     - not run
     - not run
     - not run
     - 
     - ``r02_placement_timing.rst``
   * - R03
     - 85f2146
     - detailed placement
     - +33.8
     - 0
     - not run
     - not run
     - not run
     - 6,136 at synthesis (45,024 cells)
     - ``r02_placement_timing.rst``
   * - R04
     - dafef73
     - four-state simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r04_four_state_restart.rst``
   * - R05
     - 637e28a
     - clock tree
     - +16.1
     - 0
     - +15.0 (margin)
     - 
     - 
     - 2,264 hold buffers (was 10,537)
     - ``r05_clock_tree.rst``
   * - R06
     - 637e28a
     - global route
     - +14.65
     - 0
     - +15.01
     - 0 (was 2)
     - 
     - 
     - ``r06_global_route.rst``
   * - R07a
     - before dafef73
     - whole sign-off, stopped in gate-level simulation
     - +24.4 (SS)
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 
     - ``r07_signoff_runs.rst``
   * - R07b
     - 637e28a
     - whole sign-off, 27 checks pass
     - +21.2 (SS)
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 7,565 (56.1%)
     - ``r07_signoff_runs.rst``
   * - R08
     - 637e28a
     - whole sign-off, SIGNOFF PASS
     - +21.2 (SS)
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 7,565 (56.1%)
     - ``r08_signoff_pass.rst``
   * - R09
     - 1d3894b
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +21.2 (SS)
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 7,565 (56.1%)
     - ``r09_make_signoff_clean.rst``
   * - R10
     - f775f97
     - review cases, rebuild to global route and the clock check
     - +11.6 (global route)
     - 0
     - +15.0 (margin)
     - 0 (was 2)
     - 
     - 6,081 at synthesis (44,750 cells)
     - ``r10_second_review.rst``
   * - R11
     - f775f97
     - whole sign-off, SIGNOFF PASS
     - +23.8 (SS)
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 7,507 (56.1%)
     - ``r11_signoff_pass.rst``
   * - R12
     - 2aa3d42
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +23.8 (SS)
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 7,507 (56.1%)
     - ``r12_make_signoff_clean.rst``
   * - R13
     - 2912c6e
     - mutant check, default and seed 2 draws
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r13_mutant_survivors.rst``
   * - R14
     - cba01f6
     - fixed outline, whole sign-off with ``--release``, SIGNOFF PASS
     - +23.8 (SS)
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 7,507 (56.1%)
     - ``r14_fixed_outline_release.rst``
   * - R15
     - c2f58fe
     - release 1.0: ``make signoff RELEASE=1`` from a clean checkout, SIGNOFF PASS; views; CI
     - +23.8 (SS)
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 7,507 (56.1%)
     - ``r15_release_1_0.rst``
   * - R16
     - 4886c1f
     - ECO stage on the 1.0 database and its whole sign-off with ``--record``, SIGNOFF PASS
     - +23.7 (SS)
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 7,511 (56.1%)
     - ``r16_eco_irq_flop.rst``
   * - R17
     - cbb3310
     - release 1.1: ``make signoff RELEASE=1`` from a clean checkout, 1.0 and the ECO, SIGNOFF PASS
       for both; views of both; CI
     - +23.7 (SS)
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 7,511 (56.1%)
     - ``r17_release_1_1.rst``
   * - R18
     - see record
     - analysis of the 1.1 final database at 813.8 ps, no ECO
     - -66.5 (SS, 813.8 ps)
     - -31,737
     - +7.8 (FF)
     - 
     - 
     - 7,511
     - ``r18_grade_analysis.rst``
   * - R19
     - b3eeac1
     - grade attempt 1: Vt swaps, most saving first; sign-off timing, frozen and goals
     - +5.0 (SS, 813.8 ps)
     - 0
     - +8.5 (FF)
     - 
     - 
     - 7,511; 2.6% SLVT
     - ``r19_grade_eco.rst``
   * - R19
     - 1b47c51
     - grade attempt 2: leakage-aware swaps and SLVT recovery; whole sign-off with ``--record``,
       SIGNOFF PASS
     - +5.0 (SS, 813.8 ps)
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 7,511; 1.7% SLVT
     - ``r19_grade_eco.rst``
   * - R20
     - 77fba66
     - release 1.2: ``make signoff RELEASE=1`` from a clean checkout, 1.0, the ECO and the grade,
       SIGNOFF PASS for all three; views of all three
     - +5.0 (SS, 813.8 ps)
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 7,511; 1.7% SLVT
     - ``r20_release_1_2.rst``
   * - R21
     - 09c5093, e5377c8
     - derivative: first synthesis and outline, the review's trial placement of the plan; 1.0 to 1.2
       rebuilt by the changed shared scripts and compared with R20
     - 
     - 
     - 
     - 
     - 
     - 5,521 (40,308 cells); 6,039 with scan twins
     - ``r21_rows32_synthesis.rst``
   * - R22
     - cb24610
     - derivative: floorplan to GDS and sign-off, every check but the record passes
     - +30.0
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 6,632; die 33,472 um2
     - ``r22_rows32_layout.rst``
   * - R23
     - cb24610
     - derivative: record run, SIGNOFF PASS, figures written to ``signoff.csv``; views; leakage of
       every release
     - +30.0
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 6,632; die 33,472 um2
     - ``r23_rows32_record.rst``
   * - R24
     - 72e2b29
     - release 1.3: ``make signoff RELEASE=1`` from a clean checkout, 1.0, the ECO, the grade and the
       derivative, SIGNOFF PASS for all four, 0 of 35 steps failed; views of all four; 1.0 to 1.2 equal
       to R20
     - +30.0 (derivative)
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 6,632; die 33,472 um2
     - ``r24_release_1_3.rst``

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run record
   * - 1.0
     - c2f58fe
     - ``r15_release_1_0.rst``
   * - 1.1
     - cbb3310
     - ``r17_release_1_1.rst``
   * - 1.2
     - 77fba66
     - ``r20_release_1_2.rst``
   * - 1.3
     - 72e2b29
     - ``r24_release_1_3.rst``
