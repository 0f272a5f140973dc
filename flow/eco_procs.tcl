# Change-order procedures

set ::eco_touched [dict create]
set ::eco_all_touched [dict create]
set ::eco_route_options {}
set ::eco_start_lengths [dict create]
set ::eco_split_buffers {}

proc eco_progress {message} {
  puts [format "%s: %s (%d s)" $::eco $message [expr {[clock seconds] - $::started}]]
}

# Names of the database escape the brackets of a bus bit that is part of a name
proc eco_escape {name} {
  string map {[ \\[ ] \\]} $name
}

# The timer gives names without the escapes
proc eco_plain {name} {
  string map {\\ {}} $name
}

proc eco_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "$::eco: no net $name" }
  return $net
}

proc eco_touch {net} {
  set name [$net getName]
  if {![dict exists $::eco_start_lengths $name]} {
    set wire [$net getWire]
    dict set ::eco_start_lengths $name [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  }
  dict set ::eco_touched $name 1
  dict set ::eco_all_touched $name 1
}

# Connect a pin, noting the nets it leaves and joins
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "$::eco: [$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_touch $old
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

proc eco_is_fill {master} {
  foreach pattern $::fill_cells {
    if {[string match $pattern [$master getName]]} { return 1 }
  }
  return 0
}

proc eco_fill_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[eco_is_fill [$inst getMaster]]} { incr count }
  }
  return $count
}

# Master, place, orientation and status of every cell but fill
proc eco_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[eco_is_fill $master]} continue
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

proc eco_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc eco_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Registers, latches, clock gates and macros are never swept
proc eco_holds_state {master} {
  if {[$master isBlock]} { return 1 }
  foreach pattern {sg13g2_*df* sg13g2_dl[hl]* sg13g2_dll* sg13g2_*lgcp* sg13g2_sighold} {
    if {[string match $pattern [$master getName]]} { return 1 }
  }
  return 0
}

# Worst setup at slow and hold at fast, overall and into the given registers' data pins
proc eco_pins {names pin} {
  set pins {}
  foreach name $names {
    set found [get_pins -quiet "[eco_escape $name]/$pin"]
    if {$found eq ""} { error "$::eco: no pin $name/$pin to time" }
    lappend pins $found
  }
  return $pins
}

proc eco_worst {pins delay corner} {
  if {![llength $pins]} { return "" }
  set paths [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return "" }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc eco_timing {label registers} {
  set pins [eco_pins $registers D]
  set result [dict create \
    setup [sta::worst_slack -max -corner slow] hold [sta::worst_slack -min -corner fast] \
    touched_setup [eco_worst $pins max slow] touched_hold [eco_worst $pins min fast] endpoints [llength $pins]]
  if {[llength $pins]} {
    report_checks -to $pins -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 > $::out/timing_$label.rpt
    report_checks -to $pins -path_delay min -corner fast -group_path_count 3 -digits 3 >> $::out/timing_$label.rpt
  }
  eco_progress [format "%s: setup %.3f ns at slow, hold %.3f ns at fast; into the %d changed registers, setup %s, hold %s" $label \
    [dict get $result setup] [dict get $result hold] [llength $pins] [eco_format [dict get $result touched_setup]] [eco_format [dict get $result touched_hold]]]
  return $result
}

# Setup on wires extracted as the sign-off reads the slow corner, and hold on wires as it reads the fast one
proc eco_timing_extracted {label registers} {
  extract_parasitics -for_timing -ext_model_file $::fast_extraction_rules
  set hold [eco_timing ${label}_fast $registers]
  extract_parasitics -for_timing -ext_model_file $::slow_extraction_rules
  set result [eco_timing ${label}_slow $registers]
  dict set result hold [dict get $hold hold]
  dict set result touched_hold [dict get $hold touched_hold]
  return $result
}

proc eco_format {value} {
  if {$value eq ""} { return "-" }
  format %.3f $value
}

# Sweep the cells that drive nothing, from the given nets back. Antenna diodes on a swept net go with it
proc eco_remove_dead {block names} {
  set removed {}
  set queue $names
  while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set diodes {}
    set loads 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[[$inst getMaster] getName] eq $::antenna_cell} {
        lappend diodes $inst
      } else {
        incr loads
      }
    }
    if {$loads} continue
    if {$driver ne "" && [eco_holds_state [$driver getMaster]]} continue
    foreach diode $diodes {
      lappend removed [$diode getName]
      odb::dbInst_destroy $diode
    }
    if {$driver ne ""} {
      set busy 0
      set inputs {}
      foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal] && $other ne $net && [llength [$other getITerms]] > 1} { set busy 1 }
        if {[$iterm isInputSignal]} { lappend inputs [$other getName] }
      }
      if {$busy} continue
      lappend removed [$driver getName]
      odb::dbInst_destroy $driver
      foreach input $inputs {
        dict set ::eco_touched $input 1
        dict set ::eco_all_touched $input 1
        lappend queue $input
      }
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      dict unset ::eco_touched $name
      dict unset ::eco_all_touched $name
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# Put each new cell at the mean place of the drivers of its inputs and the loads of its outputs, new cells
# following each other. A driver with many loads, such as a port's buffer, does not pull
proc eco_spread {block insts} {
  set movable [dict create]
  foreach inst $insts { dict set movable [$inst getName] $inst }
  set fixed [dict create]
  set links [dict create]
  foreach inst $insts {
    set points {}
    set others {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set output [$iterm isOutputSignal]
      if {!$output && [llength [$net getITerms]] > $::eco_spread_fanout + 1} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other isOutputSignal] == $output} continue
        if {[dict exists $movable [$other_inst getName]]} {
          lappend others [$other_inst getName]
        } elseif {[$other_inst isPlaced]} {
          lappend points [eco_center $other_inst]
        }
      }
      foreach bterm [$net getBTerms] {
        if {($output && [$bterm getIoType] ne "OUTPUT") || (!$output && [$bterm getIoType] ne "INPUT")} continue
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      }
    }
    dict set fixed [$inst getName] $points
    dict set links [$inst getName] $others
  }
  set places [dict create]
  for {set round 0} {$round < 60} {incr round} {
    set next [dict create]
    dict for {name inst} $movable {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach point [dict get $fixed $name] {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr count
      }
      foreach other [dict get $links $name] {
        if {![dict exists $places $other]} continue
        lassign [dict get $places $other] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      if {$count} { dict set next $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
    set places $next
  }

  dict for {name inst} $movable {
    if {![dict exists $places $name]} { error "$::eco: $name connects to nothing that is placed" }
    eco_place $block $inst {*}[dict get $places $name]
  }
}

# Registers that a new cell feeds, through other new cells
proc eco_fed_registers {inst new_cells memo_name} {
  upvar 1 $memo_name memo
  set name [$inst getName]
  if {[dict exists $memo $name]} { return [dict get $memo $name] }
  dict set memo $name {}
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} continue
      set load [$other getInst]
      if {[dict exists $new_cells [$load getName]]} {
        foreach register [eco_fed_registers $load $new_cells memo] {
          if {[lsearch -exact $registers $register] < 0} { lappend registers $register }
        }
      } elseif {[eco_holds_state [$load getMaster]] && [lsearch -exact $registers $load] < 0} {
        lappend registers $load
      }
    }
  }
  dict set memo $name $registers
  return $registers
}

# Move each copied cell half way from where it was spread to the registers it feeds, where the reserved free
# sites are; all the way there, a large cone overfills them
proc eco_place_cones {block insts} {
  set new_cells [dict create]
  foreach inst $insts { dict set new_cells [$inst getName] $inst }
  set memo [dict create]
  set alone 0
  foreach inst $insts {
    set registers [eco_fed_registers $inst $new_cells memo]
    if {![llength $registers]} { incr alone; continue }
    set sum_x 0.0
    set sum_y 0.0
    foreach register $registers {
      lassign [eco_center $register] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lassign [eco_center $inst] x y
    eco_place $block $inst [expr {($x + $sum_x / [llength $registers]) / 2}] [expr {($y + $sum_y / [llength $registers]) / 2}]
  }
  if {$alone} { eco_progress "$alone copied cells feed no register and stay where spread" }
}

# Put a cell's centre near a point, snapped to the rows; the legalizer then makes it exact
proc eco_place {block inst x y} {
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set width [[$inst getMaster] getWidth]
  set x [expr {[$core xMin] + round(($x - $width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + round(($y - $row_height / 2.0 - [$core yMin]) / $row_height) * $row_height}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Clock leaves: nets of a clock port, reached through buffers alone, whose loads are all register clock pins
proc eco_clock_root {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [expr {$inverted ? "" : [$bterm getName]}] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf* $master]} {
      return ""
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc eco_clock_leaves {block} {
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks 0
    set registers 1
    set x_min ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] ne "CLK" || ![string match sg13g2_*df* [$master getName]]} { set registers 0; break }
      incr sinks
      lassign [eco_center $inst] x y
      if {$x_min eq ""} {
        lassign [list $x $x $y $y] x_min x_max y_min y_max
      } else {
        set x_min [expr {min($x_min, $x)}]
        set x_max [expr {max($x_max, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set y_max [expr {max($y_max, $y)}]
      }
    }
    if {!$registers || $driver eq "" || !$sinks} continue
    set root [eco_clock_root [[$driver getInst] findITerm A]]
    if {$root eq ""} continue
    dict set leaves [$net getName] [list $root $sinks [list $x_min $y_min $x_max $y_max]]
  }
  return $leaves
}

proc eco_box_distance {point box} {
  lassign $point x y
  lassign $box x_min y_min x_max y_max
  expr {max(0, $x_min - $x, $x - $x_max) + max(0, $y_min - $y, $y - $y_max)}
}

# A net that only a tie cell drives, as on the inputs of an unused spare
proc eco_tied {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# Scan flops of the start in a chain, with their places; unused spare flops have their scan pins tied
proc eco_scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {[$inst findITerm SCD] eq "NULL" || [eco_tied [$enable getNet]]} continue
    lappend flops [list $inst [eco_center $inst]]
  }
  return $flops
}

proc eco_input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  return $loads
}

proc eco_find_leaves {block} {
  if {![info exists ::eco_leaves]} {
    set ::eco_leaves [eco_clock_leaves $block]
    set ::eco_flops_at_start [eco_scan_flops $block]
    eco_progress "[dict size $::eco_leaves] clock leaves, [llength $::eco_flops_at_start] scan flops"
  }
}

# Distance from a place to the nearest leaf of a clock that has a free sink
proc eco_leaf_distance {place clock} {
  set best ""
  dict for {leaf entry} $::eco_leaves {
    lassign $entry root sinks box
    if {$root ne $clock || $sinks > $::clock_leaf_sinks} continue
    set distance [eco_box_distance $place $box]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  return $best
}

# Take a spare flop for a new register: the free one of its island nearest to its logic, unless no leaf of its
# clock with a free sink lies within reach of it. Then take the free one nearest to its logic, of any island or
# cluster, that has such a leaf within reach. A leaf stretched further breaks the clock slew limit
proc eco_take_flop {block master place island clock reach} {
  eco_find_leaves $block
  foreach pass {own other} {
    set best ""
    foreach kind {island cluster} {
      set key "$kind $master"
      if {![dict exists $::eco_free $key]} continue
      set index 0
      foreach candidate [dict get $::eco_free $key] {
        lassign $candidate inst candidate_place
        set own [expr {[eco_spare_group [$inst getName]] eq $island}]
        set leaf [eco_leaf_distance $candidate_place $clock]
        if {($pass eq "own" ? $own : !$own) && $leaf ne "" && $leaf <= $reach} {
          set distance [eco_distance $place $candidate_place]
          if {$best eq "" || $distance < $best_distance} { set best [list $key $index]; set best_distance $distance }
        }
        incr index
      }
    }
    if {$best ne ""} { return [eco_claim $best] }
  }
  return ""
}

# Hang a new register on the nearest leaf of its clock that has a free sink, take its reset and scan enable
# from the nearest register that shares them and has room on the net, and link it into the nearest chain of its clock
proc eco_attach_flop {block inst clock shared {move 1}} {
  eco_find_leaves $block
  set place [eco_center $inst]
  set name [$inst getName]

  # Clock leaf
  set best ""
  dict for {leaf entry} $::eco_leaves {
    lassign $entry root sinks box
    if {$root ne $clock || $sinks > $::clock_leaf_sinks} continue
    set distance [eco_box_distance $place $box]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "$::eco: no leaf of $clock has a free sink" }
  lassign [dict get $::eco_leaves $best] root sinks box
  eco_connect $inst CLK [eco_net $block $best]
  dict set ::eco_leaves $best [list $root [expr {$sinks + 1}] $box]

  # Move the register to the nearest point of its leaf's sinks, so that its clock wire stays short; a spare
  # stays where it is
  if {$move} {
    lassign $box x_min y_min x_max y_max
    lassign $place x y
    set x [expr {min(max($x, $x_min), $x_max)}]
    set y [expr {min(max($y, $y_min), $y_max)}]
    eco_place $block $inst $x $y
    set place [eco_center $inst]
  }
  set report [format "%s on %s (%d sinks before, %.1f um from its sinks)" $name $best $sinks [ord::dbu_to_microns [expr {int($best_distance)}]]]

  # Pins shared with registers of the start, such as the reset
  foreach entry $shared {
    lassign $entry pin candidates
    set best ""
    set best_free ""
    foreach candidate $candidates {
      set other [$block findInst $candidate]
      if {$other eq "NULL"} continue
      set net [[$other findITerm $pin] getNet]
      if {$net eq "NULL"} continue
      set distance [eco_distance $place [eco_center $other]]
      if {$best eq "" || $distance < $best_distance} { set best $net; set best_distance $distance }
      if {[eco_input_loads $net] < 8 && ($best_free eq "" || $distance < $free_distance)} { set best_free $net; set free_distance $distance }
    }
    if {$best_free ne ""} { set best $best_free }
    if {$best eq ""} { error "$::eco: no register of the base shares $name/$pin" }
    eco_connect $inst $pin $best
    append report ", $pin from [$best getName]"
  }

  # Scan enable, and the chain link ahead of the nearest scan flop of the same clock
  set enable ""
  set next ""
  foreach entry [lsort -real -index 1 [lmap flop $::eco_flops_at_start { list [lindex $flop 0] [eco_distance $place [lindex $flop 1]] }]] {
    lassign $entry other distance
    if {$other eq $inst} continue
    if {$enable eq ""} {
      set net [[$other findITerm SCE] getNet]
      if {$net ne "NULL" && [eco_input_loads $net] < 8} { set enable $net }
    }
    if {$next eq "" && [eco_clock_root [$other findITerm CLK]] eq $clock} { set next $other }
    if {$enable ne "" && $next ne ""} break
  }
  if {$enable eq "" || $next eq ""} { error "$::eco: no scan enable or chain of $clock near $name" }
  eco_connect $inst SCE $enable
  set link [[$next findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$inst getName]_scan"]
    eco_connect $inst Q $output
  }
  eco_connect $inst SCD $link
  eco_connect $next SCD $output
  append report ", scan enable [$enable getName], chain link ahead of [$next getName]"
  eco_progress $report
}

# Legalize with the start's unchanged cells locked, so that only new and resized cells move
proc eco_legalize {block start_cells} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set wanted [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set wanted [$inst getName] [eco_center $inst] }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Report how far the legalizer took the new and resized cells from where they were put
  set largest 0
  set total 0
  set farthest ""
  dict for {name place} $wanted {
    set distance [eco_distance $place [eco_center [$block findInst $name]]]
    set total [expr {$total + $distance}]
    if {$distance > $largest} { set largest $distance; set farthest $name }
  }
  if {$largest > 0} {
    eco_progress [format "legalized %d cells, %.1f um on average, at most %.1f um (%s)" [dict size $wanted] \
      [ord::dbu_to_microns [expr {int($total / [dict size $wanted])}]] [ord::dbu_to_microns [expr {int($largest)}]] $farthest]
  }
}

# Take the wires off the touched nets, route them again and open the next session of edits
proc eco_route {block out {seed 0}} {
  set count 0
  dict for {name unused} $::eco_touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  eco_progress "[dict size $::eco_touched] nets touched, $count of them with wires taken off"
  set ::eco_touched [dict create]
  global_route -end_incremental
  detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1 -or_seed $seed {*}$::eco_route_options
  global_route -start_incremental
}

# Wiring faults by kind and net, from the check's listing
proc eco_wiring_faults {block} {
  with_output_to_variable text { set count [check_wiring -verbose] }
  set faults {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+(\S+)\s+(Metal\d|TopMetal\d|Via\d|TopVia\d|Cont)\s+\(} $line -> kind name]} {
      lappend faults [list $kind $name]
      puts $line
    }
  }
  if {[llength $faults] != $count} { error "$::eco: check_wiring counts $count faults and lists [llength $faults]" }
  return $faults
}

# Route, and route again with another seed the nets that the wiring check faults. A loop, a ring of metal on one
# net, is left as it is: routing it again gave the same loop, and it breaks no rule
proc eco_route_clean {block out} {
  for {set round 1} {$round <= 3} {incr round} {
    eco_route $block $out [expr {$round - 1}]
    set faults [lsearch -all -inline -not -index 0 [eco_wiring_faults $block] Loop]
    if {![llength $faults]} return
    eco_progress "[llength $faults] wiring faults other than loops; routing their nets again"
    foreach fault $faults {
      set net [$block findNet [lindex $fault 1]]
      if {$net ne "NULL"} { eco_touch $net }
    }
  }
}

# Repair only the touched nets and the cells on them; hold repair needs the loads free to put a delay cell ahead of one
proc eco_repair {block kind margin} {
  set allowed [dict create]
  set nets [dict create]
  dict for {name unused} $::eco_all_touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    dict set nets [eco_plain $name] 1
    foreach iterm [$net getITerms] {
      dict set allowed [eco_plain [[$iterm getInst] getName]] 1
    }
  }
  set held_cells {}
  foreach cell [get_cells *] {
    if {![dict exists $allowed [eco_plain [get_full_name $cell]]]} { lappend held_cells $cell }
  }
  set held_nets {}
  foreach net [get_nets *] {
    if {![dict exists $nets [eco_plain [get_full_name $net]]]} { lappend held_nets $net }
  }
  eco_progress "repair on [dict size $nets] nets and their [dict size $allowed] cells; [llength $held_cells] cells and [llength $held_nets] nets held"
  set_dont_touch $held_cells
  set_dont_touch $held_nets
  set start [eco_snapshot $block]

  if {$kind eq "setup"} {
    repair_design
    repair_timing -setup -setup_margin $margin
  } else {
    repair_timing -hold -hold_margin $margin

    # Hold in shift too, as the flow's hold repair does
    unset_case_analysis [get_ports {scan_mode scan_en scan_in[*]}]
    set_case_analysis 1 [get_ports {scan_mode scan_en}]
    repair_timing -hold -hold_margin $margin -allow_setup_violations
    unset_case_analysis [get_ports {scan_mode scan_en}]
    set_case_analysis 0 [get_ports {scan_mode scan_en scan_in[*]}]
  }

  unset_dont_touch $held_cells
  unset_dont_touch $held_nets
  set spares [get_cells -quiet spare_*]
  if {[llength $spares]} {
    set_dont_touch $spares
    set_dont_touch [get_nets spare_*]
  }
  set changed 0
  set now [eco_snapshot $block]
  dict for {name entry} $now {
    if {![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [lindex $entry 0]} {
      incr changed
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { eco_touch $net }
      }
    }
  }
  eco_progress "$kind repair changed or added $changed cells"
  return $changed
}

# Cells added, removed, moved and resized against the start; fill cells are counted apart
proc eco_changes {block start_cells file} {
  set now [eco_snapshot $block]
  set lists [dict create added {} removed {} moved {} resized {}]
  dict for {name entry} $now {
    if {![dict exists $start_cells $name]} {
      dict lappend lists added "$name [lindex $entry 0]"
      continue
    }
    lassign [dict get $start_cells $name] master location orient
    if {$master ne [lindex $entry 0]} { dict lappend lists resized "$name $master [lindex $entry 0]" }
    if {$location ne [lindex $entry 1] || $orient ne [lindex $entry 2]} { dict lappend lists moved "$name $location [lindex $entry 1]" }
  }
  dict for {name entry} $start_cells {
    if {![dict exists $now $name]} { dict lappend lists removed "$name [lindex $entry 0]" }
  }
  set channel [open $file w]
  dict for {kind items} $lists {
    puts $channel "# $kind: [llength $items]"
    foreach item $items { puts $channel "$kind $item" }
  }
  close $channel
  set counts [dict create start [dict size $start_cells]]
  dict for {kind items} $lists { dict set counts $kind [llength $items] }
  eco_progress "cells: [dict get $counts added] added, [dict get $counts removed] removed, [dict get $counts moved] moved, [dict get $counts resized] resized, of [dict size $start_cells]"
  return $counts
}

proc eco_report {file before routed after changes fill_before fill_after drc antennas wiring loops} {
  set channel [open $file w]
  puts $channel "change order $::eco"
  puts $channel [format "%-34s %10s %10s %10s" "slack (ns)" before routed after]
  foreach {key label} {setup "setup, slow, overall" hold "hold, fast, overall" touched_setup "setup, slow, changed registers" touched_hold "hold, fast, changed registers"} {
    puts $channel [format "%-34s %10s %10s %10s" $label [eco_format [dict get $before $key]] [eco_format [dict get $routed $key]] [eco_format [dict get $after $key]]]
  }
  puts $channel [format "changed registers timed: %d before, %d after" [dict get $before endpoints] [dict get $after endpoints]]
  dict with changes {
    puts $channel [format "cells: %d at the start, %d added, %d removed, %d moved, %d resized; moved and resized are %.2f%% of the start" \
      $start $added $removed $moved $resized [expr {100.0 * ($moved + $resized) / $start}]]
  }
  puts $channel "fill cells: $fill_before before, $fill_after after"
  puts $channel "router rule violations: $drc, antenna violations: $antennas, opens and dead ends: $wiring, wire loops: $loops"
  puts $channel "run time: [expr {[clock seconds] - $::started}] s"
  close $channel
  puts [read [open $file]]
}

# Spares that no change has used: every input on a tie cell and no output wired
proc eco_free_spares {block} {
  set free {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set unused 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] ? $net ne "NULL" : ![eco_tied $net]} { set unused 0; break }
    }
    if {$unused} { lappend free $inst }
  }
  set ::eco_free [dict create]
  set islands [dict keys [dict create {*}[concat {*}[lmap {island patterns contents} $::spare_islands { list $island 1 }]]]]
  foreach inst $free {
    set kind [expr {[eco_spare_group [$inst getName]] in $islands ? "island" : "cluster"}]
    dict lappend ::eco_free "$kind [[$inst getMaster] getName]" [list $inst [eco_center $inst]]
  }
  return $free
}

# Group of a spare, from its name: spare_GROUP_TYPE_INDEX
proc eco_spare_group {name} {
  regsub {^spare_(.*)_[a-z0-9]+_[0-9]+$} $name {\1} group
  return $group
}

proc eco_spare_counts {spares} {
  set counts [dict create]
  foreach inst $spares {
    dict incr counts "[eco_spare_group [$inst getName]] [[$inst getMaster] getName]"
  }
  return $counts
}

# Take the free spare of a master nearest to a point: from the given island while it has one, then from the
# other islands, and only then from the clusters, which stay for a later order. A strict island allows no other
proc eco_take_spare {master place island {strict 0}} {
  foreach kind {island cluster} {
    set key "$kind $master"
    if {![dict exists $::eco_free $key]} continue
    set candidates [dict get $::eco_free $key]
    set passes [expr {$kind eq "island" ? {own other} : {other}}]
    foreach pass $passes {
      if {$pass eq "other" && $strict} { return "" }
      set best ""
      set index 0
      foreach candidate $candidates {
        set own [string match "spare_${island}_*" [[lindex $candidate 0] getName]]
        if {$pass eq "own" && !$own} { incr index; continue }
        set distance [eco_distance $place [lindex $candidate 1]]
        if {$best eq "" || $distance < $best_distance} { set best $index; set best_distance $distance }
        incr index
      }
      if {$best ne ""} {
        set inst [lindex $candidates $best 0]
        dict set ::eco_free $key [lreplace $candidates $best $best]
        return $inst
      }
    }
  }
  return ""
}

# Where each copied cell and new register should sit: the mean place of the nets it joins, where a net of the
# base sits at its driver and a rewired register's input at that register; new nets follow their cells
proc eco_anchors {block cells rewires flops} {
  set net_places [dict create]
  foreach rewire $rewires {
    lassign $rewire name pin net
    dict lappend net_places $net [eco_center [$block findInst [eco_escape $name]]]
  }
  set members [dict create]
  foreach entry [concat $cells [lmap flop $flops { list [lindex $flop 0] [lindex $flop 1] [lindex $flop 3] }]] {
    lassign $entry name master connections
    set nets {}
    foreach {pin net} $connections {
      lappend nets $net
      if {[dict exists $net_places $net]} continue
      set base [$block findNet [eco_escape $net]]
      if {$base eq "NULL" || ![llength [$base getITerms]] && ![llength [$base getBTerms]]} continue
      set driver ""
      foreach iterm [$base getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver ne ""} {
        dict set net_places $net [list [eco_center $driver]]
      } else {
        dict set net_places $net [lmap iterm [$base getITerms] { eco_center [$iterm getInst] }]
      }
    }
    dict set members $name $nets
  }
  set fixed [dict keys $net_places]

  # Relax: each cell to the mean of its nets, each new net to the mean of its cells
  set anchors [dict create]
  for {set round 0} {$round < 12} {incr round} {
    set new_places [dict create]
    dict for {name nets} $members {
      set points {}
      foreach net $nets {
        if {[dict exists $net_places $net]} { lappend points {*}[dict get $net_places $net] }
      }
      if {![llength $points]} continue
      set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
      dict set anchors $name [list $x $y]
      foreach net $nets {
        if {$net ni $fixed} { dict lappend new_places $net [list $x $y] }
      }
    }
    dict for {net points} $new_places {
      dict set net_places $net $points
    }
  }
  dict for {name nets} $members {
    if {![dict exists $anchors $name]} { error "$::eco: no place found for $name" }
  }
  return $anchors
}

# Spares used by type and group, spares left in each group, and the longest new wire
proc eco_spare_report {file used free_before free_after block} {
  set channel [open $file w]
  puts $channel "spares used by change order $::eco"
  set counts [dict create]
  foreach entry [concat $used $::eco_split_buffers] {
    lassign $entry name inst
    dict incr counts "[eco_spare_group [$inst getName]] [[$inst getMaster] getName]"
    puts $channel "used [$inst getName] for $name"
  }
  puts $channel [format "%-16s %-18s %6s %6s %6s" group type free used left]
  dict for {key before} $free_before {
    lassign $key group master
    set now [expr {[dict exists $free_after $key] ? [dict get $free_after $key] : 0}]
    set taken [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
    if {$taken || [string match {lane_[01]} $group] || [string match {emit_[01]} $group] || $group eq "apb"} {
      puts $channel [format "%-16s %-18s %6d %6d %6d" $group $master $before $taken $now]
    }
  }
  set longest 0
  set longest_net ""
  set growth 0
  set growth_net ""
  dict for {name unused} $::eco_all_touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [ord::dbu_to_microns [$wire getLength]]}]
    set start [ord::dbu_to_microns [dict get $::eco_start_lengths $name]]
    if {$start == 0 && $length > $longest} { set longest $length; set longest_net $name }
    if {$start > 0 && $length - $start > $growth} { set growth [expr {$length - $start}]; set growth_net $name }
  }
  puts $channel [format "longest new wire: %.1f um (%s)" $longest $longest_net]
  puts $channel [format "largest growth of a wire of the base: %.1f um (%s)" $growth $growth_net]
  close $channel
  puts [read [open $file]]
}

# Improve the spares' assignment: move a cell to a free spare of its type in its island, or trade spares with a
# cell of the same type there, where that lowers the summed bounding boxes of the nets it joins
proc eco_shorten_wires {block cells rewires flops assigned flop_spares islands} {
  set places [dict create]
  set net_cells [dict create]
  set cell_nets [dict create]
  set masters [dict create]
  foreach cell $cells {
    lassign $cell name master connections
    dict set masters $name $master
    foreach {pin net} $connections {
      dict lappend cell_nets $name $net
      dict lappend net_cells $net $name
    }
  }

  # Fixed points of each net: the base's pins on it, the rewired registers and the new registers' spares
  set fixed [dict create]
  dict for {net unused} $net_cells {
    set base [$block findNet [eco_escape $net]]
    if {$base eq "NULL"} continue
    foreach iterm [$base getITerms] {
      dict lappend fixed $net [eco_center [$iterm getInst]]
    }
  }
  foreach rewire $rewires {
    lassign $rewire name pin net
    dict lappend fixed $net [eco_center [$block findInst [eco_escape $name]]]
  }
  foreach flop $flops {
    lassign $flop name master clock connections
    foreach {pin net} $connections {
      dict lappend fixed $net [eco_center [dict get $flop_spares $name]]
    }
  }
  set boxes [dict create]
  dict for {net points} $fixed {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    dict set boxes $net [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
  dict for {name inst} $assigned {
    dict set places $name [eco_center $inst]
  }

  # Length of a net with the cells at the given places
  proc net_length {net places boxes net_cells} {
    if {[dict exists $boxes $net]} {
      lassign [dict get $boxes $net] x_min y_min x_max y_max
    } else {
      set x_min ""
    }
    foreach name [dict get $net_cells $net] {
      lassign [dict get $places $name] x y
      if {$x_min eq ""} {
        lassign [list $x $y $x $y] x_min y_min x_max y_max
      } else {
        set x_min [expr {min($x_min, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set x_max [expr {max($x_max, $x)}]
        set y_max [expr {max($y_max, $y)}]
      }
    }
    expr {$x_max - $x_min + $y_max - $y_min}
  }
  proc total_length {nets places boxes net_cells} {
    set sum 0.0
    foreach net [lsort -unique $nets] {
      set sum [expr {$sum + [net_length $net $places $boxes $net_cells]}]
    }
    return $sum
  }

  set start [total_length [dict keys $net_cells] $places $boxes $net_cells]
  for {set pass 1} {$pass <= 20} {incr pass} {
    set moves 0
    foreach cell $cells {
      set name [lindex $cell 0]
      set master [dict get $masters $name]
      set island [dict get $islands $name]
      set key "island $master"
      set nets [dict get $cell_nets $name]
      set best_gain 0.0
      set best ""

      # Free spares of the type in the cell's island
      if {[dict exists $::eco_free $key]} {
        set index 0
        foreach candidate [dict get $::eco_free $key] {
          lassign $candidate inst place
          if {[string match "spare_${island}_*" [$inst getName]]} {
            set before [total_length $nets $places $boxes $net_cells]
            set trial [dict replace $places $name $place]
            set gain [expr {$before - [total_length $nets $trial $boxes $net_cells]}]
            if {$gain > $best_gain} { set best_gain $gain; set best [list free $index $inst $place] }
          }
          incr index
        }
      }

      # Trades with other cells of the type and island
      foreach other $cells {
        set other_name [lindex $other 0]
        if {$other_name eq $name || [dict get $masters $other_name] ne $master || [dict get $islands $other_name] ne $island} continue
        set both [concat $nets [dict get $cell_nets $other_name]]
        set before [total_length $both $places $boxes $net_cells]
        set trial [dict replace $places $name [dict get $places $other_name] $other_name [dict get $places $name]]
        set gain [expr {$before - [total_length $both $trial $boxes $net_cells]}]
        if {$gain > $best_gain} { set best_gain $gain; set best [list trade $other_name] }
      }

      if {$best eq ""} continue
      incr moves
      if {[lindex $best 0] eq "free"} {
        lassign $best kind index inst place
        set free [dict get $::eco_free $key]
        set free [lreplace $free $index $index [list [dict get $assigned $name] [dict get $places $name]]]
        dict set ::eco_free $key $free
        dict set assigned $name $inst
        dict set places $name $place
      } else {
        set other_name [lindex $best 1]
        set inst [dict get $assigned $name]
        set place [dict get $places $name]
        dict set assigned $name [dict get $assigned $other_name]
        dict set places $name [dict get $places $other_name]
        dict set assigned $other_name $inst
        dict set places $other_name $place
      }
    }
    if {!$moves} break
  }
  set end [total_length [dict keys $net_cells] $places $boxes $net_cells]
  eco_progress [format "spares traded in %d passes: the new cells' nets span %.0f um, from %.0f um" [expr {min($pass, 20)}] \
    [ord::dbu_to_microns [expr {int($end)}]] [ord::dbu_to_microns [expr {int($start)}]]]
  return $assigned
}

# The nearest tie-low cell, of the spares or of the base, with room for one more load, and its net
proc eco_spare_tie {block place} {
  if {![info exists ::eco_spare_ties]} {
    set ::eco_spare_ties {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $::spare_tie} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend ::eco_spare_ties [list [$iterm getNet] [eco_center $inst]] }
      }
    }
  }
  set best ""
  foreach entry $::eco_spare_ties {
    lassign $entry net tie_place
    if {[eco_input_loads $net] >= $::spare_tie_loads} continue
    set distance [eco_distance $place $tie_place]
    if {$best eq "" || $distance < $best_distance} { set best $net; set best_distance $distance }
  }
  if {$best eq ""} { error "$::eco: no spare tie has room left" }
  return $best
}

# A change in metal only can't remove the old cones: sweep back from the given nets the cells that now drive
# nothing, as on all layers, and tie their inputs low through the nearest tie cells with room and open their outputs, so
# they load no net of the design and hold still. Antenna diodes on a swept net go to a tie too
proc eco_isolate_dead {block names} {
  set isolated {}
  set queue $names
  while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set diodes {}
    set loads 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[[$inst getMaster] getName] eq $::antenna_cell} {
        lappend diodes $iterm
      } else {
        incr loads
      }
    }
    if {$loads} continue
    if {$driver ne "" && ([eco_holds_state [$driver getMaster]] || [string match spare_* [$driver getName]])} continue
    if {$driver ne ""} {
      set busy 0
      foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal] && $other ne $net && [eco_input_loads $other] > 0} { set busy 1 }
      }
      if {$busy} continue
      foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
        eco_touch $other
        $iterm disconnect
        if {[$iterm isInputSignal]} {
          set tie [eco_spare_tie $block [eco_center $driver]]
          $iterm connect $tie
          eco_touch $tie
          lappend queue [$other getName]
        }
      }
      lappend isolated [$driver getName]
    }
    foreach diode $diodes {
      set tie [eco_spare_tie $block [eco_center [$diode getInst]]]
      $diode disconnect
      $diode connect $tie
      eco_touch $tie
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      dict unset ::eco_touched $name
      dict unset ::eco_all_touched $name
      odb::dbNet_destroy $net
    }
  }
  return $isolated
}

# Keep every touched net within the fanout limit: where the change left a net with more loads, a free spare
# buffer beside the loads it takes over drives the new loads first, then those farthest from the driver
proc eco_split_fanout {block limit} {
  set buffer_master [dict get $::spare_masters buf]
  set split 0
  foreach name [dict keys $::eco_all_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set loads [eco_input_loads $net]
    if {$loads <= $limit} continue
    set driver ""
    set candidates {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
      lappend candidates $iterm
    }
    if {$driver eq ""} { error "$::eco: $name has $loads loads and no driver" }
    set origin [eco_center $driver]
    set ranked [lsort -real -decreasing -index 1 [lmap iterm $candidates {
      list $iterm [expr {([string match spare_* [[$iterm getInst] getName]] ? 1e12 : 0) + [eco_distance $origin [eco_center [$iterm getInst]]]}]
    }]]
    set moved [lrange $ranked 0 [expr {$loads - $limit}]]
    set xs [lmap entry $moved { lindex [eco_center [[lindex $entry 0] getInst]] 0 }]
    set ys [lmap entry $moved { lindex [eco_center [[lindex $entry 0] getInst]] 1 }]
    set place [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set buffer [eco_take_spare $buffer_master $place ""]
    if {$buffer eq ""} { error "$::eco: no free spare buffer left for $name" }
    set output [odb::dbNet_create $block "[$buffer getName]_out"]
    eco_connect $buffer A $net
    eco_connect $buffer X $output
    foreach entry $moved {
      set iterm [lindex $entry 0]
      eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $output
    }
    eco_progress "$name: $loads loads, [llength $moved] of them behind [$buffer getName]"
    lappend ::eco_split_buffers [list "fanout of $name" $buffer]
    incr split
  }
  return $split
}

# Take the free buffer nearest to a place: one of the given group first, and else one of any island or cluster
# within reach of the place
proc eco_take_buffer {place group reach} {
  set best ""
  foreach pass {own other} {
    dict for {key candidates} [eco_free_buffers] {
      set index 0
      foreach candidate $candidates {
        lassign $candidate inst candidate_place
        set distance [eco_distance $place $candidate_place]
        set own [expr {[eco_spare_group [$inst getName]] eq $group}]
        if {($pass eq "own" ? $own : !$own && $distance <= $reach) && ($best eq "" || $distance < $best_cost)} {
          set best [list $key $index]
          set best_cost $distance
        }
        incr index
      }
    }
    if {$best ne ""} break
  }
  eco_claim $best
}

# Take the free buffer that splits a net best: the one with the least wire on both sides, by half-perimeter,
# of those that leave the driver's side at most two thirds of the whole and the buffer's side no more than it
proc eco_take_splitting_buffer {kept moved} {
  set whole [eco_half_perimeter [concat $kept $moved]]
  set best ""
  dict for {key candidates} [eco_free_buffers] {
    set index 0
    foreach candidate $candidates {
      set place [lindex $candidate 1]
      set driver_side [eco_half_perimeter [concat $kept [list $place]]]
      set buffer_side [eco_half_perimeter [concat $moved [list $place]]]
      if {$driver_side <= 2.0 * $whole / 3.0 && $buffer_side <= $whole && ($best eq "" || $driver_side + $buffer_side < $best_cost)} {
        set best [list $key $index]
        set best_cost [expr {$driver_side + $buffer_side}]
      }
      incr index
    }
  }
  eco_claim $best
}

proc eco_free_buffers {} {
  set master [dict get $::spare_masters buf]
  set buffers [dict create]
  foreach kind {island cluster} {
    if {[dict exists $::eco_free "$kind $master"]} { dict set buffers "$kind $master" [dict get $::eco_free "$kind $master"] }
  }
  return $buffers
}

# Take a free spare off the list, by its key and index there
proc eco_claim {entry} {
  if {$entry eq ""} { return "" }
  lassign $entry key index
  set candidates [dict get $::eco_free $key]
  dict set ::eco_free $key [lreplace $candidates $index $index]
  return [lindex $candidates $index 0]
}

proc eco_half_perimeter {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Driver, loads, routed length, worst slew and the driver's setup slack of a net, on the last extraction
proc eco_net_timing {net} {
  set driver ""
  set loads {}
  set slew 0.0
  set slack ""
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} { set slew [expr {max($slew, [get_property $pin slew_max])}] }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      if {$pin ne ""} { set slack [get_property $pin slack_max] }
    } else {
      lappend loads $iterm
    }
  }
  list $driver $loads [ord::dbu_to_microns [[$net getWire] getLength]] $slew $slack
}

# Put spare buffers on the touched nets that the change leaves too slow, and route them again. The spares have the
# smallest drive, and a net that the change stretches round a macro is too long for them or for a register of the
# base. The first round takes the nets that a spare drives over the slew limit, and puts a buffer of the driver's
# own group, or one within a third of the net's length, ahead of all its loads. The driver's slack is the worst
# of every path through it, so the first round's buffers also mend most of the slack that the later rounds would
# see. Those rounds take the long nets whose driver misses the setup margin, and put a buffer ahead of the loads
# that the change added alone, so that a net of the base keeps its own loads on its driver
proc eco_buffer_slow_nets {block out margin slew_limit long_wire rounds} {
  set buffer_master [dict get $::spare_masters buf]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    extract_parasitics -for_timing -ext_model_file $::slow_extraction_rules
    set slow {}
    foreach name [dict keys $::eco_all_touched] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
      lassign [eco_net_timing $net] driver loads length slew slack
      if {$driver eq "" || $slack eq "" || ![llength $loads]} continue
      set driver_inst [$driver getInst]
      set spare_driver [string match spare_* [$driver_inst getName]]
      if {$spare_driver && [[$driver_inst getMaster] getName] eq $buffer_master} continue
      if {$round == 1 ? $spare_driver && $slew > $slew_limit : $slack < $margin && $length > $long_wire} {
        lappend slow [list $name $slack $slew $length]
      }
    }
    set count 0
    foreach entry [lsort -real -index 1 $slow] {
      lassign $entry name slack slew length
      set net [$block findNet $name]
      lassign [eco_net_timing $net] driver loads
      set driver_inst [$driver getInst]
      set origin [eco_center $driver_inst]
      if {$round == 1} {
        set moved $loads
        set buffer [eco_take_buffer $origin [eco_spare_group [$driver_inst getName]] [expr {[ord::microns_to_dbu $length] / 3.0}]]
      } else {
        set moved {}
        set kept [list $origin]
        foreach iterm $loads {
          if {[string match spare_* [$driver_inst getName]] || [string match spare_* [[$iterm getInst] getName]]} {
            lappend moved $iterm
          } else {
            lappend kept [eco_center [$iterm getInst]]
          }
        }
        if {![llength $moved]} continue
        set buffer [eco_take_splitting_buffer $kept [lmap iterm $moved { eco_center [$iterm getInst] }]]
      }
      if {$buffer eq ""} {
        eco_progress [format "round %d: %s: slack %.3f ns, slew %.3f ns, %.0f um, and no free buffer within reach" $round $name $slack $slew $length]
        continue
      }
      set output [odb::dbNet_create $block "[$buffer getName]_out"]
      eco_connect $buffer A $net
      eco_connect $buffer X $output
      foreach iterm $moved {
        eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $output
      }
      set distance [ord::dbu_to_microns [expr {int([eco_distance $origin [eco_center $buffer]])}]]
      eco_progress [format "round %d: %s: slack %.3f ns, slew %.3f ns, %.0f um; %d loads behind %s, %.0f um from the driver" \
        $round $name $slack $slew $length [llength $moved] [$buffer getName] $distance]
      lappend ::eco_split_buffers [list "load of $name" $buffer]
      incr count
    }
    eco_progress "round $round: $count nets buffered"
    if {$count} {
      eco_route_clean $block $out
    } elseif {$round > 1} {
      break
    }
    incr total $count
  }
  return $total
}
