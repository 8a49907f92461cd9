R16 ECO for release 1.1: irq from a flip-flop, ID version 2
===========================================================

The change makes ``irq`` the output of one ``pclk`` flip-flop and ``ID`` read 0x53504502. It is
done as an ECO on the routed database of release 1.0, which make rebuilds from the unchanged
sources. ``eco/rtl.patch`` is the RTL change. ``eco/cases.patch``, ``eco/testbench.patch`` and
``eco/testbench_notes.patch`` carry the case generator, run files, benches and test notes of version
2. ``make eco`` applies them to a copy in ``build/eco/src``, synthesizes the copy and runs
``flow/eco.tcl`` on the 1.0 database.

Synthesis of the patched copy gave 44,901 cells against 44,750 for 1.0, with a different mapping
throughout, so only the fan-in cones of the changed endpoints are taken from it
(``eco/endpoints.txt``: the new register, ``irq`` and ``prdata[1:0]``). ``scripts/eco_cones.py``
traced them to 61 gates and the flip-flop, with 72 leaves (register outputs and ``paddr`` bits),
which the stage finds in the database by name. The goals in ``signoff/tignish_spe_eco.toml`` were
written from these sizes after the stage's first trial runs and before its first sign-off run.

Stage
-----

The stage removes the fill, creates the cone cells and wires their leaves, moves the three port
buffers onto the new cones and sweeps the 17 gates of the old cones that then drive nothing. Each new
cell is put at the mean of the cells it connects to, and the placer legalizes the new cells alone
with every start cell locked. A repair then sizes and buffers the new nets, with every start cell
and every untouched start net held ``dont_touch``. The new flip-flop follows ``u_apb.config_p[32]``
in chain 15, before ``u_apb.config_p[26]``, and takes that flop's clock leaf
(``clknet_leaf_5_pclk``) and scan enable. The stage then routes the 154 nets that it touched
(24 router violations in the first iteration, none after the fourth), fills the gaps and hands the
database to the flow's final steps. The stage and the final steps with the GDS merge took 67 s on 8
threads.

.. code-block:: text

   eco: 62 cells from the cones, 17 removed: _049046_ rebuffer3656 _048780_ _049045_ ...
   eco: u_apb.irq$_DFF_P_ follows u_apb.config_p\[32\]$_DFFE_PP_ in the pclk chain, before
        u_apb.config_p\[26\]$_DFFE_PP_, on clock net clknet_leaf_5_pclk
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   eco: 64 cells added in all
   eco: 154 nets to route again

Sign-off of the ECO (``signoff/tignish_spe_eco.toml``, ``--record``, on the build of commit 4886c1f):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 270 s
         note: placement: frozen.except allows 17 changes
         note: clock_tree: frozen.except allows 1 changes
   PASS  goals        8 of 8 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 237 s
   PASS  rtl          7 of 7 items passed, 1274 s
   figures: cells_added=64 cells_removed=17 cells_resized=0 cells_moved=0 nets_rerouted=178
   SIGNOFF PASS tignish_spe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ECO
   * - cells added
     - at most 78
     - 64 (61 gates, the flip-flop, 2 repair buffers)
   * - cells removed
     - at most 88
     - 17
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - at most 280
     - 178

Timing before and after, in ps, at the sign-off corners (SS with maximum RC, FF with minimum):

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0 (R15)
     - 1.1 ECO
   * - setup, ``func``, SS
     - +23.8
     - +23.7
   * - setup, ``func``, FF
     - +321.5
     - +321.3
   * - setup, ``shift``, SS
     - +914.3
     - +785.4
   * - setup, ``shift``, FF
     - +1306.0
     - +1263.2
   * - hold, ``func``, FF
     - +8.0
     - +8.5
   * - hold, ``func``, SS
     - +19.0
     - +19.6
   * - hold, ``shift``, FF
     - +8.0
     - +8.5
   * - hold, ``shift``, SS
     - +19.0
     - +19.6

The ``shift`` setup figure is the port path from ``paddr[6]`` to ``prdata[0]`` through the new
address decode, eight gates and a repair buffer where 1.0 had shared logic. Power is 67.26 mW in
both, wire length 510,334 um against 508,662 um, and the port skew 16.6 ps against 16.7 ps. The own
steps on the ECO build passed: the scan shift with chain 15 at 179 flip-flops, the four-state reset
simulation with ``irq`` never unknown on the RTL and the ECO netlist, the crossing simulation of the
patched copy (52 runs), the clock, cell and pin checks, and the output driver check, which traces
``irq`` through its port buffer and an inverter to ``u_apb.irq$_DFF_P_`` and refuses the 1.0
netlist at ``_049045_`` (OA331x1).

What failed on the way
----------------------

* The first stage stopped at ODB-0373: the scan enable leaf is ``dont_touch``. The stage now lifts
  the flag for the one connection and sets it again.
* The first placement put the OR4 of the address decode 25.7 um from its target, which lay inside an
  SRAM, and its net then missed the 320 ps slew limit by 7.7 ps on global-route parasitics. Targets
  at the median of the neighbours instead pulled the whole decode to the ``paddr`` port buffers
  (141 ps over the limit), so the mean stayed and a repair of the new nets was added.
* That repair, with only the start cells held, buffered 16 start nets elsewhere whose slew margins
  were narrow on placement parasitics (17 buffers). Holding every untouched start net as well left
  two buffers and one resized new gate.
* Sign-off's power and drop checks failed on the ECO netlist while the bench was still release
  1.0's: ``event 1: read of 000 gave 53504502, expected 53504501``. The patched bench and run files
  followed.
* The frozen check failed on the 17 removed gates and the new clock sink until the configuration
  listed them with their reason.

Not checked
-----------

* That ``irq`` cannot glitch rests on structure (the output driver check), since the bench has no
  delays.
* None of three mutant draws (the default, seeds 2 and 3) placed a mutant in the new flip-flop's
  logic. Ten faulty copies of it, made by hand (a falling-edge flop, two flops in a row, enables
  ignored, a reset to 1 and others), were each caught by the patched bench; they are not kept in the
  repository.
* After an event the bench sees a flag only through ``STATUS`` reads, so a rise of ``irq`` is timed
  to within the two cycles between back-to-back reads. Enable writes and clears are timed exactly.
