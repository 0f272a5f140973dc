# ECO room check

source flow/settings.tcl

# Stop on a missing input
foreach variable {CHECKED_DEF SPEF} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "check_eco_room: $variable is not set"
  }
  if {![file exists $::env($variable)]} {
    error "check_eco_room: $::env($variable) is missing"
  }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach library $slow_libraries {
  read_liberty $library
}
puts "check_eco_room: layout $::env(CHECKED_DEF)"
read_def $::env(CHECKED_DEF)
set block [ord::get_db_block]

# Time the routed design with its trees at the slow corner
set ::clock_tree_built 1
with_output_to_variable sdc_messages { read_sdc $::env(FLOW_SDC) }
if {[regexp -nocase {not found|matched no|no objects|STA-} $sdc_messages]} {
  error "check_eco_room: the constraints name objects that do not exist: $sdc_messages"
}
set_propagated_clock [all_clocks]
puts "check_eco_room: parasitics from $::env(SPEF)"
read_spef $::env(SPEF)

# The listed misses of this configuration: items that its layout does not meet, each with the figure it was found
# at and the reason. A listed item that fails no worse than its figure is a miss, not a failure; one that fails
# worse, passes now or is never judged fails, so that the list follows the layout
foreach variable {CHECK_CONFIG CHECK_MISSES} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "check_eco_room: $variable is not set"
  }
}
set misses_file $::env(CHECK_MISSES)
if {[catch {open $misses_file} channel]} {
  error "check_eco_room: $misses_file is missing"
}
set listed [dict create]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  set fields [split $line "\t"]
  lassign $fields config check item figure reason
  if {[llength $fields] != 5 || ![string is double -strict $figure] || [string trim $reason] eq ""} {
    error "check_eco_room: $misses_file: line not understood (configuration, check, item, figure and reason, tab-separated): $line"
  }
  if {$check eq "check-eco-room" && $config eq $::env(CHECK_CONFIG)} {
    if {[dict exists $listed $item]} {
      error "check_eco_room: $misses_file lists $item of $config twice"
    }
    dict set listed $item $figure
  }
}
close $channel
puts "check_eco_room: configuration $::env(CHECK_CONFIG), listed misses in $misses_file: [dict size $listed]"

set failures 0
set missed {}
set judged {}
# An item's figure, where it gives one, is the measure at the precision printed, larger being better
proc judge {item passed text {figure ""}} {
  lappend ::judged $item
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {[dict exists $::listed $item]} {
    set limit [dict get $::listed $item]
    if {$passed} {
      append text "; listed as a miss at $limit in $::misses_file, which it now meets: take the row out"
      set verdict FAIL
    } elseif {$figure eq ""} {
      append text "; listed as a miss at $limit, but this item gives no figure to hold to it"
    } elseif {$figure >= $limit} {
      append text "; listed miss, found at $limit ($::misses_file)"
      set verdict MISS
      lappend ::missed $item
    } else {
      append text "; worse than its listed miss at $limit"
    }
  }
  puts [format "%-5s %s: %s" $verdict $item $text]
  if {$verdict eq "FAIL"} { incr ::failures }
}

# Check that every driver with a load has parasitics. Undriven inputs and unused memory outputs have no wire
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set unannotated {}
set partial {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated_count]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial_count]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    lappend $section $name
  }
}
if {![info exists unannotated_count] || ![info exists partial_count]
    || [llength $unannotated] != $unannotated_count || [llength $partial] != $partial_count} {
  error "check_eco_room: parasitic annotation report not understood: $annotation"
}
set loaded {}
foreach name $unannotated {
  set port [get_ports -quiet $name]
  set pin [get_pins -quiet $name]
  if {$port ne ""} {
    set net [[sta::sta_to_db_port $port] getNet]
  } elseif {$pin ne ""} {
    set net [[sta::sta_to_db_pin $pin] getNet]
  } else {
    error "check_eco_room: unannotated driver $name is not in the design"
  }
  set loads 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
    }
  }
  if {$loads} { lappend loaded $name }
}
judge "parasitics" [expr {[llength $loaded] == 0 && [llength $partial] == 0}] \
  [format "%d loaded drivers unannotated%s, %d partly annotated%s, %d drivers without a load left out" \
    [llength $loaded] [expr {[llength $loaded] ? " ([lrange $loaded 0 4])" : ""}] \
    [llength $partial] [expr {[llength $partial] ? " ([lrange $partial 0 4])" : ""}] \
    [expr {[llength $unannotated] - [llength $loaded]}]]

# Take the worst setup slack over a list of pins, or fail
proc worst_slack {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      error "check_eco_room: no setup slack at [get_full_name $pin] ($slack)"
    }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Check the normalize register of each lane
set normalize_limit [expr {[info exists ::env(NORMALIZE_SLACK_NS)] ? $::env(NORMALIZE_SLACK_NS) : 1.5}]
set kernel_width 12
foreach lane {0 1} {
  set pins [get_pins -quiet "*u_lane_$lane.out_kernel*/D"]
  if {[llength $pins] != $kernel_width} {
    judge "normalize slack u_lane_$lane" 0 "[llength $pins] out_kernel data pins found, $kernel_width expected"
    continue
  }
  set worst [worst_slack $pins]
  judge "normalize slack u_lane_$lane" [expr {$worst >= $normalize_limit}] \
    [format "%+.3f ns worst over %d out_kernel registers, at least %.3f ns" $worst [llength $pins] $normalize_limit] \
    [format "%.3f" $worst]
}

# Take the word and value widths from the package
set package [open rtl/udc_pkg.sv]
set package_text [read $package]
close $package
if {![regexp {parameter int PIX_W = (\d+);} $package_text -> value_width]
    || ![regexp {parameter int WORD_W = (\d+);} $package_text -> word_width]} {
  error "check_eco_room: no PIX_W or WORD_W in rtl/udc_pkg.sv"
}

# Check the output registers of each lane's value bits, found behind the emit_data ports
set final_limit [expr {[info exists ::env(FINAL_SLACK_NS)] ? $::env(FINAL_SLACK_NS) : 0.5}]
foreach lane {0 1} {
  set pins {}
  set strays {}
  for {set bit 0} {$bit < $value_width} {incr bit} {
    set port [get_ports -quiet "emit_data\[[expr {$lane * $word_width + $bit}]\]"]
    if {$port eq ""} {
      lappend strays "no port emit_data\[[expr {$lane * $word_width + $bit}]\]"
      continue
    }
    set registers [get_fanin -to $port -startpoints_only -flat -only_cells]
    if {[llength $registers] != 1 || ![string match "u_emit_$lane.*" [get_full_name [lindex $registers 0]]]} {
      lappend strays "[get_full_name $port] from [lmap register $registers {get_full_name $register}]"
      continue
    }
    lappend pins {*}[get_pins -quiet "[get_full_name [lindex $registers 0]]/D"]
  }
  if {[llength $strays] || [llength $pins] != $value_width} {
    judge "final slack u_emit_$lane" 0 "[llength $pins] value registers of $value_width found; [lrange $strays 0 2]"
    continue
  }
  set worst [worst_slack $pins]
  judge "final slack u_emit_$lane" [expr {$worst >= $final_limit}] \
    [format "%+.3f ns worst over %d value bit registers, at least %.3f ns" $worst [llength $pins] $final_limit] \
    [format "%.3f" $worst]
}

# Index the sites taken by anything but fill cells, row by row
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

proc merge {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

proc overlap_length {spans others} {
  set length 0
  foreach span $spans {
    lassign $span low high
    foreach other $others {
      lassign $other start end
      if {$end <= $low} continue
      if {$start >= $high} break
      incr length [expr {min($high, $end) - max($low, $start)}]
    }
  }
  return $length
}

set taken_merged [dict create]
dict for {y spans} $taken {
  dict set taken_merged $y [merge $spans]
}

# Take the fanout limit from the cell library
set fanout_limit ""
set liberty [open [lindex $slow_libraries 0]]
regexp {default_max_fanout\s*:\s*([0-9.]+)} [read $liberty 65536] -> fanout_limit
close $liberty
if {$fanout_limit eq ""} {
  error "check_eco_room: no default_max_fanout in [lindex $slow_libraries 0]"
}

# Measure the free share of each reserve over the sites that placement kept: each cell and its padding to the right.
# The padding is worked out again as the placement stage did, from the cells' present widths
set share_limit [expr {$reserve_share - 0.02}]
foreach {group pattern} $reserve_groups {
  set members [lmap cell [get_cells -quiet $pattern] { sta::sta_to_db_inst $cell }]
  if {![llength $members]} {
    judge "reserve $group" 0 "$pattern matches no cell"
    judge "clock leaves $group" 0 "$pattern matches no cell"
    continue
  }
  set sites 0
  foreach inst $members {
    incr sites [expr {[[$inst getMaster] getWidth] / $site_width}]
  }
  set padding [expr {max(1, round($reserve_share / (1 - $reserve_share) * $sites / [llength $members]))}]

  set windows [dict create]
  foreach inst $members {
    set box [$inst getBBox]
    dict lappend windows [$box yMin] [list [$box xMin] [expr {[$box xMax] + $padding * $site_width}]]
  }
  set area 0
  set used 0
  dict for {y spans} $windows {
    set inside {}
    foreach span [merge $spans] {
      foreach row [dict get $rows $y] {
        set low [expr {max([lindex $span 0], [lindex $row 0])}]
        set high [expr {min([lindex $span 1], [lindex $row 1])}]
        if {$high > $low} { lappend inside [list $low $high] }
      }
    }
    foreach span $inside {
      incr area [expr {[lindex $span 1] - [lindex $span 0]}]
    }
    if {[dict exists $taken_merged $y]} {
      incr used [overlap_length $inside [dict get $taken_merged $y]]
    }
  }
  if {$area == 0} {
    judge "reserve $group" 0 "no row sites under the [llength $members] cells"
  } else {
    set free [expr {1.0 - double($used) / $area}]
    judge "reserve $group" [expr {$free >= $share_limit}] \
      [format "%.1f%% of %d sites free beside %d cells and %d padding sites each, at least %.0f%% (%.0f%% planned)" \
        [expr {100 * $free}] [expr {$area / $site_width}] [llength $members] $padding [expr {100 * $share_limit}] [expr {100 * $reserve_share}]] \
      [format "%.1f" [expr {100 * $free}]]
  }

  # Check the clock leaves of the group's registers
  set leaves [dict create]
  set unclocked {}
  foreach inst $members {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
      lappend unclocked [$inst getName]
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr sinks }
    }
    dict set leaves [$net getName] $sinks
  }
  if {[dict size $leaves] == 0 || [llength $unclocked]} {
    judge "clock leaves $group" 0 "[dict size $leaves] leaves, unclocked: [lrange $unclocked 0 4]"
    continue
  }
  set most [tcl::mathfunc::max {*}[dict values $leaves]]
  set full [dict keys [dict filter $leaves script {net sinks} { expr {$sinks >= $fanout_limit} }]]
  judge "clock leaves $group" [expr {$most < $fanout_limit}] \
    [format "%d leaves, %d sinks at most, fewer than %g%s" [dict size $leaves] $most $fanout_limit \
      [expr {[llength $full] ? ", full: [lrange $full 0 4]" : ""}]]
}

# A listed miss that names no item judged here fails
foreach item [dict keys $listed] {
  if {$item ni $judged} {
    puts [format "%-5s %s: listed as a miss at %s in %s, but the check judges no such item" FAIL $item [dict get $listed $item] $misses_file]
    incr failures
  }
}

if {$failures} {
  puts "check_eco_room: $failures checks failed"
  exit 1
}
if {[llength $missed]} {
  puts "check_eco_room: all checks passed but the listed misses ([llength $missed]): [join $missed {, }]"
} else {
  puts "check_eco_room: all checks passed"
}
