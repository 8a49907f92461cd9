# clock wires are estimated on M5, where the upper levels of the tree run, instead of the platform's mean of all layers
set_wire_rc -clock -layer M5

# SRAM clock pins
# they are taken off the clock net, so that the tree builder makes no macro tree of its own for them, and are hung
# on the register tree once it is built (cts_repair.tcl)
set block [ord::get_db_block]
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts_prepare: [$inst getName]/clk is not connected"
  }
  dict set ::sram_clock_nets [$inst getName] [$net getName]
  $pin disconnect
}
puts "cts_prepare: [dict size $::sram_clock_nets] SRAM clock pins taken off the clock nets"
