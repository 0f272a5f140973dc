# Global routing stage

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set stage global_route
set_max_transition $repair_max_slew [current_design]
file mkdir $build/global_route

# Route signals on Metal1 to Metal5, with less capacity on the crowded lower layers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
puts "global_route: routing"
global_route -congestion_report_file $build/global_route/congestion.rpt -verbose

# Repair on the routes' parasitics
estimate_parasitics -global_routing
puts [format "global_route: before repair, setup %.3f ns at slow, hold %.3f ns at fast" [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
repair_design
repair_timing -setup -setup_margin $setup_margin
source flow/hold.tcl

# Protect long nets with diodes, and place the new cells
puts "global_route: antenna repair"
repair_antennas $antenna_cell -ratio_margin $antenna_margin
source flow/supplies.tcl
detailed_placement
check_placement -verbose

# Reroute the nets around the overflow that the repairs left
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

source flow/stage_report.tcl

# Write the globally routed design with its guides
write_guides $build/global_route/udc_remap.guide
write_db $build/global_route/udc_remap.odb
write_def $build/global_route/udc_remap.def
write_verilog $build/global_route/udc_remap.v
puts "global_route: wrote $build/global_route/udc_remap.def"
