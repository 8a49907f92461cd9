R27 Base: metal-only trial
==========================

The metal-only stage (``flow/spare_eco.tcl``, ``make trial``) ran once on the base's routed database of
run R26 with the change list ``base/trial_changes.txt`` (commit 71c8e6e, 8 threads). The list keeps the
function and takes two spares into use:

- ``spare_9_4_BUFx4_0`` at (150.5, 78.0) um becomes a repeater at the foot of ``net3187``, the 99 um net
  from ``rebuffer3191`` up the channel to the port buffers of five ``prdata`` bits. The buffer takes the
  net, and the five port buffers move to its output, the new net ``trial_prdata_repeated``.
- ``spare_9_1_SDFHx1_0``, a ``pclk`` spare at (154.9, 27.3) um, takes the D net of
  ``u_apb.config_p[32]`` and that register's clock leaf ``clknet_leaf_9_pclk``, which was already its
  own. It drives nothing but its place in chain 15, where it stays.

The stage cut the four pins from their groups' tie nets, routed the six changed nets again and
passed its own check that every cell, fill included, kept its master, place and orientation.
Global and detailed routing took 8 s, and the stage with the final steps and the GDS merge about
two minutes. The router left no violation and the antenna check none. Only the six nets that the
list touched changed (``scripts/route_changes.py`` on the two final DEFs)::

    nets _013133_: connections and wiring; layers before M1 M2 M3, after M1 M2 M3
    nets clknet_leaf_9_pclk: connections and wiring; layers before M1 M2 M3 M4, after M1 M2 M3 M4
    nets net3187: connections and wiring; layers before M1 M2 M3 M4 M5 M6 M7, after M1 M2 M3 M4
    nets spare_9_1_low: connections and wiring; layers before M1 M2 M3 M4, after M1 M2 M3 M4
    nets spare_9_4_low: connections and wiring; layers before M1 M2 M3 M4, after M1 M2 M3 M4
    nets trial_prdata_repeated: added; layers before none, after M1 M2 M3 M4 M5 M6 M7
    route_changes: 6 nets changed, on M1 M2 M3 M4 M5 M6 M7

The repeater's input net lost its M5 to M7 wiring, which the new net up the channel took, so the
change used every signal layer from M1 to M7, as a later fix will.

Sign-off of the trial
---------------------

The trial's configuration (``signoff/tignish_spe_base_trial.toml``) holds the base layers, ports, pins,
pin order and outline to the base's final DEF with nothing excepted, and its netlist to the base's
synthesis. ``make trial-signoff`` ran the logic, timing, layout and deck groups (40 minutes beside
the base's record run), then the project's clock check and scan shift. The function groups were not
run, since the RTL and bench are the base's, so the verdict is PARTIAL.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen (base layers, ports, pins, pin order, outline)
     - pass: 0 cells added, removed, moved or resized, 6 nets rerouted
   * - equivalence with the base's synthesis, RTL check
     - pass; 724 of 25,766 RTL compare points rest on random cycles
   * - structure, crossings
     - pass
   * - timing, both modes
     - setup +25.1 ps at SS, hold +13.5 ps at FF, as the base; ``shift`` setup +978.1 ps
   * - routing, DRC, traced LVS, grid, placement
     - pass, 0 router violations
   * - power and static IR drop
     - 67.48 mW, 1.12%, as the base
   * - project's clock check
     - pass at SS and FF, 80 spare flip-flops on a propagated clock
   * - project's scan shift
     - pass, 8,036 flip-flops, chain 15 at 183

Nothing failed on the way. Before the run, the stage's reading of the change list was changed to split
lines on white space, because a Tcl list read the escaped brackets of ``u_apb.config_p\[32\]`` as
escapes. The trial is not released, and the base's release is the layout before it.
