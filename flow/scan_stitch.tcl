set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set apb_chain $::env(SCAN_APB_CHAIN)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_repeater {master} {
  regexp {^(BUF|INV|CKINV|HB)} [$master getName]
}

# the clock port behind a register's clock pin, through clock gates, buffers and inverters
proc clock_root {net} {
  if {[info exists ::stitch_root($net)]} { return $::stitch_root($net) }
  set root ""
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set root [[lindex $bterms 0] getName]
  } else {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[regexp {^ICG} [$master getName]]} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
      } elseif {[is_repeater $master]} {
        set root [clock_root [[$inst findITerm A] getNet]]
      }
    }
  }
  set ::stitch_root($net) $root
  return $root
}

# the ports and registers in the logic cone of a net, a few gates deep
proc cone_sources {net depth} {
  set sources {}
  foreach bterm [$net getBTerms] {
    lappend sources [list port [$bterm getName]]
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return $sources }
  set inst [$driver getInst]
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    return [list [list register $inst]]
  }
  if {$depth == 0} { return $sources }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend sources {*}[cone_sources [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $sources
}

proc add_buffer {master_name name input location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block "${name}_out"]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  lassign $location x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $net
}

# a point inside the core next to a port
proc port_location {bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  list $x $y
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# spare cells, when the flow's settings ask for them
if {[env_var_exists_and_non_empty SPARE_GRID]} {
  source $::env(FLOW_DIR)/spare_cells.tcl
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk_core pclk}} {
    error "scan_stitch: [$inst getName] is clocked from '$root'"
  }
  dict lappend domains $root $inst
  set ::stitch_domain($inst) $root
}

# first stages of synchronisers, and any register that samples an asynchronous input or another clock's register
proc first_stage {inst} {
  foreach source [cone_sources [[$inst findITerm D] getNet] 4] {
    lassign $source kind object
    if {$kind eq "port" && $object in $::env(SCAN_ASYNC_INPUTS)} { return 1 }
    if {$kind eq "register" && [info exists ::stitch_domain($object)]
        && $::stitch_domain($object) ne $::stitch_domain($inst)} { return 1 }
  }
  return 0
}

# one strip of registers: down its west half from the north edge, back up its east half
proc strip_order {insts} {
  set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[centre $inst] }]]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 $half-1]]
  set up [lsort -integer -increasing -index 2 [lrange $by_x $half end]]
  lmap entry [concat $down $up] { lindex $entry 0 }
}

# chains: pclk registers on a chain of their own, clk_core registers in strips west to east
set chains {}
set core [dict get $domains clk_core]
set core_chains [expr {$chain_count - 1}]
set by_x [lsort -integer -index 1 [lmap inst $core { list $inst {*}[centre $inst] }]]
set total [llength $by_x]
set index 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain == $apb_chain} {
    dict set chains $chain [strip_order [dict get $domains pclk]]
    continue
  }
  set next [expr {$total * ($index + 1) / $core_chains}]
  set strip [lmap entry [lrange $by_x [expr {$total * $index / $core_chains}] $next-1] { lindex $entry 0 }]
  dict set chains $chain [strip_order $strip]
  incr index
}

# a chain must not end on a synchroniser's first stage, whose output may feed only the second stage
dict for {chain insts} $chains {
  for {set last [expr {[llength $insts] - 1}]} {$last >= 0} {incr last -1} {
    if {![first_stage [lindex $insts $last]]} break
  }
  if {$last < 0} {
    error "scan_stitch: chain $chain holds only synchroniser first stages"
  }
  dict set chains $chain [concat [lreplace $insts $last $last] [list [lindex $insts $last]]]
}

# the net that a scan input drives, behind its port buffer if it has one
proc scan_input_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater [$inst getMaster]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return [add_buffer BUFx4_ASAP7_75t_R "[string map {\[ _ \] {}} $name]_buffer" $net [port_location $bterm]]
}

# hands a scan output from its tie cell to the chain's last QN, keeping a port buffer if it has one
proc connect_scan_output {name qn} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [is_repeater [[$driver getInst] getMaster]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $qn
  } else {
    set tie_net $net
    $bterm disconnect
    set base [string map {\[ _ \] {}} $name]
    set port_net [odb::dbNet_create $block "${base}_port"]
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "${base}_buffer"]
    [$buffer findITerm A] connect $qn
    [$buffer findITerm Y] connect $port_net
    lassign [port_location $bterm] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  set tie [driver_of $tie_net]
  if {$tie ne "NULL" && [regexp {^TIE} [[[$tie getInst] getMaster] getName]] && [llength [$tie_net getITerms]] == 1
      && ![llength [$tie_net getBTerms]]} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
  }
}

# stitching; SDFH has only QN, so every register of a chain holds the complement of the one before it
dict for {chain insts} $chains {
  set previous [scan_input_net "scan_in\[$chain\]"]
  foreach inst $insts {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  connect_scan_output "scan_out\[$chain\]" $previous
  set domain $::stitch_domain([lindex $insts 0])
  puts "scan_stitch: chain $chain, $domain, [llength $insts] registers, ends at [[lindex $insts end] getName]"
}

# scan_en buffer tree: leaves by tile of the core, then one branch buffer for each group of leaves
proc tiles {sinks size limit} {
  set groups {}
  foreach iterm $sinks {
    lassign [centre [$iterm getInst]] x y
    dict lappend groups "[expr {$x / $size}],[expr {$y / $size}]" $iterm
  }
  set split {}
  foreach group [dict values $groups] {
    set by_x [lsort -integer -index 1 [lmap iterm $group { list $iterm {*}[centre [$iterm getInst]] }]]
    for {set first 0} {$first < [llength $by_x]} {incr first $limit} {
      lappend split [lmap entry [lrange $by_x $first [expr {$first + $limit - 1}]] { lindex $entry 0 }]
    }
  }
  return $split
}

proc mean_location {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] cx cy
    incr x $cx
    incr y $cy
  }
  set count [llength $iterms]
  list [expr {$x / $count}] [expr {$y / $count}]
}

# the pins that scan_en reaches, and the buffers and inverter pairs that placement has put on the way,
# which are rebuilt; scan_en feeds only SE pins, so a pin behind an odd number of inverters is a fault
proc fanout_through_repeaters {net inverted} {
  set sinks {}
  set repeaters {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $name -> kind]} {
      lassign [fanout_through_repeaters [[$inst findITerm Y] getNet] [expr {$inverted ^ ($kind ne "BUF")}]] more inner
      lappend sinks {*}$more
      lappend repeaters $inst {*}$inner
    } elseif {$inverted} {
      error "scan_stitch: [$inst getName] ($name) pin [[$iterm getMTerm] getName] reads scan_en inverted"
    } else {
      lappend sinks $iterm
    }
  }
  list $sinks $repeaters
}

set scan_en [[$block findBTerm scan_en] getNet]
lassign [fanout_through_repeaters $scan_en 0] sinks old_repeaters
foreach inst $old_repeaters {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set root [add_buffer BUFx12f_ASAP7_75t_R scan_en_root $scan_en [mean_location $sinks]]
set leaves 0
set branches 0
foreach branch_group [tiles $sinks [expr {60 * $dbu}] 100000] {
  set branch [add_buffer BUFx6f_ASAP7_75t_R scan_en_branch_$branches $root [mean_location $branch_group]]
  incr branches
  foreach leaf_group [tiles $branch_group [expr {15 * $dbu}] 32] {
    set leaf [add_buffer BUFx4_ASAP7_75t_R scan_en_leaf_$leaves $branch [mean_location $leaf_group]]
    incr leaves
    foreach iterm $leaf_group {
      $iterm disconnect
      $iterm connect $leaf
    }
  }
}
puts "scan_stitch: scan_en drives [llength $sinks] pins through $branches branch and $leaves leaf buffers"

# scan_en is constant in both modes, so repair sees no timing on it and would resize or rebuffer the tree at will;
# its buffers and nets are kept as built
lassign [fanout_through_repeaters $scan_en 0] sinks repeaters
$scan_en setDoNotTouch 1
foreach inst $repeaters {
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}

global_connect
