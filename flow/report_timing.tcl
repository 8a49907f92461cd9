foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set out $::env(REPORT_DIR)
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} > $out/setup_worst.rpt
# every endpoint within the margin, to show where each unit stands
set margin 100
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin -format end > $out/setup_near.rpt

# unit of an endpoint: the first instance of the RTL's hierarchy in its name
proc unit_of {name} {
  foreach part [split $name .] {
    if {[regexp {^u_} $part]} { return $part }
  }
  return top
}

set worst {}
set count {}
set channel [open $out/setup_near.rpt]
while {[gets $channel line] >= 0} {
  if {![regexp {^(\S+)\s+(?:\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:VIOLATED|MET)\)} $line -> pin required actual slack]} continue
  set unit [unit_of $pin]
  dict incr count $unit
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $pin]
  }
}
close $channel

set summary [open $out/timing_summary.txt w]
puts $summary "mode func, corner slow (SS), placement parasitics, ideal clocks"
foreach group {clk_core pclk {path delay}} {
  report_checks -path_delay max -path_group $group -group_path_count 1 -format end > $out/group.rpt
  set channel [open $out/group.rpt]
  set slack none
  while {[gets $channel line] >= 0} {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} break
  }
  close $channel
  puts $summary "worst setup slack of group $group: $slack ps"
}
file delete $out/group.rpt
puts $summary "worst setup slack: [sta::worst_slack -max] ps"
puts $summary "total negative slack: [sta::total_negative_slack -max] ps"

# Vt mix of the standard cells, taps aside
array set vt_count {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TAPCELL} $master]} continue
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} { incr vt_count($vt) }
}
set cells [expr {$vt_count(R) + $vt_count(L) + $vt_count(SL)}]
puts $summary "standard cells: $cells, RVT [format %.1f [expr {100.0 * $vt_count(R) / $cells}]] %,\
 LVT [format %.1f [expr {100.0 * $vt_count(L) / $cells}]] %, SLVT [format %.1f [expr {100.0 * $vt_count(SL) / $cells}]] %"
puts $summary ""
puts $summary "endpoints within $margin ps of failing, by unit"
puts $summary [format "%-22s %10s %10s  %s" unit endpoints worst_ps endpoint]
set report [open $out/paths_by_unit.rpt w]
close $report
foreach entry [lsort -real -index 1 [lmap unit [dict keys $worst] { list $unit [lindex [dict get $worst $unit] 0] }]] {
  lassign $entry unit slack
  set pin [lindex [dict get $worst $unit] 1]
  report_checks -path_delay max -to [get_pins $pin] -fields {slew fanout} > $out/path.rpt
  set channel [open $out/path.rpt]
  set text [read $channel]
  close $channel
  set start ?
  regexp {Startpoint: (\S+)} $text -> start
  set report [open $out/paths_by_unit.rpt a]
  puts $report $text
  close $report
  puts $summary [format "%-22s %10d %10.1f  %s from %s" $unit [dict get $count $unit] $slack $pin $start]
}
close $summary
file delete $out/path.rpt
