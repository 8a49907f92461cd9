set top $::env(TOP)
set out $::env(VIEWS_DIR)
set mode $::env(MODE)

# the cell views name output pins in timing groups, which the timer passes by
suppress_msg 1111 1212

define_corners slow fast
foreach lib $::env(SLOW_LIBERTY) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBERTY) {
  read_liberty -corner fast $lib
}
read_verilog $out/$top.v
link_design $top
read_spef -corner slow $out/$top.slow.spef
read_spef -corner fast $out/$top.fast.spef
read_sdc $out/$top.$mode.sdc

set helper [concat [info commands at_mean_arrival] [info commands mean_clock_arrival] [info commands ::clock_arrival::*]]
if {[llength $helper]} {
  puts "views: FAIL $mode constraints define [join $helper {, }]"
  exit 1
}
puts "views: PASS $mode constraints read without the sign-off helper"

proc worst {corner side args} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# worst slack at the outputs
set table [open $out/work/readback_$mode.tsv w]
foreach corner {slow fast} {
  foreach {side kind} {max setup min hold} {
    puts $table [join [list $mode $corner output_$kind {*}[worst $corner $side -to [all_outputs]]] \t]
  }
}

# paths that the sign-off run names, from or to a port
# a path from a register is named by its output pin, which the timer takes only as a through point
set channel [open $::env(SIGNOFF_PATHS)]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] path_mode corner item slack from to
  if {$path_mode ne $mode} continue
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
  puts $table [join [list $mode $corner path:$item {*}[worst $corner $side {*}$ends]] \t]
}
close $channel
close $table
