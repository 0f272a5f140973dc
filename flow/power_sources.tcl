# Supply feed points for the drop analysis

source flow/settings.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(SOURCES_DEF)
set block [ord::get_db_block]

# The chip's horizontal TopMetal2 straps: one pair every 100.8 um, VSS half a pitch above VDD.
# The block is fed where a strap crosses a TopMetal1 strap of its own net, at the middle of the crossing
set chip_strap_pitch 100.8
set chip_strap_offset {VDD 25.2 VSS 75.6}
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# Find the block's upright TopMetal1 straps of each net, with their ends
set lines {}
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1"} continue
      if {[$shape getDY] <= [$shape getDX]} continue
      lappend straps [list [ord::dbu_to_microns [expr {([$shape xMin] + [$shape xMax]) / 2}]] \
        [ord::dbu_to_microns [$shape yMin]] [ord::dbu_to_microns [$shape yMax]]]
    }
  }
  if {![llength $straps]} { error "sources: $net has no TopMetal1 straps" }

  # List a point at each crossing, where a strap runs under the chip's strap
  set points {}
  for {set y [dict get $chip_strap_offset $net]} {$y < $die_height} {set y [expr {$y + $chip_strap_pitch}]} {
    foreach strap [lsort -real -index 0 $straps] {
      lassign $strap x bottom top
      if {$y >= $bottom && $y <= $top} {
        lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
      }
    }
  }
  set points [lsort -unique $points]
  puts "sources: $net, [llength $straps] strap shapes, [llength $points] points"
  lappend lines "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}

# Write the points as the power table of the sign-off configuration
set file [open $::env(SOURCES) w]
puts $file "# Feed points where the chip's TopMetal2 straps cross the block's TopMetal1 supply pins; written by flow/power_sources.tcl"
puts $file "\[power\]"
puts $file [join $lines "\n"]
close $file
puts "sources: wrote $::env(SOURCES)"
