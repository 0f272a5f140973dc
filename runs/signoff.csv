name,figure,value
udc_remap,bench_line_cycles,256
udc_remap,cell_area_um2,1.09389e+06
udc_remap,core_area_um2,4.22534e+06
udc_remap,die_area_um2,4.31673e+06
udc_remap,excepted_endpoints,1614
udc_remap,exceptions,12
udc_remap,hold_slack_ns,0.062581
udc_remap,max_delays_ns,68.079
udc_remap,period_ns,7.246
udc_remap,power_mw,88.5529
udc_remap,setup_slack_ns,0.140682
udc_remap,synth_cells,48608
udc_remap,timed_endpoints,37386
udc_remap,wire_length_um,4.56975e+06
udc_remap_eco,bench_line_cycles,256
udc_remap_eco,cell_area_um2,1.0967e+06
udc_remap_eco,cells_disturbed,2
udc_remap_eco,core_area_um2,4.22534e+06
udc_remap_eco,die_area_um2,4.31673e+06
udc_remap_eco,excepted_endpoints,1620
udc_remap_eco,exceptions,12
udc_remap_eco,hold_slack_ns,0.062581
udc_remap_eco,max_delays_ns,68.079
udc_remap_eco,period_ns,7.246
udc_remap_eco,power_mw,88.6983
udc_remap_eco,setup_slack_ns,0.13514
udc_remap_eco,synth_cells,48842
udc_remap_eco,timed_endpoints,37408
udc_remap_eco,wire_length_um,4.59179e+06
udc_remap_metal,bench_line_cycles,256
udc_remap_metal,cell_area_um2,1.09389e+06
udc_remap_metal,core_area_um2,4.22534e+06
udc_remap_metal,die_area_um2,4.31673e+06
udc_remap_metal,excepted_endpoints,1620
udc_remap_metal,exceptions,12
udc_remap_metal,hold_slack_ns,0.062581
udc_remap_metal,max_delays_ns,68.079
udc_remap_metal,period_ns,7.246
udc_remap_metal,power_mw,88.7765
udc_remap_metal,setup_slack_ns,0.110434
udc_remap_metal,synth_cells,48842
udc_remap_metal,timed_endpoints,37408
udc_remap_metal,wire_length_um,4.61454e+06
