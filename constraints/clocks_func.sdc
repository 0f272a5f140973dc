# Functional clocks

# Pixel clock, 138 MHz
create_clock -name clk_pix -period 7.246 [get_ports clk_pix]
set_clock_uncertainty -setup 0.22 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

# APB clock, 48 MHz
create_clock -name clk_apb -period 20.833 [get_ports clk_apb]
set_clock_uncertainty -setup 0.6 [get_clocks clk_apb]
set_clock_uncertainty -hold 0.05 [get_clocks clk_apb]
