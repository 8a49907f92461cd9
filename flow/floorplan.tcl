# outline from the netlist's area

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# cell and macro area
# flops are counted at the size of their scan twin, because they are swapped right after the floorplan
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp {^DFFHQNx1_ASAP7_75t_(R|L)$} [$master getName] -> vt]} {
    set master [$db findMaster SDFHx1_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
if {[llength $macros] != 6} {
  error "floorplan: expected six SRAM macros, found [llength $macros]"
}

# SRAM row width: three facing pairs, a channel inside each pair and a halo at the ends and between pairs
set sram [[lindex $macros 0] getMaster]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set channel $::env(SRAM_CHANNEL_UM)
set halo $::env(SRAM_HALO_UM)
set row_width [expr {6 * $sram_width + 3 * $channel + 4 * $halo}]

# core at the target utilisation, long edge south
set utilisation [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilisation}]
set aspect [expr {max($::env(CORE_ASPECT_TARGET), $row_width * $row_width / $core_area)}]
if {$aspect > $::env(CORE_ASPECT_MAX)} {
  error "floorplan: the SRAM row ($row_width um) needs an aspect of $aspect, over $::env(CORE_ASPECT_MAX)"
}

# snap to sites and rows
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]

# the SRAMs stand flush with the north edge, and their pins must lie on the tracks of the pin layer, which start from
# the die's origin on the same pitch as the pins from the SRAM's own; so the row count is the nearest that puts the
# SRAM row's south edge on that pitch
set margin $::env(CORE_MARGIN_UM)
set pin_layer [[lindex [[lindex [[$sram findMTerm clk] getMPins] 0] getGeometry] 0] getTechLayer]
set pitch [$pin_layer getPitch]
set rows [expr {round($core_area / $core_width / $row_height)}]
for {set step 0} {$step < 100} {incr step} {
  set found ""
  foreach candidate [list [expr {$rows + $step}] [expr {$rows - $step}]] {
    set sram_y [expr {round(($margin + $candidate * $row_height) * $dbu) - [$sram getHeight]}]
    if {$sram_y % $pitch == 0} {
      set found $candidate
      break
    }
  }
  if {$found ne ""} break
}
if {$found eq ""} {
  error "floorplan: no row count near $rows puts the SRAM pins on the [$pin_layer getName] tracks"
}
set core_height [expr {$found * $row_height}]
if {$core_width < $row_width} {
  error "floorplan: core width $core_width um is under the SRAM row's $row_width um"
}

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

puts "floorplan: cell area with scan flops [format %.1f $cell_area] um2, macro area [format %.1f $macro_area] um2"
puts "floorplan: SRAM row [format %.2f $row_width] um wide, [format %.2f $sram_height] um high"
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, aspect [format %.3f [expr {$core_width / $core_height}]]"
puts "floorplan: utilisation [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] %"
puts "floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
