# setup repair after repair_design, so that the placed design is judged on a repaired netlist
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
