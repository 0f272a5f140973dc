# Placement stage

source flow/setup.tcl
set block [ord::get_db_block]
set stage place

# Keep the emitter output registers in the output channel, east of its memories, at their pins.
# Left free, the valid registers sat 600 um west of the data registers, on another branch of the tree, which
# widened the emitter ports' clock window past the plan's 0.300 ns
set channel_macros {}
foreach pattern $output_channel {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend channel_macros [$inst getBBox] }
  }
}
if {[llength $channel_macros] != 2} { error "place: the output channel's patterns match [llength $channel_macros] macros" }
lassign $channel_macros upper lower
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $macro_halo]
set region [odb::dbRegion_create $block emit_outputs]
odb::dbBox_create $region [expr {max([$upper xMax], [$lower xMax]) + $halo}] [$lower yMax] [$core xMax] [$upper yMin]
set group [odb::dbGroup_create $region emit_outputs]
set emit_registers [get_fanin -to [get_ports {emit_data[*] emit_valid[*]}] -startpoints_only -flat -only_cells]
foreach register $emit_registers {
  $group addInst [sta::sta_to_db_inst $register]
}
puts [format "place: %d emitter output registers east of the outline memories" [llength $emit_registers]]

# Keep the blend stage's registers there too. Change order 2 in metal only gates their value bits into the output
# registers through the emit islands' spares, and left to the placer they lay up to 1 mm away
set blended_registers [get_cells -hierarchical {u_emit_*.blended*}]
foreach register $blended_registers {
  $group addInst [sta::sta_to_db_inst $register]
}
puts [format "place: %d blend stage registers beside them" [llength $blended_registers]]

# Keep the APB registers at the APB pins, in a region centred on them at the core's south edge. Placed by the
# placer alone they stood 250 to 650 um east of the pins, and a change to the address decode then grew each
# address net by about 450 um to reach the APB island
set apb_x {}
foreach pin [$block getBTerms] {
  if {[string match apb_* [$pin getName]]} {
    set box [$pin getBBox]
    lappend apb_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set apb_middle [expr {([tcl::mathfunc::min {*}$apb_x] + [tcl::mathfunc::max {*}$apb_x]) / 2}]
set apb_half_width [ord::microns_to_dbu [expr {$apb_region_size(width) / 2.0}]]
set region [odb::dbRegion_create $block apb_registers]
odb::dbBox_create $region [expr {$apb_middle - $apb_half_width}] [$core yMin] [expr {$apb_middle + $apb_half_width}] \
  [expr {[$core yMin] + [ord::microns_to_dbu $apb_region_size(height)]}]
set group [odb::dbGroup_create $region apb_registers]
set apb_registers [get_cells -hierarchical {u_apb_regs.*}]
foreach register $apb_registers {
  $group addInst [sta::sta_to_db_inst $register]
}
puts [format "place: %d APB registers in %.0f x %.0f um at the APB pins" [llength $apb_registers] \
  $apb_region_size(width) $apb_region_size(height)]

# Place once to order the scan chains
puts "place: first global placement"
global_placement -density $placement_density
source flow/scan_stitch.tcl
source flow/reserves.tcl

# Place for timing
puts "place: timing-driven global placement"
global_placement -timing_driven -density $placement_density
source flow/spares.tcl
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
