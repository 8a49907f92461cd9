R01 First synthesis and the histogram row count
===============================================

The first synthesis of the whole RTL ran at the slow corner (ASAP7 SS) with RVT and LVT cells, every
register kept and the 18 instantiated clock gates kept, at ``HIST_ROWS`` = 64.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 46,093
   * - logic cells (buffers and ties aside)
     - 45,895
   * - standard-cell area
     - 6,259.2 um2 (before scan)
   * - SRAM area
     - 16,511.3 um2
   * - registers
     - 8,205
   * - Vt share
     - RVT 65.6 %, LVT 34.4 %, SLVT 0 %

The requirements estimate about 50,000 cells. ``HIST_ROWS`` may be 32, 48 or 64, and fewer rows only
remove cells, so 64 is the setting nearest the estimate and is kept. At the RTL of commit 85f2146 the
count is 45,024 cells (44,824 logic cells), 10% under the estimate. The design is neither padded nor
cut to reach it.

The first netlist also showed the top's detector latency constant (11) out of step with the detector
(8). The top's elaboration assertion caught it, and the top was corrected before the RTL was
committed.
