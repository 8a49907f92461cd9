R10 Cases of the second review, the reload after a core reset, and the rebuild
==============================================================================

A second review of the plan gave five cases. Each was given a directed test or an assertion, run on
the design as it stood at commit ff7c573, and then run on a copy of the RTL with the fault that the
case describes, so that every new check was seen to fail once. The faulty copies were made for this
record only and are not in the repository.

.. list-table::
   :header-rows: 1

   * - Case
     - Design at ff7c573
     - Copy with the fault
   * - quasi-peak restart with a new scale in a dump frame (R14)
     - ``commit`` passes
     - trace unit takes the new scale with the restart frame: ``commit`` fails, quasi-peak fields
       0xC00 too high (20 errors)
   * - commit before the stream starts (R12)
     - every run's start passes (commit, then ``COMMIT_BUSY`` low, then the first ``fft_start``)
     - acknowledge after the lane copies even while waiting: ``commit`` and ``workload`` fail,
       ``COMMIT_BUSY`` never falls
   * - resync at an odd pair count with an immediate start (R15)
     - new ``start_error`` passes
     - state and detector tags left running across a resync: the bank assertion fires in the new
       ``start_error`` and not in the old one
   * - readout beats in input gaps (R16)
     - ``gaps``, ``backpressure`` and the new ``readout_gaps`` pass
     - pop only in steps: ``gaps`` fails. ``hist_valid`` masked with the step: ``gaps`` and
       ``backpressure`` pass, ``readout_gaps`` fails (``hist_valid`` fell before a beat was taken)
   * - configuration after a core reset alone (R17)
     - new ``core_reset`` fails: a start 10 cycles after the reset's end locks the engine on the
       defaults, the next frame's start raises ``START_ERROR``
     - 

The last case was a fault of the design. Its fix came in two steps:

* Commit f2ad184: the control unit holds a wait flag from the core reset until a commit loads, or
  until it sees the register block in reset, and the input unit accepts no ``fft_start`` meanwhile.
* Commit f775f97: the extended ``core_reset`` run then failed after its second reset, the one with a
  commit in flight. The held commit loaded a few cycles after the reset and ended the wait, the start
  locked the engine, and the reload that the register block still sent loaded at frame 1 with a
  quasi-peak restart. The wait flag now crosses to ``pclk``, and the register block sends the reload
  only while it sees the flag. A held commit that loads after the reset carries the register values
  and serves as the reload. A reload of values that a commit would refuse raises ``CONFIG_ERROR``
  once and follows when the values are valid.

The RTL of commit ff7c573 fails the new ``core_reset`` run, and the RTL of f775f97 passes every run.

Rebuild
-------

The rebuilt synthesis has 44,750 cells (6,081 um2), and the floorplan's core came out two sites
narrower, 255.10 x 170.64 um. Three flow faults showed on the way, each fixed at its cause
(commit 7f8547b):

* The floorplan's repair upsized 65 flip-flops to ``DFFHQNx2`` and ``x3``, which the scan swap did
  not take. It now swaps each to the SDFH of the same drive.
* The SRAM clock hang chose its feeding net by the SRAM's own arrival. It took a net driven by a
  ``BUFx2``, and the state banks' hold registers below that net came 45 ps late: insertion delay
  362 ps and a port register +48 ps from the mean, which failed the clock check. The choice now also
  counts the delay that the mouth buffer adds to a register below the net (at most 8 ps). The clock
  check then gave 312 ps at most and +17.0 ps (SS), +10.0 ps (FF).
* Global route left two M7 edges one track over the adjusted capacity at the mouth of the lo pair's
  channel. M5 to M7 carry no pins, so they now hold back 10% of their tracks instead of 15%, and the
  route has no overflow (setup +11.6 ps, hold +15.0 ps at global route).
