R21 Derivative: first synthesis, outline, shared scripts and review
===================================================================

The 32-row derivative is version 2 with the top's ``HIST_ROWS`` default at 32 (``rows32/rtl.patch``
on the copy of version 2's sources). Its first synthesis ran as the 64-row block's does, at SS with
RVT and LVT cells and every register kept (``make rows32-synth``, commit 09c5093).

.. list-table::
   :header-rows: 1

   * - Figure
     - Version 2, 64 rows (1.1)
     - Derivative, 32 rows
   * - cells
     - 44,901
     - 40,308
   * - standard-cell area
     - 6,098.9 um2
     - 5,521.2 um2
   * - with flip-flops at their scan twins' size
     - 6,678.9 um2
     - 6,039.3 um2
   * - flip-flops
     - 7,956
     - 7,107
   * - SRAMs (LEF outline)
     - 6, 16,758.0 um2
     - 4, 11,172.0 um2

Release 1.0 (version 1) has 44,750 cells, 151 fewer than version 2. The netlist is flat, so the cells
of each unit were counted in two ways. Registers by unit, from the synthesis' register record, change
only in the histogram and the SRAM wrappers. The three histogram units were also synthesized alone at
904 ps with each row count, which counts their gates as well.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers, 64 rows
     - Registers, 32 rows
     - Cells alone, 64 rows
     - Cells alone, 32 rows
   * - ``u_hist_update``
     - 512
     - 256
     - 3,686
     - 2,326
   * - ``u_hist_merge``
     - 288
     - 210
     - 1,529
     - 991
   * - ``u_hist_drain``
     - 149
     - 148
     - 918
     - 714
   * - ``u_hist_set*_hi`` (SRAM wrappers)
     - 514
     - 0
     - 
     - 
   * - all other units
     - 6,493
     - 6,493
     - 
     - 

The hi wrappers' hold registers and bypass multiplexers, the halved update and the narrower merge
account for the 4,593 cells that the derivative loses. Every other unit is unchanged.

Outline
-------

With the flip-flops at their scan twins' size the cells and SRAMs take 17,211.3 um2, so 54% gives a
core of 31,873 um2, 218.6 x 145.8 um at 1.5:1. The SRAM row of two facing pairs is 169.0 um wide and
does not bind. The core height is rounded to a multiple of 2.16 um (eight rows of 0.27 um and 45 M4
tracks of 0.048 um) and the width to the 0.054 um site, which gives a core of 220.266 x 144.720 um at
1.52:1 and 54.0% by this count, and a die of 224.586 x 149.040 um (33,472.3 um2) with the 2.16 um
margin. The south edge carries 246 pins and 12 gap slots, one every 0.85 um, or 17 M5 tracks. These
settings are in ``flow/rows32.mk``, and the specification's Floorplan section gives the derivation.

Shared scripts
--------------

Two shared files had to change for the derivative. ``flow/macro_place.tcl`` named the three pairs, and
``flow/floorplan.tcl`` expected six SRAMs. Both now take the pairs from the ``SRAM_PAIRS`` setting,
which ``flow/config.mk`` gives for the 64-row block and ``flow/rows32.mk`` for the derivative, and the
floorplan check (``scripts/check_floorplan.py``) reads the same setting. The func constraints became
one source for the release and the grade (commit a7b8053): the clk_core period is the variable
``clk_core_period``, 904 ps unless the grade's file sets 813.8 ps before it sources them, and the
grade's design description is refused unless the clock and the three one-period bounds take it.

After these changes ``make grade`` rebuilt releases 1.0, 1.1 and 1.2 from synthesis, and ``make
compare-releases`` compared them with the build of the release run R20:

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

The synthesized netlist, the global placement, clock tree and route DEFs and the parasitics were
equal byte for byte too. Only the GDS differs in its date records. The comparison fails on different
layouts (1.0's final netlist and GDS against 1.1's differ at line 9,595 and record 10,138).

Review of the floorplan plan
----------------------------

The plan (specification, section Floorplan) was then given with the requirements to a reader who had
no part in it. The reader recomputed the outline and ran the shared scripts unchanged on the
derivative's first netlist in a scratch folder, with OpenROAD in place of the router's own program,
through floorplan, pins, macros, taps, grid, global placement with scan stitching and a trial
global route, and the 64-row block the same way for comparison. Repair after placement was stopped
at about -250 ps in both designs, since OpenROAD's repair stalled there, and no later stage ran.

.. list-table::
   :header-rows: 1

   * - Figure of the trial
     - 64 rows
     - 32 rows, corners open, density 0.40
   * - cell area in the corners beside the SRAM row
     - 0.1%
     - 23.4%
   * - histogram SRAM nets ending on a macro's pinless side
     - 0 to 27 per macro
     - 515
   * - M6 demand at the trial global route
     - 56,852
     - 100,848, 0 overflow after 7 extra iterations
   * - histogram read-data nets, mean and longest
     - 46.9 um, 101.5 um
     - 85.4 um, 171 um

The outline arithmetic, the SRAM row on the M4 pitch, the pin pitch (17 to 18 M5 tracks), the grid
over four SRAMs and the histogram write path were found sound. The four findings, with their fixes,
are rows R25 to R28 of the design review: the make file lost the Vt flavours of an included
configuration, the open corners drew the histogram update's registers behind ``u_hist_set1_lo``, the
specification misplaced the ``clk_core`` pin, and the derivative's floorplan stamp missed the included
settings. After the fixes, 1.0 to 1.2 were rebuilt and compared with R20 again, with 0 of 11 files
different.

