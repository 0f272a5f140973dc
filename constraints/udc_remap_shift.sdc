# udc_remap, scan shift

source constraints/clocks_shift.sdc
source constraints/design.sdc
source constraints/test_shift.sdc
source constraints/ports.sdc
source constraints/scan.sdc
source constraints/crossings.sdc
