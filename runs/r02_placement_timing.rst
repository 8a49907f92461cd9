R02 Placed timing and the histogram write path
==============================================

Placed timing at SS in ``func``, with scan flip-flops, clock gates, 5% derates and 27 ps of setup
uncertainty, placement parasitics and ideal clocks.

The first placement (placement density 0.55, no setup repair before the clock tree) failed only at the
write-data pins of the two hi histogram SRAMs::

    g_hist_hi.u_hist_set0_hi.u_macro/wd_in[238]  -124.5 ps  from u_hist_merge.column_counts[120]
    g_hist_hi.u_hist_set1_hi.u_macro/wd_in[238]  -100.9 ps  from u_hist_merge.column_counts[120]

The path runs from the flip-flop (94 ps) through three full-adder carries and an OR tree to 480 ps, then
through an INVx1 with a 227 ps slew and an AO32x1 and a NOR2x1 into the pin. Two weak cells drove long
wires, because the placer packed the logic into the west and the middle of the band and left the band
under the hi SRAMs empty, and the stock flow repairs no setup before the clock tree.

The fix added a setup repair after resizing, before detailed placement (``flow/place_repair.tcl``),
and lowered the placement density to 0.40 so that the logic spreads over the whole band below the
SRAM row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Density 0.55
     - With setup repair
     - Density 0.40 (commit 85f2146)
   * - worst setup slack
     - -124.5 ps
     - +36.5 ps
     - +33.8 ps
   * - TNS
     - -490.7 ps
     - 0
     - 0
   * - SLVT share
     - 0 %
     - 0 %
     - 0 %

At commit 85f2146 the worst paths by unit are in the detectors (+33.8 and +38.0 ps), the antilog
(+46.0 ps), the trace (+46.5 ps) and the squarers (+46.8 ps). The histogram write path is at
+86.7 ps. Hold, the fast corner, the shift mode, the clock tree and routed parasitics were not
checked in this run.
