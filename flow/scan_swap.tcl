# Scan flop swap

# Replace each flop by the scan flop of its drive, keeping its name and nets
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_swaps $master_name]} continue
  set name [$inst getName]
  $inst rename ${name}_plain
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_swaps $master_name]] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_flop findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan: $swapped flops replaced by scan flops"

# Stop at any flop that has no scan version
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master_name]} {
    error "scan: [$inst getName] is a $master_name, which has no scan version here"
  }
}
