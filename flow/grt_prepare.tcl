# layer adjustments, set here rather than at the floorplan so that placement is not steered by them
# M2 and M3 keep the platform's quarter of their tracks for access to cell pins; the upper layers keep less, so that
# the few places where the SRAM wiring meets the logic do not count as overflow there
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15

# the router writes a congestion report only where congestion is left, so the reports of an earlier run go first
foreach report [glob -nocomplain [file join $::env(REPORTS_DIR) congestion*.rpt]] {
  file delete $report
}
