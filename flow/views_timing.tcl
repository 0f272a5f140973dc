# Timing model of one mode and corner

source flow/settings.tcl
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
set spef $out/spef/udc_remap_$corner.spef
set sdc $::env(VIEWS_SDC)
foreach file [list $::env(VIEWS_FROM)/udc_remap.odb $spef $sdc] {
  if {![file exists $file]} {
    error "views: $file is missing"
  }
}

# Load this corner alone, since with several corners loaded the fast model can get the slow clock-to-output
set typ_libraries [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
  lappend typ_libraries [view_path lib ${master}_typ_1p20V_25C.lib]
}
foreach library [set [lindex [split $corner _] 0]_libraries] {
  read_liberty $library
}
read_db $::env(VIEWS_FROM)/udc_remap.odb
read_spef $spef

# Drop the driving cells, which the model would add to every arc, the clock port's included
file mkdir $out/work
set model_sdc $out/work/udc_remap_${mode}_${corner}_model.sdc
set file [open $sdc]
set lines [split [read $file] \n]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength [lsearch -all -regexp $kept {set_driving_cell}]]} {
  error "views: $sdc has a set_driving_cell that is not on a line of its own"
}
set file [open $model_sdc w]
puts $file [join $kept \n]
close $file
puts "views: $mode constraints from $sdc without its [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines"
read_sdc $model_sdc

# Write the model, unless only a given one is to be checked
if {![info exists ::env(VIEWS_LIB_CHECK)]} {
  file mkdir $out/lib
  set liberty $out/lib/udc_remap_${mode}_$corner.lib
  write_timing_model -library_name udc_remap_${mode}_$corner -cell_name udc_remap $liberty
  puts "views: wrote $liberty"
} else {
  set liberty $::env(VIEWS_LIB_CHECK)
}

# Read the model back and collect the arcs at each pin
puts "views: reading back $liberty"
read_liberty $liberty
set cells [get_lib_cells -quiet */udc_remap]
if {[llength $cells] != 1} {
  error "views: $liberty holds [llength $cells] cells named udc_remap"
}
set cell [lindex $cells 0]
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
  dict lappend arcs [get_name [$arc_set to]] [$arc_set role]
}

# Every port that this mode times needs its arcs: checks at an input, clock-to-output at an output, insertion at a clock
set faults {}
set unread {}
set held {}
set counts {input 0 output 0 clock 0 hold 0}
set clock_ports [concat {*}[lmap clock [all_clocks] { lmap pin [get_property $clock sources] { get_full_name $pin } }]]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set roles [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
  set model_port [$cell find_liberty_port $name]
  if {$model_port eq ""} {
    lappend faults "port $name is not in the model"
    continue
  } elseif {[$model_port is_pwr_gnd]} {
    continue
  } elseif {$name in $clock_ports} {
    set kind clock
    set needed {{min clock tree path} {max clock tree path}}
  } elseif {[llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]] == 0} {
    lappend unread $name
    continue
  } elseif {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    lappend held $name
    continue
  } elseif {$direction eq "input"} {
    set kind input
    set needed {setup}
  } else {
    set kind output
    set needed {{Reg Clk to Q}}
  }
  foreach role $needed {
    if {$role ni $roles} {
      lappend faults "$kind $name has no $role arc"
    }
  }
  dict incr counts $kind
  if {"hold" in $roles} {
    dict incr counts hold
  }
}
puts "views: arcs at [dict get $counts input] inputs ([dict get $counts hold] with hold), [dict get $counts output] outputs and [dict get $counts clock] clocks"
if {[llength $unread]} {
  puts "views: inputs that nothing reads, without arcs: $unread"
}
if {[llength $held]} {
  puts "views: ports held by case analysis in $mode, without arcs: $held"
}
if {[llength $faults]} {
  puts "views: [join [lrange $faults 0 9] "\nviews: "]"
  error "views: $liberty lacks arcs at [llength $faults] ports"
}
puts "views: $liberty read back with the arcs of every port that $mode times"
