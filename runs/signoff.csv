name,figure,value
tignish_spe,bench_cycles_per_frame,512
tignish_spe,cell_area_um2,7564.75
tignish_spe,core_area_um2,43612.5
tignish_spe,die_area_um2,45472.5
tignish_spe,excepted_endpoints,636
tignish_spe,exceptions,15
tignish_spe,hold_slack_ns,0.007555
tignish_spe,max_delays_ns,10.904
tignish_spe,period_ns,0.904
tignish_spe,power_mw,67.6096
tignish_spe,setup_slack_ns,0.021201
tignish_spe,synth_cells,45746
tignish_spe,timed_endpoints,35388
tignish_spe,wire_length_um,510869
