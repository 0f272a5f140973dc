# Supply connections

# Tie cell and macro supply pins to VDD and VSS, the macros' array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_mem} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_mem} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_mem} -pin_pattern {^VSS!$} -ground
global_connect
