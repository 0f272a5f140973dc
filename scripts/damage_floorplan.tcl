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

write_def $::env(FLOW_BUILD)/damaged.def
puts "damage: wrote $::env(FLOW_BUILD)/damaged.def"
