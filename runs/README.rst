Runs
====

One row per run that decided something. Slack is clk_core setup at SS in the ``func`` mode unless the
row says otherwise. Placement rows use placement parasitics and ideal clocks. The records beside
this table, named by their titles, give the paths, the cause and the fix.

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
     - First synthesis and the histogram row count
   * - R02
     - before 85f2146
     - detailed placement
     - -124.5
     - -490.7
     - not run
     - not run
     - not run
     - 
     - Placed timing and the histogram write path
   * - R03
     - 85f2146
     - detailed placement
     - +33.8
     - 0
     - not run
     - not run
     - not run
     - 6,136 at synthesis (45,024 cells)
     - Placed timing and the histogram write path
   * - R04
     - dafef73
     - four-state simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - Unknown quasi-peak state after a restart in four-state simulation
   * - R05
     - 637e28a
     - clock tree
     - +16.1
     - 0
     - +15.0 (margin)
     - 
     - 
     - 2,264 hold buffers (was 10,537)
     - SRAM clock pins on the register tree
   * - R06
     - 637e28a
     - global route
     - +14.65
     - 0
     - +15.01
     - 0 (was 2)
     - 
     - 
     - Global route: SRAM pins off the tracks, overflow at the channel mouths
   * - R07a
     - before dafef73
     - whole sign-off, stopped in gate-level simulation
     - +24.4 (SS)
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 
     - Whole sign-off runs
   * - R07b
     - 637e28a
     - whole sign-off, 27 checks pass
     - +21.2 (SS)
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 7,565 (56.1%)
     - Whole sign-off runs
   * - R08
     - 637e28a
     - whole sign-off, SIGNOFF PASS
     - +21.2 (SS)
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 7,565 (56.1%)
     - Whole sign-off run: SIGNOFF PASS
   * - R09
     - 1d3894b
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +21.2 (SS)
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 7,565 (56.1%)
     - make signoff from a clean checkout
   * - R10
     - f775f97
     - review cases, rebuild to global route and the clock check
     - +11.6 (global route)
     - 0
     - +15.0 (margin)
     - 0 (was 2)
     - 
     - 6,081 at synthesis (44,750 cells)
     - Cases of the second review, the reload after a core reset, and the rebuild
   * - R11
     - f775f97
     - whole sign-off, SIGNOFF PASS
     - +23.8 (SS)
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 7,507 (56.1%)
     - Whole sign-off run on the rebuild: SIGNOFF PASS
   * - R12
     - 2aa3d42
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +23.8 (SS)
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 7,507 (56.1%)
     - make signoff from a clean checkout
   * - R13
     - 2912c6e
     - mutant check, default and seed 2 draws
     - 
     - 
     - 
     - 
     - 
     - 
     - Mutant survivors of the second draw
   * - R14
     - cba01f6
     - fixed outline, whole sign-off with ``--release``, SIGNOFF PASS
     - +23.8 (SS)
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 7,507 (56.1%)
     - fixed outline and the first release run
   * - R15
     - c2f58fe
     - release 1.0: ``make signoff RELEASE=1`` from a clean checkout, SIGNOFF PASS; views; CI
     - +23.8 (SS)
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 7,507 (56.1%)
     - release 1.0 from a clean checkout
   * - R16
     - 4886c1f
     - ECO stage on the 1.0 database and its whole sign-off with ``--record``, SIGNOFF PASS
     - +23.7 (SS)
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 7,511 (56.1%)
     - ECO for release 1.1: irq from a flip-flop, ID version 2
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
     - release 1.1 from a clean checkout
   * - R18
     - see record
     - analysis of the 1.1 final database at 813.8 ps, no ECO
     - -66.5 (SS, 813.8 ps)
     - -31,737
     - +7.8 (FF)
     - 
     - 
     - 7,511
     - Speed grade analysis: release 1.1 timed at 813.8 ps
   * - R19
     - b3eeac1
     - grade attempt 1: Vt swaps, most saving first; sign-off timing, frozen and goals
     - +5.0 (SS, 813.8 ps)
     - 0
     - +8.5 (FF)
     - 
     - 
     - 7,511; 2.6% SLVT
     - Speed grade ECO: Vt swaps on the 1.1 routed database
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
     - Speed grade ECO: Vt swaps on the 1.1 routed database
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
     - Release 1.2: make signoff RELEASE=1 from a clean checkout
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
     - Derivative: first synthesis, outline, shared scripts and review
   * - R22
     - cb24610
     - derivative: floorplan to GDS and sign-off, every check but the record passes
     - +30.0
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 6,632; die 33,472 um2
     - Derivative: first layout and sign-off run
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
     - Derivative: record run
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
     - Release 1.3
   * - R25
     - 4fea43c
     - the base's spare plan, sized against 1.1's change (119 cells as whole cones, about 18 as a
       patch), and its review: 14 findings, design review R30 to R43
     - 
     - 
     - not run
     - 
     - 
     - 144.6 of spares planned
     - Base: spare-cell plan and its review
   * - R26
     - e85a746 to 2c912d0
     - the base's first layout: stitching stopped on the spare flip-flops' open outputs (ODB-0440);
       placement +34.6, a region holding both detector lanes under the state banks -93.2 (dropped);
       global route +14.0 and hold +15.1; first sign-off run 28 checks passed, goal rounded and record
       missing
     - +25.1
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 7,597 (1,280 spares)
     - Base: first layout and sign-off run
   * - R27
     - 71c8e6e
     - metal-only trial on the base: a spare repeater and a spare flip-flop taken into use, 6 nets
       rerouted on M1 to M7, base layers held, no cell added, removed, moved or resized
     - +25.1
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 7,597
     - Base: metal-only trial
   * - R28
     - 2c912d0
     - record run of the base: SIGNOFF PASS, 29 checks, 14 figures recorded
     - +25.1
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 7,597
     - Base: record run
   * - R29
     - 9bc26b5
     - release 1.4: ``make signoff RELEASE=1`` from a clean checkout, 1.0 to 1.3 and the base, SIGNOFF PASS
       for all five, 0 of 46 steps failed; views of all five, the base's LEF equal to 1.1's; 1.0 to 1.3
       equal to R24
     - +25.1 (base)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 7,597; die 45,387 um2
     - Release 1.4
   * - R30
     - 9500694 to 6d3e550
     - analysis of the base's final database (release run R29): 4,198 hold-repair cells by endpoint
       class, 2,957 on scan inputs; HB1xp67 to HB4xp67 chains in their place estimated at 3,115 cells,
       231.2 um2 against 355.9 and 1.88 uW against 10.41 uW of leakage at SS; no layout
     - +25.1 (SS)
     - 0
     - +13.5 (FF)
     - 
     - 
     - 7,597 (355.9 in hold cells)
     - Base: hold-repair cells by endpoint class
   * - R31
     - 3aa38e9 to c95b942
     - directed handshake runs at 13 clockings (merge window and reload, both settled as the interface
       now states, failing variants failing); the base rebuilt from synthesis with its final DEF equal
       to R29's, its floorplan check passing with the spare flip-flops counted by clock; 0 of 21 files
       differing from R29 in ``make compare-releases``
     - +25.1 (base, R29)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 7,597
     - Interface corrections, spare clock count and the base in the release comparison
   * - R32
     - 9e4a467 to 149dd84
     - release 1.5's crossing fix on the base by metal alone: the first form failed the crossing
       list, equivalence (an inverter rewired) and 15 of 52 crossing runs (a reset-end gap); the
       second took 22 spares, routed 45 nets again and passed its own checks and the record run,
       SIGNOFF PASS with 29 checks; directed runs 0 of 78 failed, 0 of 10 cases missed; structure
       passing on 1.0 to 1.4 with the narrowed allowances
     - +25.1
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 7,597 (22 spares in use)
     - Release 1.5: crossing fix by metal alone
   * - R33
     - 0f7bfa4
     - release 1.5: ``make signoff RELEASE=1`` from a clean checkout, 1.0 to 1.4 and the fix, SIGNOFF
       PASS for all six, 0 of 56 steps failed; 1.0 to 1.4 equal to R32's build, the fix equal to its
       record run
     - +25.1 (fix)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 7,597; die 45,387 um2
     - Release 1.5
   * - R34
     - 78b7c11 to b9440fb
     - directed ``reload_time`` run: the reload's load edge after core resets of 1 ns to 1 us, 40 to
       73 with no hold and up to 84 with one synchroniser late; directed runs 0 of 104 failed, 0 of 12
       cases missed; the interface's APB reset row and the specification's load time corrected
     - +25.1 (fix, R33)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 7,597
     - Two reset statements of release 1.5

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run record
   * - 1.0
     - c2f58fe
     - release 1.0 from a clean checkout
   * - 1.1
     - cbb3310
     - release 1.1 from a clean checkout
   * - 1.2
     - 77fba66
     - Release 1.2: make signoff RELEASE=1 from a clean checkout
   * - 1.3
     - 72e2b29
     - Release 1.3
   * - 1.4
     - 9bc26b5
     - Release 1.4
   * - 1.5
     - 0f7bfa4
     - Release 1.5
