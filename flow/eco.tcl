# functional ECO on the routed database of the previous release: the fan-in cones of the changed endpoints, as
# synthesized from the patched sources, replace the old ones; start cells stay where they are

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc is_register {master} {
  regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} [$master getName]
}

# every connection made or broken goes through these two, so that the touched nets are known for routing; the
# scan enable tree is dont_touch, and stays so once its new load is on
proc attach {iterm net} {
  detach $iterm
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  dict set ::touched [$net getName] 1
}

proc detach {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
  }
}
set touched [dict create]

# the clock port behind a clock net, through the tree's buffers and inverters
proc clock_port {net} {
  if {[llength [$net getBTerms]]} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { return "" }
  clock_port [[$inst findITerm A] getNet]
}

# start state: where every cell is and how it is held, and the fill cells' masters
set start_place [dict create]
set fill_masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getName] ne "" && [regexp {^FILLER_} [$inst getName]]} {
    dict set fill_masters [[$inst getMaster] getName] 1
    continue
  }
  dict set start_place [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus] [$inst getOrient]]
}
puts "eco: start database with [dict size $start_place] cells besides fill"

# routing layers and their adjustments, as the floorplan and global route of the flow set them
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

remove_fillers
global_route -start_incremental

# cones of the patched synthesis
set cone_lines {}
set channel [open $::env(ECO_CONES)]
while {[gets $channel line] >= 0} {
  lappend cone_lines [split $line "\t"]
}
close $channel

proc new_name {kind name} {
  return "eco_${kind}_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]"
}

# a reference of the cone table as a net of the database: a new net, a register's or macro's output pin, or an
# input port after its buffer
proc resolve {reference} {
  set block [ord::get_db_block]
  lassign [split $reference :] kind
  set rest [string range $reference [expr {[string length $kind] + 1}] end]
  switch $kind {
    net {
      set name [new_name net $rest]
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
      return $net
    }
    cell {
      set pin [lindex [split $rest :] end]
      set inst_name [string range $rest 0 end-[expr {[string length $pin] + 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { error "eco: register $inst_name is not in the database" }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} { error "eco: $inst_name/$pin has no net" }
      return $net
    }
    port {
      set bterm [$block findBTerm $rest]
      if {$bterm eq "NULL"} { error "eco: no port $rest" }
      set net [$bterm getNet]
      set loads [loads_of $net]
      # the port's own buffer, if it has one and nothing else
      if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
          return [[$inst findITerm Y] getNet]
        }
      }
      return $net
    }
  }
  error "eco: unknown reference $reference"
}

# new register first, since the cones of the output ports read it; scan twin of the synthesized flop
set new_cells {}
set new_register ""
foreach fields $cone_lines {
  lassign $fields kind what name master connections
  if {$kind ne "root" || $what ne "register"} continue
  if {![regexp {^DFFHQNx(1|2|3)_ASAP7_75t_(R|L)$} $master -> drive vt]} {
    error "eco: register $name is a $master, which has no scan twin"
  }
  if {[$block findInst $name] ne "NULL"} { error "eco: register $name is already in the database" }
  set new_register [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  lappend new_cells $new_register
  foreach connection $connections {
    if {[regexp {^(\w+)>(.*)$} $connection -> pin reference]} {
      attach [$new_register findITerm $pin] [resolve $reference]
    }
  }
}

# cone gates
foreach fields $cone_lines {
  lassign $fields kind name master connections
  if {$kind ne "cell"} continue
  set inst [odb::dbInst_create $block [$db findMaster $master] [new_name cell $name]]
  if {$inst eq "NULL"} { error "eco: could not create $name ($master)" }
  lappend new_cells $inst
  foreach connection $connections {
    if {![regexp {^(\w+)(=|>)(.*)$} $connection -> pin _ reference]} { error "eco: bad connection $connection" }
    attach [$inst findITerm $pin] [resolve $reference]
  }
}

# data input of the new register
foreach fields $cone_lines {
  lassign $fields kind what name master connections
  if {$kind ne "root" || $what ne "register"} continue
  foreach connection $connections {
    if {[regexp {^(\w+)=(.*)$} $connection -> pin reference]} {
      attach [$new_register findITerm $pin] [resolve $reference]
    }
  }
}

# output ports: the port's buffer, or the port itself, takes the new cone; the old cone is left without loads
set old_nets {}
set changed_ports {}
foreach fields $cone_lines {
  lassign $fields kind what name master reference
  if {$kind ne "root" || $what ne "port"} continue
  lappend changed_ports $name
  set port_net [[$block findBTerm $name] getNet]
  set driver [driver_of $port_net]
  if {$driver eq "NULL"} { error "eco: port $name has no driver" }
  set new_net [resolve $reference]
  set driver_inst [$driver getInst]
  if {![regexp {^BUF} [[$driver_inst getMaster] getName]] || ![dict exists $start_place [$driver_inst getName]]} {
    error "eco: port $name has no buffer of its own"
  }
  set input [$driver_inst findITerm A]
  lappend old_nets [$input getNet]
  attach $input $new_net
}

# the old cones' gates that now drive nothing
set removed {}
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[llength [loads_of $net]] || [llength [$net getBTerms]]} continue
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[is_register [$inst getMaster]]} continue
    set others 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set others 1 }
    }
    if {$others} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend old_nets [$iterm getNet]
        detach $iterm
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "eco: [llength $new_cells] cells from the cones, [llength $removed] removed: $removed"

# placement targets: the mean of the cells that each new cell connects to, new cells following the others
proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getMTerm] eq "NULL"} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} { lappend result [$other getInst] }
    }
    foreach bterm [$net getBTerms] { lappend result $bterm }
  }
  return $result
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set core [$block getCoreArea]
set target [dict create]
foreach inst $new_cells { dict set target [$inst getName] {} }
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach other [neighbours $inst] {
      if {![string match "*dbBTerm*" $other] && [dict exists $target [$other getName]]} {
        set point [dict get $target [$other getName]]
        if {$point eq {}} continue
      } else {
        set point [centre $other]
      }
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
    if {[llength $xs]} {
      dict set target [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}

# the new register joins the pclk chain behind the nearest pclk scan flop whose output feeds the next one's SI,
# and takes that flop's clock leaf and scan enable
if {$new_register ne ""} {
  lassign [dict get $target [$new_register getName]] x y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {$inst eq $new_register || ![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    if {[clock_port [[$inst findITerm CLK] getNet]] ne "pclk"} continue
    set follower ""
    foreach load [loads_of [[$inst findITerm QN] getNet]] {
      if {[[$load getMTerm] getName] eq "SI"} { set follower $load }
    }
    if {$follower eq ""} continue
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
      set best_follower $follower
    }
  }
  if {$best eq ""} { error "eco: no pclk scan flop found for the new register" }
  attach [$new_register findITerm SI] [[$best findITerm QN] getNet]
  attach $best_follower [[$new_register findITerm QN] getNet]
  attach [$new_register findITerm SE] [[$best findITerm SE] getNet]
  attach [$new_register findITerm CLK] [[$best findITerm CLK] getNet]
  puts "eco: [$new_register getName] follows [$best getName] in the pclk chain, before\
    [[$best_follower getInst] getName], on clock net [[[$best findITerm CLK] getNet] getName]"
}

global_connect

# legal sites for the new cells alone: every start cell is locked while the placer runs
proc place_new_cells {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $::start_place [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $::start_place [$inst getName]]} {
      $inst setPlacementStatus [lindex [dict get $::start_place [$inst getName]] 2]
    }
  }
  check_placement
}

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
foreach inst $new_cells {
  set point [dict get $target [$inst getName]]
  if {$point eq {}} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  lassign $point x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
place_new_cells

# the synthesized sizes assumed short wires; where a new cell ended up far from its loads, or a start net took
# many new loads, the repair sizes and buffers the new logic alone: every start cell, and every start net that the
# cones did not touch, is dont_touch meanwhile
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_place [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design_helper
foreach object $held { $object setDoNotTouch 0 }
foreach inst [$block getInsts] {
  if {![dict exists $start_place [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
    lappend new_cells $inst
  }
}
place_new_cells

puts "eco: [llength $new_cells] cells added in all"
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_place $name]} continue
  lassign [dict get $start_place $name] x y status orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend moved $name }
}
if {[llength $moved]} { error "eco: start cells moved: $moved" }

set placement_report [open $report_dir/placement.txt w]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set line [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}]]
  if {[dict exists $target [$inst getName]]} {
    lassign [dict get $target [$inst getName]] tx ty
    append line [format " target %.3f %.3f" [expr {double($tx) / $dbu}] [expr {double($ty) / $dbu}]]
  } else {
    append line " repair"
  }
  puts $placement_report $line
}
close $placement_report

# the repair's buffers split nets outside attach, so every net of a new cell counts as touched
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
  }
}

# routes: every touched net loses its wires, and global routing updates its guides
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
set touched_report [open $report_dir/nets.txt w]
puts $touched_report [join [lsort [dict keys $touched]] "\n"]
close $touched_report

global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

# timing on the global routes, through the changed ports
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
file delete $report_dir/timing_grt.txt
foreach port $changed_ports {
  report_checks -to [get_ports $port] -format full_clock_expanded >> $report_dir/timing_grt.txt
}
report_worst_slack -max >> $report_dir/timing_grt.txt
report_worst_slack -min >> $report_dir/timing_grt.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/timing_grt.txt

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
if {![design_is_routed]} { error "eco: nets are left unrouted" }
if {[check_antennas -report_file $report_dir/antennas.txt]} { error "eco: antenna violations are left" }

filler_placement [dict keys $fill_masters]
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
puts "eco: done"
