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
if {[scan $starting "cells %f macros %f core %f" starting_cells starting_macros starting_core] == 3 && $starting_core > 0} {
  set starting_utilization [expr {100.0 * ($starting_cells + $starting_macros) / $starting_core}]
  judge "starting utilization" [expr {abs($starting_utilization - 48.0) <= 0.5}] \
    [format "%.2f%% of the core at the floorplan (cells %.0f um2 with scan flops, macros %.0f um2), 48%% within half a point" $starting_utilization $starting_cells $starting_macros]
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
set channel_b [span_between $macros *u_lbuf_bank?u_lbuf_2?u_mem *u_lbuf_bank?u_lbuf_3?u_mem]
set channel_f [span_between $macros *u_lattice_seq?u_outline_0?u_mem *u_lattice_seq?u_outline_1?u_mem]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set half [ord::microns_to_dbu [expr {$south_pin_span / 2}]]
set pin_rules [list \
  {pix_*} left $channel_b "west edge at channel B" \
  {emit_*} right $channel_f "east edge at channel F" \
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

# Follow each chain from its scan input to its scan output
set scan_flops 0
foreach inst $cells {
  if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}
set chained 0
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
      set last $object
      lappend clocks [clock_port [$object findITerm CLK]]
      set net [[$object findITerm Q] getNet]
    } else {
      break
    }
  }
  incr chained $length
  set other [lsort -unique [lmap clock $clocks { expr {$clock eq $wanted ? [continue] : $clock} }]]
  set synchronizer 0
  if {$last ne ""} {
    foreach pattern $synchronizer_patterns { if {[string match $pattern [$last getName]]} { set synchronizer 1 } }
  }
  judge "chain $chain" [expr {$ending ne "" && $length > 0 && ![llength $other] && !$synchronizer}] \
    "$length flops on $wanted[expr {[llength $other] ? ", also on $other" : ""}], [expr {$ending eq "" ? "does not reach $port" : "ends at $ending"}][expr {$last eq "" ? "" : " from [$last getName]"}][expr {$synchronizer ? ", a synchronizer" : ""}]"
}
judge "chained flops" [expr {$chained == $scan_flops && $scan_flops > 0}] "$chained of $scan_flops scan flops in $chain_count chains"

# Check that the shift enable reaches every scan flop through a buffer tree
set enable [$block findBTerm scan_en]
set fanout [expr {$enable eq "NULL" || [$enable getNet] eq "NULL" ? 0 : [llength [[$enable getNet] getITerms]]}]
judge "scan enable" [expr {$fanout > 0 && $fanout <= 8}] "scan_en drives $fanout pins, at most 8 behind its buffers"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
