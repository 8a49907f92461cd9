R07 Whole sign-off runs
=======================

The first whole run was on the first routed database, with the RTL before commit dafef73. It was
stopped after 45 minutes while the gate-level simulation still ran the counter saturation run on the
final netlist, about 10 minutes a start on the synthesized netlist and longer on the final one. That
run was then moved to an extra bench, which counts for coverage and mutants and is not repeated on
the netlists. Gate-level simulation, goals and record were not judged in that run. Structure failed
on the constant ``prdata`` bits and the unread APB inputs, which were then allowed with their reasons.

The second whole run was on the rebuild for the RTL of commit dafef73 (24 minutes at ``-j 8``):

.. code-block:: text

   SIGNOFF FAIL tignish_spe (not signed off): 27 passed; failed: structure, record
   FAIL  structure    6 of 7 items passed
         fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": pstrb[3]
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for tignish_spe: run once with --record, and commit it

No register field lies in bits 31:24, so ``pstrb[3]`` is read by nothing, and it was allowed with the
other APB inputs. The figures of that run:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func
     - SS
     - +21.2 ps
     - +18.0 ps
   * - func
     - TT
     - +273.5 ps
     - +13.6 ps
   * - func
     - FF
     - +337.3 ps
     - +7.6 ps
   * - shift
     - SS, TT, FF
     - +4.61, +4.96, +5.16 ns
     - +18.0, +13.6, +7.6 ps

Every TNS is 0. The worst setup path is ``u_detector1.charge_low_3[14]`` to ``charge_4[38]`` and the
worst hold path ``scan_in[7]`` to ``u_detector1.state_out[60]/SI``. The router reports no violation,
the DRC deck no marker outside the 14 rules that stock blocks break (43,635 markers there, on 94 of
468 windows), and LVS traces the metal to every pin. Static IR drop is 1.08% on VDD and 1.02% on VSS
at 67.6 mW, fed over all 12 M9 pin shapes of each rail, since the chip's bump positions are not
known. Port-register skew is 19.6 ps against a limit of 45.2 ps, and the clock-pin slew 26 ps at
typical.
