# Clock insertion and port register check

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

# Time the routed design with its trees at the slow corner
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
# Take the sign-off's parasitics. Wires extracted in this session did not reach the timer, and the insertion
# came out 0.8 ns short with the same figures for every layout
if {![info exists ::env(SPEF)] || ![file exists $::env(SPEF)]} {
  error "check_clocks: no parasitics: give SPEF, the sign-off's slow corner extraction"
}
puts "check_clocks: parasitics from $::env(SPEF)"
read_spef $::env(SPEF)

set failures 0
proc judge {item passed text} {
  puts [format "%-5s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
  if {!$passed} { incr ::failures }
}

# Take the late rising clock arrival at a pin, or fail
proc late_arrival {pin} {
  sta::redirect_string_begin
  report_arrival $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "check_clocks: no rising clock arrival at [get_full_name $pin]: $text"
  }
  return $late
}

proc spread {arrivals} {
  list [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]
}

# Report the insertion delay of each clock, flops and memories apart
foreach clock {clk_pix clk_apb} {
  set flops {}
  set memories {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend memories [late_arrival $pin]
    } else {
      lappend flops [late_arrival $pin]
    }
  }
  judge "insertion $clock" [expr {[llength $flops] > 0}] \
    [format "%d flops, %.3f / %.3f / %.3f ns (least / mean / most)" [llength $flops] {*}[spread $flops]]
  if {$clock eq "clk_pix"} {
    judge "insertion $clock memories" [expr {[llength $memories] == 13}] \
      [format "%d memories, %.3f / %.3f / %.3f ns" [llength $memories] {*}[spread $memories]]
  }
}

# Hold the registers behind each port group to one clock window
set limit_override [expr {[info exists ::env(PORT_SKEW_LIMIT_NS)] ? $::env(PORT_SKEW_LIMIT_NS) : ""}]
set groups {
  pix_inputs  clk_pix in  {pix_data[*] pix_valid pix_sof pix_eol}
  pix_ready   clk_pix out {pix_ready}
  emit        clk_pix out {emit_data[*] emit_valid[*]}
  apb_inputs  clk_apb in  {apb_psel apb_pwrite apb_paddr[*] apb_pwdata[*]}
  apb_outputs clk_apb out {apb_prdata[*] apb_pready apb_pslverr}
}
foreach {group clock direction ports} $groups {
  if {$direction eq "in"} {
    set cells [get_fanout -from [get_ports $ports] -endpoints_only -flat -only_cells]
  } else {
    set cells [get_fanin -to [get_ports $ports] -startpoints_only -flat -only_cells]
  }
  set arrivals {}
  foreach cell $cells {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin eq ""} continue
    lappend arrivals [late_arrival $clock_pin]
  }
  set period [get_property [get_clocks $clock] period]
  set limit [expr {$limit_override ne "" ? $limit_override : max(0.02 * $period, 0.3)}]
  if {[llength $arrivals] == 0} {
    judge "port registers $group" 0 "no register found behind $ports"
    continue
  }
  lassign [spread $arrivals] least mean most
  judge "port registers $group" [expr {$most - $least <= $limit}] \
    [format "%d registers, clock at %.3f to %.3f ns, spread %.3f ns against %.3f" [llength $arrivals] $least $most [expr {$most - $least}] $limit]
}

if {$failures} {
  puts "check_clocks: $failures checks failed"
  exit 1
}
puts "check_clocks: all checks passed"
