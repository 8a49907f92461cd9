# outline check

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
set pairs [llength $::env(SRAM_PAIRS)]
if {[llength $macros] != 2 * $pairs} {
  error "floorplan: expected [expr {2 * $pairs}] SRAM macros in $pairs pairs, found [llength $macros]"
}

# SRAM row width: facing pairs, a channel inside each pair and a halo at the ends and between pairs
set sram [[lindex $macros 0] getMaster]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set channel $::env(SRAM_CHANNEL_UM)
set halo $::env(SRAM_HALO_UM)
set row_width [expr {2 * $pairs * $sram_width + $pairs * $channel + ($pairs + 1) * $halo}]

# fixed outline: the netlist must fit the core at the specified starting utilisation, and the SRAM row must
# fit its width with the row's south edge on the pin layer's track pitch
scan [regexp -inline -all {[-0-9.]+} $::env(CORE_AREA)] "%f %f %f %f" core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts "floorplan: cell area with scan flops [format %.1f $cell_area] um2, macro area [format %.1f $macro_area] um2"
puts "floorplan: SRAM row [format %.2f $row_width] um wide, [format %.2f $sram_height] um high"
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, aspect [format %.3f [expr {$core_width / $core_height}]]"
puts "floorplan: utilisation [format %.1f $utilisation] % (target $::env(CORE_UTILIZATION_TARGET), at most $::env(CORE_UTILIZATION_MAX))"
puts "floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"

if {$utilisation > $::env(CORE_UTILIZATION_MAX)} {
  error "floorplan: the netlist needs [format %.1f [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION_TARGET) * 100.0}]] um2 of core at $::env(CORE_UTILIZATION_TARGET)% and fills the fixed core to [format %.1f $utilisation]%, over $::env(CORE_UTILIZATION_MAX)%; the outline is frozen, so the netlist must shrink or the outline be derived again"
}
if {$core_width < $row_width} {
  error "floorplan: the fixed core is $core_width um wide, under the SRAM row's $row_width um"
}
set aspect [expr {$core_width / $core_height}]
if {$aspect < $::env(CORE_ASPECT_MIN) || $aspect > $::env(CORE_ASPECT_MAX)} {
  error "floorplan: the fixed core's aspect [format %.3f $aspect] is outside $::env(CORE_ASPECT_MIN) to $::env(CORE_ASPECT_MAX)"
}

set pin_layer [[lindex [[lindex [[$sram findMTerm clk] getMPins] 0] getGeometry] 0] getTechLayer]
set sram_y [expr {round($core_y1 * $dbu) - [$sram getHeight]}]
if {$sram_y % [$pin_layer getPitch] != 0} {
  error "floorplan: the SRAM row's south edge at [expr {double($sram_y) / $dbu}] um is off the [$pin_layer getName] track pitch"
}
