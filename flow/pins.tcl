# Pin placement

set die [$block getDieArea]
set die_width_um [ord::dbu_to_microns [$die xMax]]

# Find the channel between a macro with pins south and the one below it with pins north
proc channel_span {upper lower} {
  set top [ord::dbu_to_microns [[[find_macro $upper] getBBox] yMin]]
  set bottom [ord::dbu_to_microns [[[find_macro $lower] getBBox] yMax]]
  return [list $bottom $top]
}

# Put the input stream at the west mouth of its channel
lassign [channel_span {*}$input_channel] bottom top
puts [format "pins: input stream on the west edge, %.1f to %.1f um" $bottom $top]
set_io_pin_constraint -pin_names [get_ports {pix_data[*] pix_valid pix_sof pix_eol pix_ready}] -region left:$bottom-$top

# Put the emitter output at the east mouth of its channel
lassign [channel_span {*}$output_channel] bottom top
puts [format "pins: emitter output on the east edge, %.1f to %.1f um" $bottom $top]
set_io_pin_constraint -pin_names [get_ports {emit_data[*] emit_valid[*]}] -region right:$bottom-$top

# Put clocks and resets at the south centre, APB to their west and scan to their east
set centre [expr {$die_width_um / 2}]
set half [expr {$south_pin_span / 2}]
set_io_pin_constraint -pin_names [get_ports {clk_pix clk_apb rst_pix_n rst_apb_n}] -region bottom:[expr {$centre - 20}]-[expr {$centre + 20}]
set_io_pin_constraint -pin_names [get_ports {apb_*}] -region bottom:[expr {$centre - $half}]-[expr {$centre - 25}]
set_io_pin_constraint -pin_names [get_ports {scan_*}] -region bottom:[expr {$centre + 25}]-[expr {$centre + $half}]
puts [format "pins: APB, scan, clocks and resets on the south edge, %.1f to %.1f um" [expr {$centre - $half}] [expr {$centre + $half}]]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20
