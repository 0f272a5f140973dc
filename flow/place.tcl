# Placement stage

source flow/setup.tcl
set block [ord::get_db_block]
set stage place

# Place once to order the scan chains
puts "place: first global placement"
global_placement -density $placement_density
source flow/scan_stitch.tcl
source flow/reserves.tcl

# Place for timing
puts "place: timing-driven global placement"
global_placement -timing_driven -density $placement_density
estimate_parasitics -placement
repair_design
source flow/supplies.tcl
detailed_placement
check_placement -verbose

# Fail on an unconnected supply
foreach net {VDD VSS} {
  puts "place: checking $net"
  check_power_grid -net $net
}

source flow/report.tcl

# Write the placed design
file mkdir $build/place
write_db $build/place/udc_remap.odb
write_def $build/place/udc_remap.def
write_verilog $build/place/udc_remap.v
puts "place: wrote $build/place/udc_remap.def"
