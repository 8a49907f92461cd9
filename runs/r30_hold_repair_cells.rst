R30 Base: hold-repair cells by endpoint class
=============================================

The base has 4,198 hold-repair cells (``hold<N>`` in the final netlist): 2,482 BUFx2 and 1,710 BUFx4
of RVT, 5 BUFx2 and 1 BUFx3 of LVT. They make up 355.9 um2 of its 7,596.7 um2 of cell area. The flow
repairs hold at FF with a 15 ps margin, and the dont-use pattern ``*xp*_ASAP7*`` keeps the library's
hold buffers HB1xp67 to HB4xp67 out of that repair. This run classes the cells by the endpoints that
they serve, and estimates what chains of the hold buffers would cost in their place. No layout was
made.

``make hold-analysis`` ran on the final netlist of the release run R29 and on sign-off's parasitics
of it (``HOLD_FINAL`` and ``HOLD_PARASITICS`` pointing at that build). Two timer sessions run side by
side with the func constraints: the earliest arrivals at FF and the latest at SS, at every hold cell
and at every pin and port that one drives. ``scripts/hold_cells.py`` then reads the netlist and the
Liberty views and writes ``build/hold/summary.txt`` and one line for each endpoint in
``build/hold/endpoints.tsv``. The timer gives sign-off's figures for the base::

    worst slack min 13.535
    worst slack max 25.106
    hold_timing: 4198 cells matching ^hold[0-9]+$

Sign-off's three parasitics files of the base (SS, TT and FF) are the same extraction, byte for byte,
so the FF and SS sessions read the same wires.

Endpoint classes
----------------

Each hold cell is followed through any further hold cells to the pins that the chain drives. A chain
is a port chain when its head is driven by an input port, directly or through the port's buffer,
whatever it drives. Other chains take the class of the pin that they end on: an SRAM input, the SI of
a flip-flop (scan), another data pin of a flip-flop (register to register), an output port, or a
gate input (other). A cell ahead of a branch point that serves several classes goes to the class of
most of its endpoints, which decided 88 cells. Area and leakage are Liberty values. Leakage is taken
as for the state-average figure, from the ``leakage_power`` group without ``when`` that is related to
``VDD``.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Leakage TT (nW)
     - Leakage SS (nW)
     - Endpoints
   * - SRAM inputs
     - 347
     - 28.01
     - 56.86
     - 785.95
     - 327
   * - scan inputs
     - 2,957
     - 250.18
     - 524.86
     - 7,255.58
     - 2,177
   * - register to register
     - 158
     - 13.06
     - 26.98
     - 372.94
     - 140
   * - ports
     - 258
     - 25.28
     - 57.91
     - 800.57
     - 87
   * - other
     - 478
     - 39.38
     - 88.97
     - 1,193.18
     - 560
   * - total
     - 4,198
     - 355.91
     - 755.58
     - 10,408.23
     - 3,291

Scan inputs take 70% of the cells. The SI pins are wired straight from the previous flip-flop's
``QN``, so a link of a chain has little delay of its own to set against the clock skew between
neighbours, the 8 ps uncertainty and the 15 ps repair margin. The SRAM class holds 326 ``wd_in`` pins
and one ``ce_in``, 228 of them on the state banks and 99 on the histogram sets. Of the 560 gate
inputs of the other class, 504 lie in logic whose fanout ends only on SRAM inputs and 55 in logic
that ends on registers. The port chains start at the FFT stream (75 endpoints) and at ``scan_in``
(12), whose hold is checked against a minimum input delay of 0 at the mean clock arrival, and add
46.5 ps at the median. No chain ends on an output port. The hold cells
leak 10.4 uW at SS and 0.76 uW at TT, 3.2% and 2.4% of the base's standard-cell state average.

Hold buffers in their place
---------------------------

The delay that a chain adds is the timer's earliest arrival at the endpoint less that at the chain
head's input, for each edge, at FF. It holds the wires of today's chain. In its place the script
takes the cheapest chain of HB1xp67 to HB4xp67 (RVT, least area and then least TT leakage) whose
Liberty delay at FF, derated by the constraints' early 0.95, is at least today's on both edges. The
delay is looked up at the median slew at the chain heads (18.9 ps rising, 18.7 ps falling) with the
median wire of today's hold nets (0.061 fF) on each net, and the last cell drives the class's median
endpoint pin plus that wire (5.061 fF at the SRAM, 0.61 to 0.68 fF elsewhere). A run of cells between
branch points is replaced once, so a cell shared by several endpoints is paid for once. The
hold buffers give more delay for their area and leak far less than the buffers in use::

    cell                    area um2 leak TT pW leak SS pW FF rise ps FF fall ps SS rise ps SS fall ps
    BUFx2_ASAP7_75t_R        0.07290     136.43    1885.90      15.53      16.52      34.96      38.45
    BUFx4_ASAP7_75t_R        0.10206     238.74    3300.37      20.20      21.45      43.49      49.36
    HB1xp67_ASAP7_75t_R      0.05832      51.16     707.21      16.66      17.59      38.66      40.90
    HB4xp67_ASAP7_75t_R      0.10206      39.51     513.74      39.89      47.09      85.78     108.10

The estimate, class by class, with today's figures first:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Delay at FF, median (ps)
     - Cells
     - Area (um2)
     - Leakage TT (nW)
     - Leakage SS (nW)
   * - SRAM inputs
     - 327
     - 48.9
     - 347 / 221
     - 28.01 / 13.27
     - 56.86 / 11.08
     - 785.95 / 152.87
   * - scan inputs
     - 2,177
     - 18.7
     - 2,957 / 2,233
     - 250.18 / 169.49
     - 524.86 / 97.73
     - 7,255.58 / 1,319.54
   * - register to register
     - 140
     - 13.8
     - 158 / 141
     - 13.06 / 9.24
     - 26.98 / 6.70
     - 372.94 / 91.72
   * - ports
     - 87
     - 46.5
     - 258 / 165
     - 25.28 / 13.38
     - 57.91 / 7.30
     - 800.57 / 98.09
   * - other
     - 560
     - 20.5
     - 478 / 355
     - 39.38 / 25.79
     - 88.97 / 15.77
     - 1,193.18 / 213.82
   * - total
     - 3,291
     -
     - 4,198 / 3,115
     - 355.91 / 231.18
     - 755.58 / 138.58
     - 10,408.23 / 1,876.04

By this estimate the hold buffers would save 1,083 cells, 124.7 um2 (1.6% of the cell area) and
8.5 uW of leakage at SS (2.6% of the standard cells' state average), as 1,134 HB1, 1,017 HB2, 513 HB3
and 451 HB4. It rests on Liberty tables at one slew and load for each class, places no cell and
routes no wire, leaves out the wire delay of the new chains and the load that today's cells put on
their drivers, and assumes that the dont-use list would let the hold buffers in. Whether the
router's hold repair would choose them, and in what number, was not tried.

The hold buffers are slower at SS than the cells that they replace, and the same chains sit on
setup paths. A first look takes the timer's latest arrivals at SS on today's chains against the
Liberty delay at SS of the estimated chains, derated by the constraints' late 1.05. No endpoint's
setup slack is used up. The smallest margins left are 8.8 ps at a gate input of the other class and
16.8 ps at an SRAM input, where the chains grow by 33.0 ps at the median. Eight port endpoints from
``scan_in`` have no setup path in the func mode and are left out. This is not a recheck: the new
chains' wires, a re-placement and the shift mode would all move these figures, and a layout with
the hold buffers allowed would have to be signed off again.

Checks of the script
--------------------

``make hold-cases`` (added to CI) runs the script on a netlist of four hold cells in
``tests/cases`` and passed 9 of 9 cases. It classes one port, one scan and one register chain, takes
the chain delays from the arrivals, and finds the one register endpoint whose setup slack the slower
buffer uses up. It stops with an error on a hold cell that drives nothing, a netlist statement that
it cannot read, a timing line that it cannot read, an endpoint without an arrival, hold timing given
as setup timing, and a missing file.

``make hold-analysis`` took 2 min 28 s to 3 min 12 s of wall time in three runs, the last at commit
6d3e550 with the same report: the two timer sessions in parallel (about 1 min 40 s), then the script. ``make hold-cases`` takes about one minute.

Not checked
-----------

- The shift mode was not timed. Its hold at FF on the SI pins is the same check as in the func mode,
  but with its own constraints.
- The estimate was not laid out. Setup at SS was not rechecked on a netlist with the hold buffers,
  only estimated as above.
- The SRAM's pin capacitance comes from its one Liberty view, at TT.
- The gate inputs of the other class are classed by the endpoints that their fanout reaches, which
  the report gives for information. Their own hold slack is that of the worst path through the pin.
