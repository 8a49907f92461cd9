R31 Interface corrections, spare clock count and the base in the release comparison
===================================================================================

Two statements of the interface were found wrong by reading the RTL after release 1.4, and two of
the project's own checks had gaps (design review rows R44 to R47). No RTL, constraint, flow setting
or layout changed. The work added a directed testbench, a clock count to the spare check and the
base's files to the release comparison, and ran the base's changed checks on a rebuilt final
database.

Directed handshake runs
-----------------------

``tb/handshake_tb.sv`` runs on version 2's RTL at the 13 ``pclk`` clockings of the crossing
simulation (``make directed-sim``, 26 runs in 6 to 7 s). The ``merge`` run tried 27 spacings of two
start errors (50 to 76 ``clk_core`` cycles) at 40 phases each, 1,080 pairs a clocking, and every pair
read the count that the interface's bound predicts. The spacing at which the second error counted
on its own ranged as follows:

.. list-table::
   :header-rows: 1

   * - ``pclk``
     - Clockings
     - Bound, by the rule (cycles)
     - Largest spacing merged
     - Smallest spacing counted twice
   * - 10.0 ns
     - 9
     - 58 to 69
     - 68
     - 58
   * - 9.7 ns
     - 2
     - 56 to 67
     - 66
     - 56
   * - 10.3 ns
     - 2
     - 59 to 71
     - 70
     - 59 (60 at offset 1.3 ns)

At 10.3 ns from offset 1.3 ns no pair at a spacing of 59 fell in the 30 ps after a ``pclk`` edge that
such a bound needs, so the smallest bound was not reached there. Spacings of 55 always read
``START_ERRORS`` = 1, the failing case of R44. ``make directed-cases`` ran the bound with six rather
than five or seven ``pclk`` edges, two or four ``clk_core`` edges and a request latency of three, and
each variant failed at all 13 clockings (38 to 426 of 1,080 pairs disagreeing at 10.0:3.217)::

    merge pclk 10.0:3.217: 1080 trials, 41 disagree with the rule, in 0 the request edges are not the start edges plus 2
    directed-cases: core2 (+test=merge +core_edges=2) failed at 13 of 13 clockings, as it must

The ``reload`` run followed R45's case at each clocking. At 10.0 ns the ``TRACE_FRAMES`` write ended
at ``pclk`` edge 97 with no error, ``COMMIT_BUSY`` read 1 from the next cycle, the ``CTRL`` = 0x5
write ended with ``pslverr`` = 1, ``CTRL`` then read 0x3 (the reload's ``QP_RESTART``, no
``RESYNC``), and ``COMMIT_BUSY`` fell nine cycles after the write with ``CONFIG_ERROR`` still clear.
The engine then ran on the register values: it locked to one ``fft_start``, dumped every frame from
frame 1 and drained first in frame 5. The variant that expects the commit to be served failed at
every clocking. The run also showed that ``COMMIT_BUSY`` reads 0 while the reload is held back, and
that ``CTRL.COMMIT`` reads 1 during a reload, and the interface now says both.

Not run: start errors with input gaps, the overrun and drain-done events, a status clear that meets
a new event, and an APB reset inside an event handshake. The testbench reads the request inside the
design, so it runs on RTL only, and sign-off does not run it.

Base rebuilt and checked
------------------------

In a clean clone of 3aa38e9, ``make base`` rebuilt the base from synthesis into a fresh build folder,
and its final DEF equals that of release run R29 byte for byte. After the spare check's change
(commit 915195f) the floorplan check ran on that clone's placed and final DEF with every spare
unused, and every line passed on both (180 lines in all), among them::

    PASS spares: 76 spare flip-flops on clk_core and 4 on pclk by their clock roots, 76 and 4 planned
    PASS spares: 0 spare flip-flops behind a clock gate or an odd number of inverters
    PASS spares: pclk spare flip-flops in tiles 8,2 9,1 9,2 9,3, planned in the top 4 of the tiles ranked by pclk registers (9,2 103, 9,1 30, 9,3 20, 8,2 11, 10,2 6 of 8 tiles with any)

The same clone then built releases 1.0 to 1.3 (``make final eco grade rows32``, 9 min 30 s), and
``make compare-releases`` against R29's build found 0 of 21 files differing, the base's five among
them. ``make floorplan-cases`` fails a case with one spare moved to ``pclk`` on its count and tiles,
and ``make compare-cases`` fails a changed base DEF, a changed base GDS and a missing base file.

Not run again: sign-off, the views, the clock, cell, pin and driver checks and the simulations of
the base's netlist, since no input of theirs changed. CI passed on a clean clone of ec60f85 (24
steps in 18 min 57 s, beside the hold analysis) and on one of c95b942, with the hold-cell cases (25
steps in 14 min 53 s, alone).
