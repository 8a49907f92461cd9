R19 Speed grade ECO: Vt swaps on the 1.1 routed database
=========================================================

The grade stage (``make grade``, ``flow/grade.tcl``) runs on a copy of the 1.1 routed database in
the router's environment. It reads the SLVT cell views, which the 1.1 database lacks, and sign-off's
extraction of the 1.1 layout for both corners, and times at the grade's constraints. Each round
takes the worst path of every endpoint under a 5 ps setup margin at SS. It swaps cells of that path
for the next faster flavour of the same footprint until the estimated saving covers the shortfall.
Registers, clock cells, ``dont_touch`` cells and cells on paths with under 20 ps of hold slack are
left alone, and SLVT is capped at 25% of the cells. Every swap is logged in ``swaps.txt`` beside the
stage's log. Nothing is placed or routed, so the stage hands the database straight to the flow's
final steps. Stage, final steps and GDS merge take about a minute on 8 threads.

The router's timer read the start at WNS -68.3 ps and TNS -33,139 ps, 1.8 ps and 1,402 ps worse
than sign-off's extraction in the static timer (R18). The 5 ps margin covers that difference.

Attempts
--------

Attempt 1 (commit b3eeac1 with the SLVT views read in): each path took the swaps that saved most
first. It met the margin after 26 rounds, and sign-off's timing, frozen and goal checks passed on it
(``--only timing,frozen,goals``, the goals that need other checks aside). Its 1,411 SLVT cells,
though, carried 41% of the standard-cell leakage at TT, which rose from 20.3 to 34.6 uW. An SLVT cell
leaks about 11 times what an LVT one does in this library (10.2 against 0.93 nW on average).

Attempt 2a weighed each swap's saving by the leakage it adds (1 for RVT to LVT, 11.4 for LVT to
SLVT) and then tried every SLVT cell as LVT again, keeping it there where its output pin kept the
margin. The stage ended at WNS -17.2 ps. Either the pin slack that it read after each return was
stale, or the returns moved paths beside the cells, through their drivers. Which of the two it was
was not settled, and sign-off was not run on it.

Attempt 2 (commit 1b47c51) keeps the weighing and judges each return to LVT on the design's worst
slack. 201 SLVT cells went back, and the stage ended at +5.0 ps with 915 SLVT cells. Sign-off counts
3,161 cells resized, fewer than the 3,357 swaps, because some cells went to SLVT and back to their
start flavour.

.. list-table::
   :header-rows: 1

   * - 
     - 1.1 at 813.8 ps
     - Attempt 1
     - Attempt 2
   * - setup WNS at SS (ps)
     - -66.5
     - +5.0
     - +5.0
   * - TNS (ps)
     - -31,737
     - 0
     - 0
   * - hold at FF (ps), sign-off
     - +8.5
     - +8.5
     - +8.5
   * - cells resized (sign-off)
     - 
     - 2,897
     - 3,161
   * - cells added, removed, moved, nets rerouted
     - 
     - 0
     - 0
   * - SLVT share
     - 0%
     - 2.6% (1,411)
     - 1.7% (915)
   * - LVT, RVT share
     - 31.9%, 68.1%
     - 32.1%, 65.3%
     - 34.4%, 63.8%
   * - standard-cell leakage at TT (uW)
     - 20.31
     - 34.58
     - 30.91

Setup and leakage are those of ``make grade-analysis-final`` (static timer on sign-off's extraction),
whose setup agrees with sign-off's to 0.1 ps. Its worst hold at FF reads +7.84 ps before and after,
against sign-off's +8.5 ps, on the path from ``scan_in[9]`` to ``u_hist_update.read_word[120]``,
which holds no logic cell.

Sign-off record
---------------

The whole sign-off run of attempt 2 with ``--record`` gave ``SIGNOFF PASS`` with 29 checks. Its
figures went into ``runs/signoff.csv`` (commit ace934a)::

   PASS  frozen       7 of 7 items passed
   PASS  goals        9 of 9 items passed
   figures: bench_cycles_per_frame=512 power_mw=71.892 period_ns=0.8138 setup_slack_ns=0.005046
            hold_slack_ns=0.008515
   SIGNOFF PASS tignish_spe_grade: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Power at the grade's clock is 71.9 mW (67.3 mW at 904 ps), with the SRAMs at 45.1 mW. Static IR drop
is 1.12%. The own checks pass on it: SLVT 1.7% (cell check), pin check, driver check, clock check
(port skew within 30 ps at both corners), reset simulation of RTL and netlist, and scan shift through
all 16 chains.

Not done or not checked
-----------------------

* No hold repair is built into the stage. The stage skips cells on paths with under 20 ps of hold
  slack, and stops if hold at FF is missed after the swaps, which did not happen.
* The setup margin rests on the 5 ps that the stage keeps and on sign-off's extraction of the 1.1
  layout, which stays valid because a swap changes no wire. Pin capacitance changes with the
  flavour, which the timer reads from the libraries.
* The recovery tries SLVT cells only. Cells that went from RVT to LVT stay LVT.
