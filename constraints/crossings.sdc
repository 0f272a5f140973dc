# Clock crossings and asynchronous inputs

set pixel_period [get_property [get_clocks clk_pix] period]
set apb_period [get_property [get_clocks clk_apb] period]

# APB to pixel: held words and their request pass two-flop synchronizers, so bound the wire skew to one pixel period
set_max_delay -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_pix] $pixel_period
# APB to pixel: a synchronizer needs no hold check, and the bound above stays
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_pix]

# Pixel to APB: the acknowledge, the read data held behind it and the status bits, bounded alike
set_max_delay -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_apb] $pixel_period
# Pixel to APB: no hold check behind a synchronizer
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_apb]

# Pixel reset input: asserted at any time and released through reset_sync, so only the wire is bounded
set_max_delay -ignore_clock_latency -from [get_ports rst_pix_n] $pixel_period
# Pixel reset input: no hold check on an asynchronous input
set_false_path -hold -from [get_ports rst_pix_n]

# APB reset input: bounded alike on the APB clock
set_max_delay -ignore_clock_latency -from [get_ports rst_apb_n] $apb_period
# APB reset input: no hold check on an asynchronous input
set_false_path -hold -from [get_ports rst_apb_n]
