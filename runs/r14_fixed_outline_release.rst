R14 fixed outline and the first release run
===========================================

The locked limits now carry the outline as a goal (``die_area_um2`` at most 45,400 um2). The flow
still derived the die from each netlist's cell area, so the core and die became fixed numbers in the
flow settings (die 259.416 x 174.960 um, core 255.096 x 170.640 um), and the floorplan checks the
netlist against them instead.

Fixed outline
-------------

The layout was rebuilt from synthesis with the fixed outline and compared with a copy of the build
made minutes before with the derived outline. The floorplan, placed and final DEF, the final netlist
and the parasitics are equal apart from their date lines. A scratch floorplan with a core of 227.9 x
148.0 um stopped as intended:

.. code-block:: text

   floorplan: utilisation 69.5 % (target 54, at most 55)
   Error: floorplan.tcl, 5 floorplan: the netlist needs 43369.1 um2 of core at 54% and fills the
   fixed core to 69.5%, over 55%; the outline is frozen, so the netlist must shrink or the outline be
   derived again

The floorplan check compares the die with the setting. Its cases are written from a floorplan DEF
by ``tests/cases/make_floorplan_cases.py``, and a die one site wider is refused.

RTL assertions
--------------

Started from random register values (Verilator with random reset values, seeds 1 to 3, and all
ones), the ``workload`` run failed at time 0 on two assertions: the lane-valid assertion at the top
and the set assertion of the histogram update, which had no reset gate. Each assertion now counts
only from its domain's first reset, by a flag that starts at 0 in simulation. All twelve bench runs
then pass from three random starts and from all ones, and a copy of the RTL with a fault for each
assertion still fires it, from zeros and from a random start:

.. list-table::
   :header-rows: 1

   * - Fault in the copy
     - Assertion that fired
   * - state write index one step early
     - read and write on opposite state banks
   * - detector valid one step early
     - detector output valid in step with the state pipeline
   * - lane 1 never valid
     - both lanes valid together
   * - drain on the active set
     - drain and column update on opposite sets

This is the RTL's only change in this work. The synthesized netlist is unchanged, since the flag
feeds only the assertions.

Release run
-----------

``signoff run --release`` was run for the first time, on commit cba01f6 with the rebuilt layout. At
a release the counter-saturation bench counts for neither coverage nor mutants:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 810 s
   PASS  mutants      2 of 2 items passed, 2010 s
         note: survivor 23 (all): rtl/spe_hist_update.sv:72: bit 5 of a constant inverted in
         'total[16] ? 16'hffff : total[15:0]', in the logic of u_hist_update.sum_word
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tignish_spe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Mutant 23 changes the saturated value of a histogram counter, which only a window of over 8,000
frames reaches (the counter-saturation bench, 6.3 million cycles). The design's own runs catch 29 of
30 mutants (96.7%) and all 20 control mutants, within the bars. The figures equal R11's: setup
+23.8 ps at SS, hold +8.0 ps at FF, die 45,387 um2, cell area 7,506.9 um2, power 67.26 mW, IR drop
1.03%.
