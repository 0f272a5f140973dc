# Scan ports in functional mode

# Hold the scan inputs static, as the chip does outside test; 0 stands for either value
set_case_analysis 0 [get_ports {scan_in[*]}]

# scan_out carries only the last flop of each chain, which the tester reads in shift alone
set_false_path -to [get_ports {scan_out[*]}]
