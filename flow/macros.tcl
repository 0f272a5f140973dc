# Macro placement

# Find a macro by its instance pattern and a kit SRAM master
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

# Snap a length in um down to a grid in um
proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Check that every macro of the netlist has a place in a column
set planned [expr {([llength $west_column] + [llength $east_column]) / 2}]
set present 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr present }
}
if {$present != $planned} {
  error "macros: the netlist has $present macros and the plan $planned"
}

# Share the height left by the west column among its four channels, north to south, in the settings' proportions
set stack 0.0
set gaps 0
set previous ""
foreach {pattern orientation} $west_column {
  set stack [expr {$stack + [ord::dbu_to_microns [[[find_macro $pattern] getMaster] getHeight]]}]
  if {$previous eq "MX" && $orientation eq "R0"} { incr gaps }
  set previous $orientation
}
set free_height [expr {$core_height - $stack - $gaps * $back_to_back_gap}]
set share_total [expr [join $channel_shares +]]
set channels [lmap share $channel_shares { snap [expr {$free_height * $share / $share_total}] 3.78 }]
puts "macros: channels [join $channels {, }] um high"

# Stack each column from the north edge: a face-to-face pair gets a channel, a back-to-back pair a gap
foreach {side column} [list west $west_column east $east_column] {
  set column_width 0.0
  foreach {pattern orientation} $column {
    set column_width [expr {max($column_width, [ord::dbu_to_microns [[[find_macro $pattern] getMaster] getWidth]])}]
  }
  set top $core_top
  set previous ""
  set index 0
  foreach {pattern orientation} $column {
    set inst [find_macro $pattern]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    if {$previous eq "R0"} {
      set top [expr {$top - [lindex $channels $index]}]
      incr index
    } elseif {$previous eq "MX"} {
      set top [expr {$top - $back_to_back_gap}]
    }
    set bottom [expr {$core_bottom + [snap [expr {$top - $height - $core_bottom}] 3.78]}]
    if {$side eq "west"} {
      set left [expr {$core_left + [snap [expr {$spine_width + $column_width - $width}] 0.48]}]
    } else {
      set left [expr {$core_left + [snap [expr {$core_width - $column_width}] 0.48]}]
    }
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %-40s %s at (%.2f, %.2f)" [$inst getName] $orientation $left $bottom]
    set top $bottom
    set previous $orientation
  }
}

# Cut the rows under each macro and its halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Fail on a macro outside the core or over another
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros: [$inst getName] lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed $inst
}
