R28 Base: record run
====================

``make signoff-run RECORD=1`` in the base's make (commit 2c912d0, 8 threads) ran every check on the
layout of run R26 and recorded its figures in ``runs/signoff.csv`` (commit e5c9801)::

    SIGNOFF PASS tignish_spe_base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures equal those of the first sign-off run of R26: setup +25.1 ps at SS, hold +13.5 ps at FF,
``shift`` setup +978.6 ps, 67.48 mW with 5.43 mW in the clock tree, static IR drop 1.12% (7.8 mV),
port-register skew 17.4 ps, 54,153 placed cells, 7,596.7 um2 of cell area, utilisation 56.3% and
512,504 um of wire. The rows of releases 1.0 to 1.3 in ``runs/signoff.csv`` are unchanged. Outside the
release bars the extra bench counts, so lines, branches and mutants read 99.5%, 99.5% and 100%.
