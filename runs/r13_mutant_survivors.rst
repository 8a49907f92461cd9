R13 Mutant survivors of the second draw
=======================================

The sign-off mutant check was run at commit 488e522 on the default draw and on the draw of
``--seed 2``, each with 4 jobs. The default draw left no survivor. One of its 30 mutants, a constant
of the counter saturation, is caught by the counter-saturation bench alone. The second draw left
three survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 335 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: survivor 12 (all): rtl/spe_cdc.sv:128: bit 1 of '~event_ack_p' inverted in 'event_req_synced & ~event_ack_p', in the logic of u_apb.event_p (Yosys's $and, pin B, bit 1 of 3)
           note: survivor 28 (all): rtl/spe_detector.sv:196: u_detector1.restart_qp_3 stuck at 0
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 90 (control): rtl/spe_control.sv:211: u_control.trace_left[8] inverted (Yosys's $dff, pin Q, bit 8 of 16)

Mutants 3 and 21 of that draw, both in the histogram update, are caught by the counter-saturation
bench only, so the design's own bench caught 26 of 30 in the whole draw, exactly the bar.

Mutant 12, HIST_OVERRUN held against a clear
--------------------------------------------

The mutant turns the status pulse of the ``HIST_OVERRUN`` handshake from its first ``pclk`` cycle
into its second and third. At the ports the bit and ``irq`` rise one cycle later, and a
write-one-to-clear in the cycle after the rise loses to the same event. The interface gives no cycle
for the rise, so the delay is not tested. The lost clear breaks its rule that an event wins only
over a clear in its own cycle, since ``HIST_OVERRUN`` events come a frame apart. The mutant also
loses an event that a core reset cuts within about one ``pclk`` cycle of its arrival at the register
block, where the design keeps it. The interface says nothing of an event at a core reset, so that is
not tested either.

The ``backpressure`` run now ends with a swap that waits 13 frames, during which ``STATUS`` is
cleared by 230 back-to-back writes with only ``HIST_OVERRUN`` enabled in ``IRQ_ENABLE``. ``irq`` must
fall at every clear that finds it high. Because the clears come every second cycle, whether one
meets the cycle after a rise depends on each event's phase, so the run also fails unless it saw both
cases. The design gives 5 of each. The mutant fails:

.. code-block:: text

   test=backpressure seed=1: STATUS bit still set after a clear in a later cycle than its event (cycle 34351)
   test=backpressure seed=1: clears in the cycle of an event 5, in the cycle after it 0
   BENCH FAIL

Mutant 28, restart flag lost in an interval frame
-------------------------------------------------

In the odd-bin lane the quasi-peak restart flag is lost after stage 3, so a restart frame that is
also an interval frame applies the discharge and the meter to the restart state. The specification
says that a restart frame sets the state from its own input also in an interval frame, but no run
had a restart there. The ``commit`` run now goes on to frame 139 and loads a commit with
``QP_RESTART`` and fast discharge and meter coefficients (0xFFF0, shift 0) in the interval frame 127.
The mutant fails in the odd bins' quasi-peak field of the dump of frame 139, about 11 octaves low:

.. code-block:: text

   test=commit seed=1: trace beat 10256 (segment 0, dump 20, pair 16): expected 1fb626d229b71ee827012a52 got 09b826d229b71ee827012a52 (cycle 72860)

Mutant 90, equivalent in functional use
---------------------------------------

``trace_left`` is written and read only at a frame start, where it decides the dump. The mutant
inverts bit 8 of its output for every reader, the hold path included, so the register's bit 8 flips
at every edge of the control unit's gated clock that is not a frame start. That clock ticks once for
each step and for each engine reset cycle. A locked engine starts a frame every 512 steps, so 511
such edges lie between two frame starts, an odd number, and the next frame start reads the original
value. An engine reset (core reset or resync) in between sets ``first_pending``, and the next frame
start then loads the counter from the shadow registers without reading it. ``frame_dump`` is the
only output that depends on the counter, so no output changes. With ``scan_en`` at 1 the clock gate
opens in every cycle and the count would change, which the sign-off configuration rules out by
holding ``scan_en`` at 0.

The equivalence rests on this argument, which no check in the repository repeats. Sign-off's own
equivalence check of the mutant stays undecided, so the mutant remains listed as a survivor.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - At 488e522
     - With the new runs (2912c6e)
   * - seed 2, all, design's own bench
     - 26 of 30 (86.7%), survivors 12 and 28
     - 28 of 30 (93.3%)
   * - seed 2, all, with the counter-saturation bench
     - 28 of 30
     - 30 of 30
   * - seed 2, control
     - 19 of 20 (95.0%), survivor 90
     - 19 of 20 (95.0%), survivor 90, equivalent by the argument above
   * - default, all, design's own bench
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - default, control
     - 20 of 20
     - 20 of 20
   * - check time (4 jobs), seed 2 and default
     - 335 s and 248 s
     - 316 s and 225 s

``signoff run --only design,bench`` passes on the RTL with both new runs (16 of 16 items), and
``--only coverage`` passes (lines 99.5%, branches 99.2%). The runs were not repeated on the
netlists, because no layout was built for this record. The new ``backpressure`` check takes the
cycle of an event to be the one in which its bit rises, which the interface implies in its rule for a
clear that meets an event but does not state.
