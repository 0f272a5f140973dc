# Stage report behind the tree

# Fail on an endpoint that no constraint reaches. Behind the tree the input budgets name a reference pin,
# and the timer then counts an input that nothing reads as unconstrained, and the spare flops' tied clock
# pins as unclocked: those are listed, not failed
with_output_to_variable gaps { check_setup -verbose }
set spare_clocks [get_pins -quiet spare_*/CLK]
set unread {}
set others {}
foreach line [split $gaps "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match spare_*/CLK $name]} continue
  if {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} $name -> count] && $count == [llength $spare_clocks]} continue
  if {[string match "Warning:*" $name]} continue
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input" && [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0} {
    lappend unread $name
  } else {
    lappend others $line
  }
}
if {[llength $unread]} {
  puts "$stage: unread inputs, not timed: $unread"
}
if {[llength $spare_clocks]} {
  puts "$stage: [llength $spare_clocks] spare flops with tied clocks, not timed"
}
if {[llength $others]} {
  puts $gaps
  error "$stage: check_setup found unconstrained ports or endpoints"
}

# Report setup at the slow corner, hold at both, the trees and the limits
file mkdir $build/$stage
set report $build/$stage/timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $report
report_checks -path_delay min -corner slow -group_path_count 5 -digits 3 >> $report
report_clock_latency >> $report
report_clock_skew >> $report
report_clock_skew -hold >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

puts [format "%s: setup at slow, worst %.3f ns, total negative %.3f ns" $stage [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts [format "%s: hold, worst %.3f ns at fast, %.3f ns at slow" $stage [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
report_clock_skew -corner slow
report_clock_skew -hold -corner fast

# Compare the SRAMs' clock arrival with the flops' at the slow corner
proc late_clock_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { error "no rising clock arrival at [get_full_name $pin]" }
  return $late
}
proc arrival_range {pins} {
  set arrivals [lmap pin $pins { late_clock_arrival $pin }]
  format "%d pins, %.3f to %.3f ns, mean %.3f ns" [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set sram_clocks [get_pins *u_mem/A_CLK]
set flop_clocks [lmap pin [all_registers -clock_pins -rise_clock clk_pix] { expr {[string match *u_mem/* [get_full_name $pin]] ? [continue] : $pin} }]
puts "$stage: clk_pix at flops, [arrival_range $flop_clocks]"
puts "$stage: clk_pix at SRAMs, [arrival_range $sram_clocks]"
puts "$stage: clk_apb at flops, [arrival_range [all_registers -clock_pins -rise_clock clk_apb]]"
report_design_area
puts "$stage: report in $report"
