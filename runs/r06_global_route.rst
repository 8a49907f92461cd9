R06 Global route: SRAM pins off the tracks, overflow at the channel mouths
==========================================================================

The first global route stopped with::

    [ERROR DRT-0073] No access point for u_hist_set0_lo.u_macro/rd_out[0] (fakeram7_256x256). 3138 pins ...

The SRAMs stand flush with the core's north edge. Their M4 pins lie at 0.012 um + n x 0.048 um from the
macro's origin, and the M4 tracks at the same offset from the die's. With 630 rows (170.10 um) the
macro origin was 0.036 um off the pitch. The floorplan script now takes the row count nearest the
area target that puts the SRAM row on the pin layer's pitch: 632 rows, a core of 255.58 x 170.64 um,
and 54.3% starting utilisation.

The judgement of global route (``flow/grt_report.tcl``) then failed on two or three gcell edges
where the SRAM wiring leaves the channels, and make stopped before detailed routing. Only M5 to M7
pass over the macros, and a quarter of their tracks was held back. The layer adjustment is now 0.25
on M2 and M3 and 0.15 on M4 to M7, set before global routing. After the RTL rebuild two edges
overflowed again just below the lo pair's channel mouth, where 439 cells of the histogram write data
stood in 14 x 10 um next to the 512 write pins. The channels' soft blockages now reach 5 um below the
mouths, so the placer spreads that logic along the band.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (commit 637e28a)
   * - gcell edges over capacity
     - 2
     - 0
   * - setup WNS at global route
     - 
     - +14.65 ps
   * - hold WNS at global route
     - 
     - +15.01 ps
