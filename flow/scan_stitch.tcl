# Scan chain stitching by location

# Find the clock port that reaches a flop's clock pin through gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set iterm ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} { set iterm $input }
    }
    if {$iterm eq ""} { return "" }
  }
  return ""
}

# Find a port's net, making one if the port is unconnected
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Sort scan flops by location, in rows of bands that run alternately east and west
set core_bottom_dbu [[$block getCoreArea] yMin]
set band [ord::microns_to_dbu $scan_band_height]
set flops {pixel {} apb {}}
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} continue
  set clock [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set row [expr {($y - $core_bottom_dbu) / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  switch -- $clock {
    clk_pix { dict lappend flops pixel [list $row $key $inst] }
    clk_apb { dict lappend flops apb [list $row $key $inst] }
    default { error "scan: [$inst getName] is clocked by '$clock', not by a clock port" }
  }
}
set pixel_order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops pixel]]] { lindex $entry 2 }]
set apb_order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops apb]]] { lindex $entry 2 }]

# Cut the pixel flops into equal chains and give the APB flops their own
set chains {}
set count [llength $pixel_order]
for {set chain 0} {$chain < $scan_chains_pixel} {incr chain} {
  set first [expr {$chain * $count / $scan_chains_pixel}]
  set last [expr {($chain + 1) * $count / $scan_chains_pixel - 1}]
  lappend chains [lrange $pixel_order $first $last]
}
lappend chains $apb_order

# Move a flop that is no synchronizer to the end of each chain
proc is_synchronizer {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}
set ordered {}
foreach chain $chains {
  set index [expr {[llength $chain] - 1}]
  while {$index >= 0 && [is_synchronizer [lindex $chain $index] $synchronizer_patterns]} { incr index -1 }
  if {$index < 0} { error "scan: a chain holds only synchronizer flops" }
  lappend ordered [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
}

# Tie every scan enable pin to the shift enable port
set enable_net [port_net $block scan_en]
foreach chain $ordered {
  foreach inst $chain { [$inst findITerm SCE] connect $enable_net }
}

# Link each chain from its scan input through the flops' Q outputs
set db [ord::get_db]
set index 0
foreach chain $ordered {
  set previous [port_net $block scan_in\[$index\]]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $previous
    }
  }

  # Drive the scan output from the last flop, through the port's own buffer where it has one
  set out_net [port_net $block scan_out\[$index\]]
  set buffer ""
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} { lappend inputs $pin }
    }
    if {[llength $inputs] == 1} {
      set buffer $driver
      [lindex $inputs 0] connect $previous
    } else {
      $iterm disconnect
    }
  }
  if {$buffer eq ""} {
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] scan_out_buffer_$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
  }
  puts [format "scan: chain %d, %d flops, %s to %s" $index [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}

# Remove tie cells that drive nothing now
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set used 1 }
  }
  if {!$used} { odb::dbInst_destroy $inst }
}
