# Detailed routing stage

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set stage detailed_route
set_max_transition $repair_max_slew [current_design]
file mkdir $build/detailed_route

# Take the global routes
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $::env(FLOW_GUIDES)

# Fill the rows first: fill cells placed before routing stay clean, and decap cells would break Metal1 spacing
puts "detailed_route: fill cells"
filler_placement $fill_cells
source flow/supplies.tcl
check_placement -verbose

# Route, curing antennas at the end
puts "detailed_route: routing"
detailed_route -output_drc $build/detailed_route/violations.rpt -droute_end_iter 64 -verbose 1

# Repair setup on wires extracted as the sign-off reads the slow corner, then hold as it reads the fast one; each
# round routes its changes again
puts "detailed_route: setup repair on slow-corner wires"
repair_routed_timing -setup_margin $routed_setup_margin -skip_hold \
  -extract_args [list -ext_model_file $slow_extraction_rules] -route_args [list -output_drc $build/detailed_route/violations.rpt]
puts "detailed_route: hold repair on fast-corner wires"
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $fast_extraction_rules] -route_args [list -output_drc $build/detailed_route/violations.rpt]
source flow/supplies.tcl
check_placement -verbose
check_antennas -report_file $build/detailed_route/antennas.rpt

# Write the routed design
write_db $build/detailed_route/udc_remap.odb
write_def $build/detailed_route/udc_remap.def
write_verilog $build/detailed_route/udc_remap.v
puts "detailed_route: wrote $build/detailed_route/udc_remap.def"
