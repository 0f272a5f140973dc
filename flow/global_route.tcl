# Global routing stage

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set stage global_route

# Keep the reserves free through this stage's legalization too
set block [ord::get_db_block]
source flow/reserves.tcl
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

# Put a diode beside every SRAM input that logic drives. An SRAM input has a gate area of 0.2 um2, so 40 um2 of
# Metal2 and Metal3 on its side of the next via reaches the ratio of 200; run 6 left one such net at 331, which the
# router's own check after detailed routing put at 198. Tied inputs have short nets and get none
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diode_height [$diode_master getHeight]
set halo [ord::microns_to_dbu $macro_halo]
set diodes 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} { continue }
  set box [$macro getBBox]
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$pin getMTerm] getIoType] ne "INPUT"} { continue }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
    }
    if {$tied} { continue }
    set pin_box [$pin getBBox]
    if {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]} {
      set y [expr {[$box yMin] - $halo - $diode_height}]
    } else {
      set y [expr {[$box yMax] + $halo}]
    }
    set diode [odb::dbInst_create $block $diode_master macro_diode_$diodes]
    $diode setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
puts "global_route: $diodes diodes at SRAM inputs"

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
