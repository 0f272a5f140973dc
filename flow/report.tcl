# Stage report

# Fail on an endpoint that no constraint reaches. The spare flops' clock pins are tied off until a change
# order uses them, so the timer counts them as unclocked: those are listed, not failed
with_output_to_variable gaps { check_setup -verbose }
set spare_clocks [get_pins -quiet spare_*/CLK]
set others {}
foreach line [split $gaps "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match spare_*/CLK $name]} continue
  if {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} $name -> count] && $count == [llength $spare_clocks]} continue
  lappend others $line
}
if {[llength $spare_clocks]} {
  puts "$stage: [llength $spare_clocks] spare flops with tied clocks, not timed"
}
if {[llength $others]} {
  puts $gaps
  error "$stage: check_setup found unconstrained ports or endpoints"
}

# Report timing at the slow corner with derates and uncertainty
estimate_parasitics -placement
file mkdir $build/$stage
set report $build/$stage/timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts "$stage: worst setup slack [format %.3f [sta::worst_slack -max]] ns, total negative [format %.3f [sta::total_negative_slack -max]] ns"
puts "$stage: worst hold slack [format %.3f [sta::worst_slack -min]] ns"
report_design_area
puts "$stage: report in $report"
