Tignish-SPE interface
=====================

This page gives what is seen at the ports and registers of ``tignish_spe``: enough to verify the
block from outside. The arithmetic behind the values is in the specification. The page describes
version 2 with the crossing fix (release 1.5), and Versions gives where the earlier releases
differ.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     - 
     - core clock, 904 ps
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low, synchronised inside
   * - ``fft_valid``
     - in
     - 1
     - clk_core
     - a bin pair is present
   * - ``fft_start``
     - in
     - 1
     - clk_core
     - the pair is bin pair 0 of a frame
   * - ``fft_exponent``
     - in
     - 5
     - clk_core
     - block exponent, sampled with ``fft_start``
   * - ``fft_i0``, ``fft_q0``
     - in
     - 18 each
     - clk_core
     - even bin, signed
   * - ``fft_i1``, ``fft_q1``
     - in
     - 18 each
     - clk_core
     - odd bin, signed
   * - ``trace_valid``
     - out
     - 1
     - clk_core
     - a trace beat is present, for exactly one cycle
   * - ``trace_start``
     - out
     - 1
     - clk_core
     - the beat is pair 0 of a dump
   * - ``trace_data``
     - out
     - 96
     - clk_core
     - two bins of peak, average and quasi-peak in log units
   * - ``hist_valid``
     - out
     - 1
     - clk_core
     - a readout beat is offered
   * - ``hist_ready``
     - in
     - 1
     - clk_core
     - the receiver takes the beat
   * - ``hist_last``
     - out
     - 1
     - clk_core
     - last beat of a drain
   * - ``hist_data``
     - out
     - 64
     - clk_core
     - four 16-bit counters
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 10 ns, asynchronous to ``clk_core``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, synchronised inside
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``pstrb``, ``pprot``
     - in
     - 12, 1, 1, 1, 32, 4, 3
     - pclk
     - APB4 request
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - pclk
     - APB4 response
   * - ``irq``
     - out
     - 1
     - pclk
     - interrupt, level, active high, from a ``pclk`` flip-flop
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - 
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - 
     - scan chain outputs, 0 in the RTL

FFT stream
----------

The stream has no ready. A pair is taken on each rising edge of ``clk_core`` at which ``fft_valid``
is high. ``fft_start``, ``fft_exponent`` and the bin inputs are read only with ``fft_valid``. Gaps of
any length may fall anywhere, inside a frame or between frames. After a core reset or a resync the
first accepted ``fft_start`` defines pair 0, and the engine counts pairs from it. While the engine
is in reset, and in the cycles in which the reset synchroniser still holds it, pairs are dropped.
After a core reset, ``fft_start`` is also ignored until the configuration reload, or a commit held
across the reset, has loaded. ``COMMIT_BUSY`` falls after that. After a resync the very next pair may carry ``fft_start``.

Trace stream
------------

The trace stream has no ready. A dump frame produces 512 beats, one for each pair in pair order,
with ``trace_start`` on the beat of pair 0. Each beat is held for exactly one cycle with
``trace_valid`` high. A beat leaves a fixed number of steps after its pair was taken, so gaps in the
input appear as gaps between beats. ``trace_valid`` is low during a core reset.

Histogram readout
-----------------

A beat transfers on a rising edge of ``clk_core`` at which ``hist_valid`` and ``hist_ready`` are both
high. Once ``hist_valid`` is high, it and ``hist_data`` and ``hist_last`` stay unchanged until the
transfer. ``hist_ready`` may change at any time and may be high without a beat. A beat can transfer
in a stall cycle, and each beat transfers exactly once with any mix of input gaps and
backpressure. ``hist_valid`` is low during a core reset. A drain cut by a reset or a resync is
not resumed and sets no ``DRAIN_DONE``.

A drain is ``32 * HIST_ROWS`` beats with ``hist_last`` on the last one, which is 2,048 beats at 64
rows and 1,024 at 32 rows. The order of the beats and their fields are given in the specification,
section Drain. Beats carry no column, and the next beat after a reset or a resync is beat 0 of a new
drain, so a receiver must restart its beat count when the core is reset or resynced.

Registers
---------

The registers are 32 bits wide at word addresses. ``paddr[1:0]`` is ignored, and so is ``pprot``.
Writes honour ``pstrb``. Fields not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Field
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - 31:0
     - RO
     - 0x53504502
     - block identity, version 2 in bits 7:0
   * - 0x004
     - ``CTRL``
     - 0 ``COMMIT``
     - W1, RO
     - 0
     - write 1 to commit the configuration; reads 1 while a commit or a reload is in flight
   * -
     -
     - 1 ``QP_RESTART``
     - W, RO
     - 0
     - with ``COMMIT``: restart quasi-peak and take ``QP_SCALE`` into use; reads the flag in flight,
       which is 1 during a reload's handshake, and 0 when no handshake is in flight
   * -
     -
     - 2 ``RESYNC``
     - W, RO
     - 0
     - with ``COMMIT``: relock to the next ``fft_start`` as after a core reset; reads the flag in flight,
       and 0 when no handshake is in flight
   * - 0x008
     - ``STATUS``
     - 0 ``COMMIT_BUSY``
     - RO
     - 0
     - a commit or reload is in flight. While ``CORE_RESET`` reads 1 it reads 1 only for a commit
       already in flight, and a commit written then is held across the reset and serves as the
       reload. From the cycle in which ``CORE_RESET`` falls the reload is owed, so it reads 1 and a
       commit is refused (while the values are valid, see Reload of refused values)
   * -
     -
     - 1 ``CORE_RESET``
     - RO
     - 1
     - the core is in reset (synchronised). It follows the core and has no reset of its own, so
       it reads 1 after an APB reset only while the core is in reset, and stays 1 for a few
       ``pclk`` cycles after the core reset ends
   * -
     -
     - 2 ``LOCKED``
     - RO
     - 0
     - the engine counts frames from an accepted ``fft_start`` (synchronised). It reads 0 while
       ``CORE_RESET`` reads 1
   * -
     -
     - 8 ``START_ERROR``
     - W1C
     - 0
     - an ``fft_start`` came at a pair count other than 0
   * -
     -
     - 9 ``HIST_OVERRUN``
     - W1C
     - 0
     - a set swap waited for a drain
   * -
     -
     - 10 ``CONFIG_ERROR``
     - W1C
     - 0
     - a commit was refused
   * -
     -
     - 11 ``DRAIN_DONE``
     - W1C
     - 0
     - the last beat of a histogram drain has transferred on the readout port
   * - 0x00C
     - ``IRQ_ENABLE``
     - 11:8
     - RW
     - 0
     - enables of ``STATUS[11:8]`` for ``irq`` (see Interrupt)
   * - 0x010
     - ``TRACE_FRAMES``
     - 15:0
     - RW
     - 1
     - frames in a trace interval, 1 to 65535
   * - 0x014
     - ``HIST_FRAMES``
     - 15:0
     - RW
     - 8
     - frames in a histogram window, at least 5 at 64 rows and 3 at 32 rows
   * - 0x018
     - ``AVG_SHIFT``
     - 4:0
     - RW
     - 4
     - average IIR weight ``2^-AVG_SHIFT``
   * - 0x01C
     - ``REF_LEVEL``
     - 15:0
     - RW
     - 0x4000
     - histogram top row, in units of ``L``
   * - 0x020
     - ``ROW_SHIFT``
     - 3:0
     - RW
     - 8
     - histogram row step ``2^ROW_SHIFT`` units of ``L``
   * - 0x024
     - ``QP_SCALE``
     - 15:0
     - RW
     - 0x4000
     - the ``L`` that maps to a quasi-peak magnitude of 2^32
   * - 0x028
     - ``QP_CHARGE``
     - 15:0 mantissa, 20:16 shift
     - RW
     - 0x000BF2AB
     - charge coefficient, per frame
   * - 0x02C
     - ``QP_DISCHARGE``
     - 15:0 mantissa, 20:16 shift
     - RW
     - 0x000EE1F3
     - discharge coefficient, per 64 frames
   * - 0x030
     - ``QP_METER``
     - 15:0 mantissa, 20:16 shift
     - RW
     - 0x000CC22E
     - meter coefficient, per 64 frames
   * - 0x034
     - ``START_ERRORS``
     - 7:0
     - RO
     - 0
     - start error events received, saturating at 255; cleared with ``STATUS.START_ERROR``, and a
       start error event in the same cycle as the clear leaves it at 1
   * - 0x038
     - ``PARAMS``
     - 7:0
     - RO
     - ``HIST_ROWS``
     - histogram rows built: 0x40, or 0x20 in the 32-row derivative (release 1.3)

The configuration registers are ``TRACE_FRAMES`` to ``QP_METER``. Their values reach the engine only
by a commit.

APB responses
~~~~~~~~~~~~~

``pready`` is high in every access phase once the register block is out of reset, so an access takes
two ``pclk`` cycles. While the register block is in reset, ``pready`` is low and no access completes.
After ``presetn`` rises, ``pready`` is low at the first and second ``pclk`` edges, while the reset
synchroniser still holds the register block, and high from the third.
``pslverr`` is raised with ``pready`` for:

* an address above ``PARAMS``;
* a write to a configuration register while ``COMMIT_BUSY`` is 1, which is not performed;
* a write of ``COMMIT`` = 1 while ``COMMIT_BUSY`` is 1, which is ignored;
* a refused commit: ``TRACE_FRAMES`` of 0, or ``HIST_FRAMES`` below the shortest window. It sets
  ``CONFIG_ERROR`` and starts nothing.

A write to a read-only register or field is ignored without an error.

Status events
~~~~~~~~~~~~~

``START_ERROR``, ``HIST_OVERRUN`` and ``DRAIN_DONE`` arise in ``clk_core`` and reach the register
block by a four-phase handshake, one for each kind. The request crosses to ``pclk`` through a
two-flop synchroniser, the bit is set and ``START_ERRORS`` counts one at the next ``pclk`` edge, and
the acknowledge returns through a two-flop synchroniser in ``clk_core``. The handshake then waits
for the request and the acknowledge to fall the same way.

A second event of a kind whose request is still up in ``clk_core`` is merged into it and not counted
again. An event that comes once the acknowledge has arrived in ``clk_core`` is held, and raises a new
request as soon as the acknowledge has fallen, so it sets the bit again, also after a write-1-to-clear,
and counts one. Further events while it is held are merged with it. An event is merged if its request
would rise before the third ``clk_core`` edge after the third ``pclk`` edge after the request's edge,
counting only edges strictly later, and is held if it would rise at that edge or later. With ``pclk``
at 10 ns and ``clk_core`` at 904 ps that edge comes 25 to 36 ``clk_core`` cycles after the request
(22.6 to 32.5 ns), depending on the phase of the two clocks, so two events 24 or fewer cycles apart
are always counted once and two 36 or more cycles apart always twice. A start error's request rises
two ``clk_core`` edges after the edge that samples ``fft_start``, so the same spacings apply to the
two ``fft_start`` cycles.

Interrupt
~~~~~~~~~

``irq`` is the output of a ``pclk`` flip-flop that takes the OR of the enabled flags,
``|(STATUS[11:8] & IRQ_ENABLE[11:8])``. In every ``pclk`` cycle ``irq`` equals that OR in the cycle
before, so it follows a flag and its enable by exactly one ``pclk`` cycle, rising and falling.
``presetn`` resets ``irq`` to 0 at the same edge as the registers.

Commit timing
~~~~~~~~~~~~~

A commit written while the engine is locked is loaded in the commit frame, the first frame whose
first pair is taken after the request has reached the core. The request reaches the core at most 2
``pclk`` and 3 ``clk_core`` cycles after the ``CTRL.COMMIT`` write, so a frame that starts within
that time may or may not be the commit frame. ``COMMIT_BUSY`` falls once the commit frame's first
pair has passed the last stage that holds a copy: the core acknowledges 15 steps after that pair is
taken, and ``COMMIT_BUSY`` falls at the sixth ``pclk`` edge after the acknowledge.

A commit written while the engine waits for its first ``fft_start`` loads and is acknowledged at once,
with no ``fft_valid`` needed, so software can commit and wait for ``COMMIT_BUSY`` to fall before it
starts the stream. A commit with ``RESYNC`` also loads at once and then acts as a core reset of the
engine's frame, trace and histogram state: ``trace_valid`` and ``hist_valid`` fall, a drain in progress
is dropped, and the engine waits for the next ``fft_start``. For either, ``COMMIT_BUSY`` falls at the
seventh ``pclk`` edge after the edge that completes the write, so a read that completes at the eighth
edge or later returns 0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB write to a configuration register during a commit
     - not performed, ``pslverr`` = 1; the commit carries the values held at the commit write
   * - ``COMMIT`` written during a commit
     - ignored, ``pslverr`` = 1
   * - ``STATUS`` write-1-to-clear in the same cycle as a new event of that bit
     - the event wins and the bit stays 1
   * - two events of one kind while the first one's request is up (see Status events)
     - counted as one event; ``START_ERRORS`` counts one
   * - an event while the acknowledge of its kind is up, before or after a ``STATUS`` write-1-to-clear
     - held; once the handshake has ended it sets the bit again and ``START_ERRORS`` counts one
   * - commit across a core reset
     - held; it loads at once after the core leaves reset and serves as the reload. If the register
       block had already seen the acknowledge, a reload follows it (see Resets inside a commit)
   * - core reset with no commit in flight
     - a reload of the current register values follows the reset; ``COMMIT_BUSY`` is 1 from the
       cycle in which ``CORE_RESET`` falls until the reload is done, and ``fft_start`` is ignored until then. Configuration
       writes during the reset are performed and carried by the reload. A reload is not sent while
       the registers hold values that a commit would refuse. ``CONFIG_ERROR`` is then set once,
       ``COMMIT_BUSY`` reads 0, and the reload follows as soon as the values are valid (see Reload
       of refused values)
   * - core reset while the register block is in reset, or a register block reset before the
       reload has loaded
     - no reload comes; the engine runs on its defaults, which the registers then hold too
   * - commit across an APB reset
     - withdrawn; the core loads all of it or none of it, and the registers return to their defaults
   * - set swap during a drain
     - the swap waits until the drain ends, one frame at a time, and ``HIST_OVERRUN`` is set
   * - the last column update of a window and the first drain read of that set
     - the drain starts after the update, which writes the column to its own set
   * - state SRAM read and write in one step
     - on opposite banks: the read-to-write distance is an odd number of steps
   * - histogram update and drain in one step
     - on opposite sets, except for the last column of a window, as above
   * - ``fft_start`` at a pair count other than 0
     - ignored, ``START_ERROR`` event
   * - ``fft_start`` during a core reset, or after it before the reload has loaded
     - dropped; the engine locks to the first ``fft_start`` after the reload, or after a commit held
       across the reset has loaded
   * - ``fft_start`` on the first pair after a resync, at any old pair count
     - accepted as pair 0; the resync has already dropped every state and histogram access in flight
   * - a drain beat in a stall cycle
     - the beat transfers if ``hist_ready`` is high

Resets inside a commit
----------------------

A commit is in flight from the ``CTRL.COMMIT`` write until ``STATUS.COMMIT_BUSY`` reads 0. A reset
of either side may fall anywhere in that time. The outcome depends on how far the handshake has come
when the reset acts, and each outcome below leaves the engine on one whole configuration.

A core reset (``rst_core_n`` low for one or more ``clk_core`` cycles) inside a commit:

.. list-table::
   :header-rows: 1

   * - Where the handshake is when the core leaves reset
     - Outcome
   * - the request has not reached the core, or the core holds it (waiting for the commit frame,
       loaded and waiting for the lane copies, or acknowledged but still requested)
     - the core loads the held commit within 6 ``clk_core`` cycles of ``rst_core_n`` rising, or of
       the request's arrival if that is later. The request arrives at most 2 ``pclk`` and 3
       ``clk_core`` cycles after the ``CTRL.COMMIT`` write. The commit serves as the reload, and no
       reload follows: ``CTRL.QP_RESTART`` keeps the value written with the commit
   * - the register block has seen the acknowledge and withdrawn the request
     - the handshake ends, and a reload of the register values follows. ``COMMIT_BUSY`` reads 1
       from the cycle in which the reload is owed until it has loaded, if the values are valid
       (see Reload of refused values). ``CTRL.QP_RESTART`` reads 1
       while the reload's handshake is in flight, which starts one ``pclk`` cycle after the reload
       is owed, so a read in that first cycle returns ``COMMIT_BUSY`` alone

In every phase the configuration in use from frame 0 is the register values, which equal the
committed ones, since configuration writes are refused while the commit is in flight.
``COMMIT_BUSY`` reads 0 at most 16 ``pclk`` cycles after ``rst_core_n`` rises. No ``STATUS`` event
bit is set and ``irq`` stays low. ``STATUS.CORE_RESET`` reads 1 from at most 3 ``pclk`` cycles after
``rst_core_n`` falls until a few ``pclk`` cycles after it rises. ``fft_start`` is dropped until the
commit or reload has loaded, so one in the first cycle after ``rst_core_n`` rises is always
dropped, and the first one after the load is pair 0 of frame 0. An ``fft_start`` 100 or more
``clk_core`` cycles after ``rst_core_n`` rises is always taken.

An APB reset (``presetn`` low for two or more ``pclk`` cycles) inside a commit:

.. list-table::
   :header-rows: 1

   * - Where the handshake is when the reset acts
     - Outcome
   * - the core has not loaded the commit
     - the request is withdrawn and the core drops it. The engine runs on its previous configuration
   * - the core has loaded the commit (at its commit frame, or at once while it waits for
       ``fft_start``)
     - the engine runs on the whole commit. The core drops the acknowledge when it sees the request
       fall

The core sees the withdrawal at most 4 ``pclk`` cycles and 3 ``clk_core`` cycles after ``presetn``
falls, so a commit whose commit frame starts later than that is dropped, and one whose commit frame
started before ``presetn`` fell is loaded. In between, either outcome may be seen, never a mix. In
every phase the registers read their reset values after the reset, ``COMMIT_BUSY`` reads 0, no
``STATUS`` bit is set and ``irq`` stays low. An access whose access phase includes the first or second
``pclk`` edge after ``presetn`` rises waits with ``pready`` low (see APB responses) and completes at
the third. A new
commit written after the reset starts its request only once the core's old acknowledge has fallen.

Reload of refused values
------------------------

A core reset with no commit in flight owes the engine a reload of the register values. While the
registers hold values that a commit would refuse (``TRACE_FRAMES`` of 0, or ``HIST_FRAMES`` below
the shortest window), the reload is not sent and ``CONFIG_ERROR`` is set once. ``COMMIT_BUSY`` reads
0 in this time, configuration writes are performed, and a ``CTRL.COMMIT`` write is refused as for
any commit of such values, with ``pslverr`` = 1 and ``CONFIG_ERROR`` set again.

The configuration write that makes the values valid starts the reload. ``COMMIT_BUSY`` reads 1 from
the next ``pclk`` cycle until the reload has loaded, so a commit can never take the reload's place.
A ``CTRL.COMMIT`` write in that time gets ``pslverr`` = 1 and is ignored, whatever its
``QP_RESTART`` and ``RESYNC`` bits. The reload carries the register values with a quasi-peak
restart. A driver that wants a resync or a commit of its own after a core reset first makes the
values valid, waits for ``COMMIT_BUSY`` to read 0, and then writes ``CTRL``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock domain
     - What it does
   * - ``rst_core_n`` low
     - clk_core
     - stops the engine, drops ``trace_valid`` and ``hist_valid``, drops a drain, returns the shadow
       registers to their defaults and clears the core's status. APB registers are unchanged.
       Afterwards a reload follows, unless a commit held across the reset loads instead. The engine
       ignores ``fft_start`` until one of them has loaded and then waits for the next one, frame 0 restarts all detectors, and the first window's first frame
       writes its counts without reading.
   * - ``presetn`` low
     - pclk
     - returns every APB register to its reset value and withdraws a waiting commit. The engine runs
       on with its shadow copy. An event is lost if its request would rise before the register
       block leaves reset at the second ``pclk`` edge after ``presetn`` rises (after which ``pready``
       is high), or at the first or second ``clk_core`` edge after that ``pclk`` edge, while the APB
       reset still holds the core's requests.

Versions
--------

.. list-table::
   :header-rows: 1

   * - Version
     - ``ID``
     - Release
     - Difference
   * - 2 with the crossing fix
     - 0x53504502
     - 1.5
     - as described on this page; a metal-only change of 1.4, the same at the ports. No register
       tells it from 1.1, 1.2 and 1.4
   * - 2
     - 0x53504502
     - 1.1, 1.2, 1.4
     - an event that comes while the acknowledge of its kind is up is dropped, so one that comes
       after a write-1-to-clear can be lost. Events merge up to the third ``clk_core`` edge after the
       sixth ``pclk`` edge after the request, 58 to 69 ``clk_core`` cycles at 10 ns. A core reset
       can start the reload inside the reset if the core's reload wait reaches ``pclk`` one cycle
       before its reset, and ``COMMIT_BUSY`` then reads 1 and configuration writes are refused in
       the reset. ``LOCKED`` can read 1 with ``CORE_RESET`` for one ``pclk`` cycle as a core reset
       starts. 1.4 is a new layout with spare cells, the same at the ports
   * - 2, 32 rows
     - 0x53504502
     - 1.3
     - as 1.1, with ``HIST_ROWS`` = 32: ``PARAMS`` reads 0x20, ``HIST_FRAMES`` is at least 3, and a
       drain is 1,024 beats. Software tells it from the 64-row block by ``PARAMS``.
   * - 1
     - 0x53504501
     - 1.0
     - as 1.1, and ``irq`` is the OR of ``STATUS[11:8] & IRQ_ENABLE[11:8]`` itself, a combinational
       output of ``pclk`` flip-flops. It follows a flag and its enable in the same ``pclk`` cycle and
       can glitch when one term rises as another falls.

Everything else at the ports and registers is the same in every version.
