# Scan port budgets

# Chains 0 to 6, pixel clock
set outside [at_mean_arrival clk_pix]
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Shift enable and test mode, both clocks
set_input_delay {*}$outside -max 10.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_mode}]
set outside [at_mean_arrival clk_apb]
set_input_delay {*}$outside -max 10.0 -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0.0 -add_delay [get_ports {scan_en scan_mode}]

# Chain 7, APB clock
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]
