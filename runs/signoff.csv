name,figure,value
tignish_spe,bench_cycles_per_frame,512
tignish_spe,cell_area_um2,7506.89
tignish_spe,core_area_um2,43529.6
tignish_spe,die_area_um2,45387.4
tignish_spe,excepted_endpoints,640
tignish_spe,exceptions,15
tignish_spe,hold_slack_ns,0.00801
tignish_spe,max_delays_ns,10.904
tignish_spe,period_ns,0.904
tignish_spe,power_mw,67.2597
tignish_spe,setup_slack_ns,0.023803
tignish_spe,synth_cells,44750
tignish_spe,timed_endpoints,35400
tignish_spe,wire_length_um,508662
tignish_spe_base,bench_cycles_per_frame,512
tignish_spe_base,cell_area_um2,7596.66
tignish_spe_base,core_area_um2,43529.6
tignish_spe_base,die_area_um2,45387.4
tignish_spe_base,excepted_endpoints,640
tignish_spe_base,exceptions,15
tignish_spe_base,hold_slack_ns,0.013535
tignish_spe_base,max_delays_ns,10.904
tignish_spe_base,period_ns,0.904
tignish_spe_base,power_mw,67.4841
tignish_spe_base,setup_slack_ns,0.025106
tignish_spe_base,synth_cells,44901
tignish_spe_base,timed_endpoints,35564
tignish_spe_base,wire_length_um,512504
tignish_spe_eco,bench_cycles_per_frame,512
tignish_spe_eco,cell_area_um2,7511.12
tignish_spe_eco,core_area_um2,43529.6
tignish_spe_eco,die_area_um2,45387.4
tignish_spe_eco,excepted_endpoints,640
tignish_spe_eco,exceptions,15
tignish_spe_eco,hold_slack_ns,0.008515
tignish_spe_eco,max_delays_ns,10.904
tignish_spe_eco,period_ns,0.904
tignish_spe_eco,power_mw,67.263
tignish_spe_eco,setup_slack_ns,0.023731
tignish_spe_eco,synth_cells,44901
tignish_spe_eco,timed_endpoints,35404
tignish_spe_eco,wire_length_um,510334
tignish_spe_fix,bench_cycles_per_frame,512
tignish_spe_fix,cell_area_um2,7596.66
tignish_spe_fix,core_area_um2,43529.6
tignish_spe_fix,die_area_um2,45387.4
tignish_spe_fix,excepted_endpoints,640
tignish_spe_fix,exceptions,15
tignish_spe_fix,hold_slack_ns,0.013535
tignish_spe_fix,max_delays_ns,10.904
tignish_spe_fix,period_ns,0.904
tignish_spe_fix,power_mw,67.4846
tignish_spe_fix,setup_slack_ns,0.025106
tignish_spe_fix,synth_cells,44960
tignish_spe_fix,timed_endpoints,35572
tignish_spe_fix,wire_length_um,512888
tignish_spe_grade,bench_cycles_per_frame,512
tignish_spe_grade,cell_area_um2,7511.12
tignish_spe_grade,core_area_um2,43529.6
tignish_spe_grade,die_area_um2,45387.4
tignish_spe_grade,excepted_endpoints,640
tignish_spe_grade,exceptions,15
tignish_spe_grade,hold_slack_ns,0.008515
tignish_spe_grade,max_delays_ns,10.8138
tignish_spe_grade,period_ns,0.8138
tignish_spe_grade,power_mw,71.8924
tignish_spe_grade,setup_slack_ns,0.005046
tignish_spe_grade,synth_cells,44901
tignish_spe_grade,timed_endpoints,35404
tignish_spe_grade,wire_length_um,510334
tignish_spe_rows32,bench_cycles_per_frame,512
tignish_spe_rows32,cell_area_um2,6632.05
tignish_spe_rows32,core_area_um2,31876.9
tignish_spe_rows32,die_area_um2,33472.3
tignish_spe_rows32,excepted_endpoints,640
tignish_spe_rows32,exceptions,15
tignish_spe_rows32,hold_slack_ns,0.00925
tignish_spe_rows32,max_delays_ns,10.904
tignish_spe_rows32,period_ns,0.904
tignish_spe_rows32,power_mw,50.8287
tignish_spe_rows32,setup_slack_ns,0.030019
tignish_spe_rows32,synth_cells,40308
tignish_spe_rows32,timed_endpoints,30944
tignish_spe_rows32,wire_length_um,330908
