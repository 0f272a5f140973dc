# Abstract and netlist views

source flow/settings.tcl
set from $::env(VIEWS_FROM)
set out $::env(VIEWS_OUT)
if {![file exists $from/udc_remap.odb]} {
  error "views: $from/udc_remap.odb is missing"
}
read_db $from/udc_remap.odb
set block [ord::get_db_block]
set supply_layer TopMetal1
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

proc microns {dbu} {
  format %.3f [ord::dbu_to_microns $dbu]
}

# Write the views, unless only a given abstract is to be checked
if {![info exists ::env(VIEWS_LEF_CHECK)]} {
  file mkdir $out/verilog $out/lef $out/work

  # Write the netlist for timing and simulation without supplies and fill, and the one for LVS with both
  write_verilog -remove_cells $fill_cells $out/verilog/udc_remap.v
  write_verilog -include_pwr_gnd $out/verilog/udc_remap_pg.v
  puts "views: wrote $out/verilog/udc_remap.v and udc_remap_pg.v"

  # Block every routing layer over the die
  set raw $out/work/udc_remap_abstract.lef
  write_abstract_lef -bloat_occupied_layers $raw
  puts "views: wrote the abstract $raw"

  # Find the TopMetal1 straps of each supply, and join the pieces that abut along a strap
  foreach net {VDD VSS} {
    set shapes {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $supply_layer} continue
        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    set straps($net) {}
    foreach shape [lsort -integer -index 0 [lsort -integer -index 1 $shapes]] {
      lassign $shape x0 y0 x1 y1
      lassign [lindex $straps($net) end] sx0 sy0 sx1 sy1
      if {[llength $straps($net)] && $x0 == $sx0 && $x1 == $sx1 && $y0 <= $sy1} {
        lset straps($net) end [list $sx0 $sy0 $sx1 [expr {max($sy1, $y1)}]]
      } else {
        lappend straps($net) $shape
      }
    }
    if {![llength $straps($net)]} {
      error "views: $net has no $supply_layer straps"
    }
    puts "views: $net, [llength $shapes] $supply_layer strap pieces joined into [llength $straps($net)] straps"
  }

  # The abstract writer gives a strap that the memories interrupt as the grid's pin pieces, with gaps of 1.2 um
  # where the metal is whole, and covers the die with a TopMetal1 obstruction. The chip's grid can refuse a via at a
  # gap or on the obstruction, so give each supply pin its whole straps and drop the TopMetal1 obstruction
  set file [open $raw]
  set text [read $file]
  close $file
  foreach net {VDD VSS} {
    set rects [lmap strap $straps($net) { format "        RECT  %s %s %s %s ;" {*}[lmap value $strap { microns $value }] }]
    set port "    PORT\n      LAYER $supply_layer ;\n[join $rects \n]\n    END"
    if {![regsub "(\n  PIN $net\n(?:    \[^\n\]*\n)*?)    PORT\n.*?(\n  END $net\n)" $text "\\1$port\\2" text]} {
      error "views: the abstract has no pin $net"
    }
  }
  if {![regsub "\n    LAYER $supply_layer ;\n(?:     RECT \[^\n\]*\n)+" $text "\n" text]} {
    error "views: the abstract has no $supply_layer obstruction to drop"
  }
  set lef $out/lef/udc_remap.lef
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
  puts "views: wrote $lef"
} else {
  set lef $::env(VIEWS_LEF_CHECK)
}

# Read the abstract back, and hold its pins and obstructions to the layout
puts "views: reading back $lef"
read_lef $lef
set master ""
foreach library [[ord::get_db] getLibs] {
  if {[$library findMaster udc_remap] ne "" && [file rootname [file tail $lef]] eq [$library getName]} {
    set master [$library findMaster udc_remap]
  }
}
if {$master eq ""} {
  error "views: $lef holds no macro udc_remap"
}
set faults {}
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend faults "the macro is [microns [$master getWidth]] x [microns [$master getHeight]] um, the die [microns [$die dx]] x [microns [$die dy]] um"
}

# Every port must be a pin, on the port's own layer and place
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq ""} {
    lappend faults "port $name has no pin"
    continue
  }
  incr pins
  set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
  set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layers ne $supply_layer} {
      lappend faults "supply pin $name is on $layers"
    }

    # Each strap of the supply must be one rectangle of the pin
    set rects [lmap box $boxes { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $supply_layer} continue
        set covered 0
        foreach rect $rects {
          lassign $rect x0 y0 x1 y1
          if {$x0 <= [$shape xMin] && $y0 <= [$shape yMin] && $x1 >= [$shape xMax] && $y1 >= [$shape yMax]} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          lappend faults "supply pin $name does not cover its strap at [microns [$shape xMin]] [microns [$shape yMin]]"
          break
        }
      }
    }
    puts "views: $name, [llength $boxes] rectangles on $layers"
  } else {
    set bbox [$bterm getBBox]
    set port_layers [lsort -unique [concat {*}[lmap bpin [$bterm getBPins] { lmap box [$bpin getBoxes] { [$box getTechLayer] getName } }]]]
    set shape [lindex $boxes 0]
    set placed [expr {[$shape xMin] == [$bbox xMin] && [$shape yMin] == [$bbox yMin] && [$shape xMax] == [$bbox xMax] && [$shape yMax] == [$bbox yMax]}]
    if {$layers ne $port_layers || [llength $boxes] != 1 || !$placed} {
      lappend faults "pin $name is not where the port is"
    }
  }
}
if {[llength [$master getMTerms]] != $pins} {
  lappend faults "the macro has [llength [$master getMTerms]] pins for $pins ports"
}

# Each feed point of the drop analysis must land on a supply pin of its net
set sources $::env(VIEWS_SOURCES)
if {![file exists $sources]} {
  error "views: $sources is missing"
}
set file [open $sources]
set net ""
set points 0
set missed 0
foreach line [split [read $file] \n] {
  regexp {^sources\.(\w+)} $line -> net
  if {![regexp {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $line -> layer x y]} continue
  incr points
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set landed 0
  set mterm [$master findMTerm $net]
  if {$mterm eq ""} {
    error "views: $sources names a feed point of $net, which is no pin"
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
        set landed 1
      }
    }
  }
  if {!$landed && [incr missed] <= 5} {
    lappend faults "feed point [microns $x] [microns $y] of $net is on no $net pin"
  }
}
close $file
if {!$points} {
  error "views: $sources lists no feed points"
}
if {$missed} {
  lappend faults "$missed of $points feed points are on no pin of their net"
}
puts "views: $points feed points of the drop analysis checked against the supply pins"

# The obstructions must cover the die on Metal1 to Metal5 and nothing else
set obstructed {}
foreach obstruction [$master getObstructions] {
  set layer [[$obstruction getTechLayer] getName]
  lappend obstructed $layer
  if {[$obstruction dx] != [$die dx] || [$obstruction dy] != [$die dy]} {
    lappend faults "the $layer obstruction does not cover the die"
  }
}
if {[lsort -unique $obstructed] ne [lsort $blocked_layers]} {
  lappend faults "obstructions on [lsort -unique $obstructed], where $blocked_layers are wanted"
}

if {[llength $faults]} {
  puts "views: [join $faults "\nviews: "]"
  error "views: the abstract $lef does not match the layout"
}
puts "views: abstract read back, $pins pins, obstructions on [lsort -unique $obstructed]"
