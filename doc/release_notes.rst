Release notes
=============

Every release of ``tignish_spe`` is one commit of this repository. Its release run is ``make signoff
RELEASE=1`` in a clean checkout of that commit, which rebuilds every release up to it from its own
sources and runs the whole sign-off of each under the release bars, with the project's own checks.
``make views`` then builds and checks the hand-off views. The table of runs keeps the same commits and
runs (Runs, section Releases).

.. list-table::
   :header-rows: 1

   * - Release
     - Design
     - ``clk_core``
     - Commit
     - Release run
   * - 1.0
     - version 1, 64 rows, six SRAMs
     - 904 ps
     - c2f58fe
     - R15
   * - 1.1
     - version 2, an ECO on the 1.0 database
     - 904 ps
     - cbb3310
     - R17
   * - 1.2
     - version 2, a speed grade by Vt swaps on the 1.1 database
     - 813.8 ps
     - 77fba66
     - R20
   * - 1.3
     - version 2 with 32 rows and four SRAMs, a layout of its own
     - 904 ps
     - 72e2b29
     - R24
   * - 1.4
     - version 2, a new layout with spare cells on 1.1's footprint and pins
     - 904 ps
     - 9bc26b5
     - R29
   * - 1.5
     - version 2 with the crossing fix, by metal alone on the 1.4 base
     - 904 ps
     - 0f7bfa4
     - R33

Release 1.0
-----------

Release 1.0 is version 1 of the block, signed off at the specification's targets on its frozen
outline. It is commit c2f58fe, and its release run is R15. The RTL was frozen at commit dafef73 and
has changed since only for the reload after a core reset (commits f2ad184 and f775f97) and for
assertions that count from their domain's first reset (commit 9754760).

In a clean checkout of the release commit, ``make signoff RELEASE=1`` built the block from synthesis
to the merged GDS and ran the whole ``signoff run signoff/tignish_spe.toml`` with the project's six
own checks. Sign-off gave ``SIGNOFF PASS`` with 29 checks, and all 7 steps passed in 34 minutes on 8
threads. ``make views`` built and checked the hand-off views, and CI passed on another clean clone
(12 steps). The final DEF, netlist and parasitics equal those of run R14 apart from dates, and every
figure equals those of R14 and R11.

The placed and routed pictures are ``doc/images/placed.png`` and ``doc/images/routed.png``, drawn by
``make image`` and ``make routed-image`` from the DEF and GDS.

Release 1.1
-----------

Release 1.1 gives version 2 of the block. ``irq`` comes from a ``pclk`` flip-flop, and ``ID`` reads
0x53504502. It is commit cbb3310, and its release run is R17.

The release is an ECO on the routed database of release 1.0, which make rebuilds from the unchanged
1.0 sources. The ECO's patches are in ``eco/``. ``make eco-src`` applies them to a copy of the
sources in ``build/eco/src``, and the ECO's own make (``ECO_STAGE=1 BUILD=build/eco/flow``, as the
``eco`` target calls it) synthesizes the copy and runs ``flow/eco.tcl`` on the 1.0 routed database.
The stage added 64 cells and removed 17, resized and moved none and rerouted 178 nets, against the
goals of its sign-off configuration, ``signoff/tignish_spe_eco.toml``. Its record run is R16.

In a clean checkout of the release commit, ``make signoff RELEASE=1`` rebuilt release 1.0 with its
whole sign-off and own checks, ran the ECO stage, and ran the whole ``signoff run
signoff/tignish_spe_eco.toml`` with the same own checks and the output driver check on the ECO's
build. Sign-off gave ``SIGNOFF PASS`` under the release bars for both releases, and all 16 steps
passed in 57 minutes on 8 threads. The ECO's figures equal those of R16. ``make views`` built and
checked the hand-off views of both releases, and CI passed on another clean clone (14 steps).

The routed picture with the 64 added cells marked is ``doc/images/eco_routed.png``, drawn by ``make
routed-image`` in the ECO's make. Of the commits after the release, those before the grade's
analysis change documents, run records and one comment of the make include, and nothing that is
built or run.

Release 1.2
-----------

Release 1.2 is a speed grade of version 2, with ``clk_core`` at 1.2288 GHz (813.8 ps, 40 x 30.72
MHz, against the specification's 36 x 30.72 MHz). Function, ``ID`` (0x53504502), outline, pins, pin
order and LEF footprint are those of release 1.1, so a chip changes only its clock. Every other target
of the specification holds unchanged, and the port budgets keep their values in picoseconds. It is
commit 77fba66, and its release run is R20.

At 813.8 ps the 1.1 database fails on 1,106 endpoints, with a WNS of -66.5 ps and a TNS of -31,737 ps
(run R18, ``make grade-analysis``). The failing paths are cell delay, mostly in LVT cells of low
drive. The grade is therefore a timing ECO on the routed database of release 1.1, which make rebuilds
first. Its stage (``flow/grade.tcl``, ``make grade``) gives the cells on the failing setup paths a
faster Vt flavour of identical footprint, RVT to LVT or LVT to SLVT, taking first the swaps that save
most delay for the leakage they add. It then returns SLVT cells to LVT wherever the setup margin
holds. No cell moves, none is added or removed and no net is rerouted. Registers and clock cells keep
their flavour, so the clock tree is that of 1.1. The stage with the final steps and the GDS merge
takes about one minute on 8 threads.

The grade has no patches. ``make grade-src`` writes its design description ``build/grade/design.json``
from 1.1's with ``clk_core`` at 0.8138 ns, and its own make (``GRADE_STAGE=1 BUILD=build/grade/flow``,
as the ``grade`` target calls it) runs ``flow/grade.tcl`` on the 1.1 routed database and keeps 1.1's
netlist. ``make grade-analysis-final`` times the grade's final database as ``make grade-analysis``
times 1.1's.

The first version of the stage (commits b3eeac1 and 2a5f824) met the grade with 2,897 cells swapped,
1,411 of them to SLVT (2.6% of the cells), and 34.58 uW of standard-cell leakage at TT. The stage of
the release (commit 1b47c51) weighs each swap's saving against the leakage it adds and recovers SLVT
cells afterwards. It changed 3,357 cells, of which 196 went to SLVT and back to LVT, their start
flavour, so sign-off counts 3,161 cells resized. 915 cells are SLVT (1.7%), and standard-cell leakage
at TT is 30.91 uW against 20.31 uW for 1.1. The grade's sign-off configuration is
``signoff/tignish_spe_grade.toml``, and its record run is R19.

In a clean checkout of the release commit, ``make signoff RELEASE=1`` rebuilt releases 1.0 and 1.1,
ran the grade's stage, and ran the whole ``signoff run signoff/tignish_spe_grade.toml`` with the
ECO's own checks, the crossing simulation at the grade's ``clk_core`` period among them. Sign-off
gave ``SIGNOFF PASS`` under the release bars for all three releases (30 checks for the grade, its
record included), and all 25 steps passed in 86 minutes. The grade's figures equal those of R19.
``make views`` built and checked the views of the three releases. CI passed on clean clones of
commit fca52ab, which differs from the release only in the grade's crossing runs and documents, and
of commit a04f198, which adds the run's record.

The routed picture with the swapped cells marked is ``doc/images/grade_routed.png``. The commits
after the release and before the derivative's work change documents and run records, and nothing
that is built or run.

Release 1.3
-----------

Release 1.3 is the 32-row derivative of version 2, for a lower-cost analyzer. ``HIST_ROWS`` is 32,
so each histogram set is one SRAM and the block has four. It is commit 72e2b29, and its release run
is R24.

The derivative is a layout of its own from its own synthesis (40,308 cells, run R21), on an outline
derived once from that synthesis at 54% starting utilisation (224.586 x 149.040 um, 26% less die
area than the 64-row block) and fixed since. Its plan and the review of it are in the
specification's Floorplan section and in the design review (rows R20 to R29). Its sources are a copy
of version 2's with the patches in ``rows32/``, which set the top's row count and give the bench its
32-row drains and cases. ``make rows32-src`` applies them to a copy of the ECO's patched sources in
``build/rows32/src``, and the derivative's own make (``ROWS32_STAGE=1 BUILD=build/rows32/flow``, as
the ``rows32`` target calls it) runs the whole flow with ``flow/rows32.mk``. ``make rows32-cases``
writes its cases into ``tests/cases/rows32/`` from the case generator as ``eco/cases.patch`` leaves
it. The floorplan, macro, pin, grid, scan, tree, route and final scripts are those of the 64-row
block, and what differs (outline, SRAM pairs, blocked corners, placement density) is set in
``flow/rows32.mk``. The derivative's first layout and sign-off is run R22, and its record run R23.

The shared scripts and the ``func`` constraints changed for the derivative, and releases 1.0 to 1.2
are rebuilt by them. The grade's ``func`` constraints now set the ``clk_core`` period and read the
release's, of which they were a copy before. After every such change, and in the release run, the
floorplan, placed and final DEF, final netlist and GDS of releases 1.0 to 1.2 were compared with
those of the release run R20 and found equal apart from dates (``make compare-releases``, runs R21
and R24).

In a clean checkout of the release commit, ``make signoff RELEASE=1`` rebuilt releases 1.0 to 1.2,
built the derivative (``make rows32``), and ran the whole ``signoff run
signoff/tignish_spe_rows32.toml`` with the ECO's own checks and the whole floorplan check. Sign-off
gave ``SIGNOFF PASS`` under the release bars for all four releases (30 checks for the derivative,
among them its record against R23, its goals and its frozen pin order against 1.1), and all 35 steps
passed in 108 minutes. ``make views`` built and checked the views of all four, and CI passed on
another clean clone of the release commit (21 steps in 16 min 42 s).

The placed and routed pictures are ``doc/images/rows32_placed.png`` and
``doc/images/rows32_routed.png``, drawn by ``make image`` and ``make routed-image`` in the
derivative's make. The commits after the release change documents and run records, and nothing that
is built or run.

Release 1.5
-----------

Release 1.5 is version 2 with the crossing fix, made on the base's routed database by metal and vias
alone. It is commit 0f7bfa4, and its release run is R33. Releases 1.0 to 1.4 do not carry the fix,
and release 1.5 is the only one that does.

The fix mends three crossings of version 2 (specification, section Crossings). A status event that
meets a raised acknowledge is held and raises a new request once the acknowledge has fallen, so an
event after a ``STATUS`` write-1-to-clear is no longer lost and the merge window ends at the third
``clk_core`` edge after the third ``pclk`` edge. The core sends its reload wait only once the register
block has seen its reset, and holds its reset state until the wait is sent, so a reload can no longer
start inside a core reset, and it is owed from the cycle in which ``CORE_RESET`` falls. ``LOCKED``
reads 0 while ``CORE_RESET`` reads 1. ``ID`` is unchanged. The interface's Versions section gives what
releases 1.0 to 1.4 do instead.

The RTL change is a patch in ``fix/`` on version 2's sources, which ``make fix-src`` applies to a copy
in ``build/fix/src``, and ``make fix-synth`` synthesizes the copy for the equivalence check. The change
list ``fix/changes.txt`` takes 22 spares into use, and the metal-only stage (``make fix``, the fix's
own make ``FIX_STAGE=1 BUILD=build/fix/flow``) routes 45 nets again with no cell added, removed, moved
or resized. The sign-off configuration ``signoff/tignish_spe_fix.toml`` holds the base layers, ports,
pins, pin order and outline to the base's final database. The first form of the fix and the runs that
failed on it are run R32, with the record run.

The crossing list of sign-off named the register that sends the reload wait for every release, and
that entry moved to an include of releases 1.0 to 1.4. The ``prdata`` and ``pwdata`` allowances of the
structure check now name the bits that their reasons cover, for every release. Neither change alters
a netlist or a layout of releases 1.0 to 1.4.

In a clean checkout of the release commit, ``make signoff RELEASE=1`` rebuilt releases 1.0 to 1.4,
built the fix (``make fix``) and ran the whole ``signoff run signoff/tignish_spe_fix.toml`` with the
fix's own checks and the floorplan check on the final database with the spares in use. Sign-off gave
``SIGNOFF PASS`` under the release bars for all six releases (30 checks for the fix, among them its
record against R32, its goals with no cell added, removed, moved or resized, and its frozen base
layers, ports, pins, pin order and outline against the base), and all 56 steps passed in 148
minutes. Releases 1.0 to 1.4 came out equal to the working build of R32 (``make compare-releases``,
0 of 21 files differ). CI passed on a clean clone of commit fc37e85, which adds ``make fix-views``
and documents to the release commit (27 steps in 23 min 37 s, beside the release run). ``make views``
built and checked the views of all six releases in the release run's build, and the fix's LEF
abstract equals the base's.

The routed picture with the spares in use marked is ``doc/images/fix_routed.png``, drawn by ``make
routed-image`` in the fix's make.

Release 1.4
-----------

Release 1.4, the base, is version 2 laid out again from its own synthesis, the netlist of release
1.1, on the 64-row outline with 1.1's pins, and it carries 1,280 spare cells, so that a fix found
later can be a change of metal and vias alone. It is commit 9bc26b5, and its release run is R29.

The spare plan is the specification's Spare cells section: 80 groups of 16 cells on a 16 x 5 grid
over the logic band, their inputs tied to one ``TIELOx1`` a group, spare scan flip-flops on the clock
trees and chains from the start, and the nearest spare of each kind within 28.5 um of every cell of
the band and 105 um of every cell above it. It was sized against release 1.1's change and reviewed
before the first layout (run R25, design review rows R30 to R43). The insertion is a setting of the
shared flow (``flow/base.mk``, sourced by the scan stitching hook), off for releases 1.0 to 1.3, and
the base's own make (``BASE_STAGE=1 BUILD=build/base/flow``, as the ``base`` target calls it) runs the
whole flow with it. The sign-off configuration ``signoff/tignish_spe_base.toml`` was committed before
the first layout run, with ports, pins, pin order and outline frozen against 1.1's final database and
the die at the fixed outline. The first layout and sign-off is run R26, and the record run R28.

The metal-only stage (``flow/spare_eco.tcl``, ``make trial``) reads a change list and takes spares into
use by routing alone. Its one trial, not released, put a spare buffer into a 99 um net and took a
spare flip-flop into use beside ``u_apb.config_p[32]`` (run R27). Its own sign-off configuration held
the base layers, ports, pins, pin order and outline to the base with nothing excepted, and
equivalence, timing, layout, decks, the clock check and the scan shift passed.

The shared stitching, clock check and scan check scripts changed for the base, so releases 1.0 to 1.3
are rebuilt by them. After the change, and in the release run, their floorplan, placed and final DEF,
final netlist and GDS were compared with those of the release run R24 and found equal apart from
dates (``make compare-releases``, now with the derivative's files too).

In a clean checkout of the release commit, ``make signoff RELEASE=1`` rebuilt releases 1.0 to 1.3,
built the base (``make base``), and ran the whole ``signoff run signoff/tignish_spe_base.toml`` with the
own checks of 1.1 and the floorplan check on the placed and final databases with every spare unused.
Sign-off gave ``SIGNOFF PASS`` under the release bars for all five releases (30 checks for the base,
among them its record against R28, its goals and its frozen ports, pins, pin order and outline
against 1.1), and all 46 steps passed in 166 minutes. ``make views`` built and checked the views of all five, and the base's LEF abstract
equals 1.1's. CI passed on another clean clone of the release commit (21 steps in 21 min 25 s, beside the release run).

The placed and routed pictures are ``doc/images/base_placed.png`` and ``doc/images/base_routed.png``,
with the spares marked, drawn by ``make image`` and ``make routed-image`` in the base's make. The
spare table is ``doc/base_spare_cells.tsv``.

Later commits of 1.4 change no RTL, constraint, flow setting or layout, so the release stands as
built and signed off in R29. They correct two statements of the interface that the RTL contradicts:
the window in which a second status event of one kind is merged, now a bound in edges of both
clocks, and the claim that a valid commit could take the place of a reload held back by refused
values (design review rows R44 and R45). A directed testbench settles both on version 2's RTL at the
13 crossing clockings (``make directed-sim``, with its failing variants in ``make directed-cases``).
The spare check counts the spare flip-flops by clock root, and ``make compare-releases`` compares the
base's files as well (rows R46 and R47, run R31). The specification derives the repair margins and
the dont-use list, and run R30 classes the base's hold-repair cells and estimates what the library's
hold cells would change.
