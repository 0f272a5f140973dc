# udc_remap, functional mode of the 150 MHz speed grade: the pixel clock at 6.666 ns, and every port budget,
# test input and crossing as in the 138 MHz set; the crossings' bounds follow the pixel period

source constraints/clocks_fast_func.sdc
source constraints/design.sdc
source constraints/test_func.sdc
source constraints/ports.sdc
source constraints/scan.sdc
source constraints/scan_func.sdc
source constraints/crossings.sdc
