# pins in the order of the acquisition spine

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# ports of one group, buses in bit order
proc group_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $pattern || [string match "$pattern\\\[*\\\]" $name]} {
        lappend found $name
      }
    }
    if {![llength $found]} {
      error "pin_place: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# groups spread evenly over a span of the edge, with a gap of a few pitches between groups
proc place_edge {groups layer y from to} {
  set count 0
  foreach group $groups {
    incr count [llength $group]
  }
  set gap 4
  set pitch [expr {($to - $from) / ($count + $gap * ([llength $groups] - 1) + 1.0)}]
  set x [expr {$from + $pitch}]
  foreach group $groups {
    foreach name $group {
      place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
      set x [expr {$x + $pitch}]
    }
    set x [expr {$x + $gap * $pitch}]
  }
  return $count
}

set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set die_ly [expr {double([$die yMin]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]

# south edge, west to east
set south [list \
  [group_ports {fft_valid fft_start fft_exponent fft_i0 fft_q0 fft_i1 fft_q1}] \
  [group_ports {clk_core rst_core_n}] \
  [group_ports {trace_valid trace_start trace_data}] \
  [group_ports {hist_valid hist_ready hist_last hist_data}]]
set placed [place_edge $south M5 $die_ly $core_lx $core_ux]

# north edge over the middle of the SRAM row, above the APB registers
# the wires come down over the macros on M7, where the SRAMs have no obstruction
set north [list \
  [group_ports {pclk presetn}] \
  [group_ports {paddr psel penable pwrite pwdata pstrb pprot prdata pready pslverr}] \
  [group_ports {irq}] \
  [group_ports {scan_en scan_in scan_out}]]
set middle [expr {($core_lx + $core_ux) / 2}]
set span [expr {($core_ux - $core_lx) / 2}]
incr placed [place_edge $north M7 $die_uy [expr {$middle - $span / 2}] [expr {$middle + $span / 2}]]

set ports [llength [$block getBTerms]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { incr ports -1 }
}
if {$placed != $ports} {
  error "pin_place: $placed of $ports ports placed"
}
puts "pin_place: $placed ports on the south and north edges"
