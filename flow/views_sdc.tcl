# Hand-off constraints of one mode

source flow/settings.tcl
set mode $::env(VIEWS_MODE)
set sdc $::env(VIEWS_SDC)
set slack_file $::env(VIEWS_SLACK)
set writing [info exists ::env(VIEWS_WRITE)]
foreach file [list $::env(VIEWS_FROM)/udc_remap.odb $sdc] {
  if {![file exists $file]} {
    error "views: $file is missing"
  }
}

# A hand-off file must stand alone: no source command and no path into the machine's tools
if {!$writing} {
  set file [open $sdc]
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    if {[regexp {^\s*source\s} $line] || [string match */opt/* $line]} {
      error "views: $sdc needs another file, line $number: $line"
    }
  }
  close $file
}

# Load every corner with the sign-off's parasitics
set corners $::env(VIEWS_CORNERS)
set typ_libraries [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
  lappend typ_libraries [view_path lib ${master}_typ_1p20V_25C.lib]
}
define_corners {*}$corners
foreach corner $corners {
  foreach library [set [lindex [split $corner _] 0]_libraries] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VIEWS_FROM)/udc_remap.odb
foreach corner $corners {
  set spef $::env(VIEWS_OUT)/spef/udc_remap_$corner.spef
  if {![file exists $spef]} {
    error "views: $spef is missing"
  }
  read_spef -corner $corner $spef
}

# Read the constraints behind the tree, and stop at any name that matches nothing
set ::clock_tree_built 1
puts "views: $mode constraints from $sdc"
with_output_to_variable messages { read_sdc $sdc }
if {$messages ne ""} {
  puts $messages
}
if {[regexp -nocase {not found|matched no|no objects|STA-} $messages]} {
  error "views: $sdc names objects that the layout does not have"
}

# Take the worst slack of each corner
set slacks {}
foreach corner $corners {
  dict set slacks "setup $corner" [sta::worst_slack -max -corner $corner]
  dict set slacks "hold $corner" [sta::worst_slack -min -corner $corner]
}
dict for {check slack} $slacks {
  puts [format "views: %s, %s %s, worst slack %.4f ns" $mode {*}$check $slack]
}

# Write the constraints with each reference pin by name, and the slack that they must give again
if {$writing} {
  write_sdc -digits 6 $::env(VIEWS_WRITE)
  set file [open $slack_file w]
  dict for {check slack} $slacks {
    puts $file "$check $slack"
  }
  close $file
  set file [open $::env(VIEWS_WRITE)]
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $file]]]
  close $file
  puts "views: port delays refer to [llength $references] register pins: [join $references {, }]"
  puts "views: wrote $::env(VIEWS_WRITE)"
  exit
}

# The file read alone must give the slack of the project's constraints at every corner
set file [open $slack_file]
set differ 0
foreach line [split [string trim [read $file]] \n] {
  lassign $line check corner expected
  set found [dict get $slacks "$check $corner"]
  if {abs($found - $expected) > 0.00005} {
    puts [format "views: %s %s, %.4f ns against %.4f ns from the project's constraints" $check $corner $found $expected]
    incr differ
  }
}
close $file
if {$differ} {
  error "views: $sdc gives another slack than the project's constraints in $differ checks"
}
puts "views: $sdc reads alone and gives the worst slack of the project's constraints at [llength $corners] corners"
