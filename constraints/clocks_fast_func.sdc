# Functional clocks of the 150 MHz speed grade

# Pixel clock, 150 MHz
create_clock -name clk_pix -period 6.666 [get_ports clk_pix]
set_clock_uncertainty -setup 0.22 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

# APB clock, 48 MHz, as in the specification's grade
create_clock -name clk_apb -period 20.833 [get_ports clk_apb]
set_clock_uncertainty -setup 0.6 [get_clocks clk_apb]
set_clock_uncertainty -hold 0.05 [get_clocks clk_apb]
