# Functional port budgets

# Drive every input and the clocks from a buffer
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Load the outputs
set_load 0.010 [get_ports {pix_ready apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]
set_load 0.015 [get_ports {emit_data[*] emit_valid[*]}]

source /opt/signoff/sdc.tcl

# Input stream, west edge
set outside [at_mean_arrival clk_pix]
set_input_delay {*}$outside -max 2.9 [get_ports {pix_data[*] pix_valid pix_sof pix_eol}]
set_input_delay {*}$outside -min 0.0 [get_ports {pix_data[*] pix_valid pix_sof pix_eol}]
set_output_delay {*}$outside -max 2.9 [get_ports pix_ready]
set_output_delay {*}$outside -min 0.0 [get_ports pix_ready]

# Emitter output, east edge
set_output_delay {*}$outside -max 3.6 [get_ports {emit_data[*] emit_valid[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {emit_data[*] emit_valid[*]}]

# APB3, south edge
set outside [at_mean_arrival clk_apb]
set_input_delay {*}$outside -max 10.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Reset inputs, south edge, bounded further with the crossings
set_input_delay {*}[at_mean_arrival clk_pix] 0.0 [get_ports rst_pix_n]
set_input_delay {*}[at_mean_arrival clk_apb] 0.0 [get_ports rst_apb_n]
