set top $::env(TOP)
set out $::env(VIEWS_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)

# the cell views name output pins in timing groups, which the timer passes by
suppress_msg 1111 1212

# one corner in each session, as in sign-off: with both corners loaded, a cell whose timing arcs differ between the
# slow and the fast library (XOR2x2) gets other fast delays than with the fast library alone
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog $out/$top.v
link_design $top
read_spef $out/$top.$corner.spef
read_sdc $out/$top.$mode.sdc

set helper [concat [info commands at_mean_arrival] [info commands mean_clock_arrival] [info commands ::clock_arrival::*]]
if {[llength $helper]} {
  puts "views: FAIL $mode constraints define [join $helper {, }]"
  exit 1
}
puts "views: PASS $mode constraints read without the sign-off helper at the $corner corner"

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# worst slack at the outputs
set table [open $out/work/readback_${mode}_$corner.tsv w]
foreach {side kind} {max setup min hold} {
  puts $table [join [list $mode $corner output_$kind {*}[worst $side -to [all_outputs]]] \t]
}

# paths that the sign-off run names, from or to a port
# a path from a register is named by its output pin, which the timer takes only as a through point
set channel [open $::env(SIGNOFF_PATHS)]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] path_mode path_corner item slack from to
  if {$path_mode ne $mode || $path_corner ne $corner} continue
  set ends {}
  foreach {option name} [list -from $from -to $to] {
    set port [get_ports -quiet $name]
    if {[llength $port]} {
      lappend ends $option $port
    } else {
      lappend ends [expr {$option eq "-from" ? "-through" : $option}] [get_pins $name]
    }
  }
  set side [expr {[string match *hold $item] ? {min} : {max}}]
  puts $table [join [list $mode $corner path:$item {*}[worst $side {*}$ends]] \t]
}
close $channel
close $table
