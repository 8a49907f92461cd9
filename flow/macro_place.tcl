# SRAM row along the north edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# the macros by wrapper instance name
set sram {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {(?:^|[./])(u_[a-z0-9_]+)[./]u_macro$} [$inst getName] -> wrapper]} {
    error "macro_place: macro [$inst getName] is not inside an SRAM wrapper"
  }
  dict set sram $wrapper $inst
}
# facing pairs west to east, each as west:east
set pairs [lmap pair $::env(SRAM_PAIRS) { split $pair : }]
if {[dict size $sram] != 2 * [llength $pairs]} {
  error "macro_place: found [dict size $sram] SRAMs: [dict keys $sram]"
}
foreach pair $pairs {
  foreach name $pair {
    if {![dict exists $sram $name]} {
      error "macro_place: no SRAM $name among [dict keys $sram]"
    }
  }
}

set master [[dict get $sram [lindex $pairs 0 0]] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set channel $::env(SRAM_CHANNEL_UM)
set halo $::env(SRAM_HALO_UM)
set row_width [expr {2 * [llength $pairs] * $width + [llength $pairs] * $channel + ([llength $pairs] + 1) * $halo}]

# centred along the north edge, top edges flush with the core
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set grid 0.054
set x [expr {round(($core_lx + ($core_ux - $core_lx - $row_width) / 2 + $halo) / $grid) * $grid}]
set y [expr {$core_uy - $height}]

# the western macro of a pair is mirrored, so both pin edges face the channel between them
set channels {}
foreach pair $pairs {
  lassign $pair west east
  place_macro -macro_name [[dict get $sram $west] getName] -location [list $x $y] -orientation MY -exact
  set channel_lx [expr {$x + $width}]
  set x [expr {$channel_lx + $channel}]
  place_macro -macro_name [[dict get $sram $east] getName] -location [list $x $y] -orientation R0 -exact
  lappend channels [list $channel_lx $x]
  set x [expr {$x + $width + $halo}]
  puts "macro_place: $west MY and $east R0, channel [format %.3f $channel_lx] to [format %.3f [lindex $channels end 1]]"
}

foreach inst [dict values $sram] {
  $inst setPlacementStatus FIRM
}

proc micron_box {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value $box { expr {round($value * $dbu)} }
}

# soft blockages keep global placement out of the channels and a strip below their mouths, where all the SRAM
# wiring of a pair turns into the channel; repair buffers may still go there
set mouth $::env(SRAM_MOUTH_UM)
foreach pair $channels {
  lassign $pair channel_lx channel_ux
  set blockage [odb::dbBlockage_create $block {*}[micron_box [list $channel_lx [expr {$y - $mouth}] $channel_ux $core_uy]]]
  $blockage setSoft
}

# on an outline wider than the row, the corners beside it lie behind the outer macros' pinless sides, so
# logic placed there reaches its SRAM pins only around a macro; a soft blockage keeps global placement out
if {[info exists ::env(SRAM_CORNERS_BLOCKED)] && $::env(SRAM_CORNERS_BLOCKED)} {
  set row_lx [expr {$x - $row_width}]
  set row_ux $x
  foreach corner [list [list $core_lx $row_lx] [list $row_ux $core_ux]] {
    lassign $corner corner_lx corner_ux
    if {$corner_ux - $corner_lx < $grid} continue
    set blockage [odb::dbBlockage_create $block {*}[micron_box [list $corner_lx $y $corner_ux $core_uy]]]
    $blockage setSoft
    puts "macro_place: corner [format %.3f $corner_lx] to [format %.3f $corner_ux] blocked"
  }
}
