source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SPARE_START_ODB) $::env(SPARE_START_SDC)

set block [ord::get_db_block]
set report_dir $::env(SPARE_REPORT_DIR)
file mkdir $report_dir

# every cell and its place, fill included: a metal-only change leaves them all as they are
set start_place [dict create]
foreach inst [$block getInsts] {
  dict set start_place [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
puts "spare_eco: start database with [dict size $start_place] cells"

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set touched [dict create]

proc find_pin {name} {
  set split [string last / $name]
  if {$split < 1} { error "spare_eco: '$name' is not INSTANCE/PIN" }
  set inst [[ord::get_db_block] findInst [string range $name 0 $split-1]]
  if {$inst eq "NULL"} { error "spare_eco: no cell [string range $name 0 $split-1]" }
  set iterm [$inst findITerm [string range $name $split+1 end]]
  if {$iterm eq "NULL"} { error "spare_eco: [$inst getName] has no pin [string range $name $split+1 end]" }
  return $iterm
}

proc target_net {target} {
  set block [ord::get_db_block]
  if {![regexp {^(net|pin|new):(.+)$} $target -> kind name]} { error "spare_eco: bad target '$target'" }
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "spare_eco: no net $name" }
    }
    pin {
      set net [[find_pin $name] getNet]
      if {$net eq "NULL"} { error "spare_eco: $name has no net" }
    }
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    }
  }
  return $net
}

# a connection change holds neither cell nor net as dont_touch while it is made, and restores both
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    dict set ::touched [$old getName] 1
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  $inst setDoNotTouch $inst_held
  dict set ::touched [$net getName] 1
}

# change list: one connection a line, INSTANCE/PIN and net:NAME, pin:INSTANCE/PIN or new:NAME
set changes 0
set used [dict create]
set channel [open $::env(SPARE_CHANGES)]
while {[gets $channel line] >= 0} {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} continue
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 2} { error "spare_eco: bad line '$line'" }
  lassign $fields pin target
  set iterm [find_pin $pin]
  set net [target_net $target]
  set inst_name [[$iterm getInst] getName]
  if {[string match spare_* $inst_name]} { dict set used $inst_name 1 }
  reconnect $iterm $net
  puts "spare_eco: $pin to [$net getName]"
  incr changes
}
close $channel
if {$changes == 0} { error "spare_eco: the change list is empty" }
puts "spare_eco: $changes connections, spares taken into use: [lsort [dict keys $used]]"

# nets left without loads or driver are a fault of the change list; a group's tie net may lose its last load
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[regexp {^spare_\d+_\d+_low$} $name] && [llength [$net getITerms]] == 1} continue
  set inputs 0
  set outputs 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr outputs } else { incr inputs }
  }
  if {$outputs != 1 || $inputs == 0} {
    error "spare_eco: net $name has $outputs drivers and $inputs loads after the change"
  }
}

# routes of the changed nets only
dict for {name _} $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set nets_report [open $report_dir/nets.txt w]
puts $nets_report [join [lsort [dict keys $touched]] "\n"]
close $nets_report
puts "spare_eco: [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
if {![design_is_routed]} { error "spare_eco: nets are left unrouted" }
if {[check_antennas -report_file $report_dir/antennas.txt]} {
  error "spare_eco: antenna violations, which a metal-only change cannot mend with diodes"
}

# the base layers: the same cells, masters, places and orientations
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $start_place $name]} {
    lappend changed "$name added"
  } elseif {$now ne [dict get $start_place $name]} {
    lappend changed "$name from [dict get $start_place $name] to $now"
  }
}
if {[llength [$block getInsts]] != [dict size $start_place]} {
  lappend changed "[expr {[dict size $start_place] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $changed]} { error "spare_eco: the base layers changed: [lrange $changed 0 9]" }

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
puts "spare_eco: done"
