# Floorplan stage

source flow/setup.tcl
set block [ord::get_db_block]
set stage floorplan

# Size the die around the core
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Lay tracks on the cells' grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/macros.tcl
source flow/pins.tcl
source flow/scan_swap.tcl

# Report the starting utilization, scan flops in, from which the core is sized
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2 with scan flops, macros %.0f um2, %.1f%% of the core" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
file mkdir $build/floorplan
set figures [open $build/floorplan/utilization.txt w]
puts $figures [format "cells %.3f macros %.3f core %.3f" $cell_area $macro_area [expr {$core_width * $core_height}]]
close $figures
source flow/power.tcl

# Write the floorplan
file mkdir $build/floorplan
write_db $build/floorplan/udc_remap.odb
write_def $build/floorplan/udc_remap.def
puts "floorplan: wrote $build/floorplan/udc_remap.def"
