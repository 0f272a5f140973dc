# Setup budget of the deciding paths

source flow/settings.tcl
foreach file [list $::env(CHECKED_DEF) $::env(SPEF) $::env(FLOW_SDC)] {
  if {![file exists $file]} {
    error "path_budget: $file is missing"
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

# Time the routed design at the slow corner on the given parasitics. Read them ahead of the constraints, as the
# sign-off does, because the port budgets take their reference register from the clock arrivals at that moment
puts "path_budget: parasitics from $::env(SPEF)"
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Classes: name, then the search's -from, -through and -to patterns, each kept to the pins or cells it names
set memory_inputs {A_ADDR* A_MEN A_REN A_WEN}
proc pins_of {instances names} {
  set patterns {}
  foreach instance $instances {
    foreach name $names {
      lappend patterns $instance/$name
    }
  }
  return $patterns
}
set classes [list \
  read_lbuf      {} {pins {u_lbuf_bank.u_lbuf_*.u_mem/A_DOUT*}} {} \
  read_tile      {} {pins {u_lattice_seq.u_tile_*.u_mem/A_DOUT*}} {} \
  read_outline   {} {pins {u_lattice_seq.u_outline_*.u_mem/A_DOUT*}} {} \
  read_coef      {} {pins {u_coef_bank_*.u_mem/A_DOUT*}} {} \
  inputs_lbuf    {} {} [list pins [pins_of u_lbuf_bank.u_lbuf_*.u_mem $memory_inputs]] \
  inputs_seq     {} {} [list pins [pins_of {u_lattice_seq.u_tile_*.u_mem u_lattice_seq.u_outline_*.u_mem} $memory_inputs]] \
  inputs_coef    {} {} [list pins [pins_of u_coef_bank_*.u_mem $memory_inputs]] \
  window         {cells u_window.*} {} {cells u_window.*} \
  sweep_read     {} {} {cells {u_lattice_seq.rd_en* u_lattice_seq.rd_addr* u_lattice_seq.read_strobe* u_lattice_seq.read_map*}} \
  sweep_state    {} {} {cells {u_lattice_seq.active* u_lattice_seq.reads_done* u_lattice_seq.current_read* u_lattice_seq.last_issued_read* u_lattice_seq.sweep?*}} \
  sequencer      {cells u_lattice_seq.*} {} {cells u_lattice_seq.*} \
  table_rdata    {} {} {cells u_table_port.tbl_hold_rdata*} \
  west_port      {ports pix_*} {} {cells {u_pix_in.pix_ready* u_pix_in.ready*}} \
]

# Turn a {kind patterns} pair into objects, and stop where a pattern finds nothing
proc objects {option spec} {
  if {$spec eq ""} {
    return {}
  }
  lassign $spec kind patterns
  set found {}
  foreach pattern $patterns {
    set matched [get_$kind -quiet $pattern]
    if {[llength $matched] == 0} {
      error "path_budget: $kind $pattern matches nothing"
    }
    lappend found {*}$matched
  }
  return [list $option $found]
}

# Take the worst setup path of a class
proc worst_path {name from through to} {
  set arguments [concat [objects -from $from] [objects -through $through] [objects -to $to]]
  set worst {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$arguments] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  if {$worst eq "" || [$worst is_unconstrained]} {
    error "path_budget: class $name has no constrained setup path"
  }
  return $worst
}

# Split a path into its budget, in ns: the launch clock's arrival, the start's own delay (clock to output, or the
# input delay and its driver), logic and wire, setup, uncertainty, pessimism removed and the capture clock's arrival
proc ns {seconds} {
  expr {$seconds * 1e9}
}
# A port launches at its input delay's reference register, and a register or macro at its own clock pin. Take the
# late arrival of the rising edge there, since the worst arrival of a clock pin is its falling edge
proc launch_pin {start} {
  if {[get_property $start is_port]} {
    set reference [lsearch -inline -exact -index 0 [lmap {option value} [at_mean_arrival clk_pix] { list $option $value }] -reference_pin]
    if {$reference eq ""} {
      error "path_budget: the input delays have no reference pin"
    }
    return [lindex $reference 1]
  }
  foreach pin [get_pins -of_objects [$start instance]] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  error "path_budget: [get_full_name $start] has no clock pin on its instance"
}
proc budget {path} {
  set first [lindex [$path points] 0]
  set clock_pin [launch_pin [$path startpoint]]
  set clock_path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise max]
  set period [ns [$path target_clk_time]]
  set launch [ns [$clock_path arrival]]
  set start [expr {[ns [$first arrival]] - $launch}]
  set logic [expr {[ns [$path data_arrival_time]] - [ns [$first arrival]]}]
  set setup [ns [$path margin]]
  set pessimism [ns [$path check_crpr]]
  set capture [ns [$path target_clk_delay]]
  set uncertainty [expr {$period + $capture + $pessimism - $setup - [ns [$path data_required_time]]}]
  set slack [ns [$path slack]]

  # The parts must add up to the timer's slack
  set sum [expr {$period + $capture - $launch - $start - $logic - $setup - $uncertainty + $pessimism}]
  if {abs($sum - $slack) > 0.0005} {
    error "path_budget: parts add up to $sum ns against a slack of $slack ns"
  }
  return [list period $period launch $launch start $start logic $logic setup $setup uncertainty $uncertainty \
    pessimism $pessimism capture $capture slack $slack \
    launch_pin [get_full_name $clock_pin] start_pin [get_full_name [$path startpoint]] \
    end_pin [get_full_name [$path endpoint]]]
}

# The port budgets are referred to the registers' mean clock arrival
puts [format "path_budget: mean clock arrival of the clk_pix registers %.3f ns" [mean_clock_arrival clk_pix]]

# Time every class
set rows {}
foreach {name from through to} $classes {
  set path [worst_path $name $from $through $to]
  set row [budget $path]
  dict set row name $name
  dict set row start_object [$path startpoint]
  dict set row end_object [$path endpoint]
  lappend rows $row
  puts [format "path_budget: %-13s slack %7.3f ns  %s -> %s" $name [dict get $row slack] \
    [dict get $row start_pin] [dict get $row end_pin]]
}

# Measure what the derates take from each path: the same start and end timed again without them
set_timing_derate -early -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -late -net_delay 1.0
foreach index [lsearch -all $rows *] {
  set row [lindex $rows $index]
  set paths [find_timing_paths -path_delay max -from [dict get $row start_object] -to [dict get $row end_object]]
  if {[llength $paths] == 0} {
    error "path_budget: [dict get $row name] lost its path without the derates"
  }
  dict set row derate [expr {[ns [[lindex $paths 0] slack]] - [dict get $row slack]}]
  lset rows $index $row
}

# Write the table
set columns {name period launch start logic setup uncertainty pessimism capture derate slack}
set out [open $::env(PATH_BUDGET_OUT) w]
puts $out [join [concat $columns start_pin launch_pin end_pin] \t]
foreach row $rows {
  set fields {}
  foreach column [lrange $columns 1 end] {
    lappend fields [format %.3f [dict get $row $column]]
  }
  puts $out [join [concat [dict get $row name] $fields [dict get $row start_pin] [dict get $row launch_pin] [dict get $row end_pin]] \t]
}
close $out
puts "path_budget: [llength $rows] classes written to $::env(PATH_BUDGET_OUT)"
