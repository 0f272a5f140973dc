# Test inputs in functional mode

# Hold test mode and shift enable off, as the system does outside test
set_case_analysis 0 [get_ports {scan_mode scan_en}]
