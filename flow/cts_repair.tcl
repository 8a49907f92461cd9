set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# the net that feeds a clock net through buffers and inverters of the tree, up to a port or a clock gate
proc tree_source {net} {
  if {[llength [$net getBTerms]]} { return $net }
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return NULL }
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { return $net }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [tree_source [$iterm getNet]]
    }
  }
  return NULL
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

# the rising arrival at a pin at a corner, midway between early and late
proc arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "cts_repair: no rising clock arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

proc mean_arrival {pins corner} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins { arrival $pin $corner }]] / [llength $pins]}
}

# nets of the register tree above its leaves, by the port behind them; nets behind a clock gate are left out
set flop_pins {}
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  lappend flop_pins "[$inst getName]/CLK"
  dict set leaves [$net getName] 1
}
set branches {}
foreach net [$block getNets] {
  if {[dict exists $leaves [$net getName]]} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} continue
  set source [tree_source $net]
  if {$source eq "NULL" || ![llength [$source getBTerms]]} continue
  dict lappend branches [$source getName] $net
}
estimate_parasitics -placement
set corners $::env(CORNERS)
set means [lmap corner $corners { mean_arrival $flop_pins $corner }]

# how far an SRAM clock pin is from the registers' mean arrival, summed over the corners
proc target_error {pin corners means} {
  set error 0
  foreach corner $corners mean $means {
    set error [expr {$error + abs([arrival $pin $corner] - $mean)}]
  }
  return $error
}

# a register clocked from a net, down the tree through its buffers, inverters and clock gates
proc register_below {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} { return "[$inst getName]/CLK" }
    if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} { lappend buffers $inst }
  }
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set found [register_below [$iterm getNet]]
        if {$found ne ""} { return $found }
      }
    }
  }
  return ""
}

proc add_clock_buffer {name master input output x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

# SRAM clock pins on the register tree
# a pin lies about 84 um from the logic, at the head of its channel, and its 25 fF on the end of that wire would slow
# the tree and, being mostly wire delay, would not scale between corners as the registers' clock does; so each pin
# gets two buffers of its own, one at the mouth of the channel on a net of the register tree near it, and one beside
# the pin, with the long wire between them; the net and the size of the second buffer are chosen so that the SRAM
# is clocked closest to the registers' mean arrival at both corners. The mouth buffer also loads the feeding net, which
# delays every register below it: on a net with a small driver that was 45 ps, so the choice counts that delay too
set sizes $::env(SRAM_CLOCK_BUFFERS)
set candidates 12
dict for {name source_name} $::sram_clock_nets {
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [location $pin] pin_x pin_y
  set mouth_y [expr {[[$sram getBBox] yMin] - 2 * [[[ord::get_db] findMaster [lindex $sizes end]] getHeight]}]
  if {![dict exists $branches $source_name]} {
    error "cts_repair: no tree of $source_name for $name"
  }

  # tree nets by the distance of their nearest pin to the mouth
  set nearest {}
  foreach net [dict get $branches $source_name] {
    set distance ""
    foreach iterm [$net getITerms] {
      lassign [location $iterm] x y
      set here [expr {abs($x - $pin_x) + abs($y - $mouth_y)}]
      if {$distance eq "" || $here < $distance} { set distance $here }
    }
    lappend nearest [list $net $distance]
  }
  set nearest [lrange [lsort -integer -index 1 $nearest] 0 $candidates-1]

  set base "clkbuf_sram_[string map {. _} [regsub {\.u_macro$} $name {}]]"
  set wire_net [odb::dbNet_create $block "${base}_wire"]
  set pin_net [odb::dbNet_create $block "${base}_pin"]
  $pin connect $pin_net
  set mouth [add_clock_buffer "${base}_mouth" [lindex $sizes end] [lindex $nearest 0 0] $wire_net $pin_x $mouth_y]
  set head [add_clock_buffer "${base}_head" [lindex $sizes end] $wire_net $pin_net $pin_x \
    [expr {$pin_y - [[[ord::get_db] findMaster [lindex $sizes end]] getHeight]}]]

  # the feeding net first, at the largest size, then the size of the buffer at the pin
  set input [$mouth findITerm A]
  $input disconnect
  estimate_parasitics -placement
  set unloaded {}
  foreach entry $nearest {
    set register [register_below [lindex $entry 0]]
    if {$register eq ""} {
      error "cts_repair: no register below [[lindex $entry 0] getName]"
    }
    lappend unloaded [list $register [lmap corner $corners { arrival $register $corner }]]
  }
  set chosen ""
  set chosen_error 0
  foreach entry $nearest below $unloaded {
    set net [lindex $entry 0]
    $input connect $net
    estimate_parasitics -placement
    lassign $below register before
    set delay 0
    foreach corner $corners early $before {
      set delay [expr {$delay + abs([arrival $register $corner] - $early)}]
    }
    set error [expr {[target_error "$name/clk" $corners $means] + $delay}]
    if {$chosen eq "" || $error < $chosen_error} {
      set chosen $net
      set chosen_error $error
      set chosen_delay $delay
    }
    $input disconnect
  }
  $input connect $chosen
  set chosen_size ""
  foreach size $sizes {
    $head swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set error [target_error "$name/clk" $corners $means]
    if {$chosen_size eq "" || $error < $chosen_error} {
      set chosen_size $size
      set chosen_error $error
    }
  }
  $head swapMaster [[ord::get_db] findMaster $chosen_size]
  estimate_parasitics -placement
  set offsets [lmap corner $corners mean $means { format "%s %+.1f ps" $corner [expr {[arrival "$name/clk" $corner] - $mean}] }]
  puts "cts_repair: $name/clk from [$chosen getName] through [lindex $sizes end] and $chosen_size, from the mean: [join $offsets {, }]; registers below delayed [format %.1f [expr {$chosen_delay / [llength $corners]}]] ps"
}
detailed_placement

# timing against the built tree: the SDC is read again, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
