# layer adjustments, set here rather than at the floorplan so that placement is not steered by them
# M2 and M3 keep the platform's quarter of their tracks for access to cell pins, and M4 less for the SRAM pins. M5 to
# M7 carry no pin and hold back least, since they are the only layers over the SRAMs and their channel mouths are the
# tightest places of the block
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.10

# the router writes a congestion report only where congestion is left, so the reports of an earlier run go first
foreach report [glob -nocomplain [file join $::env(REPORTS_DIR) congestion*.rpt]] {
  file delete $report
}
