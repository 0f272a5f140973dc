# Stage report

# Fail on an endpoint that no constraint reaches
with_output_to_variable gaps { check_setup -verbose }
if {[string trim $gaps] ne ""} {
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
