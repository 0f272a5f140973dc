# Scan shift clocks

# Pixel clock port, 25 MHz from the tester
create_clock -name clk_pix -period 40.0 [get_ports clk_pix]
set_clock_uncertainty -setup 0.22 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

# APB clock port, 25 MHz from the tester
create_clock -name clk_apb -period 40.0 [get_ports clk_apb]
set_clock_uncertainty -setup 0.6 [get_clocks clk_apb]
set_clock_uncertainty -hold 0.05 [get_clocks clk_apb]
