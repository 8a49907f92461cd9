set out [file normalize $::env(OUT)]
set pattern $::env(HOLD_CELLS)
# min for hold at the fast corner, max for setup at the slow one
set delay $::env(DELAY)
if {$delay ni {min max}} {
  puts "hold_timing: DELAY must be min or max, not '$delay'"
  exit 1
}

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

# a full search first, since a pin's arrival property is otherwise found on demand and can come back infinite
report_worst_slack -$delay -digits 3

# arrival and slew of each edge, and slack, for a pin or port
proc pin_line {kind object delay} {
  set values {}
  foreach property [list arrival_${delay}_rise arrival_${delay}_fall slew_${delay}_rise slew_${delay}_fall slack_${delay}] {
    set value [get_property $object $property]
    if {$value eq "" || ![string is double $value] || abs($value) > 1e20} {
      set value none
    }
    lappend values $value
  }
  return "$kind [get_full_name $object] [join $values { }]"
}

# every hold-repair cell: its pins, and the pins and ports on the net that it drives
set file [open $out w]
puts $file "units [sta::unit_scale_abbreviation time][sta::unit_suffix time] fF"
puts $file "delay $delay"
set scene [sta::cmd_scene]
set cells 0
foreach cell [get_cells *] {
  if {![regexp $pattern [get_full_name $cell]]} continue
  incr cells
  puts $file "cell [get_full_name $cell] [get_property $cell ref_name]"
  foreach pin [get_pins -of_objects $cell] {
    puts $file [pin_line pin $pin $delay]
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -of_objects $pin]
    # the net's own method gives farads, whatever the user unit
    set wire [format %.4f [expr {[$net wire_capacitance $scene $delay] * 1e15}]]
    puts $file "net [get_full_name $net] $wire"
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      puts $file [pin_line load $load $delay]
    }
    foreach port [get_ports -of_objects $net -filter "direction == output"] {
      puts $file [pin_line port $port $delay]
    }
  }
}
close $file
puts "hold_timing: $cells cells matching $pattern"
if {$cells == 0} {
  exit 1
}
