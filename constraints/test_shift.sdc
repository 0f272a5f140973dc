# Test inputs in scan shift

# Hold test mode and shift enable on, as the tester does while it shifts
set_case_analysis 1 [get_ports {scan_mode scan_en}]
