# Spare cells

set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_master [$db findMaster $spare_tie]
set tie_output [lindex [lmap term [$tie_master getMTerms] { expr {[$term getIoType] eq "OUTPUT" ? [$term getName] : [continue]} }] 0]
set spare_count 0
set spare_ties 0

# Create a group of spares around a point, each input on a tie cell beside it. The cells are laid out loosely
# in a square, and the legalizer then finds them sites nearby
proc spare_group {name x y contents} {
  set cells {}
  foreach {type count} $contents {
    set master [$::db findMaster [dict get $::spare_masters $type]]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $::block $master spare_${name}_${type}_$index]
      if {$inst eq "NULL"} { error "spares: can't create spare_${name}_${type}_$index" }
      lappend cells $inst
    }
  }

  # Tie every input low through tie cells of at most spare_tie_loads loads
  set order {}
  set tie ""
  set loads 0
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {$tie eq "" || $loads == $::spare_tie_loads} {
        set tie_name spare_${name}_tie_$::spare_ties
        set tie [odb::dbInst_create $::block $::tie_master $tie_name]
        set net [odb::dbNet_create $::block ${tie_name}_out]
        [$tie findITerm $::tie_output] connect $net
        lappend order $tie
        set loads 0
        incr ::spare_ties
      }
      $iterm connect $net
      incr loads
    }
    lappend order $inst
  }

  # Lay the group out with a gap as wide as each cell
  set side [spare_side $contents]
  set left [expr {$x - $side / 2}]
  set cursor_x $left
  set cursor_y [expr {$y - $side / 2}]
  foreach inst $order {
    set cell_width [[$inst getMaster] getWidth]
    if {$cursor_x + $cell_width > $left + $side} {
      set cursor_x $left
      incr cursor_y $::row_height
    }
    $inst setLocation $cursor_x $cursor_y
    $inst setPlacementStatus PLACED
    incr cursor_x [expr {2 * $cell_width}]
  }
  incr ::spare_count [llength $cells]
  set ::spare_group_cells $order
  return [llength $cells]
}

# Side of the square that a group's cells and ties take with a gap as wide as each cell
proc spare_side {contents} {
  set width 0
  set inputs 0
  foreach {type count} $contents {
    set master [$::db findMaster [dict get $::spare_masters $type]]
    incr width [expr {2 * $count * [$master getWidth]}]
    foreach term [$master getMTerms] {
      if {[$term getIoType] eq "INPUT" && [$term getSigType] eq "SIGNAL"} { incr inputs $count }
    }
  }
  incr width [expr {2 * (($inputs + $::spare_tie_loads - 1) / $::spare_tie_loads) * [$::tie_master getWidth]}]
  return [expr {int(sqrt(double($width) * $::row_height))}]
}

# Centre of a list of cells
proc spare_centre {cells} {
  set sum_x 0
  set sum_y 0
  foreach cell $cells {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

# Share of a box that cells, macros or the core's edge already take
set placed_boxes [lmap inst [$block getInsts] { $inst getBBox }]
proc spare_taken {x_min y_min x_max y_max} {
  set core [$::block getCoreArea]
  set inside [expr {double(max(0, min($x_max, [$core xMax]) - max($x_min, [$core xMin]))) * max(0, min($y_max, [$core yMax]) - max($y_min, [$core yMin]))}]
  set area [expr {double($x_max - $x_min) * ($y_max - $y_min)}]
  set taken [expr {$area - $inside}]
  foreach box $::placed_boxes {
    set dx [expr {min($x_max, [$box xMax]) - max($x_min, [$box xMin])}]
    if {$dx <= 0} continue
    set dy [expr {min($y_max, [$box yMax]) - max($y_min, [$box yMin])}]
    if {$dy <= 0} continue
    set taken [expr {$taken + double($dx) * $dy}]
  }
  return [expr {$taken / $area}]
}

# Place an island beside the registers that each change order rewires, on the side of their bounding box that
# faces the registers feeding them, where a change's cone runs, unless the placement has filled most of that
# side. On top of them it would take the sites kept free for changes on all layers
set island_gap [ord::microns_to_dbu 5.0]
set island_full 0.8
foreach {island patterns contents} $spare_islands {
  set registers [get_cells $patterns]
  if {[llength $registers] == 0} { error "spares: island $island ($patterns) matches no cell" }
  set boxes [lmap register $registers { [sta::sta_to_db_inst $register] getBBox }]
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  lassign [spare_centre $registers] x y
  set sources [get_fanin -to [get_pins -of_objects $registers -filter "direction == input"] -startpoints_only -flat -only_cells]
  set sources [lmap source $sources { expr {[sta::sta_to_db_inst $source] ne "NULL" && [lsearch -exact $registers $source] < 0 ? $source : [continue]} }]
  if {![llength $sources]} { error "spares: island $island has no registers feeding it" }
  lassign [spare_centre $sources] source_x source_y
  set half [expr {[spare_side $contents] / 2 + $island_gap}]
  set sides {}
  foreach {side centre_x centre_y} [list \
      west [expr {$x_min - $half}] $y east [expr {$x_max + $half}] $y \
      south $x [expr {$y_min - $half}] north $x [expr {$y_max + $half}]] {
    set taken [spare_taken [expr {$centre_x - $half}] [expr {$centre_y - $half}] [expr {$centre_x + $half}] [expr {$centre_y + $half}]]
    lappend sides [list $side $centre_x $centre_y $taken [expr {abs($centre_x - $source_x) + abs($centre_y - $source_y)}]]
  }
  # The centre: the point whose farthest register is nearest, by wire length along the axes
  set us [lmap box $boxes { expr {([$box xMin] + [$box xMax] + [$box yMin] + [$box yMax]) / 2} }]
  set vs [lmap box $boxes { expr {([$box xMin] + [$box xMax] - [$box yMin] - [$box yMax]) / 2} }]
  set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2}]
  set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2}]
  set centre_x [expr {($u + $v) / 2}]
  set centre_y [expr {($u - $v) / 2}]
  set taken [spare_taken [expr {$centre_x - $half}] [expr {$centre_y - $half}] [expr {$centre_x + $half}] [expr {$centre_y + $half}]]
  set centre [list centre $centre_x $centre_y $taken [expr {abs($centre_x - $source_x) + abs($centre_y - $source_y)}]]
  set best ""
  foreach entry [lsort -real -index 4 $sides] {
    if {[lindex $entry 3] <= $island_full} { set best $entry; break }
  }
  if {$best eq ""} { set best [lindex [lsort -real -index 3 $sides] 0] }

  # Take the side that the settings name for an island whose registers spread far from the side facing its sources
  if {[dict exists $spare_island_sides $island]} {
    set best [lsearch -inline -index 0 [concat $sides [list $centre]] [dict get $spare_island_sides $island]]
    if {$best eq ""} { error "spares: island $island: no side [dict get $spare_island_sides $island]" }
  }
  lassign $best side best_x best_y best_taken
  set count [spare_group $island $best_x $best_y $contents]

  # Put an island that stands in a placement region into the region's group. Legalization moves every other cell
  # out of a region, and the emit islands, left out, were spread over 125 um along the region's edge
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$best_x < [$box xMin] || $best_x > [$box xMax] || $best_y < [$box yMin] || $best_y > [$box yMax]} continue
      set region_group [lindex [$region getGroups] 0]
      foreach inst $::spare_group_cells { $region_group addInst $inst }
      puts "spares: island $island in region [$region getName]"
    }
  }
  puts [format "spares: island %s, %d cells %s of %d registers at (%.1f, %.1f) um, facing %d source registers, %.0f%% of the box taken" \
    $island $count $side [llength $registers] [ord::dbu_to_microns $best_x] [ord::dbu_to_microns $best_y] [llength $sources] [expr {100 * $best_taken}]]
}

# Place each unit's reserve clusters at the centres of equal shares of its registers, taken along its longer side
foreach {unit pattern clusters} $spare_units {
  set registers [get_cells $pattern]
  if {[llength $registers] < $clusters} { error "spares: unit $unit ($pattern) matches [llength $registers] cells" }
  set places [lmap register $registers { spare_centre [list $register] }]
  set xs [lmap place $places { lindex $place 0 }]
  set ys [lmap place $places { lindex $place 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lsort -integer -index $axis $places]
  set share [expr {double([llength $ordered]) / $clusters}]
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set part [lrange $ordered [expr {int($cluster * $share)}] [expr {int(($cluster + 1) * $share) - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap place $part { lindex $place 0 }]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $part { lindex $place 1 }]] / [llength $part]}]
    spare_group ${unit}_$cluster $x $y $spare_cluster
  }
  puts [format "spares: unit %s, %d clusters over %d registers" $unit $clusters [llength $registers]]
}

# Keep the repairs off the spares
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
puts "spares: $spare_count spare cells and $spare_ties tie cells"
