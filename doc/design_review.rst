Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working concrete
cases through it. Each row gives the failing case they showed, its severity, the fix now in the
specification, and the bench run, model test or flow check that covers it. Bench runs are named
by their ``+test`` argument. Model tests are in ``model/test_spe_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``rst_core_n`` low for 16 cycles with ``fft_valid`` low: every step gate stays shut, so
       reset control flops keep their values. A read followed by a stall loses the SRAM output.
     - serious
     - The gates of reset control registers are also opened by the reset. SRAM hold registers and
       read flags run on the ungated clock.
     - ``core_reset`` (a reset inside an input gap), ``gaps`` (stalls right after every SRAM read)
   * - R2
     - A dump frame with one gap cycle: ``trace_valid`` stays high for two cycles and the receiver
       takes 513 beats.
     - serious
     - ``trace_valid`` and ``trace_start`` are loaded every cycle with the stage's valid AND the
       step enable.
     - ``gaps`` (beats counted, one cycle each)
   * - R3
     - Toggle handshakes: an APB reset after one commit reads as a request, a core reset leaves the
       core on defaults, and status toggles turn into false events.
     - serious
     - Four-phase request and acknowledge with both ends reset to 0, each reset synchronised into
       the other domain, a reload after a core reset.
     - ``core_reset``, ``apb_reset``, ``commit``
   * - R4
     - The last column of a window is updated after the swap, writes zero to the now idle set, and
       collides with the drain's first read.
     - serious
     - Each column carries its set tag, which selects the write data and the port owner. The drain
       starts after that update.
     - ``workload`` and ``gaps`` (column 127 of every window drained with its counts)
   * - R5
     - A 4-frame window: the 2,048-beat drain overruns without gaps but not with them, so gapped
       and gap-free histograms differ.
     - serious
     - One drain beat a step at most. The shortest window is 5 frames at 64 rows, and a shorter
       commit is refused.
     - ``gaps`` at the 5-frame window, ``commit`` (a 4-frame commit refused)
   * - R6
     - Band C/D discharge at one update a frame truncates to zero below about 2^20, so the trace
       stalls 71 dB below full scale.
     - serious
     - Charge every frame, discharge and meter every 64th frame with coefficients for that
       interval. The floor moves to about 107 dB below full scale.
     - ``qp_decay``, model test of the decay floor at both intervals
   * - R7
     - A reference level change moves new quasi-peak inputs by 10 dB against the stored states,
       and a mid-window change puts one histogram on two row scales.
     - serious
     - A separate ``QP_SCALE`` that takes effect only with a quasi-peak restart. The reference
       level and row shift are latched at each window start.
     - ``commit`` (scale held until a restart, mapping changed at a swap), model test
   * - R8
     - Six macros with channels and halos make a 252.5 um row, leaving no north edge for the APB
       registers.
     - serious
     - The APB registers and crossings sit at the north side of the logic band, reached over the
       channels. The core is at least as wide as the row.
     - floorplan check in CI (``scripts/check_floorplan.py``)
   * - R9
     - A 760 ps stage arrives about 80 ps late at SS with OCV and uncertainty. One extra detector
       stage makes the read-to-write distance even.
     - serious
     - About 670 ps of logic a stage. The detector depth is a parameter, an assertion holds the
       read-to-write distance odd, and a spare stage restores the parity.
     - placed timing in the flow runs (``runs/``), the assertion in every bench run
   * - R10
     - The locked cell limit of 100,000 lets the size check pass at three times the estimate.
     - serious
     - None: the limit is a ceiling. The planned size is met with ``HIST_ROWS`` and reported against
       the estimate.
     - cell count of the first synthesis (``runs/``)
   * - R11
     - A commit loads at frame f+1's first pair while frame f's last pairs still use the old
       reference downstream.
     - minor
     - Each copy loads when the commit frame's first pair reaches its stage. The acknowledge
       follows the last copy.
     - ``commit`` (coefficient change mid-run against the model)
   * - R12
     - At bring-up software commits before any frame arrives, and the commit never completes,
       because the acknowledge waits for lane copies that only frame tags load.
     - minor
     - While the engine waits for ``fft_start`` the shadow registers load and the commit is
       acknowledged at once. The lane copies load from the shadow registers with frame 0.
     - ``commit`` and the start of every run (a commit, then ``COMMIT_BUSY`` low, before the first
       ``fft_start``)
   * - R13
     - The kit's SRAM model ORs each write into the word, so a drain's zero write keeps the counts.
     - minor
     - The project's own behavioural model of the macro, with a replacing write, in every
       simulation.
     - every bench run (``tb/fakeram7_256x256.sv``), ``workload`` (second drain of a set)

A second review of the plan against the requirements gave five more cases. One of them is R12
again, and the other four follow. Each held for the plan as written, and the specification now
settles it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - A quasi-peak restart with a new ``QP_SCALE`` in a dump frame: the dump reads states built in
       the old scale, but the trace unit's copy of the scale loads with the restart frame's tag, so
       the quasi-peak field is off by the scale difference (48 dB for 40.0 against 56.0).
     - serious
     - The trace unit converts with the scale in which the dumped state was built, and takes the new
       scale one frame after the restart frame.
     - ``commit`` (a restart with a new scale in a dump frame), model test of a restart dump at a
       one-frame interval
   * - R15
     - A resync whose next ``fft_start`` follows within the read-to-write distance at an odd old pair
       count: writes of old pairs meet reads of new pairs on one state bank.
     - serious
     - A resync clears every pair tag in the pipeline, so no old access happens after it. Frame 0
       restarts every detector and writes the histogram without reading.
     - ``start_error`` (a resync at an odd count with the stream stalled, then a start on the next
       pair), the bank assertion in every run
   * - R16
     - Readout behind the step enable: with ``hist_valid`` and ``hist_ready`` high in a stall, the beat
       is taken once a cycle while the port registers hold it. Masking ``hist_valid`` with the step
       withdraws a beat before it is taken when ``hist_ready`` is low.
     - serious
     - The readout skid buffer and the port registers run on gates of their own, pop by
       ``hist_ready``. The step enable controls only the drain's pushes.
     - ``gaps`` (``hist_ready`` high), ``readout_gaps`` (random gaps and random ``hist_ready``)
   * - R17
     - A core reset alone in mid-traffic: the plan leaves open whether the shadow registers reset,
       and an ``fft_start`` before the reload has crossed starts frame 0 on the defaults.
     - serious
     - The shadow registers return to their defaults, a reload always follows, and the engine
       ignores ``fft_start`` until it has loaded. A register block reset ends the wait on the same
       defaults.
     - ``core_reset`` (a start after the reset and before the reload, which must be dropped), model
       test of the reload

A reset that falls inside a commit handshake gave one more case. The specification's first account
of it did not hold for the design, and Tignish-SPE interface, section Resets inside a commit, now
states the outcome of each phase.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - A core reset after the core has loaded and acknowledged a commit whose request is still high.
       The account said that a reload follows, but the reset returns the commit state machine to
       idle, the held request loads the commit again, and no reload comes. An APB reset in the same
       handshake withdraws a request that the core may already have loaded.
     - minor
     - None in the design, since both accounts leave the engine on the register values. The
       outcome at the ports is stated for each phase: a held commit loads and serves as the reload,
       a withdrawn request is followed by a reload, and an APB reset gives all of the commit or none
       of it, by where its commit frame falls. The first version of ``commit_reset`` failed on two of
       these statements at every pclk setting. After a short core reset the request reached the core
       later, and the held commit loaded on its arrival, up to 13 ``clk_core`` cycles after the
       reset. ``CTRL`` read ``COMMIT`` without ``QP_RESTART`` in the ``pclk`` cycle in which a reload
       was owed. Both are harmless, so the statements were corrected and the design was kept.
     - ``commit_reset`` (a core reset at every ``clk_core`` cycle and an APB reset at every ``pclk``
       cycle of the handshake, in the locked and the waiting engine, with the commit frame stepped
       through the APB band), ``make crossing-sim``

Version 1's ``irq`` output gave one more case, which release 1.1 fixes as an engineering change
(Tignish-SPE specification, section Engineering changes).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - ``irq`` goes to the chip's interrupt controller on another clock, but in version 1 it is the
       AND-OR ``|(STATUS[11:8] & IRQ_ENABLE[11:8])`` of ``pclk`` flip-flops. A ``STATUS`` clear of one
       enabled flag in the cycle in which another enabled flag is set, or an ``IRQ_ENABLE`` write
       that drops an enable as its flag rises, can glitch ``irq`` where it should hold its level,
       and the controller's synchroniser can take the glitch as an interrupt edge.
     - serious
     - Version 2 registers ``irq``: one ``pclk`` flip-flop, reset to 0 by ``presetn``, takes the
       AND-OR and drives the port, one ``pclk`` cycle behind the flags and enables.
     - ``irq`` checks of the patched bench (``eco/testbench.patch``) for the one-cycle timing, and the
       output driver check on the ECO's netlist (``make driver-check``), which allows only buffers
       and inverters between ``irq`` and its flip-flop, since a bench without delays cannot show a
       glitch

The 32-row derivative (release 1.3) changes the floorplan, so its plan was reviewed the same way
before its first layout run, by a reader who had no part in it and worked the cases through the
shared scripts on the derivative's first netlist. Rows R20 to R24 are faults of the derivative's
job found and fixed in its text before that, R25 to R28 the review's findings, and R29 a finding of
release 1.2 that is fixed here.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - The case generator holds 64 rows and version 1's ``ID``. Every run but ``commit_reset`` reads
       ``ID`` and ``PARAMS`` in its first frame, so 32-row cases from it expect 0x53504501 and 64
       and fail at once, and editing the lines that ``eco/cases.patch`` uses as context would stop
       ``make eco-src``.
     - serious
     - The row count and output folder are arguments outside the patched lines, and the 32-row
       cases are written by the generator as the patch leaves it.
     - ``make rows32-cases`` (version 2 ``ID`` in every case), the plain generator run, which
       rewrites the 64-row cases with equal sums, and ``make eco-src``
   * - R21
     - A run list without ``commit_reset``, ``start_error``, ``qp_decay`` and ``readout_gaps`` at 32
       rows leaves 13 of the 52 crossing runs without stimulus and the plan's rows on resync,
       gapped drains and quasi-peak decay untested, and ``commit_reset`` assumes 64-row drains.
     - serious
     - Every run of version 2's bench, the extra bench included, has 32-row cases, and the bench
       patch gives 32-row drain timing.
     - ``make rows32-function`` (twelve runs), ``commit_reset`` and ``hist_saturation``, ``make
       rows32-crossing-sim`` (52 runs)
   * - R22
     - The specification fixed the outline so that a derivative could not move it, and the
       floorplan stops on it. The derivative at 54% needs about 31,900 um2 of core against the fixed
       43,530 um2.
     - serious
     - The fixed outline is the 64-row block's. The derivative's own is derived once from its first
       synthesis and fixed in its flow configuration.
     - floorplan check of the derivative (outline against ``flow/rows32.mk``), the ``die_area_um2``
       goal of its sign-off configuration
   * - R23
     - The macro and floorplan scripts and the func constraints change for the derivative, which
       rebuilds releases 1.0 to 1.2. Sign-off's record check allows 2% (18 ps at 904 ps), and the
       frozen tables compare against rebuilt starts, so a changed release would pass.
     - serious
     - After every shared change the floorplan, placed and final DEF, final netlist and GDS of 1.0
       to 1.2 must equal those of the release run apart from dates. Only the derivative is recorded.
     - ``make compare-releases`` (runs R21 and the release run of 1.3)
   * - R24
     - The SRAM has one Liberty view, at TT, listed for every corner, so a session at SS reports
       the 25 C SRAM leakage (773 uW for six) beside standard cells at 100 C.
     - serious
     - Standard-cell leakage is given at SS and TT. SRAM leakage is given once, from its TT view,
       as an estimate, with no SS figure.
     - ``make leakage``, integration notes, section Leakage
   * - R25
     - The make file read the layout's Vt flavours from the flow configuration's own text, and the
       derivative's configuration takes them by inclusion, so in the derivative's make every timing,
       check, equivalence and view step got the SRAM's library alone and stopped at
       ``BUFx4_ASAP7_75t_R`` not found.
     - serious
     - A configuration that includes the 64-row block's takes its flavours unless it sets its own.
     - ``make rows32-ci-flow`` and ``make rows32-equiv`` in CI
   * - R26
     - The corners beside the 169 um row are 25.6 um wide. With the band at 12,934 um2 and 6,513
       um2 of cells at a density of 0.40, a quarter of the cells went into them, among them all 256
       read registers of the histogram update, behind ``u_hist_set1_lo``'s pinless side. 1,001 of the
       1,044 histogram SRAM nets then crossed that macro on M6, and its read-data nets averaged
       85.4 um against 46.9 um in the 64-row block.
     - minor
     - Soft blockages over the corners keep global placement below the row, and the placement
       density is 0.60 for the band's 50% average.
     - placement of the derivative (run R22): cells in the corners, the histogram registers'
       positions, global-route usage over the macros
   * - R27
     - The Clock tree section had ``clk_core`` enter at the middle of the south edge. The pin
       script places it a third of the way from the west end (84.9 um of 259.4 um, 73.6 um of
       224.6 um in the derivative).
     - minor
     - The section gives the pin's real position.
     - pin order of the views (``make views``)
   * - R28
     - The derivative's floorplan stamp listed its own configuration but not the 64-row block's,
       which it includes, so a change there rebuilt the 64-row block and left the derivative's
       floorplan as it was.
     - minor
     - The floorplan stamp lists both.
     - stamp inputs of ``make rows32`` (``build/rows32/flow/floorplan/inputs.sha256``)
   * - R29
     - The grade's func constraints were a copy of the release's with four lines changed, so a
       later change to the release's constraints had to be repeated there by hand.
     - minor
     - The clk_core period is one variable, which the grade's file sets before it sources the
       release's constraints. The grade's design description is refused unless the clock and its
       three one-period bounds take it.
     - ``make grade-cases`` (a bound left as a number is refused), ``make compare-releases``

The spare-cell plan of the base (release 1.4) was reviewed before the base's first layout run by a
reader who had no part in it, against release 1.1's final layout, release 1.0's global placement and
small cases in the router's program. Rows R30 to R43 are the findings. The fixes are in the
specification's Spare cells section as it stands.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R30
     - At 1.0's global placement tiles (15,0) and (15,3) hold no cell, since logic ends at
       x = 247.1 um, and the insertion stopped on an empty tile.
     - serious
     - An empty tile keeps its group at its centre, which serves the tiles around it.
     - the insertion on the base's global placement (``make base-place``), and the floorplan
       check's reach figure
   * - R31
     - 1,137 cells of 1.1 lie above the band, in the channels and by the north pins (SRAM hold and
       clock buffers, 24 ``u_state.index_line`` registers, the APB reset synchroniser, scan and
       north port buffers), about 90 um from the nearest possible group against the 28 um bound.
     - serious
     - The reach bound covers the band. Cells above it have a bound of their own, 105 um, whose
       delay fits ``pclk`` fixes only, and the plan says that a ``clk_core`` fix there needs a new
       base. The check measures every placed cell.
     - floorplan check on the placed and final base (``make fpcheck``, ``make fpcheck-final``)
   * - R32
     - A spare flip-flop held dont_touch after the tree stops hold repair on its scan input
       (RSZ-3009 in a three-flop case); 24% of 1.1's scan inputs took a hold buffer.
     - serious
     - Spare flip-flops are never dont_touch. Every scan flip-flop is on the dont-use list, so repair
       cannot resize or swap them, and their outputs drive the chains, so nothing removes them.
     - the tree and global-route stages of the base; the cell check refuses a spare of another
       master
   * - R33
     - No tile has a ``pclk`` majority (at most 51 against 119), so every spare flip-flop went on
       ``clk_core``, and a ``pclk`` fix such as 1.1's ``irq`` flip-flop would mix clocks on a chain.
     - serious
     - The four tiles with the most ``pclk`` registers clock their spare from ``pclk``, on chain 15.
     - scan check (chains of one clock, spare count), clock check of the base
   * - R34
     - Movable groups are legalised six times, and the 27.7 um bound left 0.3 um to the check.
     - moderate
     - Groups are fixed on legal sites when inserted. The bound counts a crossed tap and the
       rounding to sites and rows (28.2 um, checked as 28.5 um).
     - floorplan check's reach figure on the placed and final base
   * - R35
     - About 39 tiles hold no register on the ungated clock, so their spares need leaves of their
       own, and the spares move the mean arrival that the clock check judges port skew against.
     - moderate
     - The plan counts the tree's buffers against release 1.1's. The spares are registers of the
       tree like any other, and the clock check prints the mean with and without them.
     - clock check and sign-off's clock figures of the base
   * - R36
     - The metal-only stage checked equivalence with the base's synthesis, which a real fix changes.
     - moderate
     - A fix is checked against the synthesis of the RTL that it implements; only a trial that keeps
       the function uses the base's.
     - the trial's sign-off configuration
   * - R37
     - 1.1's change, made like its ECO stage by copying cones of a new synthesis, takes 64 cells of
       kinds that no group holds, and 119 cells when the synthesis is restricted to the spare kinds.
     - moderate
     - A fix is written as a patch on the base's netlist. 1.1's change so written takes about 18
       cells of two or three groups, and the group holds two AOI22 for the ``irq`` function.
     - the plan's sizing (specification, section Spare cells)
   * - R38
     - The plan gave the tie cell a 46 fF limit that belongs to gate outputs. The tie cell's view
       has no capacitance limit.
     - minor
     - The text gives the load (about 27 fF for 30 pins) and says that the view sets no limit.
     - none needed
   * - R39
     - A connection of a dont_touch cell or net cannot be changed (ODB-0370, ODB-0372).
     - minor
     - The metal-only stage lifts the hold for the change and restores it.
     - the trial
   * - R40
     - Taking the last tied input of a group leaves its tie net without loads, and the stage
       stopped on any net without loads.
     - minor
     - A group's tie net may be left without loads.
     - the stage's net check (``flow/spare_eco.tcl``)
   * - R41
     - A spare flip-flop can end a chain, and a fix that makes it a synchroniser's first stage
       breaks the crossing rule.
     - minor
     - The plan forbids that use, and the spare table marks the flip-flops that end a chain.
     - spare table of the base
   * - R42
     - A metal-only change cannot add an antenna diode, and the plan had no answer for a long new
       net.
     - minor
     - The stage stops on an antenna violation, and a long new net takes a spare buffer as a
       repeater.
     - the trial (``check_antennas`` in the stage)
   * - R43
     - The shared stitching script changes, so releases 1.0 to 1.3 are placed again from global
       placement on.
     - minor
     - Their floorplan, placed and final DEF, final netlist and GDS are compared with the 1.3
       release run.
     - ``make compare-releases`` after each change and in the release run

After release 1.4 the interface was read again against the RTL, and the project's own checks
against what they claim to cover. Rows R44 and R45 are interface faults, worked out from the RTL and
then settled by the directed handshake runs (``make directed-sim``), which agree with both cases.
Rows R46 and R47 are gaps in the project's own checks. None of them changes the RTL or a layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R44
     - The interface said that events of one kind within one handshake of "about 40 ns" merge.
       With the engine locked and ``START_ERROR`` cleared, two ``fft_start`` at wrong pair counts
       55 ``clk_core`` cycles apart read ``START_ERRORS`` = 1 at every ``pclk`` phase, since the
       four-phase round trip takes 52 to 62 ns.
     - minor
     - The interface states the window once as a bound in edges of both clocks (section Status
       events): open up to the third ``clk_core`` edge after the sixth ``pclk`` edge after the
       request, 58 to 69 ``clk_core`` cycles at 10 ns.
     - ``merge`` in ``make directed-sim`` (1,080 spacings and phases at each of the 13 clockings);
       ``make directed-cases`` fails it with either bound off by one cycle
   * - R45
     - Interface and specification said that a reload held back by refused values could be
       replaced by a valid commit. Write ``TRACE_FRAMES`` = 0, pulse ``rst_core_n``
       (``CONFIG_ERROR`` sets), write ``TRACE_FRAMES`` = 1 (the reload starts), write ``CTRL`` =
       0x5: ``pslverr`` = 1, the commit is ignored, and the reload loads the register values.
     - minor
     - The clause is removed from both. The interface says what a driver sees (section Reload of
       refused values), and that ``COMMIT_BUSY`` reads 0 while the reload is held back.
     - ``reload`` in ``make directed-sim`` at the 13 clockings; ``make directed-cases`` fails it
       when it expects the commit to be served
   * - R46
     - No check counted the spare flip-flops by clock. A spare moved from ``clk_core`` to
       ``pclk`` passed the floorplan check.
     - minor
     - The spare check traces each spare's clock to its port and compares the counts (76 on
       ``clk_core``, 4 on ``pclk``) and the ``pclk`` tiles with the plan.
     - ``make floorplan-cases`` (a spare moved to ``pclk``, clocks exchanged, a gated and an
       inverted spare); the base's floorplan check on its placed and final DEF
   * - R47
     - ``make compare-releases`` compared 16 files of releases 1.0 to 1.3 and nothing of the base,
       so a change that leaked into the base's build passed it unseen.
     - minor
     - The base's floorplan, placed and final DEF, final netlist and GDS are compared too (21
       files).
     - ``make compare-cases`` (a register moved in the base's final DEF, its GDS outline on another
       layer, a missing placed DEF)

After release 1.4 the crossings of version 2 were read for two signals that change at one edge, cross
apart and are combined on the other side, and the sign-off allowances and the interface against what
they claim. Rows R48 to R50 change the RTL and are mended in release 1.5 alone, by metal on the base's
spares. Rows R51 and R52 change no RTL or layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R48
     - With the engine locked, a start error at pair 41, ``STATUS`` = 0x100 written with ``pstrb``
       0x2 one or two ``pclk`` edges after ``START_ERROR`` sets, and a start error at pair 42 just
       after the write: ``START_ERROR`` 0, ``START_ERRORS`` 0 and ``irq`` low, since an event that
       met a raised acknowledge was dropped.
     - major
     - An event that meets a raised acknowledge is held and raises a new request once the acknowledge
       has fallen. The merge window is restated (Tignish-SPE interface, section Status events).
     - ``clear`` and ``merge`` in ``make directed-sim``; ``make directed-cases`` fails both on
       version 2's RTL
   * - R49
     - A core reset with no commit in flight, where the reload wait reaches ``pclk`` one cycle before
       the core's reset state: the reload starts inside the reset, ``STATUS`` reads 0x3 and a
       ``TRACE_FRAMES`` write in the reset gets ``pslverr`` and is lost.
     - major
     - The core sends the wait only once the register block has seen its reset, and holds its reset
       state until the wait is sent, so the wait arrives inside ``CORE_RESET`` and the reload is owed
       from the cycle in which ``CORE_RESET`` falls.
     - ``reset_order``, ``reset_order_refused`` and ``measure`` in ``make directed-sim``, and
       ``commit_reset`` in ``make crossing-sim``; ``make directed-cases`` fails both ``reset_order``
       runs on version 2's RTL
   * - R50
     - A core reset of the locked engine, where ``CORE_RESET`` reaches ``pclk`` one cycle before
       ``LOCKED`` falls: one ``STATUS`` read shows 0x6, the engine locked in reset.
     - minor
     - ``STATUS`` reads ``LOCKED`` as 0 while ``CORE_RESET`` reads 1.
     - ``locked_reset`` in ``make directed-sim``; ``make directed-cases`` fails it on version 2's RTL
   * - R51
     - The structure allowances named the whole ``prdata`` and ``pwdata`` buses, so a register field
       whose read or write path was lost would have passed the structure check.
     - minor
     - They name ``prdata`` bits 21, 23, 26, 27, 29 and 31 and ``pwdata`` bits 31 to 21.
     - sign-off's structure check on releases 1.0 to 1.5 (run R32)
   * - R52
     - Eleven statements of the interface and notes left a reader to guess: the reset edges, the first
       ready access after ``presetn``, the end of a drain, a cut drain, the ``CTRL`` flags at rest, a
       start error with the clear, the reload's start after a core reset, the commit frame, the
       commit's bounds, when a drain has finished for a swap, and the events lost in an APB reset.
     - minor
     - Each is stated where a reader looks for it, with the design's figures.
     - ``measure`` in ``make directed-sim`` for the ``pready``, commit and event figures
