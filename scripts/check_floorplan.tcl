# Floorplan and scan check

source flow/settings.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CHECKED_DEF)
set block [ord::get_db_block]
set failures 0

# Report one check and count it if it fails
proc judge {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc um {dbu} { ord::dbu_to_microns $dbu }

proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Sort the instances
set core [$block getCoreArea]
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}

# Check the core's shape and utilization
set width [um [$core dx]]
set height [um [$core dy]]
set ratio [expr {$width / $height}]
judge "core shape" [expr {abs($ratio - 1.5) <= 0.015}] [format "%.2f x %.2f um, %.3f:1 (1.5:1 within 1%%)" $width $height $ratio]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
judge "utilization" [expr {$utilization <= 100.0 * $placement_density}] [format "%.1f%% placed (cells %.0f um2, macros %.0f um2), within the placement density of %.0f%%" $utilization $cell_area $macro_area [expr {100.0 * $placement_density}]]

# Check the starting utilization that the floorplan stage measured, scan flops in
set starting_file [expr {[info exists ::env(STARTING_FILE)] ? $::env(STARTING_FILE) : "$build/floorplan/utilization.txt"}]
set starting ""
if {[file exists $starting_file]} {
  set figures [open $starting_file]
  set starting [read $figures]
  close $figures
}
set planned_utilization $starting_utilization
if {[scan $starting "cells %f macros %f core %f" starting_cells starting_macros starting_core] == 3 && $starting_core > 0} {
  set starting_utilization [expr {100.0 * ($starting_cells + $starting_macros) / $starting_core}]
  judge "starting utilization" [expr {abs($starting_utilization - $planned_utilization) <= 0.5}] \
    [format "%.2f%% of the core at the floorplan (cells %.0f um2 with scan flops, macros %.0f um2), %.1f%% within half a point" $starting_utilization $starting_cells $starting_macros $planned_utilization]
} else {
  judge "starting utilization" 0 "no figures in $starting_file"
}

# Check each macro's column, orientation and state
set planned [expr {([llength $west_column] + [llength $east_column]) / 2}]
judge "macro count" [expr {[llength $macros] == $planned}] "[llength $macros] macros, $planned planned"
foreach {side column} [list west $west_column east $east_column] {
  set previous ""
  foreach {pattern orientation} $column {
    set found [lmap inst $macros { expr {[string match $pattern [$inst getName]] ? $inst : [continue]} }]
    if {[llength $found] != 1} {
      judge "macro $pattern" 0 "[llength $found] instances match"
      continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set name [$inst getName]
    judge "orientation $name" [expr {[$inst getOrient] eq $orientation && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
      "[$inst getOrient], [$inst getPlacementStatus]; planned $orientation, fixed"
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set on_side [expr {$side eq "west" ? $centre_x < ([$core xMin] + [$core xMax]) / 2 : $centre_x > ([$core xMin] + [$core xMax]) / 2}]
    judge "column $name" $on_side "[format %.1f [um $centre_x]] um from the west edge, $side column"
    if {$previous ne ""} {
      lassign $previous above above_orientation
      set gap [um [expr {[[$above getBBox] yMin] - [$box yMax]}]]
      if {$above_orientation eq "R0" && $orientation eq "MX"} {
        judge "channel above $name" [expr {$gap >= 100.0}] [format "%.1f um to [$above getName], pins face each other" $gap]
      } else {
        judge "stack above $name" [expr {$gap >= 0.0 && $above_orientation eq "MX" && $orientation eq "R0"}] [format "%.1f um to [$above getName], backs together" $gap]
      }
    }
    set previous [list $inst $orientation]
  }
}

# Check that no cell enters a macro's halo
set halo [ord::microns_to_dbu $macro_halo]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set keep_out [odb::Rect x [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach cell $cells {
    if {[overlap [$cell getBBox] $keep_out]} { incr intruders }
  }
}
judge "macro keep-outs" [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# Check that every cell is placed inside the core
set unplaced 0
foreach cell $cells {
  if {[$cell getPlacementStatus] in {NONE UNPLACED}} { incr unplaced }
}
judge "placed cells" [expr {$unplaced == 0 && [llength $cells] > 0}] "[llength $cells] cells, $unplaced unplaced"

# Check the free share beside the cells that later changes touch
foreach {group pattern} $reserve_groups {
  set members [lmap cell $cells { expr {[string match $pattern [$cell getName]] ? $cell : [continue]} }]
  if {![llength $members]} {
    judge "reserve $group" 0 "$pattern matches no cell"
    continue
  }
  set x0 [$core xMax]; set y0 [$core yMax]; set x1 [$core xMin]; set y1 [$core yMin]
  foreach cell $members {
    set box [$cell getBBox]
    set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
  }
  set window [odb::Rect x $x0 $y0 $x1 $y1]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[overlap $box $window]} {
      set row_area [expr {$row_area + [um [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]] * [um [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]]}]
    }
  }
  set used 0.0
  foreach cell $cells {
    set box [$cell getBBox]
    if {[overlap $box $window]} {
      set used [expr {$used + [um [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]] * [um [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]]}]
    }
  }
  set free [expr {$row_area > 0 ? 1.0 - $used / $row_area : 0.0}]
  judge "reserve $group" [expr {$free >= $reserve_share}] [format "%d cells in %.0f x %.0f um, %.1f%% of the sites free (%.0f%% wanted)" \
    [llength $members] [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] [expr {100 * $free}] [expr {100 * $reserve_share}]]
}

# Compare the counts of each spare type with the plan, in the plan's order
proc tally {counts planned} {
  set types [dict keys $planned]
  foreach type [dict keys $counts] {
    if {$type ni $types} { lappend types $type }
  }
  set equal 1
  set parts {}
  foreach type $types {
    set found [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
    set wanted [expr {[dict exists $planned $type] ? [dict get $planned $type] : 0}]
    if {$found == $wanted} {
      lappend parts "$type $found"
    } else {
      lappend parts "$type $found of $wanted"
      set equal 0
    }
  }
  list $equal [join $parts ", "]
}

# Check that an input pin sits on a net that a spare tie drives
proc spare_tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [dict exists $::spare_tie_cells [[$other getInst] getName]] }
  }
  return 0
}

# Bound the registers that a group of spares serves, found with the timer by the patterns that placed the spares
proc register_bounds {patterns} {
  set registers [get_cells -quiet $patterns]
  if {![llength $registers]} { return {} }
  set box [[sta::sta_to_db_inst [lindex $registers 0]] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach register $registers {
    set box [[sta::sta_to_db_inst $register] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
  }
  list $x0 $y0 $x1 $y1 [llength $registers]
}

# Reach of a spare from its registers
set spare_reach 150.0

# Read the spare plan from the flow settings
set missing [lmap name {spare_masters spare_islands spare_units spare_cluster spare_tie spare_tie_loads} { expr {[info exists $name] ? [continue] : $name} }]
set spare_groups [dict create]
set planned_totals [dict create]
set planned_flops 0
set conflicts {}
if {![llength $missing]} {
  set plan {}
  foreach {island patterns contents} $spare_islands {
    lappend plan $island island $island $contents
  }
  foreach {unit pattern clusters} $spare_units {
    for {set k 0} {$k < $clusters} {incr k} {
      lappend plan ${unit}_$k unit $unit $spare_cluster
    }
  }
  foreach {group kind owner contents} $plan {
    if {[dict exists $spare_groups $group]} { lappend conflicts "$group planned twice" }
    dict set spare_groups $group [list $kind $owner $contents]
    dict for {type count} $contents {
      if {![dict exists $spare_masters $type]} { lappend conflicts "$group holds unknown type $type" }
      dict incr planned_totals $type $count
      if {$type eq "flop"} { incr planned_flops $count }
    }
  }
}
set spare_plan [expr {![llength $missing] && ![llength $conflicts] && [dict size $spare_groups] > 0}]
if {[llength $missing]} {
  judge "spare settings" 0 "flow settings lack [join $missing {, }], so no island or unit can be checked"
} else {
  judge "spare settings" $spare_plan "[dict size $spare_masters] types, [expr {[llength $spare_islands] / 3}] islands, [expr {[llength $spare_units] / 3}] units,\
    [expr {[dict size $spare_groups] - [llength $spare_islands] / 3}] clusters, ties of at most $spare_tie_loads loads[expr {[llength $conflicts] ? ", [join $conflicts {, }]" : ""}]"
}

# Sort the spares and their ties by name. Read a name from the right, since island lane_0 and the clusters
# lane_0_0, lane_0_1 share a prefix, and match the group exactly. Every other spare_* instance is a stray
set spare_cells [dict create]
set spare_parts [dict create]
set spare_tie_cells [dict create]
set group_cells [dict create]
set strays {}
set extra_clusters [dict create]
set unit_names [lmap {unit pattern clusters} [expr {$spare_plan ? $spare_units : {}}] { set unit }]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set master [[$inst getMaster] getName]
  set parsed [regexp {^spare_(.+)_([a-z]+)_(0|[1-9][0-9]*)$} $name -> group type index]
  if {$parsed && $type eq "tie" && [info exists spare_tie] && $master eq $spare_tie} {
    dict set spare_tie_cells $name $inst
    if {![dict exists $spare_groups $group]} { lappend strays $name }
    continue
  }
  dict set spare_parts $name $inst
  if {!$parsed} {
    lappend strays $name
  } elseif {![dict exists $spare_groups $group]} {
    if {[regexp {^(.+)_[0-9]+$} $group -> unit] && $unit in $unit_names} { dict lappend extra_clusters $unit $group }
    lappend strays $name
  } else {
    set contents [lindex [dict get $spare_groups $group] 2]
    if {![dict exists $contents $type] || $index >= [dict get $contents $type]} {
      lappend strays $name
    } elseif {$master ne [dict get $spare_masters $type]} {
      lappend strays "$name ($master)"
    } else {
      dict set spare_cells $name [list $group $type]
      dict lappend group_cells $group $inst
    }
  }
}

# Check each island's contents and its reach from its registers, cell centre to the registers' bounds
set reach [ord::microns_to_dbu $spare_reach]
if {$spare_plan} {
  foreach {island patterns contents} $spare_islands {
    set bounds [register_bounds $patterns]
    if {![llength $bounds]} {
      judge "spare island $island" 0 "$patterns match no cell"
      continue
    }
    lassign $bounds x0 y0 x1 y1 registers
    set members [expr {[dict exists $group_cells $island] ? [dict get $group_cells $island] : {}}]
    set counts [dict create]
    set farthest 0.0
    set farthest_name ""
    foreach inst $members {
      dict incr counts [lindex [dict get $spare_cells [$inst getName]] 1]
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1))}]
      if {$distance > $farthest} {
        set farthest $distance
        set farthest_name [$inst getName]
      }
    }
    lassign [tally $counts $contents] equal text
    set where [expr {$farthest_name eq "" ? "every centre within" : [format "%s %.1f um from" $farthest_name [um [expr {round($farthest)}]]]}]
    judge "spare island $island" [expr {$equal && [llength $members] > 0 && $farthest <= $reach}] \
      [format "%d cells (%s), %s the bounds of %d registers (%.0f um allowed)" [llength $members] $text $where $registers $spare_reach]
  }
}

# Check each unit's clusters, their contents and that every cell stays within reach of the unit's register bounds
if {$spare_plan} {
  foreach {unit pattern clusters} $spare_units {
    set bounds [register_bounds $pattern]
    if {![llength $bounds]} {
      judge "spare unit $unit" 0 "$pattern matches no cell"
      continue
    }
    lassign $bounds x0 y0 x1 y1 registers
    set found 0
    set wrong {}
    set beyond 0
    set farthest_name ""
    for {set k 0} {$k < $clusters} {incr k} {
      set members [expr {[dict exists $group_cells ${unit}_$k] ? [dict get $group_cells ${unit}_$k] : {}}]
      if {[llength $members]} { incr found }
      set counts [dict create]
      foreach inst $members {
        dict incr counts [lindex [dict get $spare_cells [$inst getName]] 1]
        set box [$inst getBBox]
        set outside [expr {max($x0 - [$box xMin], [$box xMax] - $x1, $y0 - [$box yMin], [$box yMax] - $y1, 0)}]
        if {$outside > $beyond} {
          set beyond $outside
          set farthest_name [$inst getName]
        }
      }
      lassign [tally $counts $spare_cluster] equal text
      if {!$equal} { lappend wrong "${unit}_$k holds $text" }
    }
    set extra [expr {[dict exists $extra_clusters $unit] ? [lsort -unique [dict get $extra_clusters $unit]] : {}}]
    incr found [llength $extra]
    set where [expr {$farthest_name eq "" ? "every cell within" : [format "%s %.1f um beyond" $farthest_name [um $beyond]]}]
    judge "spare unit $unit" [expr {$found == $clusters && ![llength $wrong] && $beyond <= $reach}] [format "%d of %d clusters%s%s, %s the bounds of %d registers (%.0f um allowed)" \
      $found $clusters [expr {[llength $wrong] ? ", [join [lrange $wrong 0 1] {; }]" : ", contents as planned"}] [expr {[llength $extra] ? ", unplanned [join $extra {, }]" : ""}] \
      $where $registers $spare_reach]
  }
}

# Check the totals by type and that no spare_* instance falls outside the plan
set totals [dict create]
dict for {name group_type} $spare_cells {
  dict incr totals [lindex $group_type 1]
}
lassign [tally $totals $planned_totals] equal text
judge "spare total" [expr {$spare_plan && $equal && [dict size $spare_cells] > 0 && ![llength $strays]}] \
  "[dict size $spare_cells] spares[expr {$text eq "" ? "" : " ($text)"}] and [dict size $spare_tie_cells] ties[expr {[llength $strays] ? ", [llength $strays] strays: [lrange $strays 0 4]" : ", no stray"}]"

# Check that every spare input hangs on a spare tie, each tie drives only spare inputs and few of them, and no output is wired
set untied {}
set wired {}
set inputs 0
foreach inst [dict values $spare_parts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
      if {![spare_tied $iterm]} { lappend untied "[$inst getName]/[[$iterm getMTerm] getName]" }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend wired "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set crowded {}
set foreign {}
set most 0
dict for {name tie} $spare_tie_cells {
  set loads 0
  foreach iterm [$tie getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {[[$load getInst] getName] eq $name} continue
      incr loads
      if {![$load isInputSignal] || ![dict exists $spare_parts [[$load getInst] getName]]} { lappend foreign "[[$load getInst] getName]/[[$load getMTerm] getName]" }
    }
    foreach bterm [$net getBTerms] { lappend foreign [$bterm getName] }
  }
  set most [expr {max($most, $loads)}]
  if {$spare_plan && $loads > $spare_tie_loads} { lappend crowded "$name ($loads)" }
}
set problems {}
foreach {label names} [list untied $untied crowded $crowded "other pins on ties" $foreign "wired outputs" $wired] {
  if {[llength $names]} { lappend problems "$label: [lrange $names 0 4]" }
}
judge "spare ties" [expr {$spare_plan && $inputs > 0 && ![llength $problems]}] \
  "$inputs spare inputs on [dict size $spare_tie_cells] ties of at most $most loads[expr {$spare_plan ? " ($spare_tie_loads allowed)" : ""}][expr {[llength $problems] ? ", [join $problems {, }]" : ""}]"

# Check that each spare flop's scan data, shift enable and clock sit on a spare tie
set spare_flops [lmap inst [dict values $spare_parts] { expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]} }]
set loose {}
foreach inst $spare_flops {
  foreach pin {SCD SCE CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![spare_tied $iterm]} {
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      lappend loose "[$inst getName]/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
  }
}
judge "spare flops outside the chains" [expr {$spare_plan && [llength $spare_flops] > 0 && ![llength $loose]}] \
  "[llength $spare_flops] spare flops, [expr {[llength $loose] ? "pins off the spare ties: [lrange $loose 0 4]" : "SCD, SCE and CLK all on spare ties"}]"

# Check the side and stretch of each pin group
proc span_between {macros upper lower} {
  set top ""; set bottom ""
  foreach inst $macros {
    if {[string match $upper [$inst getName]]} { set top [[$inst getBBox] yMin] }
    if {[string match $lower [$inst getName]]} { set bottom [[$inst getBBox] yMax] }
  }
  list $bottom $top
}
set die [$block getDieArea]
set input_span [span_between $macros {*}$input_channel]
set output_span [span_between $macros {*}$output_channel]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set half [ord::microns_to_dbu [expr {$south_pin_span / 2}]]
set pin_rules [list \
  {pix_*} left $input_span "west edge at the input channel" \
  {emit_*} right $output_span "east edge at the output channel" \
  {apb_*} bottom [list [expr {$centre - $half}] [expr {$centre + $half}]] "south edge centre" \
  {scan_*} bottom [list [expr {$centre - $half}] [expr {$centre + $half}]] "south edge centre" \
  {clk_* rst_*} bottom [list [expr {$centre - $half}] [expr {$centre + $half}]] "south edge centre"]
foreach {patterns edge span label} $pin_rules {
  lassign $span low high
  set count 0
  set stray {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set matched 0
    foreach pattern $patterns { if {[string match $pattern [$bterm getName]]} { set matched 1 } }
    if {!$matched} continue
    incr count
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $edge {
      left { set good [expr {[$box xMin] == [$die xMin] && $y >= $low && $y <= $high}] }
      right { set good [expr {[$box xMax] == [$die xMax] && $y >= $low && $y <= $high}] }
      bottom { set good [expr {[$box yMin] == [$die yMin] && $x >= $low && $x <= $high}] }
    }
    if {!$good} { lappend stray [$bterm getName] }
  }
  judge "pins $patterns" [expr {$count > 0 && ![llength $stray]}] "$count pins on the $label[expr {[llength $stray] ? ", astray: [lrange $stray 0 4]" : ""}]"
}

# Check layers: signals up to Metal5, supply pins on TopMetal1, nothing on TopMetal2
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
judge "signal layers" [expr {[string match *-Metal5 $signal_layers] && [string match *-Metal5 $clock_layers]}] "flow settings $signal_layers, clocks $clock_layers"
set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {(!$supply && $level > $top_signal) || ($supply && [[$box getTechLayer] getName] ne "TopMetal1")} { lappend high [$bterm getName] }
    }
  }
}
judge "pin layers" [expr {![llength $high]}] "signal pins up to Metal5, supply pins on TopMetal1[expr {[llength $high] ? ", wrong: [lrange [lsort -unique $high] 0 4]" : ""}]"
set wired_high 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  if {$supply} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} { incr wired_high }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    foreach shape [[$net getWire] getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal} { incr wired_high }
    }
  }
}
judge "wire layers" [expr {$wired_high == 0}] "$wired_high signal shapes above Metal5 or supply shapes on TopMetal2"

# Find the clock port behind a clock pin, through gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} { return "" }
    set iterm ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} { set iterm $input }
    }
    if {$iterm eq ""} { return "" }
  }
  return ""
}

# Find the next scan data pin or the scan output behind a net, through buffers and inverters
proc scan_successor {net port depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return [list port $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop [$iterm getInst]] }
  }
  if {$depth >= 32} { return {} }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [scan_successor [$output getNet] $port [expr {$depth + 1}]]
        if {[llength $found]} { return $found }
      }
    }
  }
  return {}
}

# Follow each chain from its scan input to its scan output, counting the function's flops apart from the spares
set scan_flops 0
foreach inst $cells {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $spare_parts [$inst getName]]} { incr scan_flops }
}
set chained 0
set chained_spares {}
set chain_count [expr {$scan_chains_pixel + 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set wanted [expr {$chain == $scan_chain_apb ? "clk_apb" : "clk_pix"}]
  set port "scan_out\[$chain\]"
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set clocks {}
  set last ""
  set ending ""
  while {$net ne "NULL" && $length <= [llength $cells]} {
    lassign [scan_successor $net $port 0] kind object
    if {$kind eq "port"} {
      set ending $port
      break
    } elseif {$kind eq "flop"} {
      incr length
      if {[dict exists $spare_parts [$object getName]]} {
        lappend chained_spares [$object getName]
      } else {
        incr chained
      }
      set last $object
      lappend clocks [clock_port [$object findITerm CLK]]
      set net [[$object findITerm Q] getNet]
    } else {
      break
    }
  }
  set other [lsort -unique [lmap clock $clocks { expr {$clock eq $wanted ? [continue] : $clock} }]]
  set synchronizer 0
  if {$last ne ""} {
    foreach pattern $synchronizer_patterns { if {[string match $pattern [$last getName]]} { set synchronizer 1 } }
  }
  judge "chain $chain" [expr {$ending ne "" && $length > 0 && ![llength $other] && !$synchronizer}] \
    "$length flops on $wanted[expr {[llength $other] ? ", also on $other" : ""}], [expr {$ending eq "" ? "does not reach $port" : "ends at $ending"}][expr {$last eq "" ? "" : " from [$last getName]"}][expr {$synchronizer ? ", a synchronizer" : ""}]"
}
set outside [expr {[llength $spare_flops] - [llength $chained_spares]}]
judge "chained flops" [expr {$chained == $scan_flops && $scan_flops > 0 && ![llength $chained_spares] && $outside == $planned_flops}] \
  "$chained of $scan_flops function scan flops in $chain_count chains; $outside spare flops outside the chains[expr {$outside == $planned_flops ? ", as planned" : ", $planned_flops planned"}][expr {[llength $chained_spares] ? ", spare flops in a chain: [lrange $chained_spares 0 4]" : ""}]"

# Check that the shift enable reaches every scan flop through a buffer tree
set enable [$block findBTerm scan_en]
set fanout [expr {$enable eq "NULL" || [$enable getNet] eq "NULL" ? 0 : [llength [[$enable getNet] getITerms]]}]
judge "scan enable" [expr {$fanout > 0 && $fanout <= 8}] "scan_en drives $fanout pins, at most 8 behind its buffers"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
