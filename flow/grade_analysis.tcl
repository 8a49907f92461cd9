set step $::env(STEP)
if {$step ni {setup hold power}} {
  puts "grade_analysis: STEP must be setup, hold or power, not '$step'"
  exit 1
}
set corner $::env(CORNER)
set out [file normalize $::env(OUT)]
file mkdir $out

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design tignish_spe
read_spef $::env(SPEF)

# the constraints are read from the repository root, and set propagated clocks only once the tree is built
set sdc [file normalize $::env(SDC)]
cd [file dirname [file dirname [file normalize [info script]]]]
set ::clock_tree_built 1
read_sdc $sdc

# setup and hold
# one path per endpoint, every endpoint under the margin, so the summary can class each one
if {$step eq "setup" || $step eq "hold"} {
  if {$step eq "setup"} {
    set delay max
    set default_margin 0
  } else {
    set delay min
    set default_margin 10
  }
  if {[info exists ::env(MARGIN)]} {
    set margin $::env(MARGIN)
  } else {
    set margin $default_margin
  }

  report_checks -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin \
    -fields {input_pin} -digits 2 > $out/${step}_paths.rpt
  report_checks -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin \
    -format end -digits 2 > $out/${step}_ends.rpt

  set summary [open $out/${step}_summary.rpt w]
  puts $summary "corner $corner"
  puts $summary "check $step"
  puts $summary "margin $margin"
  close $summary
  report_tns -$delay -digits 2 >> $out/${step}_summary.rpt
  report_wns -$delay -digits 2 >> $out/${step}_summary.rpt
  report_worst_slack -$delay -digits 2 >> $out/${step}_summary.rpt
}

# power
# no workload activity is read, so switching and internal power rest on the timer's default activity;
# leakage depends on it only through the state-dependent leakage tables
if {$step eq "power"} {
  report_power -digits 6 > $out/power.rpt
  set macros [get_cells -hierarchical -filter "ref_name == fakeram7_256x256"]
  report_power -instances $macros -digits 6 > $out/power_macros.rpt

  # design_power gives internal, switching, leakage and total for the design and then for each group
  set scene [sta::cmd_scene]
  set design [sta::design_power $scene]
  set summary [open $out/power_summary.rpt w]
  puts $summary "corner $corner"
  set index 0
  foreach group {total sequential combinational clock macro pad} {
    set leakage($group) [lindex $design [expr {4 * $index + 2}]]
    puts $summary [format "leakage %s %.6e W" $group $leakage($group)]
    incr index
  }
  set standard [expr {$leakage(sequential) + $leakage(combinational) + $leakage(clock)}]
  puts $summary [format "leakage standard cells %.6e W" $standard]

  # cells and leakage by threshold flavour, from the timer's power of each instance
  array set vt_leakage {R 0.0 L 0.0 SL 0.0}
  array set vt_count {R 0 L 0 SL 0}
  foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} continue
    set vt_leakage($vt) [expr {$vt_leakage($vt) + [lindex [sta::instance_power $cell $scene] 2]}]
    # taps and fillers hold no logic, so they stay out of the cell count, as in the flow's own Vt mix
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr vt_count($vt)
  }
  set cells [expr {$vt_count(R) + $vt_count(L) + $vt_count(SL)}]
  set by_cell [expr {$vt_leakage(R) + $vt_leakage(L) + $vt_leakage(SL)}]
  foreach vt {R L SL} {
    puts $summary [format "vt %s cells %d (%.2f %%) leakage %.6e W (%.2f %%)" $vt $vt_count($vt) \
      [expr {100.0 * $vt_count($vt) / $cells}] $vt_leakage($vt) [expr {100.0 * $vt_leakage($vt) / $by_cell}]]
  }
  close $summary

  # the two sums come from the same timer and must agree, or a cell was missed by the flavour count
  if {abs($by_cell - $standard) > 1e-3 * $standard} {
    puts "grade_analysis: leakage by cell [format %.6e $by_cell] W differs from the groups' [format %.6e $standard] W"
    exit 1
  }
}
