set failures 0
proc result {ok text} {
  if {!$ok} { incr ::failures }
  puts "check_clocks: [expr {$ok ? {PASS} : {FAIL}}] $text"
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_clocks: FAIL setting $name is missing"
    exit 1
  }
  return $::env($name)
}

# libraries, layout and constraints of one corner
set corner [setting CORNER]
foreach lib [setting LIBERTY] {
  read_liberty $lib
}
read_db [setting STAGE_ODB]
set ::clock_tree_built 1
read_sdc [setting SDC]
source [setting RC_TCL]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# the midpoint of the early and late arrival of the rising clock edge
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e20 || abs($early) > 1e20} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc clock_of {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} { return "" }
  get_property [lindex $clocks 0] name
}

# register clock pins, SRAM clock pins aside
# the database's instance of a timing pin; the database escapes bus brackets in names, the timer does not
proc instance_of {pin} {
  [ord::get_db_block] findInst [get_property [get_property $pin instance] full_name]
}

set register_pins {}
set sram_pins {}
set block [ord::get_db_block]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [instance_of $pin]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins $pin
  } else {
    lappend register_pins $pin
  }
}

# port registers: those that take data from an input or give it to an output through logic alone; the ports of
# clocks, resets and scan_en carry no budget and are left out
set registers {}
foreach pin [concat $register_pins $sram_pins] {
  dict set registers [[instance_of $pin] getName] 1
}
set skipped [setting SKIP_PORTS]

proc walk {net direction} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $::registers [$inst getName]]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {$direction eq "forward" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
        if {[$other getNet] ne "NULL"} { lappend queue [$other getNet] }
      }
    }
  }
  dict keys $found
}

set port_insts {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in $skipped || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
  foreach name [walk [$bterm getNet] $direction] {
    dict set port_insts $name 1
  }
}

# a built tree: no register or SRAM clock pin hangs straight on a clock port
set untreed 0
foreach pin [concat $register_pins $sram_pins] {
  set inst [instance_of $pin]
  set net [[$inst findITerm [get_property $pin name]] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]]} { incr untreed }
}
result [expr {$untreed == 0}] "$corner: $untreed clock pins on a clock port's own net, with no tree between"

# arrivals by clock
set arrivals {}
set functional_arrivals {}
set port_arrivals {}
set unclocked 0
foreach pin $register_pins {
  set clock [clock_of $pin]
  set time [arrival $pin]
  if {$clock eq "" || $time eq ""} {
    incr unclocked
    continue
  }
  dict lappend arrivals $clock $time
  if {![string match spare_* [[instance_of $pin] getName]]} { dict lappend functional_arrivals $clock $time }
  if {[dict exists $port_insts [[instance_of $pin] getName]]} {
    dict lappend port_arrivals $clock [list [get_property $pin full_name] $time]
  }
}
result [expr {$unclocked == 0}] "$corner: $unclocked register clock pins without a propagated clock"

# spare flip-flops: exactly as many as the plan gives, each with a propagated clock
set spare_expected [expr {[info exists ::env(SPARE_FLOPS)] && $::env(SPARE_FLOPS) ne "" ? $::env(SPARE_FLOPS) : 0}]
set spare_pins {}
set spare_clocked 0
foreach pin $register_pins {
  if {![string match spare_* [[instance_of $pin] getName]]} continue
  lappend spare_pins $pin
  if {[clock_of $pin] ne "" && [arrival $pin] ne ""} { incr spare_clocked }
}
result [expr {[llength $spare_pins] == $spare_expected && $spare_clocked == $spare_expected}] \
  "$corner: [llength $spare_pins] spare flip-flops, $spare_clocked of them on a propagated clock (plan $spare_expected)"

set skew_limit [setting PORT_SKEW_PS]
set sram_early [setting SRAM_EARLY_PS]
set sram_late [setting SRAM_LATE_PS]
set insertion_max [setting INSERTION_MAX_PS]
dict for {clock times} $arrivals {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "check_clocks: %s %s: %d registers, insertion delay %.1f to %.1f ps, mean %.1f ps" \
    $corner $clock [llength $times] $low $high $mean]
  if {[dict exists $functional_arrivals $clock] && [llength [dict get $functional_arrivals $clock]] != [llength $times]} {
    set functional [dict get $functional_arrivals $clock]
    puts [format "check_clocks: %s %s: mean %.1f ps without the %d spare flip-flops" $corner $clock \
      [expr {[tcl::mathop::+ {*}$functional] / [llength $functional]}] [expr {[llength $times] - [llength $functional]}]]
  }
  result [expr {$high <= $insertion_max}] [format "%s %s: largest insertion delay %.1f ps (limit %.0f)" \
    $corner $clock $high $insertion_max]

  # port registers against the mean of all registers of the clock
  if {![dict exists $port_arrivals $clock]} {
    puts "check_clocks: $corner $clock: no port registers"
  } else {
    set worst ""
    set worst_offset 0
    foreach entry [dict get $port_arrivals $clock] {
      lassign $entry name time
      if {abs($time - $mean) >= abs($worst_offset)} {
        set worst $name
        set worst_offset [expr {$time - $mean}]
      }
    }
    result [expr {abs($worst_offset) <= $skew_limit}] [format "%s %s: %d port registers, furthest %+.1f ps from the mean at %s (limit %.0f)" \
      $corner $clock [llength [dict get $port_arrivals $clock]] $worst_offset $worst $skew_limit]
  }

  # SRAM clock pins of the clock
  foreach pin $sram_pins {
    if {[clock_of $pin] ne $clock} continue
    set time [arrival $pin]
    set offset [expr {$time - $mean}]
    result [expr {$offset >= -$sram_early && $offset <= $sram_late}] [format "%s %s: SRAM %s at %.1f ps, %+.1f ps from the mean (window -%.0f to +%.0f)" \
      $corner $clock [get_property $pin full_name] $time $offset $sram_early $sram_late]
  }
}

# every SRAM clock pin on a clock
foreach pin $sram_pins {
  if {[clock_of $pin] eq "" || [arrival $pin] eq ""} {
    result 0 "$corner: SRAM clock pin [get_property $pin full_name] has no propagated clock"
  }
}
result [expr {[llength $sram_pins] > 0}] "$corner: [llength $sram_pins] SRAM clock pins found"

puts "check_clocks: $corner: $failures failures"
exit [expr {$failures ? 1 : 0}]
