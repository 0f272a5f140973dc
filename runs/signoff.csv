name,figure,value
udc_remap,bench_line_cycles,256
udc_remap,cell_area_um2,1.08315e+06
udc_remap,core_area_um2,4.22534e+06
udc_remap,die_area_um2,4.31673e+06
udc_remap,excepted_endpoints,1618
udc_remap,exceptions,12
udc_remap,hold_slack_ns,0.054138
udc_remap,max_delays_ns,68.079
udc_remap,period_ns,7.246
udc_remap,power_mw,49.7055
udc_remap,setup_slack_ns,0.474746
udc_remap,synth_cells,48522
udc_remap,timed_endpoints,37530
udc_remap,wire_length_um,4.79599e+06
udc_remap_compact,bench_line_cycles,256
udc_remap_compact,cell_area_um2,1.08514e+06
udc_remap_compact,core_area_um2,3.36115e+06
udc_remap_compact,die_area_um2,3.44272e+06
udc_remap_compact,excepted_endpoints,1618
udc_remap_compact,exceptions,12
udc_remap_compact,hold_slack_ns,0.056993
udc_remap_compact,max_delays_ns,68.079
udc_remap_compact,period_ns,7.246
udc_remap_compact,power_mw,50.7168
udc_remap_compact,setup_slack_ns,0.304166
udc_remap_compact,synth_cells,48522
udc_remap_compact,timed_endpoints,37530
udc_remap_compact,wire_length_um,4.9426e+06
udc_remap_compact_metal,bench_line_cycles,256
udc_remap_compact_metal,cell_area_um2,1.08514e+06
udc_remap_compact_metal,core_area_um2,3.36115e+06
udc_remap_compact_metal,die_area_um2,3.44272e+06
udc_remap_compact_metal,excepted_endpoints,1624
udc_remap_compact_metal,exceptions,12
udc_remap_compact_metal,hold_slack_ns,0.056983
udc_remap_compact_metal,max_delays_ns,68.079
udc_remap_compact_metal,period_ns,7.246
udc_remap_compact_metal,power_mw,50.8686
udc_remap_compact_metal,setup_slack_ns,0.16078
udc_remap_compact_metal,synth_cells,48277
udc_remap_compact_metal,timed_endpoints,37552
udc_remap_compact_metal,wire_length_um,4.97764e+06
udc_remap_eco,bench_line_cycles,256
udc_remap_eco,cell_area_um2,1.08577e+06
udc_remap_eco,cells_disturbed,1
udc_remap_eco,core_area_um2,4.22534e+06
udc_remap_eco,die_area_um2,4.31673e+06
udc_remap_eco,excepted_endpoints,1624
udc_remap_eco,exceptions,12
udc_remap_eco,hold_slack_ns,0.054139
udc_remap_eco,max_delays_ns,68.079
udc_remap_eco,period_ns,7.246
udc_remap_eco,power_mw,49.8184
udc_remap_eco,setup_slack_ns,0.474703
udc_remap_eco,synth_cells,48277
udc_remap_eco,timed_endpoints,37552
udc_remap_eco,wire_length_um,4.81575e+06
udc_remap_metal,bench_line_cycles,256
udc_remap_metal,cell_area_um2,1.08315e+06
udc_remap_metal,core_area_um2,4.22534e+06
udc_remap_metal,die_area_um2,4.31673e+06
udc_remap_metal,excepted_endpoints,1624
udc_remap_metal,exceptions,12
udc_remap_metal,hold_slack_ns,0.054138
udc_remap_metal,max_delays_ns,68.079
udc_remap_metal,period_ns,7.246
udc_remap_metal,power_mw,49.8393
udc_remap_metal,setup_slack_ns,0.475089
udc_remap_metal,synth_cells,48277
udc_remap_metal,timed_endpoints,37552
udc_remap_metal,wire_length_um,4.82358e+06
