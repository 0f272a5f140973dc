# Damaged layout for the ECO room check

source flow/settings.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CHECKED_DEF)
set block [ord::get_db_block]

proc members {pattern} {
  lmap inst [$::block getInsts] { expr {[string match $pattern [$inst getName]] ? $inst : [continue]} }
}

# Cover the fill cells around lane 1's normalize register with decaps, as if repair had spent the reserve there
set registers [members [dict get $reserve_groups normalize_1]]
if {![llength $registers]} { error "damage: no normalize register in lane 1" }
set margin [ord::microns_to_dbu 10.0]
set x0 [expr {[tcl::mathfunc::min {*}[lmap inst $registers {[$inst getBBox] xMin}]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap inst $registers {[$inst getBBox] yMin}]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap inst $registers {[$inst getBBox] xMax}]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap inst $registers {[$inst getBBox] yMax}]] + $margin}]
set decap [[ord::get_db] findMaster sg13g2_decap_4]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set swapped 0
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
  # Step four-site decaps over the fill's sites; the last may overlap its neighbour, which the site count ignores
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x [expr {4 * $site_width}]} {
    set cover [odb::dbInst_create $block $decap damage_decap_$placed]
    $cover setOrient [$inst getOrient]
    $cover setLocation $x [$box yMin]
    $cover setPlacementStatus PLACED
    incr placed
  }
  odb::dbInst_destroy $inst
  incr swapped
}
puts "damage: $swapped fill cells beside [llength $registers] normalize registers of lane 1 covered by $placed decaps"

# Hang more of lane 0's flops on the clock leaf of its first normalize register, until the leaf reaches the kit's
# fanout limit of 8 and keeps no free sink
set register [lindex [members [dict get $reserve_groups normalize_0]] 0]
set leaf [[$register findITerm CLK] getNet]
set sinks [llength [lmap iterm [$leaf getITerms] { expr {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" ? $iterm : [continue]} }]]
set wanted [expr {max(1, 8 - $sinks)}]
set moved 0
foreach inst [members *u_lane_0.*] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq $leaf || [string match *out_kernel* [$inst getName]]} continue
  $clock_pin disconnect
  $clock_pin connect $leaf
  puts "damage: [$inst getName] moved onto [$leaf getName]"
  if {[incr moved] == $wanted} break
}
if {$moved != $wanted} { error "damage: only $moved of $wanted flops moved onto [$leaf getName]" }
puts "damage: [$leaf getName] had $sinks sinks, now [expr {$sinks + $moved}]"

write_def $::env(FLOW_BUILD)/damaged_eco_room.def
puts "damage: wrote $::env(FLOW_BUILD)/damaged_eco_room.def"
