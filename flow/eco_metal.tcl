# Change-order stage in metal only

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

# Cure antennas on the changed nets with metal bridges alone, so the router adds no cell
set ::eco_route_options {-bridge_antennas}

# Keep the start: every cell's master, place and status, fill included
set start_cells [eco_snapshot $block]
set fill_before [eco_fill_count $block]
eco_progress "start: [dict size $start_cells] cells and $fill_before fill cells, from $::env(FLOW_DEF)"

# Time the start on freshly extracted wires
source $::env(ECO_EDITS)
set target_names [concat [lmap rewire $eco_rewires { lindex $rewire 0 }] [lmap flop $eco_flops { lindex $flop 0 }]]
set before [eco_timing_extracted before [lmap rewire $eco_rewires { lindex $rewire 0 }]]

# Find the spares that are still free, by type and group, and let this stage wire them
unset_dont_touch [get_cells spare_*]
unset_dont_touch [get_nets spare_*]
set free [eco_free_spares $block]
set free_before [eco_spare_counts $free]
eco_progress "[llength $free] free spares"
global_route -start_incremental

# Create the new nets
foreach name $eco_new_nets {
  odb::dbNet_create $block [eco_escape $name]
}

# Give each mapped cell a free spare of its type in its own island, nearest to where its known nets lie, and each
# new register a spare flop of the island named for it. No cell takes another island's spare. The mapping is
# already fitted to each island's spares, and a spare far off would carry its stage's nets across the block. A new
# register whose island has no free leaf of its clock within reach takes the nearest spare flop that has one
set anchors [eco_anchors $block $eco_cells $eco_rewires $eco_flops]
set islands $eco_islands
set assigned [dict create]
foreach cell $eco_cells {
  lassign $cell name master connections
  set island [dict get $islands $name]
  set spare [eco_take_spare $master [dict get $anchors $name] $island 1]
  if {$spare eq ""} { error "$eco: no free spare $master left in island $island for $name" }
  dict set assigned $name $spare
}
set flop_spares [dict create]
foreach flop $eco_flops {
  lassign $flop name master clock connections shared
  if {![dict exists $scan_swaps $master]} { error "$eco: $name is a $master, which has no scan version" }
  set island [dict get $islands $name]
  set spare [eco_take_flop $block [dict get $scan_swaps $master] [dict get $anchors $name] $island $clock \
    [ord::microns_to_dbu $eco_flop_leaf_reach]]
  if {$spare eq ""} { error "$eco: no free spare flop with a free leaf of $clock within $eco_flop_leaf_reach um for $name" }
  eco_progress [format "%s takes %s, %.0f um from a free leaf of %s" $name [$spare getName] \
    [ord::dbu_to_microns [expr {int([eco_leaf_distance [eco_center $spare] $clock])}]] $clock]
  dict set flop_spares $name $spare
}

# Trade spares of a type between cells, and with free ones, while that shortens the wires, since a short
# wire is the only speed that spares of the smallest drive can be given
set assigned [eco_shorten_wires $block $eco_cells $eco_rewires $eco_flops $assigned $flop_spares $islands]

# Wire the cells and registers into their spares
set used {}
foreach cell $eco_cells {
  lassign $cell name master connections
  set spare [dict get $assigned $name]
  foreach {pin net} $connections {
    eco_connect $spare $pin [eco_net $block $net]
  }
  lappend used [list $name $spare]
}
eco_progress "mapped [llength $eco_cells] cells onto spares"

# Each new register takes a free sink of a clock leaf, its reset and scan enable from a register that shares
# them, and a link of the nearest chain of its clock
set new_flops {}
foreach flop $eco_flops {
  lassign $flop name master clock connections shared
  set spare [dict get $flop_spares $name]
  foreach {pin net} $connections {
    eco_connect $spare $pin [eco_net $block $net]
  }
  eco_attach_flop $block $spare $clock $shared 0
  lappend used [list $name $spare]
  lappend new_flops $spare
}
eco_progress "mapped [llength $new_flops] registers onto spare flops"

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

# Take the old cones' cells, which now drive nothing, off the nets they load
set isolated [eco_isolate_dead $block $old_nets]
eco_progress "tied off [llength $isolated] cells of the old cones"

# Keep the nets that the change loads further within the kit's fanout limit
set split [eco_split_fanout $block $max_fanout]
eco_progress "$split nets split behind spare buffers"

# Route the touched nets
eco_route_clean $block $out
eco_progress "routed"

# Route again alone, longest first, the touched nets whose wire runs far around their pins. Routed together,
# ECO 2's emit_1 nets contend for the narrow channel between the coef_1_lo SRAM and the core's east edge, and the
# router takes some of them about 1 mm around the SRAM's west end
set detours {}
foreach name [dict keys $::eco_all_touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
  set points [concat [lmap iterm [$net getITerms] { eco_center [$iterm getInst] }] [lmap bterm [$net getBTerms] {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }]]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set span [ord::dbu_to_microns [expr {int([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]]
  set length [ord::dbu_to_microns [[$net getWire] getLength]]
  if {$length > $eco_detour_ratio * $span + $eco_detour_margin} { lappend detours [list $name $length $span] }
}
foreach entry [lsort -real -decreasing -index 1 $detours] {
  lassign $entry name length span
  set net [$block findNet $name]

  # Join one load to the net again, so that the global router takes the net as edited
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $net
      break
    }
  }
  eco_route_clean $block $out
  eco_progress [format "%s routed again alone: %.1f um, from %.1f um, over pins %.1f um apart" $name \
    [ord::dbu_to_microns [[$net getWire] getLength]] $length $span]
}

# Buffer the touched nets left slow or over the slew limit, and route them again
set buffered [eco_buffer_slow_nets $block $out $eco_buffer_margin $eco_slew_limit $eco_long_wire $eco_buffer_rounds]
eco_progress "$buffered nets buffered and routed again"

# Time the touched nets
set targets [concat [lmap rewire $eco_rewires { lindex $rewire 0 }] [lmap spare $new_flops { $spare getName }]]
set after [eco_timing_extracted after $targets]

# Check the result: no cell added, removed, moved or resized, and the fill as it was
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
set fill_after [eco_fill_count $block]
eco_progress "$drc_count router rule violations, $antenna_violations antenna violations, $wiring_faults opens or dead ends, $loops loops"

# Write the changed design
write_db $out/udc_remap.odb
write_def $out/udc_remap.def
write_verilog $out/udc_remap.v
eco_progress "wrote $out/udc_remap.def"

# Report what changed: cells, spares by type and group, the longest new wire and the changed registers' slack
set changes [eco_changes $block $start_cells $out/changes.txt]
set free_after [eco_spare_counts [eco_free_spares $block]]
eco_report $out/eco_report.txt $before $before $after $changes $fill_before $fill_after $drc_count $antenna_violations $wiring_faults $loops
eco_spare_report $out/spares.txt $used $free_before $free_after $block

# List the touched nets whose new wire, or growth of a wire of the base, is over the listing length
set long_wires {}
foreach name [dict keys $::eco_all_touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [ord::dbu_to_microns [$wire getLength]]}]
  set start [ord::dbu_to_microns [dict get $::eco_start_lengths $name]]
  set added [expr {$length - $start}]
  if {$added > $eco_long_wire} {
    lappend long_wires [list $name [expr {$start > 0 ? "grown" : "new"}] $added $length]
  }
}
set channel [open $out/long_wires.txt w]
puts $channel [format "touched nets with over %g um of new wire" $eco_long_wire]
puts $channel [format "%-40s %-6s %10s %10s" net kind added length]
foreach entry [lsort -real -decreasing -index 2 $long_wires] {
  puts $channel [format "%-40s %-6s %10.1f %10.1f" {*}$entry]
}
close $channel
eco_progress "[llength $long_wires] touched nets with over $eco_long_wire um of new wire, listed in $out/long_wires.txt"
source flow/stage_report.tcl
eco_progress "done in [expr {[clock seconds] - $started}] s"
set disturbed [expr {[dict get $changes added] + [dict get $changes removed] + [dict get $changes moved] + [dict get $changes resized]}]
if {$disturbed || $fill_after != $fill_before} {
  error "$eco: a change in metal only touched $disturbed cells and left $fill_after of $fill_before fill cells"
}
if {$drc_count || $antenna_violations || $wiring_faults} {
  error "$eco: the changed layout has $drc_count router rule violations, $antenna_violations antenna violations and $wiring_faults opens or dead ends"
}
