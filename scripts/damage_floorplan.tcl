# Damaged floorplan for the floorplan check

source flow/settings.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CHECKED_DEF)
set block [ord::get_db_block]

# Turn one line buffer away from its partner
set buffer [$block findInst u_lbuf_bank.u_lbuf_1.u_mem]
set box [$buffer getBBox]
$buffer setPlacementStatus PLACED
$buffer setOrient R0
$buffer setLocation [$box xMin] [$box yMin]
$buffer setPlacementStatus FIRM
puts "damage: [$buffer getName] turned to R0"

# Move a cell into that macro's halo
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [expr {[$box xMax] + 960}] [$box yMin]
    puts "damage: [$inst getName] moved beside [$buffer getName]"
    break
  }
}

# Move an input stream pin to the north edge
set port [$block findBTerm pix_valid]
set pin [lindex [$port getBPins] 0]
set layer [[lindex [$pin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $port]
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer Metal2] [expr {$x - 130}] [expr {[$die yMax] - 600}] [expr {$x + 130}] [$die yMax]
$pin setPlacementStatus PLACED
puts "damage: pix_valid moved to the north edge"

# Break chain 3 at its first flop
set net [[$block findBTerm scan_in\[3\]] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    $iterm disconnect
    puts "damage: chain 3 cut at [[$iterm getInst] getName]"
    break
  }
}

# Take the last spare of the first type out of the first island
lassign $spare_islands island patterns contents
lassign $contents type count
set name spare_${island}_${type}_[expr {$count - 1}]
set spare [$block findInst $name]
if {$spare eq "NULL"} { error "damage: no $name" }
odb::dbInst_destroy $spare
puts "damage: $name destroyed"

# Move the clock of a unit cluster's spare flop from its tie to a register's output
lassign $spare_units unit pattern
set flop [$block findInst spare_${unit}_0_flop_0]
if {$flop eq "NULL"} { error "damage: no spare_${unit}_0_flop_0" }
set output ""
foreach inst [$block getInsts] {
  set pin [$inst findITerm Q]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [string match $pattern [$inst getName]]} {
    set output [$pin getNet]
    break
  }
}
if {$output eq ""} { error "damage: no register output in unit $unit" }
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect $output
puts "damage: [$flop getName] CLK moved from its tie to [$output getName]"

write_def $::env(FLOW_BUILD)/damaged.def
puts "damage: wrote $::env(FLOW_BUILD)/damaged.def"
