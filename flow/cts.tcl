# Clock tree stage

set timing_corners {slow fast}
source flow/setup.tcl
set stage cts
set_max_transition $repair_max_slew [current_design]

# Put a buffer at every data port
puts "cts: port buffers"
buffer_ports

# Buffer the scan inputs by hand: buffer_ports leaves out inputs under case analysis, and these switch in shift
foreach port [get_ports {scan_in[*]}] {
  insert_buffer -buffer_cell $scan_in_buffer -net [get_nets -of_objects $port] -buffer_name scan_in_buffer -net_name scan_in_buffered
}
detailed_placement

# Clock the emitter output registers from one buffer of their own, so that the tree builder gives them a
# subtree of their own and balances it as one group
set emit_registers [get_fanin -to [get_ports {emit_data[*] emit_valid[*]}] -startpoints_only -flat -only_cells]
set emit_clock_pins [lmap register $emit_registers { get_pins [get_full_name $register]/CLK }]
insert_buffer -buffer_cell $emit_clock_buffer -net [get_nets -of_objects [get_ports clk_pix]] -load_pins $emit_clock_pins \
  -buffer_name emit_clock_buffer -net_name emit_clock
puts "cts: [llength $emit_clock_pins] emitter output registers behind emit_clock_buffer"
detailed_placement

# Build the trees of both clocks, the SRAMs' clock pins included. The tree builder's timing-driven skew clocks
# the SRAMs ahead of the flops: the read data, 5.4 ns after the clock, then gets more of the period, and the
# address and enables, with some 5 ns to spare, meet the SRAMs' hold of up to 1.2 ns with fewer delay cells
puts "cts: building the clock trees, $clock_leaf_sinks sinks a leaf at most, sink slew under $clock_sink_slew ns at slow"
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_leaf_sinks -max_sink_slew $clock_sink_slew
file mkdir $build/cts
report_cts -out_file $build/cts/tree.rpt

# Port budgets follow the tree's mean arrival, so read the constraints again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup behind the tree
puts "cts: setup repair"
repair_timing -setup -setup_margin $setup_margin
detailed_placement

source flow/hold.tcl
source flow/supplies.tcl
detailed_placement
check_placement -verbose

source flow/stage_report.tcl

# Write the design with its trees
write_db $build/cts/udc_remap.odb
write_def $build/cts/udc_remap.def
write_verilog $build/cts/udc_remap.v
puts "cts: wrote $build/cts/udc_remap.def"
