name,figure,value
udc_remap,bench_line_cycles,256
udc_remap,cell_area_um2,1.16212e+06
udc_remap,core_area_um2,4.22534e+06
udc_remap,die_area_um2,4.31673e+06
udc_remap,excepted_endpoints,1622
udc_remap,exceptions,12
udc_remap,hold_slack_ns,0.062994
udc_remap,max_delays_ns,68.079
udc_remap,period_ns,7.246
udc_remap,power_mw,52.9725
udc_remap,setup_slack_ns,0.596064
udc_remap,synth_cells,52283
udc_remap,timed_endpoints,39862
udc_remap,wire_length_um,5.38536e+06
udc_remap_compact,bench_line_cycles,256
udc_remap_compact,cell_area_um2,1.16899e+06
udc_remap_compact,core_area_um2,3.36115e+06
udc_remap_compact,die_area_um2,3.44272e+06
udc_remap_compact,excepted_endpoints,1622
udc_remap_compact,exceptions,12
udc_remap_compact,hold_slack_ns,0.067857
udc_remap_compact,max_delays_ns,68.079
udc_remap_compact,period_ns,7.246
udc_remap_compact,power_mw,54.6885
udc_remap_compact,setup_slack_ns,0.31848
udc_remap_compact,synth_cells,52283
udc_remap_compact,timed_endpoints,39862
udc_remap_compact,wire_length_um,5.4415e+06
udc_remap_compact_eco,bench_line_cycles,256
udc_remap_compact_eco,cell_area_um2,1.17163e+06
udc_remap_compact_eco,cells_disturbed,1
udc_remap_compact_eco,core_area_um2,3.36115e+06
udc_remap_compact_eco,die_area_um2,3.44272e+06
udc_remap_compact_eco,excepted_endpoints,1628
udc_remap_compact_eco,exceptions,12
udc_remap_compact_eco,hold_slack_ns,0.065723
udc_remap_compact_eco,max_delays_ns,68.079
udc_remap_compact_eco,period_ns,7.246
udc_remap_compact_eco,power_mw,54.8101
udc_remap_compact_eco,setup_slack_ns,0.152712
udc_remap_compact_eco,synth_cells,53189
udc_remap_compact_eco,timed_endpoints,39884
udc_remap_compact_eco,wire_length_um,5.46715e+06
udc_remap_compact_metal,bench_line_cycles,256
udc_remap_compact_metal,cell_area_um2,1.16899e+06
udc_remap_compact_metal,core_area_um2,3.36115e+06
udc_remap_compact_metal,die_area_um2,3.44272e+06
udc_remap_compact_metal,excepted_endpoints,1628
udc_remap_compact_metal,exceptions,12
udc_remap_compact_metal,hold_slack_ns,0.068094
udc_remap_compact_metal,max_delays_ns,68.079
udc_remap_compact_metal,period_ns,7.246
udc_remap_compact_metal,power_mw,54.86
udc_remap_compact_metal,setup_slack_ns,0.2086
udc_remap_compact_metal,synth_cells,53189
udc_remap_compact_metal,timed_endpoints,39884
udc_remap_compact_metal,wire_length_um,5.48431e+06
udc_remap_eco,bench_line_cycles,256
udc_remap_eco,cell_area_um2,1.16475e+06
udc_remap_eco,cells_disturbed,0
udc_remap_eco,core_area_um2,4.22534e+06
udc_remap_eco,die_area_um2,4.31673e+06
udc_remap_eco,excepted_endpoints,1628
udc_remap_eco,exceptions,12
udc_remap_eco,hold_slack_ns,0.06331
udc_remap_eco,max_delays_ns,68.079
udc_remap_eco,period_ns,7.246
udc_remap_eco,power_mw,53.0919
udc_remap_eco,setup_slack_ns,0.239369
udc_remap_eco,synth_cells,53189
udc_remap_eco,timed_endpoints,39884
udc_remap_eco,wire_length_um,5.41652e+06
udc_remap_fast,bench_line_cycles,256
udc_remap_fast,cell_area_um2,1.16818e+06
udc_remap_fast,core_area_um2,4.22534e+06
udc_remap_fast,die_area_um2,4.31673e+06
udc_remap_fast,excepted_endpoints,1622
udc_remap_fast,exceptions,12
udc_remap_fast,hold_slack_ns,0.057072
udc_remap_fast,max_delays_ns,67.499
udc_remap_fast,period_ns,6.666
udc_remap_fast,power_mw,54.7998
udc_remap_fast,setup_slack_ns,0.360493
udc_remap_fast,synth_cells,52999
udc_remap_fast,timed_endpoints,39862
udc_remap_fast,wire_length_um,5.24683e+06
udc_remap_metal,bench_line_cycles,256
udc_remap_metal,cell_area_um2,1.16212e+06
udc_remap_metal,core_area_um2,4.22534e+06
udc_remap_metal,die_area_um2,4.31673e+06
udc_remap_metal,excepted_endpoints,1628
udc_remap_metal,exceptions,12
udc_remap_metal,hold_slack_ns,0.063001
udc_remap_metal,max_delays_ns,68.079
udc_remap_metal,period_ns,7.246
udc_remap_metal,power_mw,53.1381
udc_remap_metal,setup_slack_ns,0.594575
udc_remap_metal,synth_cells,53189
udc_remap_metal,timed_endpoints,39884
udc_remap_metal,wire_length_um,5.43027e+06
