# Change-order stage

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/eco_settings.tcl
source flow/eco_procs.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set slow_extraction_rules $::env(ECO_SLOW_RULES)
set fast_extraction_rules $::env(ECO_FAST_RULES)
set eco $::env(ECO_NAME)
set stage $eco
set out $::env(ECO_OUT)
file mkdir $out
set started [clock seconds]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Keep the start: every cell's master, place and status
set start_cells [eco_snapshot $block]
eco_progress "start: [dict size $start_cells] cells without fill, from $::env(FLOW_DEF)"

# Time the start on freshly extracted wires
source $::env(ECO_EDITS)
set target_names [concat [lmap rewire $eco_rewires { lindex $rewire 0 }] [lmap flop $eco_flops { lindex $flop 0 }]]
set before [eco_timing_extracted before [lmap rewire $eco_rewires { lindex $rewire 0 }]]

# Open a session of route edits, and take the fill out of the rows
global_route -start_incremental
set fill_before [eco_fill_count $block]
remove_fillers
eco_progress "removed $fill_before fill cells"

# Create the new nets and the copied cells
foreach name $eco_new_nets {
  odb::dbNet_create $block [eco_escape $name]
}
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] [eco_escape $name]]
  if {$inst eq "NULL"} { error "$eco: can't create $name ($master)" }
  foreach {pin net} $connections {
    eco_connect $inst $pin [eco_net $block $net]
  }
  lappend new_insts $inst
}
eco_progress "created [llength $eco_new_nets] nets and [llength $eco_cells] cells"

# Create the new registers as scan flops, with their data and outputs
set new_flops {}
foreach flop $eco_flops {
  lassign $flop name master clock connections shared
  if {![dict exists $scan_swaps $master]} { error "$eco: $name is a $master, which has no scan version" }
  set scan_master [dict get $scan_swaps $master]
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] [eco_escape $name]]
  if {$inst eq "NULL"} { error "$eco: can't create $name ($scan_master)" }
  foreach {pin net} $connections {
    eco_connect $inst $pin [eco_net $block $net]
  }
  lappend new_insts $inst
  lappend new_flops [list $inst $clock $shared]
}
eco_progress "created [llength $new_flops] registers"

# Move each rewired register's data input to its new cone
set old_nets {}
foreach rewire $eco_rewires {
  lassign $rewire name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "$eco: no register $name in the base" }
  set old [[$inst findITerm $pin] getNet]
  if {$old ne "NULL"} { lappend old_nets [$old getName] }
  eco_connect $inst $pin [eco_net $block $net]
}
eco_progress "rewired [llength $eco_rewires] register inputs"

# Remove the old cones' cells that now drive nothing
set removed [eco_remove_dead $block $old_nets]
eco_progress "removed [llength $removed] cells of the old cones"

# Place the new cells between what drives them and what they drive
eco_spread $block $new_insts

# Hang each new register on a clock leaf, a reset, the scan enable and a scan chain near it, then put the
# copied cells beside the registers they feed
foreach entry $new_flops {
  lassign $entry inst clock shared
  eco_attach_flop $block $inst $clock $shared
}
eco_place_cones $block [lrange $new_insts 0 [expr {[llength $eco_cells] - 1}]]

# Legalize the new cells in free sites, the others locked in place
eco_legalize $block $start_cells

# Route the touched nets
eco_route_clean $block $out
eco_progress "routed"

# Repair setup and limits on the touched paths only, on slow-corner wires, then hold on fast-corner wires as
# the base's flow does; legalize and route what each repair changed
set routed [eco_timing_extracted routed $target_names]
if {[eco_repair $block setup $eco_setup_margin]} {
  eco_legalize $block $start_cells
  eco_route_clean $block $out
  eco_progress "setup repairs routed"
}
extract_parasitics -for_timing -ext_model_file $fast_extraction_rules
if {[eco_repair $block hold $eco_hold_margin]} {
  eco_legalize $block $start_cells
  eco_route_clean $block $out
  eco_progress "hold repairs routed"
}

# Repair antennas on the rerouted nets
for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
  set violations [check_antennas]
  eco_progress "antenna check, round $round: $violations nets"
  if {$violations == 0} break
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  eco_legalize $block $start_cells
  eco_route_clean $block $out
}

# Fill the rows again and tie the supplies
filler_placement $fill_cells
source flow/supplies.tcl
set fill_after [eco_fill_count $block]
eco_progress "fill cells: $fill_before before, $fill_after after"

# Check the result
check_placement -verbose
set faults [eco_wiring_faults $block]
set loops [llength [lsearch -all -index 0 $faults Loop]]
set wiring_faults [expr {[llength $faults] - $loops}]
drt::check_drc -output_file $out/drc.rpt
set markers [open $out/drc.rpt]
set drc_count [regexp -all {violation type} [read $markers]]
close $markers
set antenna_violations [check_antennas -report_file $out/antennas.rpt]
foreach net {VDD VSS} {
  check_power_grid -net $net
}
eco_progress "$drc_count router rule violations, $antenna_violations antenna violations, $wiring_faults opens or dead ends, $loops loops"

# Write the changed design
write_db $out/udc_remap.odb
write_def $out/udc_remap.def
write_verilog $out/udc_remap.v
eco_progress "wrote $out/udc_remap.def"

# Count what changed and time the result on freshly extracted wires
set changes [eco_changes $block $start_cells $out/changes.txt]
set after [eco_timing_extracted after $target_names]
eco_report $out/eco_report.txt $before $routed $after $changes $fill_before $fill_after $drc_count $antenna_violations $wiring_faults $loops
source flow/stage_report.tcl
eco_progress "done in [expr {[clock seconds] - $started}] s"
if {$drc_count || $antenna_violations || $wiring_faults} {
  error "$eco: the changed layout has $drc_count router rule violations, $antenna_violations antenna violations and $wiring_faults opens or dead ends"
}
