# Final stage

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set stage final
file mkdir $build/final

# Check the routed design
source flow/supplies.tcl
check_placement -verbose
set wiring_faults [check_wiring]
puts "final: $wiring_faults wiring faults"
drt::check_drc -output_file $build/final/drc.rpt
set markers [open $build/final/drc.rpt]
puts "final: [regexp -all {violation type} [read $markers]] router rule violations"
close $markers
set antenna_violations [check_antennas -report_file $build/final/antennas.rpt]
puts "final: $antenna_violations antenna violations"
foreach net {VDD VSS} {
  puts "final: checking $net"
  check_power_grid -net $net
}

# Write the final design before extraction, which drops the router's patches
write_db $build/final/udc_remap.odb
write_def $build/final/udc_remap.def
write_verilog $build/final/udc_remap.v
puts "final: wrote $build/final/udc_remap.def"

# Time the extracted layout, setup on slow-corner wires and hold on fast-corner ones
puts "final: extraction at the slow corner"
extract_parasitics -for_timing -ext_model_file $slow_extraction_rules
source flow/stage_report.tcl
puts "final: extraction at the fast corner"
extract_parasitics -for_timing -ext_model_file $fast_extraction_rules
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $report
puts [format "final: hold at fast on fast-corner wires, worst %.3f ns" [sta::worst_slack -min -corner fast]]
