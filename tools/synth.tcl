# gatesyn script; inputs come from tools/flow.mk through the environment

set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)
read_liberty {*}$::env(SYNTH_LIBERTY)
set_dont_use $::env(SYNTH_DONT_USE)

# registers
# every register keeps its name and its own flop, equal copies too, because the sign-off RTL check pairs
# registers by name and cannot follow merged ones (the step enable copies are equal by design)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# assertions belong to simulation; synthesis builds the logic alone
read_rtl -top $::env(SYNTH_TOP) -ignore_assertions {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

write_netlist $out/$::env(SYNTH_TOP).v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt

# cell count and Vt mix
set cells 0
set logic_cells 0
set area 0.0
set macro_area 0.0
array set vt_count {R 0 L 0 SL 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  incr cells
  set area [expr {$area + [get_property $cell area]}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} { incr vt_count($vt) }
  if {[get_property $cell is_buffer] || [regexp {^TIE} $master]} continue
  incr logic_cells
}
set standard [expr {$vt_count(R) + $vt_count(L) + $vt_count(SL)}]
set summary [open $out/summary.txt w]
puts $summary "cells $cells"
puts $summary "logic_cells $logic_cells"
puts $summary "area_um2 [format %.1f $area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
foreach vt {R L SL} {
  puts $summary "vt_${vt}_share_pct [format %.1f [expr {100.0 * $vt_count($vt) / max($standard, 1)}]]"
}
close $summary
