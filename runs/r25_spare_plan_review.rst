R25 Base: spare-cell plan and its review
========================================

Release 1.4, the base, is version 2 laid out again from its own synthesis, the netlist that release
1.1's sign-off names (``build/eco/flow/synth``), on the 64-row outline with spare cells. The plan went
into the specification's Spare cells section (commit 78df565) before any layout of the base, and the
sign-off configuration with its goals followed (4bf7f6c).

Sizing
------

The group's kinds come from the changes that a metal-only fix absorbs. To size it against a real
change, version 2's RTL was synthesized once with every cell but the spare kinds on the dont-use list
(RVT, 4 threads, a scratch folder), and the fan-in cones of release 1.1's changed endpoints (``irq``,
its flip-flop and ``prdata[1:0]``, ``eco/endpoints.txt``) were traced in it by ``scripts/eco_cones.py``.

.. list-table::
   :header-rows: 1

   * - Cones of 1.1's change
     - Cells
     - Kinds
   * - copied from version 2's synthesis, as the ECO stage did
     - 61 and a flip-flop
     - AND4, AND5, OR4, OA332 and others, mostly kinds that no group holds
   * - synthesis restricted to the spare kinds
     - 119
     - 59 AND2, 19 INV, 18 OR2, 13 OAI22, 7 NOR2, one each of AOI22, BUF and NAND2

Both rebuild the read multiplexer of ``prdata[1:0]`` whole. Written as a patch on the netlist, the
change takes about 18 cells, so fixes are written that way, and the group holds two AOI22 for the OR
of four enabled flags.

Review
------

A reader with no part in the plan worked concrete cases through it, against release 1.1's final
layout, release 1.0's global placement and three small cases in the router's program. The 14
findings are rows R30 to R43 of the design review, four of them serious:

- two tiles held no cell at 1.0's global placement (logic ends at x = 247.1 um), and the insertion
  stopped on an empty tile;
- 1,137 cells of 1.1 lie above the band, up to about 90 um from any group;
- a spare flip-flop held dont_touch after the tree stops hold repair on its scan input (RSZ-3009);
- no tile has a ``pclk`` majority, so every spare flip-flop was on ``clk_core``.

The plan was changed for each (commit 4fea43c) before the base's first layout run: empty tiles keep
their group at the centre, groups are fixed on legal sites, the spare flip-flops are never
dont_touch, the four tiles with the most ``pclk`` registers get a ``pclk`` spare, and cells above the
band have a reach bound of their own (105 um). The group grew from 15 to 16 cells.

Not run before the layout: sign-off's equivalence and the CI equivalence with spares in, and the
tree builder on the spare flip-flops. Both passed on the base (runs R26 and R28).
