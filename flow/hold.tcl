# Hold repair

# Repair hold at both corners in functional mode; the slow corner binds into the SRAMs
puts "$stage: hold repair, margin $hold_margin ns"
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Repair the shift paths too, with the shift mode's case values. Hold does not depend on the period, but setup
# is judged here at the functional one, which the scan inputs' 10 ns budget misses, so setup may not stop the repair
puts "$stage: hold repair with scan_en and scan_mode high"
unset_case_analysis [get_ports {scan_mode scan_en scan_in[*]}]
set_case_analysis 1 [get_ports {scan_mode scan_en}]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement

# Return to the functional case values
unset_case_analysis [get_ports {scan_mode scan_en}]
set_case_analysis 0 [get_ports {scan_mode scan_en scan_in[*]}]
