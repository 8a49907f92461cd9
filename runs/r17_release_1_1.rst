R17 release 1.1 from a clean checkout
=====================================

Release 1.1 is commit cbb3310. In a fresh clone of it, with an empty build folder and an empty home
folder, ``make signoff RELEASE=1`` rebuilt release 1.0 from synthesis to the merged GDS, ran its
whole sign-off under the release bars and its six own steps, then applied the ECO's patches, ran the
ECO stage on the 1.0 database, and ran the ECO's whole sign-off under the release bars with its seven
own steps. All 16 steps passed in 57 minutes on 8 threads.

.. code-block:: text

   SIGNOFF PASS tignish_spe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 239 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_frame=512 synth_cells=44901 die_area_um2=45387 core_area_um2=43530
   cell_area_um2=7511.1 wire_length_um=5.1033e+05 power_mw=67.263 period_ns=0.904
   setup_slack_ns=0.023731 hold_slack_ns=0.008515 timed_endpoints=35404 exceptions=15
   SIGNOFF PASS tignish_spe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   === 1.1 driver-check passed
   signoff: 0 of 16 steps failed

Release 1.0's figures equal R15's. The ECO's equal those of its record run (R16): 64 cells added,
17 removed, none resized or moved, 178 nets rerouted, setup +23.7 ps at SS and hold +8.5 ps at FF.
The ECO's final DEF equals the one of the build behind R16 apart from its date lines. At the release
bars, coverage is 99.5% of lines and 99.2% of branches for both releases, and the mutant check
catches 29 of 30 and 20 of 20 control mutants for both; survivor 23, the counter-saturation
constant, is caught only by the extra bench.

In the clean build the ECO took 60 s: 17 s for the synthesis of the patched copy, 14 s for the stage
itself, 10 s for the final steps and 18 s for the GDS merge.

``make views`` then built and checked the hand-off views of both releases in 12 minutes. The views'
SPEF equals sign-off's extraction in wire capacitance (75.67 pF for 1.0, 75.95 pF for 1.1), and
every port slack of the read-back lies within 0.7 ps (1.0) and 1.1 ps (1.1) of sign-off's:

.. code-block:: text

   worst difference func SS: -1.1 ps, hold
   worst difference shift FF: -1.0 ps, hold
   wire capacitance SS: 75.95 pF in tignish_spe.slow.spef, 75.95 pF in the sign-off run's extraction, PASS
   port_slacks: PASS 14 port slacks of the sign-off run within 4.0 ps in the read-back, 0 faults
   pin_order: PASS 370 ports of the pin order against 370 signal pins of tignish_spe in tignish_spe.lef, 0 faults
   views: 0 failures

CI on another clean clone of cbb3310 ran its 14 steps in 11 minutes 53 seconds, all passing.

Not run
-------

The extra bench's 6.3-million-cycle run is not repeated on the netlists, as for release 1.0. The
crossing simulation runs on the RTL of each release, not on the netlists.
