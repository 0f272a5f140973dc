# Flow and sign-off extraction compared

source flow/settings.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach library $slow_libraries {
  read_liberty $library
}
read_def $::env(CHECKED_DEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set count [expr {[info exists ::env(ENDPOINTS)] ? $::env(ENDPOINTS) : 20}]

# Take the worst setup endpoints of clk_pix and their slacks from a report
proc worst_endpoints {count} {
  with_output_to_variable text { report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -format end }
  set slacks {}
  set group ""
  foreach line [split $text "\n"] {
    if {[regexp {group (\S+)} $line -> group]} continue
    if {$group eq "clk_pix" && [regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
      lappend slacks $pin $slack
    }
  }
  if {[llength $slacks] < 2 * $count} {
    error "compare_extraction: found [expr {[llength $slacks] / 2}] clk_pix endpoints, wanted $count"
  }
  return $slacks
}

# Time on the flow's slow-corner extraction
puts "compare_extraction: flow extraction with $slow_extraction_rules"
extract_parasitics -for_timing -ext_model_file $slow_extraction_rules
set flow [worst_endpoints $count]

# Time on the sign-off's parasitics
puts "compare_extraction: sign-off parasitics $::env(SPEF)"
read_spef $::env(SPEF)
set signoff [dict create {*}[worst_endpoints [expr {4 * $count}]]]

# List both and the difference
set differences {}
puts [format "%-56s %9s %9s %9s" endpoint flow sign-off flow-so]
foreach {pin slack} $flow {
  if {![dict exists $signoff $pin]} {
    set signoff_slack [get_property [get_pins $pin] slack_max]
  } else {
    set signoff_slack [dict get $signoff $pin]
  }
  set difference [expr {$slack - $signoff_slack}]
  lappend differences $difference
  puts [format "%-56s %9.3f %9.3f %+9.3f" $pin $slack $signoff_slack $difference]
}
puts [format "compare_extraction: %d endpoints, flow minus sign-off from %+.3f to %+.3f ns, mean %+.3f ns" $count \
  [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] [expr {[tcl::mathop::+ {*}$differences] / $count}]]
