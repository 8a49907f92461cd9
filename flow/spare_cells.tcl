# spare groups on a grid over the logic band, placed toward the logic of each tile; sourced by the scan
# stitching hook before the chains are built, so the spare flip-flops are stitched with the other registers

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_core [$spare_block getCoreArea]
lassign $::env(SPARE_GRID) spare_columns spare_rows

# logic band: the core below the lowest SRAM and its halo
set band_top [$spare_core yMax]
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set band_top [expr {$band_top - round($::env(SRAM_HALO_UM) * $spare_dbu)}]
set band_left [$spare_core xMin]
set band_bottom [$spare_core yMin]
set tile_width [expr {double([$spare_core xMax] - $band_left) / $spare_columns}]
set tile_height [expr {double($band_top - $band_bottom) / $spare_rows}]

# placed cells and registers by tile
set tile_cells [dict create]
set tile_domains [dict create]
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    error "spare_cells: [$inst getName] is already in the design"
  }
  lassign [centre $inst] x y
  set column [expr {int(floor(($x - $band_left) / $tile_width))}]
  set row [expr {int(floor(($y - $band_bottom) / $tile_height))}]
  if {$column < 0 || $column >= $spare_columns || $row < 0 || $row >= $spare_rows} continue
  set tile "$column,$row"
  dict lappend tile_cells $tile [list $x $y]
  if {[regexp {^SDFH} [$master getName]]} {
    dict incr tile_domains "$tile,[clock_root [[$inst findITerm CLK] getNet]]"
  }
}

# group contents: master and count
set group {}
foreach entry $::env(SPARE_GROUP) {
  lassign [split $entry :] master_name count
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "spare_cells: no master $master_name" }
  lappend group $master $count
}

proc net_of_port {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL"} { error "spare_cells: port $name has no net" }
  return $net
}

set clock_nets [dict create clk_core [net_of_port clk_core] pclk [net_of_port pclk]]

# the tiles with the most pclk registers clock their spare flip-flop from pclk, the others from clk_core
set apb_tiles {}
foreach {key count} $tile_domains {
  if {[regexp {^(\d+,\d+),pclk$} $key -> tile]} { lappend apb_tiles [list $tile $count] }
}
set apb_tiles [lmap entry [lrange [lsort -integer -decreasing -index 1 [lsort -index 0 $apb_tiles]] 0 \
  [expr {$::env(SPARE_PCLK_GROUPS) - 1}]] { lindex $entry 0 }]
if {[llength $apb_tiles] != $::env(SPARE_PCLK_GROUPS)} {
  error "spare_cells: only [llength $apb_tiles] tiles hold pclk registers"
}

# rows by their origin, and the fixed cells (taps) that a group must not overlap
set rows [dict create]
foreach row [$spare_block getRows] {
  dict set rows [lindex [$row getOrigin] 1] $row
}
set fixed_spans [dict create]
foreach inst [$spare_block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set scan_enable [net_of_port scan_en]
set row_height [[lindex $group 0] getHeight]
set spare_count 0

for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set tile "$column,$row"
    # target: the tile's centre, moved toward its cells by at most a quarter tile; a tile that global placement
    # left empty keeps its group at the centre, where it serves the cells of the tiles around it
    set target_x [expr {$band_left + ($column + 0.5) * $tile_width}]
    set target_y [expr {$band_bottom + ($row + 0.5) * $tile_height}]
    if {[dict exists $tile_cells $tile]} {
      set sum_x 0.0
      set sum_y 0.0
      foreach point [dict get $tile_cells $tile] {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      set count [llength [dict get $tile_cells $tile]]
      set target_x [expr {$target_x + max(-$tile_width / 4, min($tile_width / 4, $sum_x / $count - $target_x))}]
      set target_y [expr {$target_y + max(-$tile_height / 4, min($tile_height / 4, $sum_y / $count - $target_y))}]
    }
    set domain [expr {$tile in $apb_tiles ? "pclk" : "clk_core"}]

    # legal sites of one row, side by side from the target and stepping over taps, fixed from here on
    set length 0
    foreach {master count} $group { incr length [expr {$count * [$master getWidth]}] }
    set y [expr {round(($target_y - $band_bottom) / $row_height - 0.5) * $row_height + $band_bottom}]
    if {![dict exists $rows $y]} { error "spare_cells: no row at y $y for tile $tile" }
    set site [[[dict get $rows $y] getSite] getWidth]
    set row_box [[dict get $rows $y] getBBox]
    set x [expr {round(($target_x - $length / 2.0 - [$row_box xMin]) / $site) * $site + [$row_box xMin]}]
    set orient [[dict get $rows $y] getOrient]

    set prefix "spare_${column}_${row}"
    set low [odb::dbNet_create $spare_block "${prefix}_low"]
    foreach {master count} $group {
      set kind [lindex [split [$master getName] _] 0]
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $spare_block $master "${prefix}_${kind}_${index}"]
        set width [$master getWidth]
        set moved 1
        while {$moved} {
          set moved 0
          foreach span [expr {[dict exists $fixed_spans $y] ? [dict get $fixed_spans $y] : {}}] {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
              set x [expr {int(ceil(double([lindex $span 1] - [$row_box xMin]) / $site)) * $site + [$row_box xMin]}]
              set moved 1
            }
          }
        }
        if {$x + $width > [$row_box xMax]} { error "spare_cells: group of tile $tile runs past its row" }
        dict lappend fixed_spans $y [list $x [expr {$x + $width}]]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [$master getWidth]
        incr spare_count
        switch -regexp -- $kind {
          {^TIELO} { [$inst findITerm L] connect $low }
          {^TIEHI} {}
          {^SDF} {
            [$inst findITerm D] connect $low
            [$inst findITerm CLK] connect [dict get $clock_nets $domain]
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm QN] connect [odb::dbNet_create $spare_block "${prefix}_chain"]
          }
          default {
            foreach iterm [$inst getITerms] {
              if {[$iterm isInputSignal]} { $iterm connect $low }
            }
          }
        }
        if {![regexp {^SDF} $kind]} { $inst setDoNotTouch 1 }
      }
    }
    $low setDoNotTouch 1
  }
}
puts "spare_cells: $spare_count cells in [expr {$spare_columns * $spare_rows}] groups, tiles of\
  [format %.2f [expr {$tile_width / $spare_dbu}]] x [format %.2f [expr {$tile_height / $spare_dbu}]] um,\
  flip-flops on pclk in tiles [join $apb_tiles { }]"
