name,figure,value
udc_remap,bench_line_cycles,256
udc_remap,cell_area_um2,1.07172e+06
udc_remap,core_area_um2,4.22534e+06
udc_remap,die_area_um2,4.31673e+06
udc_remap,excepted_endpoints,1614
udc_remap,exceptions,12
udc_remap,hold_slack_ns,0.064339
udc_remap,max_delays_ns,68.079
udc_remap,period_ns,7.246
udc_remap,power_mw,87.4243
udc_remap,setup_slack_ns,0.388003
udc_remap,synth_cells,48608
udc_remap,timed_endpoints,37386
udc_remap,wire_length_um,4.55172e+06
