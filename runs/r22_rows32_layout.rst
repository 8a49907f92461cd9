R22 Derivative: first layout and sign-off run
=============================================

The derivative's first layout ran from its first synthesis with the shared scripts and the settings
of ``flow/rows32.mk`` (commit cb24610, 8 threads), after the floorplan review (design review rows R25
to R28) and with the sign-off configuration and its goals committed (cb24610). Floorplan to GDS took
about five minutes.

Placement
---------

The review's trial placement of the plan, run before the layout with the corners open at a density of
0.40, put 23.4% of the cell area into the two corners beside the SRAM row, among it every read register
of the histogram update, behind the pinless side of ``u_hist_set1_lo``. With soft blockages over the
corners and a density of 0.60, global placement keeps the logic below the row. After routing the
corners hold fill cells and three buffers. The registers of the histogram units sit under the
histogram pair's channel, which spans x = 146.6 to 161.6 um:

.. code-block:: text

   u_hist_update.read_word 256 registers  x 150..181 um, median 163, y median 48
   u_hist_merge            215 registers  x  71..176 um, median 164
   u_hist_drain            152 registers  x 121..185 um, median 175
   u_detector1            1676 registers  x  20..165 um, median  84
   u_detector0            1676 registers  x   7..212 um, median 165

The detector lanes split across the band. Lane 1 lies under the state banks and lane 0 spreads
east under the histogram pair, so that its state words travel about 90 um to the state banks' channel.
Its paths still had the most slack of the lanes' classes at placement, so this was left as the placer
made it. The picture is ``doc/images/rows32_placed.png``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold (ps)
     - Overflow
   * - detailed placement (placement parasitics, ideal clocks)
     - +29.9
     - not run
     - 
   * - global route (after the tree and repair, 2,329 hold buffers)
     - +13.4
     - +15.0 (margin 15)
     - 0
   * - final (the flow's own extraction)
     - +23.1
     - +11.6
     - 
   * - sign-off
     - +30.0
     - +9.3 (FF)
     - 

Sign-off
--------

``make signoff-run`` in the derivative's make (``ROWS32_STAGE=1``) passed every check but ``record``,
which had no row yet for the derivative. The record run follows as R23.

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 222 s
   PASS  slack        36 of 36 items passed, 227 s
   PASS  mutants      2 of 2 items passed, 1096 s
   PASS  drc          3 of 3 items passed, 1172 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL tignish_spe_rows32 (not signed off): 29 passed; failed: record; not applicable: antenna,
   rebuilt, levels, faults

The frozen check holds the ports and pin order to release 1.1's final database with 0 changes. The
die is 33,472.3 um2, within the goal of 33,472.3 um2 and the locked 45,400 um2. Power at TT with the
sustained workload is 50.83 mW (28.79 mW of it in the four SRAMs with 4 mW each added), static IR
drop 0.99% (6.9 mV), lines 99.5%, branches 99.5%, mutants 100% and control mutants 100%.

The project's own checks all passed on this build: cell check (54.4% at the floorplan, 56.2%
routed, no SLVT, 37.1% LVT), pin check and the whole floorplan check, output driver check on
``irq``, clock check (345 port registers within 12.7 ps of the mean at SS, SRAM clock pins 15 to 26
ps early, within the 30 ps window), the reset simulation of RTL and netlist, the scan shift through
all 16 chains (chain 15 at 179) and the 52 crossing runs.
