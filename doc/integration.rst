Integration notes
=================

``tignish_spe`` sits behind the chip's single acquisition channel, between the FFT engine and the
trace and histogram consumers, with its register block on the chip's APB. This page gives what chip
integration needs beyond the ports and registers of the interface description.

Clocks and resets
-----------------

``clk_core`` is the ADC's decimated complex rate, 1.10592 GHz, and must be the clock of the FFT
engine's output registers and of the trace and readout receivers. ``pclk`` is the APB clock, 100 MHz
and asynchronous. Both resets are asynchronous inputs, synchronised inside and applied
synchronously, and each may be asserted alone. ``presetn`` must be low for at least two ``pclk``
cycles. Each domain's reset takes effect two clock edges after its pin falls, so the clock must run
during reset.

Port timing
-----------

The block's port budgets count from the mean clock arrival at its port registers. The chip must meet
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

Bring-up
--------

After both resets, software waits for ``STATUS.COMMIT_BUSY`` to read 0, since the register block may
first send a reload of its reset values. It then writes the configuration registers and sets
``CTRL.COMMIT``. While the engine waits for its first ``fft_start`` the commit loads at once, so it
completes before the FFT engine starts. The FFT engine may then start its stream.

After a core reset alone, the engine ignores ``fft_start`` until the register block has reloaded the
configuration, which takes about 30 to 60 ``clk_core`` cycles. An FFT engine that keeps streaming
through the reset loses the frame in progress and the next one at most. ``STATUS.LOCKED`` rises when the engine
takes the first ``fft_start``. The first trace dump follows the first trace interval, and the first
histogram drain the first window. The readout receiver must take 2,048 beats within each window to
avoid ``HIST_OVERRUN``.

Power
-----

The supply pins are the M8 and M9 straps of the block's own grid. The block was sized for a static
drop of 3% per rail with 4 mW for each SRAM. The chip grid's own drop adds to the block's, so the
chip must hold its drop at the block's straps to the share of the rail it keeps for itself.

The sign-off run's power comes from the sustained workload (``workload`` run, one frame per 512
cycles, a busy band) simulated on the final netlist at 904 ps, with extracted parasitics and the
typical corner (TT, 0.7 V, 25 C). In run R14 it is 67.3 mW. The split below is taken from that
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
assumed figure. The standard cells leak 0.025 mW at TT: 0.020 mW in the LVT cells (32.0% of the
cells) and 0.005 mW in the RVT cells (68.0%), with no SLVT cell, against the specification's limit
of 25% SLVT. Leakage at the slow corner is several times that at TT and was not computed.

Test
----

Full scan has 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are clocked by
``clk_core`` and chain 15 by ``pclk``. The scan flip-flops have only an inverted output, so each
chain inverts the data once per flip-flop, and a chain of odd length inverts from ``scan_in`` to
``scan_out``. No inverter lies between the flip-flops. In shift ``scan_en`` is 1, both clocks run at
10 ns and both resets are held inactive. ``scan_en`` must be 0 in functional use.

The chains of the final netlist of run R14, as traced by ``make scan-sim`` (``build/sim/chains.txt``),
which also shifts a 0-1 pattern and random bits through every chain in simulation:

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
     - 178
     - not inverting

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, 7,955 scan flip-flops in all. The longest
chain takes 519 shift cycles, 5.19 us at 10 ns.

Views
-----

The hand-off views are the GDS, the LEF abstract, Liberty timing views at the slow and fast corners,
the netlist, SPEF and the SDC of each mode, built by ``make views`` from the routed database. Each
timing model is written in a session with only its corner loaded, from the ``func`` constraints
without the driving cell, and includes the block's 5% derates and the 10% on the SRAMs. Both SPEF
files come from the one set of ASAP7 extraction rules. Timing figures that involve the SRAMs rest on
their typical-only timing view, at both corners, and are estimates.
