R23 Derivative: record run
==========================

The sign-off run of R22 failed only its ``record`` check, since ``runs/signoff.csv`` had no row for the
derivative. ``make signoff-run RECORD=1`` in the derivative's make ran the whole sign-off again on the
same build and wrote the derivative's 14 figures to ``runs/signoff.csv``. The rows of releases 1.0 to
1.2 were left as they were (14 lines added, none changed).

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 223 s
   PASS  mutants      2 of 2 items passed, 1257 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tignish_spe_rows32: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure equals R22's: setup +30.0 ps at SS, hold +9.3 ps at FF, 50.83 mW, IR drop 0.99%, die
33,472.3 um2, 6,632 um2 of standard cells, lines 99.5% and branches 99.5%, mutants and control
mutants 100%. The run took 21 minutes on 8 threads.

``make rows32-views`` then built the derivative's views from the same final database, with R22's
report for the port slacks. Every view check passed, and the 13 port slacks of the read-back lie
within the 4 ps tolerance of sign-off's.

``make leakage`` on the builds of R21 and R22 gave the standard-cell leakage of every release:

.. code-block:: text

   release  corner  standard cells uW       SRAMs uW
   1.0      SS                 215.57        no view
   1.0      TT                  20.31          773.4
   1.1      SS                 215.62        no view
   1.1      TT                  20.31          773.4
   1.2      SS                 283.20        no view
   1.2      TT                  30.91          773.4
   1.3      SS                 210.28        no view
   1.3      TT                  20.12          515.6

The SRAM figures come from the SRAM's one Liberty view, at TT, and are estimates. The derivative has
about 10% fewer cells than release 1.1 but about as much leakage, since 37.1% of its cells are LVT
against 31.9%.
