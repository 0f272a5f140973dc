# udc_remap, functional mode

source constraints/clocks_func.sdc
source constraints/design.sdc
source constraints/test_func.sdc
source constraints/ports.sdc
source constraints/scan.sdc
source constraints/scan_func.sdc
source constraints/crossings.sdc
