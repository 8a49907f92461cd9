# judgement of the global route: overflow left after the last repair, and setup and hold slack over both corners on
# global route parasitics
set out [file join $::env(REPORTS_DIR) grt_summary.txt]
set summary [open $out w]
set verdict pass

set overflow 0
set report [file join $::env(REPORTS_DIR) congestion_post_recover_power.rpt]
if {[file exists $report]} {
  set channel [open $report]
  set overflow [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
puts $summary "overflow $overflow gcell edges (at most $::env(GRT_OVERFLOW_MAX))"
if {$overflow > $::env(GRT_OVERFLOW_MAX)} { set verdict fail }

foreach {side check limit} [list max setup $::env(GRT_SETUP_SLACK_MIN_PS) min hold $::env(GRT_HOLD_SLACK_MIN_PS)] {
  with_output_to_variable text { report_worst_slack -$side }
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack]} {
    error "grt_report: no worst slack in '$text'"
  }
  with_output_to_variable text { report_tns -$side }
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> tns]} {
    error "grt_report: no total negative slack in '$text'"
  }
  puts $summary "$check slack: worst $slack ps, total negative $tns ps (worst at least $limit)"
  if {$slack < $limit} { set verdict fail }
}

puts $summary "verdict $verdict"
close $summary
puts "grt_report: [string map {\n {; }} [string trim [exec cat $out]]]"
