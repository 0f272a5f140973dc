# Design setup

source flow/settings.tcl

# Read the technology, cells and macros
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $macro_lefs {
  read_lef $lef
}

# Time at the slow corner, and from the clock tree on at the fast one too for hold
if {[info exists timing_corners]} {
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    foreach library [set ${corner}_libraries] {
      read_liberty -corner $corner $library
    }
  }
} else {
  foreach library $slow_libraries {
    read_liberty $library
  }
}

# Read the design from the netlist or from an earlier stage
if {[info exists ::env(FLOW_NETLIST)]} {
  puts "setup: netlist $::env(FLOW_NETLIST)"
  read_verilog $::env(FLOW_NETLIST)
  link_design udc_remap
} else {
  puts "setup: layout $::env(FLOW_DEF)"
  read_def $::env(FLOW_DEF)
}

# Read the constraints, and stop at any name that matches nothing; stages behind the tree set clock_tree_built first
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
puts "setup: constraints $::env(FLOW_SDC)"
with_output_to_variable sdc_messages { read_sdc $::env(FLOW_SDC) }
puts $sdc_messages
if {[regexp -nocase {not found|matched no|no objects|STA-} $sdc_messages]} {
  error "setup: the constraints name objects that do not exist"
}

# Set wire values and the cells to leave out
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Keep the repairs off the spare cells and their ties
set spares [get_cells -quiet spare_*]
if {[llength $spares]} {
  set_dont_touch $spares
  set_dont_touch [get_nets spare_*]
}

# Keep the scan input buffers: repair otherwise takes one out where its net meets every limit, and leaves the port
# wired straight to a far scan flop with no buffer between
set scan_in_buffers [get_cells -quiet scan_in_buffer*]
if {[llength $scan_in_buffers]} {
  set_dont_touch $scan_in_buffers
}
