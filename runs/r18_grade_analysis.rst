R18 Speed grade analysis: release 1.1 timed at 813.8 ps
=======================================================

Release 1.2 is a faster grade of version 2 with clk_core at 813.8 ps (1.2288 GHz) in place of
904 ps. Before any ECO run, the final database of release 1.1 was timed at the grade's clock with
``make grade-analysis``. The target extracts the 1.1 final DEF as sign-off does (OpenROAD, the
platform's rules and cut resistances) and times the 1.1 final netlist in the static timer with
``constraints/grade/tignish_spe.func.sdc``. That file equals the func constraints but for the
clk_core period and the three bounds of one clk_core period. Setup is taken at SS, hold at FF and
leakage at TT, each in a session of its own. ``scripts/grade_paths.py`` classes every endpoint under
the margin. The same timer with the 904 ps constraints gives +23.73 ps, which is sign-off's +23.7 ps
for 1.1.

Setup at SS
-----------

1,106 endpoints fail, all of them clk_core register or SRAM data pins. No port path and no crossing
fails. Shift keeps its constraints and slack.

.. list-table::
   :header-rows: 1

   * - Class
     - Failing
     - WNS (ps)
     - TNS (ps)
   * - quasi-peak multiplies
     - 522
     - -66.47
     - -15,774
   * - squarers
     - 66
     - -62.13
     - -1,989
   * - log and antilog
     - 127
     - -62.40
     - -3,899
   * - enable and select broadcasts
     - 153
     - -50.03
     - -3,772
   * - histogram read-modify-write to ``wd_in``
     - 34
     - -28.67
     - -343
   * - other SRAM pins (state bank reads into ``peak_1``)
     - 15
     - -42.75
     - -315
   * - FFT and trace ports
     - 0
     -
     - 0
   * - other (power-average detector)
     - 189
     - -66.22
     - -5,645
   * - total
     - 1,106
     - -66.47
     - -31,737

The class rules are in ``scripts/grade_paths.py``. Broadcasts are matched first by their launch
register, so 81 discharge products launched from ``interval_4`` count there and not as multiplies.

The worst path is a quasi-peak multiply, ``u_detector0.charge_low_3[17]`` to
``u_detector0.charge_4[35]``, 811 ps of data path in 24 levels::

   318.9  clock network delay (propagated)
    74.5  393.4 v u_detector0.charge_low_3[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    ...
    40.5 1129.7 v remap5718/Y (XOR2x1_ASAP7_75t_R)
  1129.8   data arrival time
   269.2 1083.0   clock network delay (propagated)
   -66.5   slack (VIOLATED)

The failing paths are logic, not wire. Over all 1,106 paths the data-path delay is 771 ps on average,
of which 0.8% is interconnect delay, 11.8% register clock-to-output and 86.9% cell delay in 11 to 27
levels (19.2 on average). The 22,334 cells on them are 19.8% RVT and 80.2% LVT, 62% of drive x1 and
33% x2. The 20 worst paths are 34% RVT and 66% LVT. The launch clock of the failing paths arrives
50 ps after the capture clock on average, 17 ps net of the reconvergence credit. The clock tree stays
as it is, so this skew is carried into the grade. Interconnect delay counts only the wire's RC, and
its load on the driver is in the cell delay.

Hold at FF and leakage at TT
----------------------------

No hold endpoint fails at FF. One lies under 10 ps, ``scan_in[9]`` to
``u_hist_update.read_word[120]`` at +7.84 ps, and it holds no logic cell. Standard-cell leakage at TT
is 20.31 uW, 21.9% of it in the 36,280 RVT cells and 78.1% in the 17,016 LVT cells, with no SLVT
cell. The six SRAMs add 773.4 uW. Leakage comes from the timer's report with default activity.

What a Vt swap can give
-----------------------

The failing paths are cell-bound, of low drive and mostly LVT, and every ASAP7 cell has RVT, LVT and
SLVT flavours of identical footprint and pins (the LEFs differ only in the implant layers). A swap
to a faster flavour therefore moves no cell and changes no wire, and sign-off's extraction of the
1.1 layout stays valid after it. A what-if in the timer on the 1.1 netlist and parasitics swapped
the cells of each failing path that saved most, RVT to LVT and then LVT to SLVT, round by round, with
registers and clock cells left alone. It met the grade with 2 ps to spare after 19 rounds and 2,621
swaps (1,353 to LVT, 1,268 to SLVT, 2.4% of the cells), and left the worst hold slack at FF at
+7.84 ps. The worst-path cells of the failing endpoints number 4,834, which bounds such swaps. The
placement can carry the grade, so no new layout is planned, and no sizing is needed at this point.
