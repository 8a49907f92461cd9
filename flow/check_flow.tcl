set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "check_flow: FAIL $text"
}

# libraries and database
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints that match nothing: every query of the SDC is watched while it is read
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::watched_$query
  proc $query {args} [format {
    set found [::watched_%1$s {*}$args]
    if {![llength $found]} { lappend ::unmatched "%1$s $args" }
    return $found
  } $query]
}
read_sdc $::env(SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::watched_$query $query
}
foreach query $::unmatched {
  fail "constraint matches nothing: $query"
}
puts "check_flow: [llength $::unmatched] constraints match nothing"

# a port or endpoint that check_setup lists passes only if a set_max_delay path bounds it
proc bounded {option object} {
  set report [file join $::env(REPORT_DIR) bounded.rpt]
  report_checks $option $object -format end > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  regexp {max_delay/setup group path delay} $text
}

set report [file join $::env(REPORT_DIR) check_setup.rpt]
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops > $report
set channel [open $report]
set section ""
set listed 0
while {[gets $channel line] >= 0} {
  if {[regexp {^Warning: (.*)$} $line -> section]} continue
  set name [string trim $line]
  if {$name eq ""} continue
  incr listed
  if {[regexp {input ports missing} $section] && [bounded -from [get_ports $name]]} continue
  if {[regexp {unconstrained endpoints} $section]} {
    set endpoint [get_ports -quiet $name]
    if {![llength $endpoint]} { set endpoint [get_pins -quiet $name] }
    if {[llength $endpoint] && [bounded -to $endpoint]} continue
  }
  fail "$section: $name"
}
close $channel
puts "check_flow: check_setup listed $listed objects"

# macros: placed and fixed, on the manufacturing grid, inside the core, apart from each other
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "check_flow: [llength $macros] macros checked"

# supply pins
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
puts "check_flow: $supply_pins supply pins checked"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "grid of $net: $message"
  }
}

if {[llength $failures]} {
  puts "check_flow: [llength $failures] failures"
  exit 1
}
puts "check_flow: pass"
