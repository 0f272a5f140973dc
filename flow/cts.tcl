# Clock tree stage

set timing_corners {slow fast}
source flow/setup.tcl
set stage cts

# Keep the reserves free through this stage's legalization too: in the compact outline the tree and repair
# buffers otherwise took the free sites beside the normalize registers below the planned share
set block [ord::get_db_block]
source flow/reserves.tcl
set_max_transition $repair_max_slew [current_design]

# Put a buffer at every data port
puts "cts: port buffers"
buffer_ports

# Keep each reset port's own buffer and its net. Timing repair otherwise hung the pixel reset's synchronizer
# flops and bypass mux on the port itself, with no buffer between the port and the logic
foreach port [get_ports {rst_pix_n rst_apb_n}] {
  set port_net [get_nets -of_objects $port]
  set_dont_touch $port_net
  set_dont_touch [get_cells -of_objects [get_pins -of_objects $port_net -filter "direction==input"]]
}

# Buffer the scan inputs by hand: buffer_ports leaves out inputs under case analysis, and these switch in shift
foreach port [get_ports {scan_in[*]}] {
  insert_buffer -buffer_cell $scan_in_buffer -net [get_nets -of_objects $port] -buffer_name scan_in_buffer -net_name scan_in_buffered
}
set_dont_touch [get_cells scan_in_buffer*]
detailed_placement

# Clock the emitter output registers from one buffer of their own, so that the tree builder gives them a
# subtree of their own and balances it as one group
set emit_registers [get_fanin -to [get_ports {emit_data[*] emit_valid[*]}] -startpoints_only -flat -only_cells]
set emit_clock_pins [lmap register $emit_registers { get_pins [get_full_name $register]/CLK }]
insert_buffer -buffer_cell $emit_clock_buffer -net [get_nets -of_objects [get_ports clk_pix]] -load_pins $emit_clock_pins \
  -buffer_name emit_clock_buffer -net_name emit_clock
puts "cts: [llength $emit_clock_pins] emitter output registers behind emit_clock_buffer"
detailed_placement

# Clock the sinks in each channel between two memories, or between a memory and the core edge, from one buffer
# at the channel's mouth. The tree builder takes a clock net across a memory as a straight wire, but the router
# takes it round the memory's end, up to six times as long, and such leaves came out up to 0.3 ns after the mean.
# Do the same below each clock gate whose registers lie in more than one place: a gate's leaf that joined flops
# on both sides of a coefficient memory reached 325 ps of slew at typical
set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [$inst getBBox]
  }
}
set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]

proc channel_of {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Find the nearest memories above and below the sink
  set floor [$::core yMin]
  set ceiling [$::core yMax]
  set left [$::core xMin]
  set right [$::core xMax]
  set bounded 0
  foreach memory $::memories {
    if {$x < [$memory xMin] || $x > [$memory xMax]} continue
    if {[$memory yMax] <= $y && [$memory yMax] >= $floor} {
      set floor [$memory yMax]
      set bounded 1
    }
    if {[$memory yMin] >= $y && [$memory yMin] <= $ceiling} {
      set ceiling [$memory yMin]
      set bounded 1
    }
  }
  if {!$bounded} { return {} }

  # Take the channel's width from the memories that bound it
  foreach memory $::memories {
    if {$x < [$memory xMin] || $x > [$memory xMax]} continue
    if {[$memory yMax] == $floor || [$memory yMin] == $ceiling} {
      set left [expr {max($left, [$memory xMin])}]
      set right [expr {min($right, [$memory xMax])}]
    }
  }
  return [list $floor $ceiling $left $right]
}

# Sort the sinks of the clock port's net and of each gate's output by channel
set clock_nets [list [get_nets -of_objects [get_ports clk_pix]]]
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  lappend clock_nets [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]
}
set channel_groups {}
foreach clock_net $clock_nets {
  set channels [dict create]
  set open_sinks 0
  foreach pin [get_pins -of_objects $clock_net -filter "direction==input"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} continue
    set channel [channel_of $inst]
    if {$channel eq {}} {
      incr open_sinks
    } else {
      dict lappend channels $channel $pin
    }
  }
  if {$clock_net ne [lindex $clock_nets 0] && [dict size $channels] + ($open_sinks > 0) < 2} continue
  dict for {channel pins} $channels {
    lappend channel_groups [list $clock_net $channel $pins]
  }
}

# Put each channel's buffer outside its mouth, on the side towards the middle of the core
proc reserved {pins} {
  foreach pin $pins {
    set name [get_full_name [get_cells -of_objects $pin]]
    foreach {group patterns} $::reserve_groups {
      foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
      }
    }
  }
  return 0
}
proc compare_x {first second} {
  set first_x [[[$::block findInst [get_full_name [get_cells -of_objects $first]]] getBBox] xMin]
  set second_x [[[$::block findInst [get_full_name [get_cells -of_objects $second]]] getBBox] xMin]
  return [expr {$first_x < $second_x ? -1 : ($first_x > $second_x ? 1 : 0)}]
}
set channel_index 0
set channel_sinks 0
set halo [ord::microns_to_dbu $macro_halo]
foreach group $channel_groups {
  lassign $group clock_net channel pins
  lassign $channel floor ceiling left right
  if {($left + $right) / 2 > $core_middle} {
    set mouth [expr {$left - $halo}]
  } else {
    set mouth [expr {$right + $halo}]
  }
  set middle [expr {($floor + $ceiling) / 2}]

  # Split a group of registers that the change orders may join, where it would fill a leaf to the fanout limit:
  # the tree builder leaves such a net as it is, and a change order then finds no free sink on it. The emit_0
  # registers of the speed grade came in a group of 8
  set parts [list $pins]
  if {[llength $pins] > $clock_leaf_sinks && [llength $pins] <= $clock_fanout_limit && [reserved $pins]} {
    set sorted [lsort -command compare_x $pins]
    set half [expr {[llength $sorted] / 2}]
    set parts [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  }
  foreach part $parts {
    set buffer [insert_buffer -buffer_cell $channel_clock_buffer -net $clock_net -load_pins $part \
      -location [list [ord::dbu_to_microns $mouth] [ord::dbu_to_microns $middle]] \
      -buffer_name channel_clock_buffer_$channel_index -net_name channel_clock_$channel_index]
    set_dont_touch $buffer
    incr channel_index
    incr channel_sinks [llength $part]
  }
}
puts "cts: $channel_sinks clock sinks in $channel_index channel groups beside memories behind buffers of their own"
detailed_placement

# Clock each memory from a buffer of its own just outside the halo, at the edge that holds its pins. The tree
# builder hung two tile memories whose pins face different channels on one leaf, and the wire round the memory
# between them gave 0.76 ns of slew at one clock pin
set memory_index 0
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports clk_pix]] -filter "direction==input"] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {![[$inst getMaster] isBlock]} continue
  set macro_box [$inst getBBox]
  set pin_box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
    set y [expr {[$macro_box yMin] - $halo - [ord::microns_to_dbu 2.0]}]
  } else {
    set y [expr {[$macro_box yMax] + $halo + [ord::microns_to_dbu 2.0]}]
  }
  set buffer [insert_buffer -buffer_cell $memory_clock_buffer -net [get_nets -of_objects [get_ports clk_pix]] -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name memory_clock_buffer_$memory_index -net_name memory_clock_$memory_index]
  set_dont_touch $buffer
  incr memory_index
}
puts "cts: $memory_index memories behind clock buffers of their own at their pins"
detailed_placement

# Build the trees of both clocks, the SRAMs' clock pins included. The tree builder's timing-driven skew clocks
# the SRAMs ahead of the flops: the read data, 5.4 ns after the clock, then gets more of the period, and the
# address and enables, with some 5 ns to spare, meet the SRAMs' hold of up to 1.2 ns with fewer delay cells.
# The skew limit holds that lead and the flops' spread together, with a reserve for routing
puts "cts: building the clock trees, $clock_leaf_sinks sinks a leaf at most, slew aimed at $clock_slew_aim ns and under $clock_sink_slew ns at slow, skew under $clock_max_skew ns, spaced rule on levels: $clock_spaced_levels"

# Estimate wires from the slow corner's extraction rules. The platform's wire values make long clock wires
# slower than extraction finds them, so the tree balanced on them had its long branches come out early
set_extraction_rules_file $slow_extraction_rules
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_leaf_sinks -max_sink_slew $clock_sink_slew -max_slew $clock_slew_aim \
  -max_skew $clock_max_skew -apply_ndr $clock_spaced_levels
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
