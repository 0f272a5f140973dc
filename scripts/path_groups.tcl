# Setup path groups by unit

source flow/settings.tcl
foreach file [list $::env(CHECKED_DEF) $::env(SPEF) $::env(FLOW_SDC)] {
  if {![file exists $file]} {
    error "path_groups: $file is missing"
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
read_def $::env(CHECKED_DEF)

# Time the routed design at the slow corner on the given parasitics. Read them ahead of the constraints, whose port
# budgets take the register nearest the mean clock arrival as they find the tree
puts "path_groups: parasitics from $::env(SPEF)"
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Name a pin's unit: the top instance below udc_remap, a port's edge, or the top level's own cells
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    switch -glob -- $name {
      pix_* { return "port west" }
      emit_* { return "port east" }
      apb_* - scan_* - rst_* { return "port south" }
      default { return "port $name" }
    }
  }
  if {[regexp {^(u_[a-z_0-9]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

# Collect the worst path to every endpoint within the window, by start and end unit
set window [expr {[info exists ::env(PATH_GROUPS_WINDOW_NS)] ? $::env(PATH_GROUPS_WINDOW_NS) : 1.0}]
set limit 20000
set paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -sort_by_slack -slack_max $window]
if {[llength $paths] == 0} {
  error "path_groups: no setup path within $window ns of slack"
}
if {[llength $paths] >= $limit} {
  error "path_groups: $limit paths or more within $window ns; give a smaller PATH_GROUPS_WINDOW_NS"
}
set groups {}
foreach path $paths {
  set key [list [unit_of [$path startpoint]] [unit_of [$path endpoint]]]
  set slack [get_property $path slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack 0 [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
  dict set groups $key [lreplace [dict get $groups $key] 1 1 [expr {[lindex [dict get $groups $key] 1] + 1}]]
}

# Report the groups, worst first
set rows {}
dict for {key value} $groups {
  lappend rows [concat $key $value]
}
set out [open $::env(PATH_GROUPS_OUT) w]
puts $out "start unit\tend unit\tworst slack (ns)\tendpoints within $window ns\tworst start\tworst end"
foreach row [lsort -real -index 2 $rows] {
  lassign $row start end slack count start_pin end_pin
  puts $out [format "%s\t%s\t%.3f\t%d\t%s\t%s" $start $end $slack $count $start_pin $end_pin]
  puts [format "path_groups: %-14s -> %-14s %7.3f ns  %5d endpoints  %s -> %s" $start $end $slack $count $start_pin $end_pin]
}
close $out
puts "path_groups: [llength $paths] endpoints in [dict size $groups] groups written to $::env(PATH_GROUPS_OUT)"
