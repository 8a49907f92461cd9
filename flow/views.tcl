set top $::env(TOP)
set out $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)

# abstract and the netlist with supply pins
if {$step eq "abstract"} {
  read_db $::env(STAGE_ODB)
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  # taps, fill and decaps carry no function, and the final netlist without supply pins leaves them out too
  write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER* DECAP*} $out/$top.pg.v
  exit
}

# timing model of one corner
# only this corner's libraries are loaded, because with several corners in one session the fast model gets the
# slow clock-to-output; the constraints have no set_driving_cell, which the model would count into every arc
if {$step eq "model"} {
  set corner $::env(CORNER)
  foreach lib $::env(LIBERTY) {
    read_liberty $lib
  }
  read_db $::env(STAGE_ODB)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)
  report_parasitic_annotation
  write_timing_model -library_name ${top}_$corner $out/$top.$corner.lib
  exit
}

# read back in a fresh session
set failures 0
proc result {ok text} {
  if {!$ok} { incr ::failures }
  puts "views: [expr {$ok ? {PASS} : {FAIL}}] $text"
}

proc contents {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

set corners {slow fast}
define_corners {*}$corners
read_lef $::env(TECH_LEF)
read_lef $out/$top.lef
foreach corner $corners {
  read_liberty -corner $corner $out/$top.$corner.lib
}

set files [list $top.gds $top.lef $top.v $top.pg.v]
foreach corner $corners {
  lappend files $top.$corner.lib $top.$corner.spef
}
foreach sdc [lsort [glob -nocomplain $out/$top.*.sdc]] {
  lappend files [file tail $sdc]
}
foreach name $files {
  set size [expr {[file exists $out/$name] ? [file size $out/$name] : 0}]
  result [expr {$size > 0}] "$name: $size bytes"
}
result [expr {[llength [glob -nocomplain $out/$top.*.sdc]] >= 2}] "constraints of [llength [glob -nocomplain $out/$top.*.sdc]] modes"

# abstract
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  result 0 "$top.lef: no macro $top"
  exit 1
}
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
result [expr {[$master isBlock] && $width > 0 && $height > 0}] "$top.lef: block $top of $width x $height um"
set supplies {}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}
result [expr {[lsort $supplies] eq {VDD VSS}}] "$top.lef: supply pins [lsort $supplies]"
result [expr {[llength $lef_pins] > 0}] "$top.lef: [llength $lef_pins] signal pins"

# timing models against the abstract
foreach corner $corners {
  set cells [get_lib_cells -quiet ${top}_$corner/$top]
  result [expr {[llength $cells] == 1}] "$top.$corner.lib: cell $top in library ${top}_$corner"
  set lib_pins [lmap pin [get_lib_pins -quiet ${top}_$corner/$top/*] { get_name $pin }]
  result [expr {[lsort $lib_pins] eq [lsort $lef_pins]}] "$top.$corner.lib: [llength $lib_pins] pins, the abstract's signal pins"
}

# clock-to-output tables, first entry of each, in the order written
proc clock_to_output {path} {
  lmap {match value} [regexp -all -inline {timing_type : rising_edge;[^\}]*cell_rise\([^)]*\) \{\s*values\("([-0-9.e]+)} \
    [contents $path]] { set value }
}
set slow [clock_to_output $out/$top.slow.lib]
set fast [clock_to_output $out/$top.fast.lib]
result [expr {[llength $slow] > 0 && [llength $slow] == [llength $fast]}] \
  "clock-to-output arcs: [llength $slow] slow, [llength $fast] fast"
set not_faster 0
foreach slow_delay $slow fast_delay $fast {
  if {$fast_delay eq "" || $slow_delay eq "" || $fast_delay >= $slow_delay} { incr not_faster }
}
set mean_slow [expr {[llength $slow] ? [tcl::mathop::+ {*}$slow] / [llength $slow] : 0}]
set mean_fast [expr {[llength $fast] ? [tcl::mathop::+ {*}$fast] / [llength $fast] : 0}]
result [expr {$not_faster == 0}] [format "clock-to-output: %d fast arcs not below their slow ones, mean %.1f ps fast against %.1f ps slow" \
  $not_faster $mean_fast $mean_slow]

# netlists
set instances {}
foreach name [list $top.v $top.pg.v] {
  set text [contents $out/$name]
  result [regexp "(^|\n)module $top \\(" $text] "$name: module $top"
  lappend instances [regexp -all -line {^ [A-Za-z]\w* \S+ +\(} $text]
}
result [expr {[lindex $instances 0] > 0 && [lindex $instances 0] == [lindex $instances 1]}] \
  "netlists: [lindex $instances 0] and [lindex $instances 1] instances"
set text [contents $out/$top.pg.v]
result [expr {[regexp {\n *inout VDD;} $text] && [regexp {\n *inout VSS;} $text]}] "$top.pg.v: supply ports VDD and VSS"

# parasitics
foreach corner $corners {
  set channel [open $out/$top.$corner.spef]
  set head [read $channel 2000]
  close $channel
  result [regexp "\\*SPEF .*\\*DESIGN \"$top\"" $head] "$top.$corner.spef: parasitics of $top"
}

puts "views: $failures failures"
if {$failures} {
  exit 1
}

# listing of what was built
proc nominal {path key} {
  regexp "$key : (\[-0-9.\]+);" [contents $path] -> value
  return $value
}
set readme [open $out/README w]
puts $readme "Hand-off views of $top"
puts $readme ""
puts $readme "Built by make views from stage 6_final of the layout flow, the routed database after fill and extraction"
puts $readme "($::env(STAGE_ODB), sha256 $::env(STAGE_SHA256))."
puts $readme "The database was read only."
puts $readme ""
puts $readme [format "%-24s %12s  %s" file bytes contents]
set contents [dict create \
  $top.gds "merged GDS, a copy of the flow's final one" \
  $top.lef "abstract, every routing layer blocked over the block" \
  $top.v "final netlist without supply pins" \
  $top.pg.v "final netlist with supply pins VDD and VSS"]
foreach corner $corners {
  set lib $out/$top.$corner.lib
  dict set contents $top.$corner.lib \
    "timing model, mode func, [nominal $lib nom_voltage] V [nominal $lib nom_temperature] C"
  dict set contents $top.$corner.spef "parasitics of the final extraction"
}
foreach name $files {
  if {[dict exists $contents $name]} {
    set text [dict get $contents $name]
  } else {
    regexp {\.([a-z]+)\.sdc$} $name -> mode
    set text "constraints of mode $mode"
  }
  puts $readme [format "%-24s %12d  %s" $name [file size $out/$name] $text]
}
puts $readme ""
puts $readme "Each timing model was written in a session with only its corner's libraries loaded, from the func"
puts $readme "constraints without their set_driving_cell line, on the final parasitics. The models include the"
puts $readme "constraints' on-chip variation derates, and the SRAM's typical view serves both corners. Path exceptions"
puts $readme "with -to (the setup false path to scan_out) are not in the models, which are tighter there."
puts $readme "The platform's extraction rules hold one RC corner, so both SPEF files are the same extraction."
puts $readme "Both netlists leave out tap, fill and decap cells."
puts $readme ""
puts $readme "Read back in a fresh session: the abstract and both timing models. Checked: every file is non-empty, the"
puts $readme "abstract is a block with supply pins VDD and VSS, each model has the abstract's signal pins, every"
puts $readme [format "fast clock-to-output arc is below its slow one (%d arcs, mean %.1f ps against %.1f ps), both netlists" \
  [llength $slow] $mean_fast $mean_slow]
puts $readme "hold the same [lindex $instances 0] instances, and each SPEF names the design."
close $readme
