R26 Base: first layout and sign-off run
=======================================

The base's first layout ran from version 2's synthesis with the shared scripts and ``flow/base.mk``
(8 threads), after the plan's review (run R25) and with its sign-off configuration committed. The
spares are inserted in the stitching hook after global placement.

Released designs
----------------

The spare insertion hangs on the shared stitching script, which now defines its placement helper
ahead of the hook, so releases 1.0 to 1.3 were placed again from global placement on (``make grade
rows32`` in the working build, 8 threads). ``make compare-releases`` against the release run R24
found their floorplan, placed and final DEF, final netlist and GDS equal apart from dates, 0 of 16
files different, the derivative's five files included. No later change touched a script or setting
that builds those releases; the release run R29 compares them again.

Insertion and placement
-----------------------

The first placement (commit e85a746) stopped in scan stitching::

    [ERROR ODB-0440] Attempt to connect iterm u_detector0.average_shift\[4\]$_DFFE_PP_/SI to a null net

The spare flip-flops were created with an open output, and the stitcher chains a register's QN net
into the next SI. Each spare flip-flop now gets a net on its output when it is inserted (de8af8e).
The second placement inserted every group and stitched the spare flip-flops with the others::

    spare_cells: 1280 cells in 80 groups, tiles of 15.94 x 16.93 um, flip-flops on pclk in tiles 9,2 9,1 9,3 8,2
    scan_stitch: chain 8, clk_core, 523 registers, ends at spare_8_4_SDFHx1_0
    scan_stitch: chain 15, pclk, 183 registers, ends at spare_9_3_SDFHx1_0

Chains 0 to 14 hold 523 or 524 registers, 5 or 6 more than in 1.0, and chain 15 holds 183, the 179
of release 1.1 and the four ``pclk`` spares. Two chains end on a spare flip-flop, which the spare
table marks. Placement closed at +34.6 ps (49,497 cells). The floorplan check measured the spares on
the placed design: the nearest spare of each kind lies at most 22.4 um from any cell of the band
(bound 28.5 um) and 103.7 um from any cell above it (bound 105 um), and utilisation is 55.27% with
the spares and 54.94% without them.

The picture (``doc/images/base_placed.png``) shows the groups in their grid, and detector lane 0
under the state banks with lane 1 spread from there to the east half of the band, as in release 1.0.
To follow the Floorplan section's text, both lanes' registers were then held in a region under the
state banks (x up to 110 um) in a scratch build:

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ps)
     - Cells
   * - lanes placed freely
     - +34.6
     - 0
     - 49,497
   * - both lanes' registers in a region under the state banks
     - -93.2
     - -12,058
     - 55,764

The region holds the registers but not their unnamed logic, which stayed outside it, so the lanes'
own pipeline paths failed (``u_detector0.charge_high_3`` from ``charge_difference_2``). The region was
dropped, and the Floorplan section now describes the free placement.

Routing and sign-off
--------------------

Global routing had no overflow, with setup +14.0 ps and hold +15.1 ps, and the base went on to GDS.
The first sign-off run passed 28 checks and failed two:

- ``goals``: ``die_area_um2`` 45,387.42 against the goal's 45,387.4, which was rounded below the
  outline's own area. The goal is now 45,387.43 (2c912d0).
- ``record``: the base had no row in ``runs/signoff.csv`` yet (run R28).

It gave setup +25.1 ps at SS and hold +13.5 ps at FF, 67.48 mW, 7,596.7 um2 of cell area and
512,500 um of wire. Equivalence with version 2's synthesis, the RTL check, structure, crossings,
frozen ports, pins, pin order and outline against release 1.1, DRC and the traced LVS passed with the
spares in, and sign-off needed no entry for them.

The project's own checks passed on the final database: the floorplan check with the spares unused
(utilisation 56.31% with them, 55.98% without), the cell check (54,153 cells, 32.7% LVT, no SLVT,
1,280 spares in 80 groups of 16), the pin and driver checks, the clock check (port registers within
17.8 ps of the mean at SS and 12.4 ps at FF, 80 spare flip-flops on a propagated clock), the scan
shift through 8,036 flip-flops with the 80 spares, the reset simulation of RTL and netlist, the 52
crossing runs, and the CI equivalence of the placed netlist.

The spares cost the clock tree 447 buffers against 378 in release 1.1, and hold repair 4,198
buffers against 3,895. Not compared: the same netlist laid out without spares, so these differences
hold both the spares and the new layout.
