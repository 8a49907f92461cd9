Integration notes
=================

``tignish_spe`` sits behind the chip's single acquisition channel, between the FFT engine and the
trace and histogram consumers, with its register block on the chip's APB. This page gives what chip
integration needs beyond the ports and registers of the interface description. It describes version
2 of the block (release 1.1, ``ID`` 0x53504502). Figures are of release 1.1 (run R17) where a
section says so, and of release 1.0 (run R15) elsewhere; the ECO changed none of the latter by more
than their last digit. Release 1.2 is a faster speed grade of the same version and layout, for which
only the clock changes (see Speed grade 1.2). Release 1.3 is the 32-row derivative on a smaller
outline (see 32-row derivative 1.3), and release 1.4 is version 2 laid out again with spare cells on
1.1's footprint and pins (see Base 1.4).

Clocks and resets
-----------------

``clk_core`` is the ADC's decimated complex rate, 1.10592 GHz, and must be the clock of the FFT
engine's output registers and of the trace and readout receivers. ``pclk`` is the APB clock, 100 MHz
and asynchronous. Both resets are asynchronous inputs, synchronised inside and applied
synchronously, and each may be asserted alone. ``presetn`` must be low for at least two ``pclk``
cycles. Each domain's synchronised reset is up after the second clock edge after its pin falls, and
registers and outputs take it at the third edge, except ``pready``, which is low as soon as the
synchronised reset is up. The clock must therefore run during reset.

Interrupt
---------

``irq`` is a level interrupt, active high, driven by one ``pclk`` flip-flop that ``presetn`` resets
to 0. It follows a ``STATUS[11:8]`` flag and its enable by exactly one ``pclk`` cycle, rising and
falling. Because it changes only at a ``pclk`` edge, the interrupt controller needs only a two-flop
synchroniser on its own clock, and no filter. In version 1 (release 1.0, ``ID`` 0x53504501)
``irq`` is a combinational AND-OR of ``pclk`` flip-flops that follows the flags in the same cycle
and can glitch when one flag or enable rises as another falls.

Port timing
-----------

The block's port budgets count from the mean clock arrival at its registers. The chip must meet
them at its side:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay allowed
     - Output delay allowed
   * - ``fft_*``
     - clk_core
     - 380 ps
     - 
   * - ``trace_*``
     - clk_core
     - 
     - 400 ps
   * - ``hist_*``
     - clk_core
     - 360 ps
     - 360 ps
   * - APB and ``irq``
     - pclk
     - 4 ns
     - 4 ns
   * - ``scan_in``, ``scan_out``
     - clk_core (chains 0 to 14), pclk (chain 15)
     - 4 ns in ``shift``
     - 4 ns in ``shift``

Every port is timed with a BUFx4 driver and a 10 fF load.

Layout
------

The block is 259.416 x 174.960 um. The six SRAMs stand in one row along the north edge, in three
facing pairs with a channel inside each pair, and the logic band fills the south part. The pictures
show the layout of release 1.0 (run R15, the same as R12) after placement (SRAMs in blue, scan flip-flops in red, other cells in green, pins
in yellow) and after routing (SRAM outlines in white, channels in orange, M2 to M4 wiring density in
blue, M5 to M7 dimmed, pins in yellow).

.. image:: images/placed.png
   :width: 48%

.. image:: images/routed.png
   :width: 48%

Pin order
---------

Every signal pin is on M5 along the south edge or on M7 along the north edge, in the order of the
acquisition spine. ``make views`` writes the pin order (``tignish_spe.pins``) from the final DEF, one
row for each port with its group, direction, edge, layer, centre and rank from the west end of its
edge. The views check compares every row with the pin of the LEF abstract and fails on any
difference. The groups below are taken from that file in run R15. Pins lie on the routing
tracks, so neighbouring pins are one or two track steps apart and the pitch is given as a mean with
its range.

.. list-table::
   :header-rows: 1

   * - Group, west to east
     - Ports
     - Edge
     - Span (um)
     - Pitch (um)
     - Layer
   * - FFT stream (``fft_*``)
     - 79
     - south
     - 3.132 to 79.980
     - 0.985 (0.960 to 1.008)
     - M5
   * - ``clk_core``, ``rst_core_n``
     - 2
     - south
     - 84.876 to 85.884
     - 1.008
     - M5
   * - trace stream (``trace_*``)
     - 98
     - south
     - 90.780 to 186.348
     - 0.985 (0.960 to 1.008)
     - M5
   * - histogram readout (``hist_*``)
     - 67
     - south
     - 191.244 to 256.284
     - 0.985 (0.960 to 1.008)
     - M5
   * - ``pclk``, ``presetn``
     - 2
     - north
     - 66.896 to 67.792
     - 0.896
     - M7
   * - APB
     - 88
     - north
     - 72.464 to 153.424
     - 0.931 (0.896 to 0.960)
     - M7
   * - ``irq``
     - 1
     - north
     - 158.096
     - 
     - M7
   * - scan (``scan_*``)
     - 33
     - north
     - 162.768 to 192.528
     - 0.930 (0.896 to 0.960)
     - M7

Spans are pin centres from the block's south-west corner. The block is 259.416 x 174.960 um.

Bring-up
--------

After both resets, software waits for ``STATUS.COMMIT_BUSY`` to read 0, since the register block may
first send a reload of its reset values. It then writes the configuration registers and sets
``CTRL.COMMIT``. While the engine waits for its first ``fft_start`` the commit loads at once, so it
completes before the FFT engine starts. The FFT engine may then start its stream.

After a core reset alone, the engine ignores ``fft_start`` until the register block has reloaded the
configuration, in the time given in specification, section Clocks and resets. An FFT engine that
keeps streaming through the reset loses the frame in progress and the next one at most.
``STATUS.LOCKED`` rises when the engine takes the first ``fft_start``. The first trace dump follows
the first trace interval, and the first histogram drain the first window. The readout receiver must
take 2,048 beats within each window to avoid ``HIST_OVERRUN``.

Power
-----

The supply pins are the M8 and M9 straps of the block's own grid. The block was sized for a static
drop of 3% per rail with 4 mW for each SRAM. The chip grid's own drop adds to the block's, so the
chip must hold its drop at the block's straps to the share of the rail it keeps for itself.

The sign-off run's power comes from the sustained workload (``workload`` run, one frame per 512
cycles, a busy band) simulated on the final netlist at 904 ps, with extracted parasitics and the
typical corner (TT, 0.7 V, 25 C). In run R15 it is 67.3 mW. The split below is taken from that
run's instance report by ``scripts/power_split.py``:

.. list-table::
   :header-rows: 1

   * - Group
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - six SRAMs, from their Liberty view
     - 17.91
     - 0.39
     - 0.77
     - 19.07
   * - six SRAMs, 4 mW each as the specification gives
     -
     -
     -
     - 24.00
   * - registers (7,955 scan flip-flops)
     - 10.81
     - 1.01
     - 0.004
     - 11.82
   * - clock tree (384 buffers and clock gates)
     - 2.01
     - 3.19
     - 0.0002
     - 5.20
   * - other logic
     - 2.60
     - 4.54
     - 0.021
     - 7.16
   * - total
     - 33.33
     - 9.13
     - 0.80
     - 67.26

The sign-off command adds the specification's 4 mW for each SRAM to what the SRAMs' Liberty view
gives, so the SRAM rows and the total are estimates, resting on a typical-only SRAM view and an
assumed figure. With the workload's activity the standard cells leak 0.025 mW at TT, 0.020 mW in the
LVT cells (32.0% of the cells) and 0.005 mW in the RVT cells (68.0%). No cell is SLVT, against the
specification's limit of 25%. The next section gives leakage at the slow corner and explains why the
static timer's figure at TT is lower.

Leakage
~~~~~~~

The fanless chassis runs hot, so leakage is given at the slow corner (SS, 0.63 V, 100 C) as well as
at TT (0.7 V, 25 C). ``make leakage`` times each release's final netlist and parasitics in the static
timer, one session for each corner, with the timer's default activity, and takes the leakage of the
standard cells from its power report. The SRAM has one Liberty view, at TT, which the flow lists for
every corner. Its leakage is therefore given once, from that view, and is an estimate. No SS figure
exists for it, and the SS session's SRAM figure (the TT value again) is left out.

.. list-table::
   :header-rows: 1

   * - Release
     - Standard cells, default activity, SS (uW)
     - Standard cells, default activity, TT (uW)
     - Standard cells, workload, TT (uW)
     - Standard cells, state average, SS (uW)
     - Standard cells, state average, TT (uW)
     - SRAMs at TT, estimate (uW)
   * - 1.0
     - 215.57
     - 20.31
     - 24.95
     - 313.41
     - 29.82
     - 773.4 (six)
   * - 1.1
     - 215.62
     - 20.31
     - 24.96
     - 313.48
     - 29.82
     - 773.4 (six)
   * - 1.2
     - 283.20
     - 30.91
     - 39.16
     - 425.83
     - 47.42
     - 773.4 (six)
   * - 1.3
     - 210.28
     - 20.12
     - 24.43
     - 305.83
     - 29.48
     - 515.6 (four)
   * - 1.4
     - 226.48
     - 21.42
     - 26.32
     - 329.46
     - 31.46
     - 773.4 (six)

``make leakage`` gives the default-activity and state-average figures. Its summary lists each release
and corner with both figures and the SRAMs' estimate. The figures in the table were taken on the
final netlists of the release run R29, and for 1.0 to 1.3 they equal those of the release run R24;
the default-activity figures equal those of runs R21 and R22, recorded in run R23. The workload
figures are the standard cells' part of sign-off's power in the release run R24, and in R29 for
1.4. ``scripts/power_split.py`` sums them over the instance report (``power/instances.tsv``) in
each level's sign-off folder and prints them as ``leakage standard cells``. For release 1.0 they
equal the Power section's split of run R15. By the default-activity figures, standard-cell leakage
at SS is 10.6 times that at TT in releases 1.0 and 1.1, 9.2 times in 1.2 and 10.5 times in 1.3.

The two TT figures use the same Liberty views and count the same cells. Both leave out the SRAMs and
the tap, filler and decap cells, which have no Liberty view. They differ in activity. A cell's
Liberty view gives its leakage for each state of its pins, and the timer weighs each state by the
product of its pins' probabilities of being high. ``make leakage`` takes those probabilities from
the timer's default, one half at every input port, carried through the logic, and sign-off takes
them from the workload simulation. Each state names the output pin beside the inputs, and the
product treats the output as independent of them, so the weights of a cell sum to less than one.
The shortfall is largest at probabilities near one half. A buffer whose input is high half the time
is counted at half of its leakage. In the workload more than half of the pins (59% in release 1.0)
are high for less than 10% or for more than 90% of the time, so its weights cover more of each cell,
and its figure is 21% to 27% higher.

Both figures therefore count only part of each cell's leakage. The state average does not depend on
activity. It is each cell's leakage as its Liberty view gives it without a state (the
``leakage_power`` group without ``when`` that is related to ``VDD``), which in the ASAP7 views is the
mean over its states. ``scripts/leakage_average.py`` sums it over the cells of a final netlist with
the ASAP7 views at SS and TT and leaves out the SRAMs. It fails on a cell that is not in the views or
has no such value. The default activity gives 65% to 69% of it, and the workload 83% to 84% at TT.

The specification gives the chassis' leakage budget no figure and limits SLVT to 25% of the cells
for it. The budget is judged on that share, which the cell check measures in every release. Releases
are compared on the default-activity figures, which ``make leakage`` gives for every release and both
corners by one method. A chip that adds the block to its own leakage budget should take the state
average at SS, which counts every state of every cell.

Test
----

Full scan has 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are clocked by
``clk_core`` and chain 15 by ``pclk``. The scan flip-flops have only an inverted output, so each
chain inverts the data once per flip-flop, and a chain of odd length inverts from ``scan_in`` to
``scan_out``. No inverter lies between the flip-flops. In shift ``scan_en`` is 1, both clocks run at
10 ns and both resets are held inactive. ``scan_en`` must be 0 in functional use.

The chains of the ECO's final netlist (release 1.1, run R17), as traced by ``make scan-sim`` in the
ECO's make (``build/eco/sim/chains.txt``), which also shifts a 0-1 pattern and random bits through
every chain in simulation:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
     - ``scan_in`` to ``scan_out``
   * - 0, 1, 3, 5, 7, 9, 11, 13
     - ``clk_core``
     - 518
     - not inverting
   * - 2, 4, 6, 8, 10, 12, 14
     - ``clk_core``
     - 519
     - inverting
   * - 15
     - ``pclk``
     - 179
     - inverting

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, 7,956 scan flip-flops in all. The longest
chain takes 519 shift cycles, 5.19 us at 10 ns. The ECO put the ``irq`` flip-flop into chain 15,
between ``u_apb.config_p[32]`` and ``u_apb.config_p[26]``. In release 1.0 chain 15 holds 178
flip-flops and does not invert.

Views
-----

The hand-off views are the GDS, the LEF abstract, the pin order, Liberty timing views at the slow and
fast corners, the netlist, SPEF and the SDC of each mode, built by ``make views`` from the routed
database of each release (release 1.1's in ``build/eco/flow/views``). ``make views`` compares port
slacks with a sign-off run on the same layout and constraints, so ``make signoff`` (or ``make
signoff-timing``, the timing check alone) must have run first. Each timing model is written in a
session with only its corner loaded, from the ``func`` constraints without the driving cell, and includes the
block's 5% derates and the 10% on the SRAMs. Both SPEF files come from the one set of ASAP7 extraction
rules. Timing figures that involve the SRAMs rest on their typical-only timing view, at both corners,
and are estimates.

Constraints
~~~~~~~~~~~

The constraints in ``constraints/`` set their port budgets through the sign-off command's helper,
which measures the mean clock arrival at the registers, so they load only where that helper is
installed. ``make views`` reads each mode's file once on the final database with both corners loaded
and writes it back as plain SDC. Every input and output delay then carries a ``-reference_pin`` on the
register clock pin nearest the mean at both corners, and the file sources nothing. Its comment lines
name the two pins and their offsets from the mean, which are at most 0.5 ps for ``clk_core`` and
0.1 ps for ``pclk`` at both corners for release 1.1. A timer that drops the reference pins counts the budgets
from the clock port instead.

OpenSTA passes no clock edge through an ICG whose SE pin is held at 1, because of the when condition on
the ICG's clock arcs in the ASAP7 flop libraries. In ``shift`` every register behind a clock gate is
then untimed. The views check reads the flop libraries without that condition, and a chip's timing in
OpenSTA needs the same change.

The views' SPEF of each corner is extracted from the final DEF in OpenROAD, with the ASAP7 extraction
rules and via resistances with which sign-off extracts it, and its wire capacitance must equal
sign-off's within 0.5% (75.95 pF in both for release 1.1). The views check reads each mode's SDC
back in OpenSTA alone, in one session for each mode and corner, on the netlist, the SPEF and the cell
libraries, and times again the port paths that the sign-off run reports as its worst. For release
1.1 (run R17, then ``make views``) the slacks were:

.. list-table::
   :header-rows: 1

   * - Mode
     - Path
     - Sign-off SS (ps)
     - Views SS (ps)
     - Sign-off FF (ps)
     - Views FF (ps)
   * - ``func``
     - output setup, ``hist_data[52]``
     - 183.1
     - 184.0
     - 361.2
     - 360.9
   * - ``func``
     - output hold, ``trace_data[14]``
     - 131.4
     - 132.5
     - 58.9
     - 59.8
   * - ``func``
     - input hold, ``scan_in[9]``
     - 19.6
     - 18.5
     - 8.5
     - 7.5
   * - ``shift``
     - input setup, ``paddr[6]`` to ``u_apb.start_errors[6]``
     - 4646.6
     - 4646.8
     - 5177.1
     - 5177.0
   * - ``shift``
     - output setup, ``paddr`` to ``prdata[0]``
     - 785.4
     - 785.4
     - 1263.2
     - 1263.2

The ``shift`` rows of the output and input hold equal the ``func`` rows. Every port slack lies within
1.1 ps of sign-off's. What remains is the reference pin: the views' SDC has one register clock pin
for both corners, nearest the mean arrival at both, where sign-off counts from the register nearest
the mean at each corner. Both pins lie within 0.5 ps of the mean of early and late arrival. A setup
or hold check takes the late or early arrival, which lies half the pin's early-to-late spread from
that mean, and among the registers within 0.5 ps of the mean that spread ranges over 5.3 ps at SS
and 4.5 ps at FF. The check therefore fails where a port slack differs by more than 4 ps. The
router's own extraction, which release 1.0 handed off, has 81.52 pF of wire capacitance against
sign-off's 75.67 pF and moved port slacks by up to 12.7 ps. Without the reference pins the
read-back of release 1.0 differed by 148.5 to 316.5 ps. The tightest port figure in the views is the
``scan_in`` hold at FF, 7.5 ps against 8.5 ps in sign-off.

Speed grade 1.2
---------------

Release 1.2 is version 2 of the block with ``clk_core`` at 1.2288 GHz (813.8 ps, 40 x 30.72 MHz)
in place of 1.10592 GHz (904 ps, 36 x 30.72 MHz). It is the layout of release 1.1 in which 3,161
cells on the paths that failed at the faster clock have a faster Vt flavour of the same footprint.
Function, ``ID`` (0x53504502), ports, pins, pin order, outline and LEF footprint are those of
release 1.1. Sign-off's frozen check of the grade (release run R20) compares its final layout with that of
release 1.1 and finds no change of ports, pins, pin order, outline, placement, clock tree or logic.
A chip that takes the grade therefore changes only its clock and the views it reads. Interrupt,
resets, pin order, bring-up and scan chains are as described above for release 1.1, and every
register and chain is kept (chain 15 at 179).

Clock and constraints
~~~~~~~~~~~~~~~~~~~~~

``clk_core`` runs at 813.8 ps with the same uncertainty (27 ps for setup, 8 ps for hold) and 5% OCV.
``pclk`` stays at 100 MHz, and the ``shift`` mode is unchanged. The constraints of the grade are:

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
   * - ``func``
     - ``constraints/grade/tignish_spe.func.sdc``
   * - ``shift``
     - ``constraints/tignish_spe.shift.sdc``, as for release 1.1

The grade's ``func`` file sets the ``clk_core`` period to 813.8 ps and then reads the ``func``
constraints of release 1.1, which take the period from it. Three bounds of one ``clk_core`` period
follow it to 813.8 ps: the two reset inputs and the crossings in each direction.

The port budgets keep their values in picoseconds, as the Port timing table gives them, so the share
of each ``clk_core`` port path inside the block shrinks by 90.2 ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ps)
     - Period less budget at 904 ps (ps)
     - Period less budget at 813.8 ps (ps)
   * - ``fft_*`` inputs
     - 380
     - 524
     - 433.8
   * - ``trace_*`` outputs
     - 400
     - 504
     - 413.8
   * - ``hist_*``, each way
     - 360
     - 544
     - 453.8

Sign-off's worst output setup at SS is that of ``hist_data[52]``, +92.9 ps against +183.1 ps in
release 1.1. The APB budgets of 4 ns are on ``pclk`` and do not change. The clock tree is that of
release 1.1, with 16.6 ps of skew at the port registers, and sign-off reports 24.9 ps of clock skew.

Power
~~~~~

The grade's power comes from the same sustained workload, simulated on the grade's final netlist at
813.8 ps, with extracted parasitics and the typical corner. Sign-off's figures of both releases:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 at 904 ps (run R17)
     - 1.2 at 813.8 ps (run R20)
   * - total
     - 67.26 mW
     - 71.89 mW
   * - six SRAMs, with 4 mW each added
     - 43.07 mW
     - 45.09 mW
   * - clock tree
     - 5.20 mW
     - 5.75 mW
   * - leakage, SRAMs included
     - 0.80 mW
     - 0.81 mW
   * - static IR drop, worst rail
     - 1.03%
     - 1.12% (7.8 mV)

Power rises by 6.9% for 11.1% more clock, because the 24 mW that sign-off adds for the SRAMs does not
depend on the clock. The rest rises by 10.7%. The SRAM rows and the totals are estimates, as for
release 1.0.

The grade's standard-cell leakage at TT is 52% above that of release 1.1. The figures below come from
the static timer at TT with default activity, on sign-off's extraction of each final layout (``make
grade-analysis`` for 1.1, ``make grade-analysis-final`` for 1.2). They equal the default-activity
figures of section Leakage, which explains why the workload gives more.

.. list-table::
   :header-rows: 1

   * - Flavour
     - 1.1 cells
     - 1.1 leakage (uW)
     - 1.2 cells
     - 1.2 leakage (uW)
   * - RVT
     - 36,280 (68.1%)
     - 4.44
     - 34,028 (63.8%)
     - 4.21
   * - LVT
     - 17,016 (31.9%)
     - 15.87
     - 18,353 (34.4%)
     - 17.17
   * - SLVT
     - 0
     - 0
     - 915 (1.7%)
     - 9.54
   * - total
     - 53,296
     - 20.31
     - 53,296
     - 30.91

The SLVT cells are 1.7% of the cells, against the specification's limit of 25%, which stands for the
chassis' leakage budget, and carry 30.9% of the standard-cell leakage. At SS the grade's standard
cells leak 283.20 uW against 215.62 uW for release 1.1 (section Leakage).

Views of the grade
~~~~~~~~~~~~~~~~~~

A chip that takes the grade must take all of its views from ``build/grade/flow/views``, which ``make
views`` builds beside those of releases 1.0 and 1.1. They are the GDS, LEF abstract, pin order,
Liberty timing views at the slow and fast corners, netlist, SPEF of each corner and the SDC of each
mode, the ``func`` SDC written from the grade's constraints. The LEF abstract has the outline, pins
and obstructions of release 1.1, and adds the SLVT implant layers (``SLVTN``, ``SLVTP``) to the
obstructions over the whole block, beside the RVT and LVT ones. The netlist,
the timing views and the ``func`` SDC differ from those of release 1.1 and must not be mixed with
them. The netlist names SLVT cells, so a chip that times or checks the block from its netlist needs
the ASAP7 SLVT libraries beside the RVT and LVT ones. No wire changed, so the SPEF has release 1.1's
wire capacitance of 75.95 pF.

The views are built and read back as for release 1.1 (see Views), against the release run R20. The
read-back port slacks are:

.. list-table::
   :header-rows: 1

   * - Mode
     - Path
     - Sign-off SS (ps)
     - Views SS (ps)
     - Sign-off FF (ps)
     - Views FF (ps)
   * - ``func``
     - output setup, ``hist_data[52]``
     - 92.9
     - 93.8
     - 271.0
     - 270.7
   * - ``func``
     - output hold, ``trace_data[14]``
     - 131.4
     - 132.5
     - 58.9
     - 59.8
   * - ``func``
     - input hold, ``scan_in[9]``
     - 19.6
     - 18.5
     - 8.5
     - 7.5
   * - ``shift``
     - input setup, ``paddr[6]`` to ``u_apb.start_errors[6]``
     - 4646.6
     - 4646.8
     - 5177.1
     - 5177.0
   * - ``shift``
     - output setup, ``paddr`` to ``prdata[0]``
     - 785.4
     - 785.4
     - 1263.2
     - 1263.2

32-row derivative 1.3
---------------------

Release 1.3 is version 2 of the block with 32 histogram rows in place of 64, for a smaller die. It
has four SRAMs, one for each histogram set, and its own outline. Ports, port timing, clocks,
resets, interrupt, registers and modes are those of release 1.1, and the pins lie on the same edges
in the same order. Sign-off's frozen check compares the derivative's ports and pin order with
release 1.1's final layout and finds no change, so a chip can take either block at the same place in
its acquisition spine. Pin positions, the outline and the views differ.

Software tells the derivative from the 64-row block by ``PARAMS``, which reads 0x20 (32). ``ID`` reads
0x53504502, as in version 2. A histogram window must be at least 3 frames (``HIST_FRAMES`` of 3 or
more), and a drain is 1,024 beats of four counters, 32 rows of 128 columns. The readout receiver
must take the 1,024 beats within each window to avoid ``HIST_OVERRUN``. Throughput is one frame per
512 cycles, as for the 64-row block.

Footprint and pins
~~~~~~~~~~~~~~~~~~

The block is 224.586 x 149.040 um (33,472 um2), with a core of 220.266 x 144.720 um inside a 2.16 um
margin. The four SRAMs stand in one row along the north edge in two facing pairs, the state banks
west and the histogram sets east, and the corners beside the row hold only fill. The supply pins
are the M8 and M9 straps, as for the 64-row block. The groups below were taken from the final DEF of
run R22 by ``scripts/pin_order.py``, which writes the pin order file of the views.

.. list-table::
   :header-rows: 1

   * - Group, west to east
     - Ports
     - Edge
     - Span (um)
     - Pitch (um)
     - Layer
   * - FFT stream (``fft_*``)
     - 79
     - south
     - 2.988 to 69.324
     - 0.850 (0.816 to 0.864)
     - M5
   * - ``clk_core``, ``rst_core_n``
     - 2
     - south
     - 73.596 to 74.460
     - 0.864
     - M5
   * - trace stream (``trace_*``)
     - 98
     - south
     - 78.684 to 161.196
     - 0.851 (0.816 to 0.864)
     - M5
   * - histogram readout (``hist_*``)
     - 67
     - south
     - 165.468 to 221.580
     - 0.850 (0.816 to 0.864)
     - M5
   * - ``pclk``, ``presetn``
     - 2
     - north
     - 58.000 to 58.832
     - 0.832
     - M7
   * - APB
     - 88
     - north
     - 62.864 to 132.816
     - 0.804 (0.768 to 0.832)
     - M7
   * - ``irq``
     - 1
     - north
     - 136.784
     - 
     - M7
   * - scan (``scan_*``)
     - 33
     - north
     - 140.816 to 166.544
     - 0.804 (0.768 to 0.832)
     - M7

The scan chains keep their ports and clocks. Chains 0 to 14 hold 461 or 462 ``clk_core``
flip-flops and chain 15 the 179 ``pclk`` flip-flops.

Power
~~~~~

With the sustained workload at 904 ps and the typical corner, sign-off gives 50.83 mW, of which 28.79
mW are the four SRAMs with the specification's 4 mW each added, against 67.26 mW for release 1.1. The
clock tree takes 4.62 mW. The static IR drop is 0.99% (6.9 mV) on the worst rail, fed over all M9 pins
as for the 64-row block. The SRAM figures are estimates, as for the 64-row block. Leakage at SS and TT
is given in section Leakage.

Base 1.4
--------

Release 1.4 is version 2 of the block laid out again from its own synthesis, the netlist of release
1.1, on the same outline, with 1,280 spare cells for fixes that change metal and vias alone. Function,
``ID`` (0x53504502), ports, port timing, clocks, resets, registers and modes are those of release
1.1. Sign-off's frozen check finds its ports, pin shapes, pin order and outline equal to release
1.1's final layout, and its LEF abstract equals 1.1's in size, origin, pins and pin shapes (``make
lef-compare`` in the base's make, run R29). A chip can therefore place it where it placed 1.1.

The cells, their places, the scan chains and the clock tree are new, so a chip that takes the base
must redo what rests on them: its scan patterns, since every chain is longer and in another order,
and its block-level timing, from the base's own views (``build/base/flow/views``).

Scan chains
~~~~~~~~~~~

The chains keep their ports and clocks, and hold the 80 spare flip-flops among the functional
registers (``build/base/sim/chains.txt``, traced by ``make scan-sim`` in the base's make):

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
     - ``scan_in`` to ``scan_out``
   * - 1, 3, 5, 7, 9, 11, 13, 14
     - ``clk_core``
     - 524
     - not inverting
   * - 0, 2, 4, 6, 8, 10, 12
     - ``clk_core``
     - 523
     - inverting
   * - 15
     - ``pclk``
     - 183
     - inverting

That is 8,036 scan flip-flops, of which 76 spares on ``clk_core`` and 4 on ``pclk``. The longest chain
takes 524 shift cycles, 5.24 us at 10 ns. Chains 8 and 15 end on a spare flip-flop
(``spare_8_4_SDFHx1_0`` and ``spare_9_3_SDFHx1_0``). A spare loads 0 in capture, so a pattern set
expects 0 in its bit until a fix takes it into use.

Power
~~~~~

With the sustained workload at 904 ps and the typical corner, sign-off gives 67.48 mW against
67.26 mW for release 1.1, and the static IR drop is 1.12% (7.8 mV) on the worst rail, fed over all M9
pins. The split by ``scripts/power_split.py`` of the record run R28:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
     - Release 1.1 (mW)
   * - SRAMs, 4 mW each added
     - 6
     - 43.09
     - 43.07
   * - clock tree
     - 453
     - 5.43
     - 5.21
   * - registers
     - 8,036
     - 11.90
     - 11.82
   * - other logic
     - 154,522
     - 7.07
     - 7.16

The 80 spare flip-flops are clocked every cycle and take 0.10 mW, and the clock tree takes 0.22 mW
more than 1.1's. The spare gates do not switch. Standard-cell leakage (section Leakage) is 226.48 uW
at SS and 21.42 uW at TT with the timer's default activity, 5.0% and 5.5% above 1.1's. The spares'
own share by the plan is 2.31 and 0.17 uW. The rest comes with the new layout's 303 more hold buffers
and 69 more clock buffers.

Spare cells
~~~~~~~~~~~

The spares stand in 80 groups of 16 cells on a grid of 16 columns and 5 rows over the logic band below
the SRAM row, one group to each tile of 15.94 x 16.93 um: two ``INVx2``, a ``BUFx4``, two each of
``NAND2x1``, ``NOR2x1`` and ``AOI22x1``, one each of ``AND2x2``, ``OR2x2``, ``OAI22x1`` and ``XOR2x1``, a scan
flip-flop ``SDFHx1``, a ``TIELOx1`` that ties every input of the group and a ``TIEHIx1`` whose output is
a spare 1. All are RVT. They add 144.6 um2 of cell area, so utilisation is 56.3% routed with them
and 56.0% without. At the final database the nearest spare of each kind lies at most 22.4 um from any
cell of the band and 103.7 um from any cell above it, in the channels or by the north pins.

.. list-table::
   :header-rows: 1

   * - Instance
     - Name
   * - cell
     - ``spare_<column>_<row>_<kind>_<n>``, column 0 to 15 west to east, row 0 to 4 south to north
   * - tie net
     - ``spare_<column>_<row>_low``, driven by the group's ``TIELOx1``
   * - flip-flop output
     - ``spare_<column>_<row>_chain``, the next register's scan input

``doc/base_spare_cells.tsv`` lists every spare with its kind, instance, master, place and orientation,
tile, tie net and tie cell, and for the flip-flops the clock leaf and the chain neighbours. It is
written from the final database by ``scripts/spare_table.py`` (``make spare-table`` in the base's
make). The flip-flops of tiles (8,2), (9,1), (9,2) and (9,3), among the APB registers, are on
``pclk`` and the others on ``clk_core``. The floorplan check traces each one's clock back to its
port and holds the counts (76 and 4) and the ``pclk`` tiles to the plan.

A fix is a change list for the metal-only stage (``flow/spare_eco.tcl``): each line connects a pin to a
net, to another cell's pin's net or to a new net, and a spare input so connected leaves its tie net.
The stage routes only the changed nets and stops if any cell moved, if a net is left without driver
or loads, or on an antenna violation. Its sign-off holds the base layers, ports, pins, pin order and
outline to the base (run R27 tried it with a repeater and a flip-flop). A spare far from the logic
it serves costs about 35 ps a connection at SS in the band, so a fix suits ``pclk`` logic and
``clk_core`` paths with 100 ps of slack or more; above the band only ``pclk`` fixes fit. A spare
flip-flop that ends a chain must not become a synchroniser's first stage.

Crossing fix 1.5
----------------

Release 1.5 is the base with the crossing fix (specification, section Crossing fix), made by metal
and vias alone. Its cells, places, fill, ports, pin shapes, pin order and outline are the base's, as
sign-off's frozen check finds against the base's final database, so a chip that placed the base
can take it with a change of its metal masks. ``ID`` still reads 0x53504502, and no register tells
1.5 from the base. What a driver sees differently is in Tignish-SPE interface, section Versions.

The fix takes 22 spares into use and routes 45 nets again. The scan chains keep their order and
length, and the four spare flip-flops that the fix uses (``spare_10_2_SDFHx1_0``,
``spare_10_3_SDFHx1_0``, ``spare_11_2_SDFHx1_0`` and ``spare_9_4_SDFHx1_0``) now capture the
function's values, so a pattern set of the base must be regenerated for their bits. Sign-off of the
record run gives the base's worst slacks, setup +25.1 ps at SS and hold +13.5 ps at FF, and its
power, 67.48 mW, within rounding. The views are built by ``make views`` as for the other releases, in
``build/fix/flow/views``, and the abstract must equal the base's (``make fix-views``).
