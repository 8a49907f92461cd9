Tignish-SPE specification
=========================

Tignish-SPE is the spectrum detector and persistence engine of a real-time spectrum and EMI
analyzer. It takes the FFT engine's spectrum, two bins per ``clk_core`` cycle, and turns it into
detector traces and a persistence histogram. The block is hardened flat as ``tignish_spe`` on
ASAP7 and closes at 1.10592 GHz (904 ps), the ADC's decimated complex rate. It contains about
50,000 standard cells and six ``fakeram7_256x256`` SRAMs. The ports, registers and the outcome of
every request that can meet another are given in Tignish-SPE interface. This description is of
version 2 with the crossing fix (release 1.5). Releases 1.1 to 1.4 differ only in three crossings
(Tignish-SPE interface, section Versions), and version 1 also in the ``irq`` cycle and the ``ID``
value (section Engineering changes). Release 1.3 is a derivative of version 2 with 32 histogram rows
and four SRAMs, on an outline of its own (section Floorplan). Release 1.4 is version 2 laid out again
on the 64-row outline with spare cells for metal-only fixes (section Spare cells), and release 1.5
takes the crossing fix on it by metal alone (section Crossing fix).

Data flow
---------

The FFT engine sends 1,024-bin frames at 50% overlap as a valid-only stream of bin pairs. A frame
is 512 pairs and arrives in 512 cycles when the stream has no gaps, which is one frame every
462.96 ns. Bin 0 of a pair is the even bin, bin 1 the odd one.

Each bin passes through the same chain, one lane for the even bins and one for the odd bins:

1. Power and log. The power ``P`` and its logarithm ``L`` are formed from I, Q and the frame's
   block exponent.
2. Magnitude. ``L`` is turned back into a linear magnitude ``M`` against the quasi-peak scale.
3. Detectors. The peak, average and quasi-peak detectors update the bin's state, which is read
   from and written back to the state SRAMs once a frame.
4. Trace. In a dump frame the state read from the SRAM is converted to log units and sent on the
   trace port, 96 bits a pair.
5. Histogram. ``L`` is mapped to an amplitude row, and the hits of a column of eight bins are added
   to the active histogram set. The idle set is drained on the readout port.

Step enable and stalls
~~~~~~~~~~~~~~~~~~~~~~

The input registers take the port values in every cycle, and ``fft_valid`` is registered beside
them. That registered copy, the step enable, advances every datapath register and every SRAM
access in the next cycle. A cycle without the step enable is a
stall, in which no datapath register and no SRAM changes. A run with input gaps therefore produces
the same trace and histogram contents as the same data without gaps. Outputs lag inputs by the
pipeline depth counted in steps, so the last pairs of a stream leave the block only when later
pairs push them out.

The step enable register is replicated, one copy for each placement region (input and lanes,
detectors and state banks, trace, histogram update, histogram drain and readout), and each copy
drives the clock gates and SRAM enables of its region. Five kinds of register act in a stall:

* control registers with a synchronous reset, whose clock gate is also opened by the reset, so a
  reset inside an input gap takes effect;
* the SRAM hold registers and read flags, which run on the ungated clock;
* ``trace_valid`` and ``trace_start``, loaded every cycle with the stage's valid AND the step
  enable, so each trace beat is presented for exactly one cycle;
* the readout skid buffer and the ``hist_valid``, ``hist_last`` and ``hist_data`` registers, which run
  on their own gates (push or pop). The step enable controls only the drain's pushes into them, so a
  beat is taken by ``hist_ready`` whether or not the cycle is a step, and each beat transfers exactly
  once with any mix of input gaps and backpressure;
* the crossing registers and the commit handshake, which run on the ungated ``clk_core``.

Frames and pair counting
~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset or a resync the engine waits for ``fft_start``. Pairs before it are dropped. After
a core reset it also ignores ``fft_start`` until the configuration reload has loaded (see Clocks and
resets), so frame 0 never runs on the defaults that the reset leaves in the shadow registers.

A resync clears every pair tag in the pipeline in the cycle it takes effect, so no state or histogram
access of a pair taken before the resync happens after it. The engine may therefore take the very
next pair as pair 0, whatever the old pair count was: no write of an old pair can meet a read of a
new one on a state bank. The abandoned writes lose nothing, since frame 0 restarts all detectors and
writes the histogram without reading.
From that pair on the engine counts pairs itself, 0 to 511, and a frame begins at pair 0. The
block exponent is sampled with an accepted ``fft_start`` and applies to the whole frame. An
``fft_start`` at any other count is ignored, counted, and reported as a start error, because a
start at an odd pair would put a read and a write on one state bank. A frame whose pair 0 comes
without ``fft_start`` is taken as a frame and keeps the previous exponent.

The frame counter counts frames from the first frame after a reset or resync (frame 0).

Arithmetic
----------

All quantities are unsigned integers unless stated. ``>>`` truncates (floor, also for negative
values), and ``msb(x)`` is the index of the highest set bit.

Log function
~~~~~~~~~~~~

One log function serves the power, the average trace and the quasi-peak trace. It uses a 64-entry
table with linear interpolation between entries:

.. code-block:: text

   T[j] = floor(4096 * log2(1 + j/64) + 0.5)    j = 0..63,  T[64] = 4096

   LOG(x, o) = 0                                            if x = 0
             = ((n + o) * 2^20 + T[k] * 256 + (T[k+1] - T[k]) * r + 2^11) >> 12
   where n = msb(x), and the 14 bits of x that follow its leading one (zeros appended where x
   has fewer) give k (the first 6) and r (the next 8).

The result is a 16-bit log2 with its LSB at 1/256, rounded half up. ``T[0]`` to ``T[63]`` are
stored and ``T[64]`` is the constant 4096.

Power and log
~~~~~~~~~~~~~

For each bin, with I and Q as signed 18-bit values and ``e`` the frame's block exponent (0 to 31):

.. code-block:: text

   P = I^2 + Q^2                 36 bits, at most 2^35
   L = LOG(P, 2e)                16 bits, log2 of P * 2^(2e), LSB 1/256

``L`` is 0 for zero power. Its largest value is 24,832 (``P`` = 2^35, ``e`` = 31), so it never
saturates. One LSB of ``L`` is 0.01176 dB of power.

Magnitude
~~~~~~~~~

The quasi-peak input is the linear magnitude ``M = 2^32 * 2^((L - qp_scale)/512)``, 40 bits,
scaled so that ``L = qp_scale`` gives 2^32, and saturating at 2^40 - 1. It is computed from a
second 64-entry table with interpolation over 3 bits:

.. code-block:: text

   A[j] = floor(65536 * (2^(j/64) - 1) + 0.5)   j = 0..63,  A[64] = 65536

   E = L - qp_scale + 16384                       signed
   M = 0                                          if E < 0
     = 2^40 - 1                                   if E >= 20480
     = ((2^19 + A[k] * 8 + (A[k+1] - A[k]) * r) << i) >> 19   otherwise
   where i = E >> 9, k = (E >> 3) & 63, r = E & 7

Average format
~~~~~~~~~~~~~~

The average is held as power in a 32-bit floating format: a 6-bit exponent ``x`` and a 26-bit
mantissa ``m`` with value ``m * 2^x``. A bin's input to the average is:

.. code-block:: text

   v = P * 2^(2e)
   (x, m) = (0, v)                              if v < 2^26
          = (63, 2^26 - 1)                      if msb(v) - 25 > 63    (saturated)
          = (msb(v) - 25, v >> (msb(v) - 25))   otherwise

Detectors
~~~~~~~~~

Each bin has 128 bits of state: peak (16), average (32: exponent in bits 31:26, mantissa in 25:0),
quasi-peak charge ``C`` (40) and quasi-peak meter ``Q`` (40). The bin's word in the state SRAM
holds them as ``{Q, C, average, peak}``, peak in the low bits.

A restart frame sets the state from the frame's own input, in place of the update, also in an
interval frame. Otherwise the state is updated:

.. list-table::
   :header-rows: 1

   * - Detector
     - Restart
     - Update
   * - Peak
     - ``L``
     - ``max(peak, L)``
   * - Average
     - ``(x, m)`` of the input
     - shift-weighted IIR below
   * - Quasi-peak charge
     - ``M``
     - charge, then discharge in an interval frame
   * - Quasi-peak meter
     - ``M``
     - meter in an interval frame

Average IIR, with state ``(xa, ma)``, input ``(xi, mi)`` and ``s = avg_shift``:

.. code-block:: text

   X = max(xa, xi)
   a = ma >> (X - xa)
   b = mi >> (X - xi)
   t = a + ((b - a) >> s)                      signed difference, arithmetic shift
   z = 0                                       if X = 0 or t >= 2^25
     = min(X, 25 - msb(t))                     if t > 0
     = X                                       if t = 0
   new state = (X - z, t << z)

Quasi-peak, with coefficients given as a 16-bit mantissa ``c`` and a 5-bit shift ``s``
(value ``c * 2^-(16+s)``):

.. code-block:: text

   charge:     C1 = C + (((M - C) * c_charge) >> (16 + s_charge))     if M > C, else C1 = C
   discharge:  C2 = C1 - ((C1 * c_discharge) >> (16 + s_discharge))  in an interval frame, else C2 = C1
   meter:      Q1 = Q + (((C2 - Q) * c_meter) >> (16 + s_meter))     in an interval frame, else Q1 = Q
               (C2 - Q is signed and the shift floors)

Charge is applied every frame. Discharge and meter are applied in interval frames only, which are
the frames whose frame counter is 63 modulo 64, with coefficients set for a 64-frame interval. The
phase follows the frame counter from the last reset or resync, not a quasi-peak restart. At
one frame (463 ns) a 550 ms discharge coefficient would be about 2^-20.2, and truncation would then
stop the decay 71 dB below full scale. At 64 frames it is 2^-14.2, and the decay stops about
107 dB below full scale.

The reset coefficients follow CISPR 16-1-1 band C/D (charge 1 ms, discharge 550 ms, meter 160 ms,
the meter taken as a first-order section) at the 463 ns frame:

.. list-table::
   :header-rows: 1

   * - Coefficient
     - Interval
     - Value
     - Mantissa
     - Shift
   * - charge
     - 1 frame
     - 4.6286e-4
     - 62123
     - 11
   * - discharge
     - 64 frames
     - 5.3871e-5
     - 57843
     - 14
   * - meter
     - 64 frames
     - 1.8519e-4
     - 49710
     - 12

Restarts
~~~~~~~~

Frame 0 after a core reset or a resync restarts all three detectors. A dump frame restarts peak
and average. A quasi-peak restart, requested with a commit, restarts the quasi-peak state in the
frame that loads the commit, and is the only event that loads a new ``qp_scale`` into use. The
stored quasi-peak states are in ``qp_scale`` units, which is why the scale changes only with a
restart.

Trace output
~~~~~~~~~~~~

A trace interval is ``trace_frames`` frames, latched at the start of the interval. The first
interval starts at frame 0. The frame that follows an interval's last frame is a dump frame, and it
starts the next interval. In a dump frame the state read for each pair holds the final values of
the interval, and one 96-bit beat is sent for the pair, in pair order:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - bin 0 peak, ``peak``
   * - 31:16
     - bin 0 average, ``LOG(m, x)``
   * - 47:32
     - bin 0 quasi-peak, ``clamp(qp_scale_state + 2 * (LOG(Q, 0) - 8192), 0, 65535)``, 0 for ``Q`` = 0
   * - 63:48
     - bin 1 peak
   * - 79:64
     - bin 1 average
   * - 95:80
     - bin 1 quasi-peak

All three fields are in the units of ``L``. ``qp_scale_state`` is the scale in which the dumped
quasi-peak state was built: a quasi-peak restart in a dump frame changes the scale for the new
state, while that frame's beats are still converted with the old one. With ``trace_frames`` = 1 every
frame from frame 1 on is a dump frame, and the port carries 512 beats every 512 cycles.

Histogram
---------

The histogram has ``HIST_ROWS`` amplitude rows (64, or 32 or 48 by parameter) and 128 columns of
eight bins (column ``c`` holds bins ``8c`` to ``8c+7``, pairs ``4c`` to ``4c+3``). Each counter
is 16 bits and saturates at 65535. Two sets are kept, an active one that counts and an idle one
that drains.

Row mapping
~~~~~~~~~~~

With the window's reference level and row shift:

.. code-block:: text

   depth = ref_level - L                          signed
   row   = HIST_ROWS - 1 - min(max(depth, 0) >> row_shift, HIST_ROWS - 1)

Row ``HIST_ROWS - 1`` is at or above the reference level, and each row below it is
``2^row_shift`` LSB of ``L`` lower. Row 0 also takes every level below its own. With the same
settings, row ``r`` at 32 rows takes the levels of row ``r + 32`` at 64 rows, and row 0 at 32 rows
those of rows 0 to 32. The mapping is latched at the start of each window.

Update
~~~~~~

The eight hits of a column, gathered over its four steps, are merged into one count of 0 to 8 for
each row, and the counts are added to the column's counters of the set that was active when the
column's frame started. In the first frame of the first window after a reset or resync the counts
are written without reading, since the set's contents are unknown. The idle set is cleared before
its first use.

Memory layout, at 64 rows: set ``s`` uses two SRAMs, ``lo`` for rows 0 to 31 and ``hi`` for rows
32 to 63. Word ``2c + h`` of ``lo`` holds rows ``16h`` to ``16h + 15`` of column ``c``, and the same
word of ``hi`` holds rows ``32 + 16h`` to ``47 + 16h``. The counter of the lowest row is in bits
15:0. At 48 rows ``hi`` holds rows 32 to 47 in its even words only. At 32 rows the ``hi`` SRAMs are
not built, so each set is its ``lo`` SRAM alone, in which word ``2c`` holds rows 0 to 15 and word
``2c + 1`` rows 16 to 31 of column ``c``. The histogram then uses two SRAMs instead of four.

The update is a four-step read-modify-write on each of the set's SRAMs: read ``2c``, read
``2c + 1``, write ``2c``, write ``2c + 1``, in the four steps after the column's merge. The read data
is registered, and the next cycle goes through the add and the saturation to the write pins. The
last column of a window is therefore written in the first four steps of the next window, to the
set named by its own set tag.

Windows and swaps
~~~~~~~~~~~~~~~~~

A window is ``hist_frames`` frames, latched at the start of the window. The first window starts at
frame 0 on set 0. When a window has run its length, the sets swap at the next frame start, and the
old set drains. A swap that comes due before the previous drain has finished waits for it, frame by
frame, and raises a histogram overrun event in each frame that it waits. A frame that waits still
counts into the old set with the old mapping, and the new window's length and mapping are latched
at the frame where the swap takes place. A drain has finished once its last beat has transferred on
the readout port. The swap is decided in the frame's second step, that of pair 1, so the transfer
must come at or before the clock edge that takes pair 1. Only readout backpressure can cause a wait,
because the drain sends one beat a step and the shortest window is one frame longer than a drain at
that rate (2,560 steps against 2,048 beats at 64 rows, 1,536 against 1,024 at 32).

The shortest window is 5 frames at 64 rows, 4 at 48 and 3 at 32. A commit of a shorter window, or of
a trace interval of 0, is refused.

Drain
~~~~~

The idle set drains in column order, four counters a 64-bit beat, starting after the old set's last
column update. Beat ``b`` of a drain carries column ``b / (HIST_ROWS/4)`` and rows ``4q`` to
``4q + 3``, where ``q = b mod (HIST_ROWS/4)``, with row ``4q`` in bits 15:0. At 32 rows a column is
therefore eight beats, which read words ``2c`` and ``2c + 1`` of the set's one SRAM. A drain is
``32 * HIST_ROWS`` beats, 2,048 at 64 rows and 1,024 at 32, and ``hist_last`` marks its last beat.
Each SRAM word is written to zero after its read, so the set is clear when the drain ends. The
drain sends at most one beat a step, and a beat only when the skid buffer has room, so with
``hist_ready`` held high it ends at the same step whatever the input gaps.

Configuration
-------------

Software writes the configuration registers and then commits them. The commit crosses to
``clk_core`` by a four-phase request and acknowledge. While the engine is locked, the core loads its
shadow registers at its next frame start, the commit frame, and acknowledges after the last lane copy
has loaded. While the engine waits for ``fft_start`` (before the first frame, and after a core reset
or a resync), it loads the shadow registers and acknowledges at once, with no step needed: software
may commit and wait for ``COMMIT_BUSY`` to fall before it starts the stream. The lane copies then load
from the shadow registers with frame 0, which loads every setting.

.. list-table::
   :header-rows: 1

   * - Setting
     - Takes effect
   * - ``avg_shift``, quasi-peak coefficients
     - from the commit frame on, in both lanes
   * - ``trace_frames``
     - at the start of the next trace interval, at or after the commit frame
   * - ``hist_frames``, ``ref_level``, ``row_shift``
     - at the start of the next window, at or after the commit frame
   * - ``qp_scale``
     - at the next quasi-peak restart: the commit frame if the commit requests one, else the next
       reset, resync or restarting commit

Each lane copy of a setting loads when the commit frame's first pair reaches the stage that uses
it, so pairs of two frames in the pipeline never see one shared value.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Serves
   * - ``clk_core``
     - 904 ps (10 ns in scan shift)
     - datapath, SRAMs, trace and readout ports
   * - ``pclk``
     - 10 ns
     - APB registers and interrupt

The clocks are asynchronous to each other. Each reset is synchronised in its own domain and applied
synchronously, since ASAP7 scan flip-flops have no asynchronous reset. Only control registers are
reset. Datapath registers and SRAM contents are not.

A core reset alone stops the engine, clears its status, drops ``trace_valid`` and ``hist_valid``,
returns the shadow registers to their defaults, and leaves the APB registers as they were. The engine
then ignores ``fft_start`` until a commit has loaded, so frame 0 after a core reset always runs on
the register values and never on the defaults. While the core waits in this way and is out of reset,
the register block sends the current register values as a reload, a commit with a quasi-peak
restart. The wait crosses to ``pclk`` by a two-flop synchroniser. The core sends it only once the
register block has seen the reset, and holds its reset state until the wait is sent, so the wait
arrives while ``STATUS.CORE_RESET`` reads 1 and the reload is owed from the cycle in which
``CORE_RESET`` falls. The reload loads 40 to 73 ``clk_core`` cycles after ``rst_core_n`` rises (40
to 53 after a reset of 20 ns or longer), and up to 84 (63) where a synchroniser on the way resolves one
cycle late (run R34, with ``clk_core`` at 904 ps and ``pclk`` at 9.7 to 10.3 ns).

A commit in flight across the reset is held, and the core loads it a few cycles after the reset
ends. It carries the current register values, since configuration writes are refused while it is
in flight, so it ends the wait itself and no reload follows. This holds whenever the request is
still high at the core as its reset ends, even if the core had loaded and acknowledged the commit
before the reset, because the reset returns the commit state machine to idle and the held request
starts it again. Only if the register block had already seen the acknowledge and dropped the
request does the wait stay, and the reload follows once the handshake has ended. The outcome of
each phase, as seen at the ports, is tabled in Tignish-SPE interface, section Resets inside a commit.

Two cases end the wait without a reload, and the engine then runs on the defaults: the register block
in reset as the core leaves reset, and a register block reset before the reload has loaded. Its
registers then hold the same defaults as the shadow registers. If the register values would be
refused as a commit (``TRACE_FRAMES`` of 0, a window below the shortest), no reload is sent,
``CONFIG_ERROR`` is set once, and the reload follows as soon as the values are valid. A commit can't
stand in for it, since it is refused while the values are, and from the write that makes them valid
the reload is in flight and a commit gets ``pslverr`` (Tignish-SPE interface, section Reload of
refused values).

An APB reset alone returns the registers to their defaults, and the engine keeps running on its
shadow copy. A commit waiting for its frame is withdrawn: its request falls one ``pclk`` cycle before
the configuration registers return to their defaults, and the core sees the fall within three
``clk_core`` cycles, so the core loads either the whole commit or nothing. The core drops, without
acknowledging, a request that falls before it has loaded. ``presetn`` must be low for at least two
``pclk`` cycles to be seen.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - commit request and acknowledge
     - both
     - four-phase handshake, two-flop synchronisers, both ends reset to 0
   * - configuration data
     - pclk to clk_core
     - held stable from request to acknowledge, qualified by the synchronised request
   * - status events (start error, overrun, drain done)
     - clk_core to pclk
     - one four-phase handshake each. A second event of its kind merges while the request is up and
       is held while the acknowledge is up (Tignish-SPE interface, section Status events)
   * - core in reset, engine locked, waiting for a reload
     - clk_core to pclk
     - two-flop synchronisers, the wait sent from a register of its own
   * - APB in reset
     - pclk to clk_core
     - two-flop synchroniser

Each domain's reset state is synchronised into the other, so a reset of one side alone never reads
as a request, an acknowledge or a status event.

Two signals that change at one ``clk_core`` edge and cross through synchronisers of their own can
reach ``pclk`` one cycle apart in either order, so the register block never combines such a pair
unless their order is fixed. A core reset sets the core's reset state and its reload wait at one
edge, and the reload wait is therefore sent only after the register block's sighting of the reset
has come back, which orders the two. It clears ``LOCKED`` at that edge too, and ``STATUS`` reads
``LOCKED`` as 0 while ``CORE_RESET`` is 1. Crossing paths are bounded by one ``clk_core``
period with ``set_max_delay -ignore_clock_latency``.

``irq`` leaves the block for the chip's interrupt controller, which runs on another clock. It is the
output of one ``pclk`` flip-flop that takes the OR of the enabled ``STATUS`` flags, so it changes
only at a ``pclk`` edge and the receiver needs only a two-flop synchroniser. In version 1 the OR
itself drove the port (see Engineering changes).

Timing budgets
--------------

At SS, 0.63 V and 100 C a scan flip-flop's clock-to-output is about 100 ps and its setup about
35 ps. With 27 ps of setup uncertainty and 5% late derate on the data path (about 45 ps over a full
stage), a stage has about 670 ps of logic and wire. Each squarer takes two stages, each 40 x 16
quasi-peak multiply two, and each table look-up one. The histogram write path has one cycle from
its read-data register through a 16-bit saturating add to the SRAM write pins. The SRAMs have only
a typical timing view, so their arcs carry a 10% derate.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside
     - Left inside the 904 ps cycle
   * - FFT stream inputs
     - 380 ps
     - about 460 ps to the input registers, after uncertainty and setup
   * - trace outputs
     - 400 ps
     - about 380 ps from the clock edge, after uncertainty
   * - readout inputs and outputs
     - 360 ps each way
     - about 420 ps
   * - APB (pclk, 10 ns)
     - 4 ns each way
     - about 5.7 ns

The port registers sit next to their pins, so these budgets leave margin for the wire across the
block. Budgets count from the mean clock arrival at the registers. The block is hardened as one flat
level, so its own timing is its flat timing, and no budget is shared with a lower level.

Floorplan
---------

Synthesis gives 6,081 um2 of standard cells, 6,661 um2 with the flip-flops counted at the size of
their scan twins, and the six SRAMs take 16,758 um2 by their LEF outline. At 54% starting utilisation
the core is about 43,370 um2. The six SRAMs stand in one
row along the north edge, three facing pairs of 33.25 x 84 um macros with a 15 um channel inside
each pair and 2 um halos, so the row is 6 x 33.25 + 3 x 15 + 4 x 2 = 252.5 um wide. The core must be
at least that wide, and an aspect of 1.5 gives about 255.1 x 170.0 um. The height is then rounded
to the row count that puts the SRAM row's south edge on the M4 track pitch, since the macros' pins
lie on that pitch from their own origin. The result is a core of 255.10 x 170.64 um (1.49:1) at
53.8% starting utilisation by this count, and 54.2% with the tap cells. The logic band below the row is about 84 um high.
With the 2.16 um margin the die is 259.416 x 174.960 um (45,387 um2).

This outline is the 64-row block's. It was derived from the netlist at RTL freeze and is fixed
since, so a later netlist of the 64-row block (an ECO patch) cannot move it under the chip's
floorplan. The 32-row derivative has an outline of its own (see 32-row derivative below), derived
once from its first synthesis in the same way and fixed from then on. The floorplan stops with a
message when a netlist would fill its fixed core beyond 55%, one point over the target, or when the
SRAM row no longer fits it.

.. list-table::
   :header-rows: 1

   * - Pair, west to east
     - West macro (mirrored, MY)
     - East macro (R0)
   * - state banks
     - ``u_state_bank0``
     - ``u_state_bank1``
   * - lo rows
     - ``u_hist_set0_lo``
     - ``u_hist_set1_lo``
   * - hi rows
     - ``u_hist_set0_hi``
     - ``u_hist_set1_hi``

The macros' pins are on one edge, so mirroring the western macro makes both pin edges face the
channel. Soft blockages keep the placer out of the channels, whose mouths carry the SRAM wiring. The
logic band follows the acquisition spine from west to east: FFT inputs and the power and log lanes,
the detectors under and beside the state banks, the trace registers at the middle of the south edge,
the histogram merge and update under the histogram pairs, and the drain at the south-east corner. The
APB registers and crossings sit at the north side of the band, reached from the north pins on
upper layers over the channels. Global placement puts detector lane 0 under the state banks and
spreads lane 1 between them and the east half of the band, in every 64-row layout so far. A region
that held both lanes' registers under the state banks left their logic outside it and cost 128 ps of
setup at placement (run R26), so the lanes are placed freely.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, west to east
   * - south
     - FFT stream, ``clk_core`` and ``rst_core_n``, trace stream, histogram readout
   * - north
     - ``pclk`` and ``presetn``, APB, ``irq``, scan

Signals route on M1 to M7. The power grid has M1 and M2 rails, M5 and M6 stripes that cross the
SRAMs' M4 rails, M7 straps, and M8 and M9 straps that are the block's supply pins, sized for 3%
static drop per rail with 4 mW per SRAM.

32-row derivative
~~~~~~~~~~~~~~~~~

The derivative is version 2 with ``HIST_ROWS`` = 32. Each histogram set is one SRAM, so it has four
SRAMs in place of six. Its first synthesis gives 5,521 um2 of standard cells (40,308 cells), 6,039
um2 with the flip-flops counted at the size of their scan twins, and the four SRAMs take 11,172 um2.
At 54% the core is about 31,870 um2, or 218.6 x 145.8 um at 1.5:1. The height is rounded to a
multiple of 2.16 um, the least common multiple of the 0.27 um row and the 0.048 um M4 pitch, so that
the rows fit exactly and the SRAM row's south edge stays on the M4 track pitch. This gives a core of
220.266 x 144.720 um (1.52:1) at 54.0% starting utilisation by this count, and a die of 224.586 x
149.040 um (33,472 um2).

The SRAMs stand in one row along the north edge, two facing pairs with the same 15 um channels and
2 um halos, so the row is 4 x 33.25 + 2 x 15 + 3 x 2 = 169.0 um wide and leaves 25.6 um of north
edge on either side.

.. list-table::
   :header-rows: 1

   * - Pair, west to east
     - West macro (mirrored, MY)
     - East macro (R0)
   * - state banks
     - ``u_state_bank0``
     - ``u_state_bank1``
   * - histogram sets
     - ``u_hist_set0_lo``
     - ``u_hist_set1_lo``

The order follows the data flow. The state banks are read and written by both detector lanes, which
take the west half of the logic band, so their channel mouth lies above the lanes. The two
histogram sets share the merge, the adders and the drain, so their pair sits above the merge and
update logic, and the drain and readout registers take the south-east corner beside the readout
pins. The trace registers stay at the middle of the south edge, between the two pairs' logic. The
APB registers and crossings sit at the north side of the band near the middle, under the gap
between the pairs.

The two corners beside the row, 25.6 x 84 um each, lie behind the outer macros' pinless sides.
Logic placed there reaches its SRAM pins only around a macro, and over the macro only M6 runs
east to west, so the corners carry soft blockages like the channels and are left to repair
buffers. The logic band below the row is 220.3 x 58.7 um between the macros' halos and the core
edge, 12,934 um2, and the 6,513 um2 of cells at global placement fill it to 50% on average against
33% in the 64-row block. The placement density is therefore 0.60 in place of 0.40, the same
headroom of 1.2 over the average.

The pins keep the 64-row block's edges, groups and order, so the derivative is pin-compatible in
order with release 1.1, though not in position. The 246 south pins and the gaps between their
groups share 220.3 um of edge, a pitch of about 0.85 um, 17 M5 tracks. The north pins take the
middle half of the north edge, about 0.8 um apart, and reach the APB registers on M7 over the SRAMs.
The power grid, the clock tree and the scan chains are built by the same scripts and settings as
for the 64-row block. The outline, the list of SRAM pairs, the corner blockages and the placement
density differ, and are settings of the derivative's flow configuration (``flow/rows32.mk``), which
takes every other setting from the 64-row block's.

Clock tree
----------

``clk_core`` enters on the south edge between the FFT stream and the trace stream, a third of
the way from the west end (84.9 um of 259.4 um in the 64-row block, 73.6 um of 224.6 um in the
32-row derivative). The SRAM clock pins hang on the register tree
rather than on a tree of their own, so that the SRAMs and the registers around them are clocked
together and hold into the SRAMs needs few buffers. Clock wires are estimated on M5, where they are
routed. Each region's clock gate sits near its registers and is balanced with the ungated branches.
Skew at the port registers stays within 30 ps, the specification's limit at ASAP7.

Repair margins
--------------

The flow repairs setup at SS with a margin of 0 and hold at FF with a margin of 15 ps, after the
clock tree and again after global routing, its last repair. Both margins follow from how far the
flow's timer at each stage stood from sign-off on the three layouts of their own.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, placement (ps)
     - Setup, global route (ps)
     - Setup, final (ps)
     - Setup, sign-off (ps)
     - Hold, global route (ps)
     - Hold, sign-off (ps)
   * - 1.0 (run R15)
     - +47.7
     - +11.6
     - +15.1
     - +23.8
     - +15.0
     - +8.0
   * - 1.3 (run R24)
     - +29.9
     - +13.4
     - +23.1
     - +30.0
     - +15.0
     - +9.3
   * - 1.4 (run R29)
     - +34.6
     - +14.0
     - +17.9
     - +25.1
     - +15.1
     - +13.5

After the tree the flow reads setup worse than sign-off at every stage, by 11.1 to 16.6 ps at
global route and by 6.9 to 8.7 ps on its own extraction of the final layout, which has about 8%
more wire capacitance than sign-off's (Tignish-SPE integration notes, section Views). A setup
margin would only add repair that sign-off does not need, so none is added to the 27 ps of
uncertainty in the constraints. Placement, with ideal clocks, stood from 0.1 ps below to 23.9 ps
above sign-off. It repairs to the same zero, since the tree and the repairs after it decide the
result.

Hold goes the other way. The repair leaves 15.0 to 15.1 ps at global route, and sign-off read 1.6
to 7.0 ps less after detailed routing and extraction. The chip times the block's ports from its
views, which may differ from sign-off by up to 4 ps before the views' check fails, so the ports
need 7.0 + 4.0 = 11 ps of margin at global route, beyond the 8 ps hold uncertainty of the
constraints. The margin is rounded up to 15 ps to cover a layout that loses more than release 1.0
did, and one margin serves every endpoint, so the internal ones carry the same 4 ps that only the
ports need. In the base, hold repair added 4,198 buffers of 355.9 um2, which leak 10.4 uW at SS,
and 2,957 of them sit on scan inputs (run R30).

Cells left out
~~~~~~~~~~~~~~

Synthesis and repair both keep to one list of cells that they must not use.

.. list-table::
   :header-rows: 1

   * - Cells
     - Reason
   * - ``*x1p*``, ``*xp*`` (NAND2x1p5, NOR2x1p5, and 62 cells of under unit drive)
     - The ASAP7 platform's own list, which bars them to ease routing congestion. The flow's timing
       and routing were measured with it, so it is kept. It also bars the hold cells HB1xp67 to
       HB4xp67, so hold is repaired with buffers (run R30 estimates the difference).
   * - ``SDF*``
     - Scan flip-flops come only from the scan swap after the floorplan, one SDFH for each register
       at the register's drive, so that every one is stitched. The entry also keeps repair from
       resizing them.
   * - ``ICG*``
     - Clock gates come only from the RTL's clock gate wrapper (18 ``ICGx1`` in version 2).
       Synthesis infers none of its own, and repair keeps their size, with which the tree balances
       the gated branches.
   * - ``DFFHQx4``
     - The rising-edge flip-flop with a true output has no scan twin, since SDFH has only an
       inverted one.
   * - ``DFFHQNx2``, ``DFFHQNx3``
     - Synthesis maps every register to ``DFFHQNx1``, so every one is swapped to ``SDFHx1``. A
       register with a heavy load gets a buffer from repair rather than a larger flip-flop.
   * - ``DFFLQ*``, ``DFFASRHQN*``
     - Falling-edge and asynchronous set and reset flip-flops have no scan twin. The block has
       only rising-edge registers with synchronous resets.
   * - ``DHL*``, ``DLL*``
     - The block has no latches. Scan needs no lockup latch, since no chain mixes clocks.

Test
----

Full scan with 16 chains, none mixing clocks, the ``pclk`` domain on chains of its own. Flip-flops
are swapped for SDFH scan flip-flops after the floorplan and stitched by location after the first
global placement. SDFH has only an inverted output, so chains invert. Clock gates are ICGs with
their test enable on ``scan_en``. The scan ports stand in the RTL with ``scan_out`` tied low, and the
flow rewires them. In the ``func`` mode ``scan_en`` is held at 0, and in the ``shift`` mode at 1 with
both resets inactive. In release 1.4 the spare flip-flops are stitched into the chains of their clock
with the functional registers (section Spare cells).

RTL freeze
----------

The RTL is frozen at commit dafef73, after the first whole sign-off run. From then on an RTL change
needs a reason from a report, a review or a failing test, and is recorded in ``runs/``.

Engineering changes
-------------------

Release 1.1 (version 2) is an engineering change on the routed database of release 1.0. It changes
two things in the APB register block:

* ``irq`` is the output of one ``pclk`` flip-flop, reset to 0 by ``presetn``, that takes the OR of
  the enabled ``STATUS[11:8]`` flags. In version 1 the OR itself drives the port. That AND-OR of
  ``pclk`` flip-flops can glitch when one term rises as another falls, and the interrupt
  controller's synchroniser, on its own clock, can take a glitch as an interrupt.
* ``ID`` reads 0x53504502 in place of 0x53504501.

No port, register, reset value or other timing changes.

The RTL, testbench and flow scripts of release 1.0 are not edited, so make still rebuilds its
database. The RTL and testbench changes are patches in ``eco/`` (``rtl.patch`` and
``testbench.patch``), which make applies to a copy of the sources in the build folder before it
synthesizes the copy. A scripted stage then works on the routed database of release 1.0:

1. The fan-in cones of the changed logic (the ``irq`` flip-flop and the read data of ``ID``) are
   copied from the synthesis of the patched copy.
2. Every cell of the 1.0 database is locked, and the new cells are placed in free sites.
3. The new flip-flop is stitched into the ``pclk`` scan chain and hung on a leaf of the ``pclk``
   clock tree.
4. The changed nets are routed incrementally, and the rest of the routing is kept.

The outline, the macros and the pins therefore stay as in release 1.0. The change has its own
sign-off configuration (``signoff/tignish_spe_eco.toml``). It reads the patched copy, includes the
same limits, modes, crossings and allowances as release 1.0, and holds the layout to the 1.0
database with a frozen table.

Spare cells
-----------

Release 1.4, the base, is version 2 laid out afresh from its own synthesis on the 64-row outline, with
the pins, pin order and power grid of release 1.1. It carries spare cells, so that a fix found after its
base layers are made can be a change of metal and vias alone. Releases 1.0 to 1.3 hold no spares.

Sizing
~~~~~~

The spares are sized from the changes that a metal-only fix has to absorb. A fix is written as a patch
on the base's netlist, and each change below fits in one group of spares.

.. list-table::
   :header-rows: 1

   * - Change
     - Spares it takes
   * - changed decode or enable of a few gates
     - two to four of NAND2, NOR2, AND2, OR2 and INV
   * - new status flip-flop with set and clear
     - the flip-flop, one or two AOI22 or OAI22 for hold, set and clear, one AND2 or NOR2 for the reset
       term, an INV where the inverted output does not suit
   * - inverted polarity
     - one INV
   * - changed constant
     - the TIEHI output for a 1, the group's tie net for a 0
   * - compare or parity bit
     - one XOR2
   * - long net or heavy load
     - the BUF as a repeater

Release 1.1's change written this way takes about 18 cells. The ``irq`` flip-flop takes two AOI22 and
a NAND2 for the OR of the four enabled flags, an AND2 for the reset term and an INV to the port buffer.
``ID`` takes an AND2 and an OR2 on ``prdata[1:0]`` behind a decode of offset 0x000, up to ten two-input
gates where the netlist has no such net. That is two or three neighbouring groups. A fix cannot copy
whole cones from a new synthesis, as the ECO stage of release 1.1 did: the cones of ``irq`` and
``prdata[1:0]`` of a synthesis restricted to the spare cells hold 119 cells, because the read
multiplexer of those bits is rebuilt whole.

A group holds the following cells, all RVT at the drive that synthesis uses most for such logic. Their
sizes are the LEF outlines, and their leakage is the Liberty's state-independent value.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Tied inputs
     - Area (um2)
     - Leakage SS / TT (nW)
   * - ``INVx2``
     - 2
     - 2
     - 0.117
     - 2.82 / 0.20
   * - ``BUFx4``
     - 1
     - 1
     - 0.102
     - 3.30 / 0.24
   * - ``NAND2x1``
     - 2
     - 4
     - 0.175
     - 2.04 / 0.18
   * - ``NOR2x1``
     - 2
     - 4
     - 0.175
     - 2.70 / 0.16
   * - ``AND2x2``
     - 1
     - 2
     - 0.087
     - 2.26 / 0.15
   * - ``OR2x2``
     - 1
     - 2
     - 0.087
     - 1.87 / 0.15
   * - ``AOI22x1``
     - 2
     - 8
     - 0.292
     - 4.62 / 0.35
   * - ``OAI22x1``
     - 1
     - 4
     - 0.146
     - 2.41 / 0.18
   * - ``XOR2x1``
     - 1
     - 2
     - 0.175
     - 3.09 / 0.23
   * - ``SDFHx1``
     - 1
     - 1 (D)
     - 0.365
     - 3.71 / 0.27
   * - ``TIELOx1``
     - 1
     - none
     - 0.044
     - 0.00 / 0.00
   * - ``TIEHIx1``
     - 1
     - none
     - 0.044
     - 0.00 / 0.00
   * - group
     - 16
     - 30
     - 1.808
     - 28.85 / 2.12

The groups stand on a grid of 16 columns and 5 rows over the logic band, 80 groups and 1,280 cells.
Release 1.1 has 53,296 placed cells and 7,511 um2 of cell area, so the spares add 2.4% of the cells
and 144.6 um2 (1.9%) of area. They take 0.33 points of the 43,530 um2 core, so utilisation at the
floorplan stays within the 54% target with its one-point allowance, and 1.1's final 56.1% would
become about 56.5%. Their leakage is 2.31 uW at SS and 0.17 uW at TT, against 215.6 and 20.3 uW for
release 1.1's standard cells by the same timer. The area, utilisation and leakage are measured again
on the placed and final databases.

Placement
~~~~~~~~~

The logic band is the core below the SRAM row and its halo, 255.10 x 84.64 um (x from 2.16 to 257.26
um, y from 2.16 to 86.80 um), so each tile is 15.94 x 16.93 um. The groups are placed after global
placement and before scan stitching. A group's place is the centre of its tile, moved toward the
centroid of the tile's placed cells by at most a quarter of the tile in each direction, so that the
group follows the logic without leaving the middle half of its tile. A tile that global placement
leaves empty (the east end of the band, where logic stops near x = 247 um) keeps its group at its
centre, where it serves the cells of the tiles around it. The group's 16 cells stand side by side on
legal sites of one row, 6.70 um long and stepping over a tap cell where they meet one, and are fixed there, so legalisation,
repair and later fixes move other cells around them. The SRAM row, its halos and the channels lie
north of the band, so no group comes near them.

A cell in the band is then at most 0.75 x (15.94 + 16.93) = 24.7 um from its tile's group target,
and the farthest cell of a kind is at most 3.5 um from the target, a tap crossed and the rounding
to sites and rows included. That bounds the distance from any cell in the band to the nearest spare
of each kind at 28.2 um of Manhattan wire, checked as 28.5 um. At SS that wire (M2 and M3, 32 ohm/um and 0.173 fF/um) adds
0.9 kohm and 4.9 fF, 2.2 ps of wire delay, and the load slows the driver: a ``NAND2x1`` goes from
24 to 57 ps and a ``BUFx4`` from 43 to 49 ps at a 30 ps input slew. A spare in a path therefore
costs its own delay and about 35 ps for each far connection. Fixes in the ``pclk`` domain and in
``clk_core`` paths with 100 ps or more of slack fit.

About 1,100 cells of release 1.1 lie outside the band: the SRAM wiring's hold and clock buffers in the
three channels, 24 ``u_state.index_line`` registers and the APB reset synchroniser there, and the
scan and north port buffers by the north pins. The farthest, at the head of a channel near
y = 172.6 um, is about 90 um above the top row of groups and up to 15 um aside, so the bound there is
105 um. That wire adds about 18 fF, and a ``NAND2x1`` driving it takes about 140 ps at SS, so a fix
of that logic fits the ``pclk`` domain only. A ``clk_core`` fix in a channel needs a new base.

Unused state and use
~~~~~~~~~~~~~~~~~~~~

Every input of a group's gates and the flip-flop's D are tied to one net, driven by the group's
``TIELOx1`` (30 pins, about 27 fF; the tie cell's Liberty view sets no capacitance limit). The gates'
outputs and the ``TIEHI`` output are left open. The gates, the tie cells and the tie net are
dont_touch from their insertion, so repair neither resizes, buffers nor removes them. A gate is taken
into use by metal alone: the input's branch of the tie net is cut at the pin, and the pin and the
open output are routed to their new nets. A connection to a dont_touch cell or net can only be
changed with the hold lifted, so the metal-only stage lifts it for the change and restores it.

The flip-flop is the scan twin that every functional register uses, ``SDFHx1``. It is a register
like the others from the start: its clock pin is joined to the ungated root of ``clk_core``, or of
``pclk`` in the four tiles that hold most ``pclk`` registers, so that the tree builder gives it a
leaf, its ``SE`` is on the ``scan_en`` tree, and it is stitched by location into a chain of its clock,
chain 15 for ``pclk``. It is not dont_touch: the tree builder stops on a dont_touch sink, and hold
repair cannot buffer its scan input. Repair cannot resize or swap it either, since every scan
flip-flop is on the dont-use list, and nothing removes it, since its output drives its chain. In
``func`` it loads 0 every cycle. A fix cuts D from the tie net and routes it to the new logic, which
includes the reset term, since the scan flip-flops have no asynchronous reset and every register
takes its reset through D. The flip-flop can also move to the leaf of the register that it serves,
and it stays on its chain, so shift and the chain order do not change when it is used. A spare
flip-flop that ends a chain must not become a synchroniser's first stage.

What the spares change
~~~~~~~~~~~~~~~~~~~~~~

The spare flip-flops lengthen the chains they are stitched into, about five registers each, and add
80 sinks to the clock trees. Where a tile holds no register on the ungated clock, its spare needs a
leaf of its own, so the tree gains buffers; the base's clock buffers are counted against release
1.1's. The base's cell, register and chain counts, its utilisation and its area are reported with the
spares and, where the plan gives a figure, without them. The project's floorplan and cell checks
count the spares by kind, tile and name (``spare_<column>_<row>_<cell>_<n>``), measure the distance
from every placed cell to the nearest spare of each kind, check that the spares are unused, and fail
on a spare that the plan does not allow. The floorplan check also traces each spare flip-flop's clock
pin back through buffers, inverters and clock gates to its port, and fails unless every one reaches a
port ungated and uninverted, the counts on ``clk_core`` and ``pclk`` are the plan's, and the ``pclk``
spares stand in the tiles that rank highest by ``pclk`` registers in the checked layout. The scan check
counts the spare flip-flops on the chains and the clock check their clock pins on the trees.

The insertion is a setting of the shared flow (``SPARE_GRID``, ``SPARE_GROUP``, ``SPARE_PCLK_GROUPS``,
``SPARE_REACH_UM`` and ``SPARE_REACH_OUTSIDE_UM`` in ``flow/base.mk``) and is off for releases 1.0 to
1.3, whose layouts do not change.

Metal-only change
~~~~~~~~~~~~~~~~~

A metal-only fix is a scripted stage on the base's routed database. It reads a change list that
connects spare pins to nets, named by a net or by another cell's pin, or to new nets, and so cuts them
from the tie net. No cell is added, removed, moved or resized, and fill stays. The touched nets lose
their wires, global routing updates their guides incrementally and the router routes them, and the
final steps write the database, netlist, parasitics and GDS. The stage stops on an antenna violation,
since a metal-only change cannot add a diode. A long new net then takes a spare buffer as a repeater.
The fix's sign-off holds the base layers (every cell and its place, fill included), ports, pins, pin
order and outline to the base's final database, and checks equivalence with the synthesis of the RTL
that the fix implements, which for a trial that keeps the function is the base's own.

Crossing fix
~~~~~~~~~~~~

Release 1.5 is version 2 with the crossing fix, made on the base by metal alone. The RTL change is
a patch in ``fix/`` on version 2's sources, and the change list ``fix/changes.txt`` builds it from
22 spares in six tiles:

.. list-table::
   :header-rows: 1

   * - Function
     - Tiles
     - Spares
   * - pending start error, overrun and drain-done events, with the request's OR widened by them
     - 10,2 10,3 11,2
     - three ``SDFHx1``, three ``OR2x2``, three ``AOI22x1``, three ``AND2x2``, a ``NAND2x1`` for the
       shared reset term and one for the drain's event
   * - reload wait register, and the held core reset kept until the wait is sent
     - 9,3 9,4
     - an ``SDFHx1``, two ``NAND2x1``, two ``NOR2x1``, an ``OR2x2`` and an ``INVx2``
   * - ``LOCKED`` read as 0 while ``CORE_RESET`` reads 1
     - 9,2
     - an ``OR2x2``

The four spare flip-flops are on ``clk_core`` leaves, and each keeps its place on its scan chain,
whose next scan input its output still drives. The spares of tiles 9,2 and 9,3 are used for their
gates only, so their ``pclk`` flip-flops stay unused. Every other spare stays tied.
