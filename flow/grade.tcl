# timing ECO for a speed grade on the routed database of the previous release: cells on the failing setup paths
# take a faster Vt of the same footprint, so that no cell moves and no wire changes

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(GRADE_START_ODB)

# the start database holds the cell libraries of the release alone, so the grade's other flavours are read in
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
    puts "grade: reading $lef"
    read_lef -library $lef
  }
}

# sign-off's extraction of the start layout serves both corners, since the rules hold one process model and a
# swap leaves every wire as it is
read_spef -corner slow $::env(GRADE_START_SPEF)
read_spef -corner fast $::env(GRADE_START_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GRADE_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $::env(GRADE_REPORT_DIR)
file mkdir $report_dir
set setup_margin $::env(GRADE_SETUP_MARGIN)
set hold_floor $::env(GRADE_HOLD_FLOOR)

proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} { return $vt }
  return ""
}

proc faster {master} {
  switch [vt_of $master] {
    R { return [regsub {_R$} $master _L] }
    L { return [regsub {_L$} $master _SL] }
  }
  return ""
}

# setup WNS and TNS and the worst hold slack, in ps
proc worst_slacks {} {
  lmap seconds [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] [sta::worst_slack_cmd min]] {
    expr {$seconds * 1e12}
  }
}

# the SLVT share is counted over the standard cells, physical cells aside, as the cell check counts it
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [vt_of $master] eq ""} continue
  incr cells
  if {[vt_of $master] eq "SL"} { incr slvt }
}
set slvt_max [expr {int($cells * $::env(GRADE_SLVT_MAX_PCT) / 100.0)}]
lassign [worst_slacks] wns tns hold
puts [format "grade: start, %d cells, %d SLVT (at most %d), setup WNS %.1f ps TNS %.1f ps, hold %.1f ps" \
  $cells $slvt $slvt_max $wns $tns $hold]

# the delay that a swap saves, as a share of the cell's delay at SS (the libraries' inverters and NAND2s, x1 and
# x2, at the median slew and load of the failing paths), and what it adds to leakage at TT against an RVT to LVT
# swap, from the mean leakage of each flavour's cells in release 1.1 and in the first attempt (0.12, 0.93 and
# 10.2 nW)
set saving(R) 0.22
set saving(L) 0.20
set cost(R) 1.0
set cost(L) 11.4

# each round takes the worst path of every endpoint under the setup margin, and swaps the cells that save most
# until the estimated saving covers the endpoint's shortfall; registers and clock cells are left alone, since
# their input capacitance sets the tree's arrivals, and so are cells on paths with little hold slack at FF
set swaps [open $report_dir/swaps.txt w]
set swapped [dict create]
for {set round 1} {$round <= 40} {incr round} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
  puts "grade: round $round, [llength $ends] endpoints under the margin"
  if {![llength $ends]} break

  # the paths' pins are read before any other timing query, since a query can free the path ends
  set jobs {}
  foreach path_end $ends {
    lappend jobs [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]] \
      [lreverse [[$path_end path] pins]]]
  }

  set chosen [dict create]
  foreach job $jobs {
    lassign $job slack endpoint pins
    set start 0
    for {set index 0} {$index < [llength $pins]} {incr index} {
      if {[get_property [lindex $pins $index] is_register_clock]} { set start [expr {$index + 1}] }
    }
    set candidates {}
    for {set index [expr {max($start, 1)}]} {$index < [llength $pins]} {incr index} {
      set pin [lindex $pins $index]
      if {![$pin is_driver] || [$pin is_top_level_port]} continue
      set inst [$pin instance]
      set name [get_full_name $inst]
      set odb_inst [$block findInst $name]
      set master [[$odb_inst getMaster] getName]
      set target [faster $master]
      if {$target eq "" || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master] || [$odb_inst isDoNotTouch]} continue
      if {[get_property $pin slack_min] < $hold_floor} continue
      set before [lindex $pins [expr {$index - 1}]]
      set delay [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) \
        - max([get_property $before arrival_max_rise], [get_property $before arrival_max_fall])}]
      set gain [expr {$delay * $saving([vt_of $master])}]
      lappend candidates [list $name $target $gain [expr {$gain / $cost([vt_of $master])}]]
    }

    # the cheapest saving first, so that a path takes LVT where that is enough and SLVT only where it is not
    set need [expr {$setup_margin - $slack}]
    set gained 0.0
    foreach candidate [lsort -real -decreasing -index 3 $candidates] {
      if {$gained >= $need} break
      lassign $candidate name target gain
      if {![dict exists $chosen $name]} {
        if {[vt_of $target] eq "SL"} {
          if {$slvt >= $slvt_max} continue
          incr slvt
        }
        dict set chosen $name [list $target $slack $endpoint]
      }
      set gained [expr {$gained + $gain}]
    }
  }
  if {![dict size $chosen]} {
    puts "grade: round $round finds no cell left to swap"
    break
  }

  dict for {name choice} $chosen {
    lassign $choice target slack endpoint
    set odb_inst [$block findInst $name]
    set old [$odb_inst getMaster]
    set new [$db findMaster $target]
    if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
      error "grade: $target is no footprint twin of [$old getName]"
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$target] 0]
    puts $swaps [format "%s %s %s %d %.1f %s" $name [$old getName] $target $round $slack $endpoint]
    if {![dict exists $swapped $name]} { dict set swapped $name [$old getName] }
  }
  lassign [worst_slacks] wns tns hold
  puts [format "grade: round %d swaps %d cells, %d SLVT, setup WNS %.1f ps TNS %.1f ps, hold %.1f ps" \
    $round [dict size $chosen] $slvt $wns $tns $hold]
}

# leakage recovery: an SLVT cell goes back to LVT, most slack first, where the design keeps the margin
set recovered 0
set slvt_cells {}
dict for {name old} $swapped {
  set master [[[$block findInst $name] getMaster] getName]
  if {[vt_of $master] ne "SL"} continue
  set pin [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
  lappend slvt_cells [list $name $master [get_property $pin slack_max]]
}
foreach entry [lsort -real -decreasing -index 2 $slvt_cells] {
  lassign $entry name master
  set lvt [regsub {_SL$} $master _L]
  replace_cell [get_cells $name] [lindex [get_lib_cells */$lvt] 0]
  if {[sta::worst_slack_cmd max] * 1e12 < $setup_margin} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    continue
  }
  puts $swaps [format "%s %s %s recovery" $name $master $lvt]
  incr slvt -1
  incr recovered
}
close $swaps
puts "grade: $recovered SLVT cells back to LVT with the margin kept"

lassign [worst_slacks] wns tns hold
puts [format "grade: %d cells swapped, %d SLVT of %d cells (%.1f %%), setup WNS %.1f ps TNS %.1f ps, hold %.1f ps" \
  [dict size $swapped] $slvt $cells [expr {100.0 * $slvt / $cells}] $wns $tns $hold]
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {input_pin slew cap} \
  > $report_dir/setup.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded > $report_dir/hold.rpt

# the swaps keep every hold path above the floor, so a hold miss here means the filter failed
if {$hold < 0} {
  error "grade: hold at FF is missed by [format %.1f [expr {-$hold}]] ps after the swaps"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
puts "grade: done"
