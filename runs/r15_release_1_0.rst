R15 release 1.0 from a clean checkout
=====================================

Release 1.0 is commit c2f58fe. In a fresh clone of it, with an empty build folder and an empty home
folder, ``make signoff RELEASE=1`` rebuilt the block from synthesis to the merged GDS and ran the
whole sign-off under the release bars and the project's seven own steps, in 34 minutes on 8 threads.
``make views`` then built and checked the hand-off views, and CI (``.ci/run``) passed in another
fresh clone of the same commit.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1580 s
         note: survivor 23 (all): rtl/spe_hist_update.sv:72: bit 5 of a constant inverted in
         'total[16] ? 16'hffff : total[15:0]', in the logic of u_hist_update.sum_word
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_frame=512 synth_cells=44750 die_area_um2=45387 core_area_um2=43530
   cell_area_um2=7506.9 wire_length_um=5.0866e+05 power_mw=67.26 period_ns=0.904
   setup_slack_ns=0.023803 hold_slack_ns=0.00801 timed_endpoints=35400 exceptions=15
   SIGNOFF PASS tignish_spe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   === crossing-sim passed
   signoff: 0 of 7 steps failed

The final DEF, netlist and parasitics equal those of the build behind R14 apart from their date
lines, and every figure equals R14's and R11's. The project's own steps gave:

.. code-block:: text

   check_clocks: PASS SS clk_core: largest insertion delay 312.2 ps (limit 350)
   check_clocks: PASS SS clk_core: 345 port registers, furthest +17.0 ps from the mean (limit 30)
   PASS SLVT on 0.0 % of the cells (at most 25 %); LVT 32.0 %, RVT 68.0 %
   PASS starting utilisation 54.2 % (54 +- 1.0)
   PASS outline: die 0.000 0.000 259.416 174.960 um (fixed at 0.000 0.000 259.416 174.960)
   crossing-sim: 0 of 52 runs failed
   SCAN SIM PASS
   RESET SIM PASS

``make views`` wrote the GDS, LEF abstract, pin order, netlists with and without supply pins, the
slow and fast timing models, SPEF and the plain SDC of both modes, and passed its checks:

.. code-block:: text

   pin_order: PASS 370 ports of the pin order against 370 signal pins of tignish_spe in tignish_spe.lef, 0 faults
   port_slacks: PASS 14 port slacks of the sign-off run within 15.0 ps in the read-back, 0 not
   views: PASS clock-to-output: 0 fast arcs not below their slow ones, mean 244.9 ps fast against 469.5 ps slow
   views: 0 failures

CI on the clean clone ran its 12 steps in 11 minutes 48 seconds, all passing.

Attempts that failed
--------------------

The first attempt was made on commit b84cf3f. CI failed there in ``views-cases``: the pin order case
compared the floorplan case written from the fixed outline with an abstract of the older derived
outline, and 14 of its 15 pins were 0.3 to 0.8 um apart. Commit 66cffab cuts the abstract case from
the same build as the floorplan case. The same attempt asked for the release bars and the record in
one run, which the sign-off command refuses (``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of its own``); commit c2f58fe makes the Makefile refuse the
combination. A release run already under way on b84cf3f was stopped, since its commit could not be
the release.

The figures were then recorded in a run of their own on the same build (``make signoff-run
RECORD=1``, SIGNOFF PASS with 28 checks and the record written, 28 minutes). The written
``runs/signoff.csv`` equals the committed one, so the record is unchanged.
