# Port timing of the hand-off models

source flow/settings.tcl
set out $::env(VIEWS_OUT)
set signoff $::env(VIEWS_SIGNOFF)
set compare $::env(VIEWS_COMPARE_OUT)
set corner $::env(VIEWS_CORNER)
set mode func
set interfaces {pix_ west emit_ east apb_ south}

proc ns {seconds} {
  sta::time_sta_ui $seconds
}

proc interface {port} {
  set prefix "[lindex [split $port _] 0]_"
  if {![dict exists $::interfaces $prefix]} {
    return ""
  }
  dict get $::interfaces $prefix
}

# Stop on a missing input
set sdc $out/sdc/udc_remap_$mode.sdc
set netlist $out/verilog/udc_remap.v
set model $out/lib/udc_remap_${mode}_$corner.lib
set cells $platform/lib/sg13g2_stdcell_$corner.lib
set reports [list $signoff/timing/$mode/$corner/setup.rpt $signoff/timing/$mode/$corner/hold.rpt]
foreach file [list $sdc $netlist $model $cells $signoff/report.json {*}$reports] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "compare: $file is missing"
  }
}
file mkdir $compare
puts "compare: $mode model of $out at $corner against the sign-off in $signoff"

# The layout tool's interpreter starts with an empty library path, so borrow the system Tcl's to find tcllib
if {[catch {package require json}]} {
  lappend auto_path {*}[exec tclsh << {puts $auto_path}]
  package require json
}
set channel [open $signoff/report.json]
set report [json::json2dict [read $channel]]
close $channel
if {![dict exists $report checks slack items] || ![dict exists $report checks clocks figures]} {
  error "compare: $signoff/report.json has no slack items or no clock figures"
}

# Take the sign-off's worst slack of each kind where it starts or ends at a port
set figures {}
set items {}
foreach item [dict get $report checks slack items] {
  dict set items [dict get $item name] [dict get $item text]
}
foreach kind {setup hold output_setup output_hold} {
  set name $kind/$mode/$corner
  if {![dict exists $items $name]} {
    error "compare: $signoff/report.json has no slack item $name"
  }
  set text [dict get $items $name]
  if {![regexp {^(-?[0-9.eE+-]+) ns \([^)]*\), (\S+) to (\S+)$} $text -> slack from to]} {
    error "compare: slack item $name not read: $text"
  }
  set check [string map {output_ {}} $kind]
  foreach port [list $from $to] {
    if {[string first / $port] < 0} {
      dict set figures [list $port $check] [list $slack "slack item $kind"]
    }
  }
}
puts "compare: [dict size $figures] port figures among the sign-off's slack items at $corner"

# Read every path of the sign-off's timing reports, and keep those of a clock group that start or end at a port
set references {}
foreach file $reports {
  set check [file rootname [file tail $file]]
  set channel [open $file]
  set parts [split [string map [list "\nStartpoint: " \x01] "\n[read $channel]"] \x01]
  close $channel
  foreach line [split [lindex $parts 0] \n] {
    if {[string trim $line] ne "" && ![string match {\[WARNING *} $line]} {
      error "compare: $file, line before the first path not read: $line"
    }
  }
  if {[llength $parts] < 2} {
    error "compare: $file holds no path"
  }
  set number 0
  set ranks {}
  foreach block [lrange $parts 1 end] {
    incr number
    if {![regexp {^(\S+)\s+\(([^)]*)\)\nEndpoint: (\S+)\s+\(([^)]*)\)\nPath Group: ([^\n]+)\nPath Type: (max|min)\n} \
            $block -> from from_kind to to_kind group side]
        || [llength [regexp -all -inline {slack \((?:MET|VIOLATED)\)} $block]] != 1
        || ![regexp {\n\s+(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $block -> slack]} {
      error "compare: $file, path $number not read"
    }
    if {$side ne [expr {$check eq "setup" ? "max" : "min"}]} {
      error "compare: $file, path $number is a $side path"
    }
    if {$group ni {clk_pix clk_apb}} continue
    dict incr ranks $group
    set rank [dict get $ranks $group]
    set port ""
    if {[string match {input port clocked by *} $from_kind]} {
      set port $from
      if {![regexp {(-?[0-9.]+) [v^] (\S+) \([^)]*\)\n\s+(-?[0-9.]+)\s+-?[0-9.]+ [v^] input external delay} $block -> at pin budget]} {
        error "compare: $file, path $number from $from has no reference arrival"
      }
      lappend references [list $group $side $at $pin $budget $from $number $file]
    } elseif {[string match {output port clocked by *} $to_kind]} {
      set port $to
    }
    if {$port ne "" && ![dict exists $figures [list $port $check]]} {
      dict set figures [list $port $check] [list $slack "$check report, path $rank of $group"]
    }
  }
  puts "compare: $number paths read from $file"
}

# Wrap the block's model in a top of the block's own ports
set channel [open $netlist]
set module ""
while {[gets $channel line] >= 0} {
  append module $line
  if {[string first \; $line] >= 0} break
}
set declarations {}
while {[gets $channel line] >= 0 && [regexp {^\s*(input|output)\s[^;,]*;\s*$} $line]} {
  lappend declarations [string trim $line]
}
close $channel
if {![regexp {^module udc_remap \(([^)]*)\);} $module -> names]} {
  error "compare: $netlist does not begin with the module udc_remap"
}
set names [lmap name [split $names ,] { string trim $name }]
if {[llength $names] != [llength $declarations]} {
  error "compare: $netlist declares [llength $declarations] of its [llength $names] ports"
}
set top $compare/udc_remap_top.v
set channel [open $top w]
puts $channel "module udc_remap_top ([join $names {, }]);"
puts $channel "  [join $declarations "\n  "]"
puts $channel "  udc_remap u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
puts $channel "endmodule"
close $channel

# Load this corner's standard cells and model alone
read_liberty $cells
read_liberty $model
read_verilog $top
link_design udc_remap_top

# Split the block's constraints into the budgets at its ports and the rest, which the top takes as it is
set channel [open $sdc]
set lines [split [string map [list "\\\n" " "] [read $channel]] \n]
close $channel
set kept {}
set budgets {}
set derates {early {} late {}}
set number 0
foreach line $lines {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#" || [string match {current_design *} $line]} continue
  if {[regexp {^set_(input|output)_delay } $line]} {
    if {![regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\w+)\}\](?: -(min|max))? -add_delay -reference_pin \[get_pins \{[^\}]+\}\] \[get_ports \{([^\}]+)\}\]$} \
            $line -> direction value clock side port]} {
      error "compare: $sdc, line $number not read: $line"
    }
    foreach side [expr {$side eq "" ? {min max} : $side}] {
      lappend budgets [list $direction $value $clock $side $port]
    }
    continue
  }
  if {[regexp {get_pins|get_cells|get_nets} $line]} {
    error "compare: $sdc, line $number names an object inside the block: $line"
  }
  if {[regexp {^set_timing_derate (-early|-late) (?:-\S+ )*([0-9.]+)} $line -> which factor]} {
    dict lappend derates [string range $which 1 end] $factor
  }
  # Drop the library of each driving cell, which names the slow corner's, so that every corner takes its own
  regsub {^(set_driving_cell) -library \S+ } $line {\1 } line
  lappend kept $line
}
set early [lsort -unique -real [dict get $derates early]]
set late [lsort -unique -real [dict get $derates late]]
if {[llength $early] != 1 || [llength $late] != 1} {
  error "compare: $sdc sets early derates of {$early} and late ones of {$late}, where one of each is needed"
}
puts "compare: [llength $budgets] port budgets and [llength $kept] other lines from $sdc, derates $early and $late"

# Take each clock's mean early and late arrival at the port registers from the sign-off's figures, scaled by the
# derates from the mean of the two
set means {}
foreach clock [lsort -unique [lmap budget $budgets { lindex $budget 2 }]] {
  set figure clock_arrival_${clock}_${mode}_${corner}_ns
  if {![dict exists $report checks clocks figures $figure value]} {
    error "compare: $signoff/report.json has no figure $figure"
  }
  set mean [dict get $report checks clocks figures $figure value]
  dict set means $clock,min [expr {$mean * 2 * $early / ($early + $late)}]
  dict set means $clock,max [expr {$mean * 2 * $late / ($early + $late)}]
}

# Count each budget from the arrival at the one register that the sign-off's input paths of the clock refer to,
# since the sign-off takes a register near the mean, which can lie a few ps off it
set values {}
foreach budget $budgets {
  lassign $budget direction value clock side port
  dict set values $port,$side $value
}
set arrivals {}
set pins {}
foreach reference $references {
  lassign $reference clock side at pin budget port number file
  if {![dict exists $pins $clock]} {
    dict set pins $clock $pin
  }
  if {![dict exists $arrivals $clock,$side]} {
    dict set arrivals $clock,$side [list $at $number $file]
  } elseif {abs($at - [lindex [dict get $arrivals $clock,$side] 0]) > 0.00005} {
    lassign [dict get $arrivals $clock,$side] first first_number first_file
    error "compare: $file, path $number counts its budget from $pin at $at ns, where $first_file, path $first_number counts it at $first ns"
  }
  if {![dict exists $values $port,$side] || abs($budget - [dict get $values $port,$side]) > 0.00005} {
    error "compare: $file, path $number gives $port a budget of $budget ns, which $sdc does not"
  }
}
dict for {key found} $arrivals {
  dict set arrivals $key [lindex $found 0]
}
foreach key [dict keys $means] {
  lassign [split $key ,] clock side
  set other [expr {$side eq "min" ? "max" : "min"}]
  set ratio [expr {$side eq "min" ? $early / $late : $late / $early}]
  if {[dict exists $arrivals $key]} continue
  if {[dict exists $arrivals $clock,$other]} {
    dict set arrivals $key [expr {[dict get $arrivals $clock,$other] * $ratio}]
  } else {
    puts "compare: $clock has no input path in the sign-off's reports at $corner, so its budgets count from the mean arrival"
    dict set arrivals $key [dict get $means $key]
  }
}

# Hold the reference to within 50 ps of the mean, to catch a misread figure
foreach clock [lsort -unique [lmap key [dict keys $means] { lindex [split $key ,] 0 }]] {
  set pin [expr {[dict exists $pins $clock] ? [dict get $pins $clock] : "the mean"}]
  foreach side {min max} {
    set offset [expr {[dict get $arrivals $clock,$side] - [dict get $means $clock,$side]}]
    if {abs($offset) > 0.050} {
      error [format "compare: %s counts its %s budgets from %s at %.4f ns, %+.4f ns off the mean arrival" \
        $clock $side $pin [dict get $arrivals $clock,$side] $offset]
    }
  }
  puts [format "compare: %s, budgets from %s, early %.4f ns, late %.4f ns, %+.4f and %+.4f ns off the mean" $clock $pin \
    [dict get $arrivals $clock,min] [dict get $arrivals $clock,max] \
    [expr {[dict get $arrivals $clock,min] - [dict get $means $clock,min]}] \
    [expr {[dict get $arrivals $clock,max] - [dict get $means $clock,max]}]]
}
puts "compare: [llength $references] input paths of the sign-off's reports count their budget as the top does"

# Write the top's constraints, each budget with the arrival taken into its delay
set top_sdc $compare/udc_remap_top_${mode}_$corner.sdc
set channel [open $top_sdc w]
puts $channel [join $kept \n]
foreach budget $budgets {
  lassign $budget direction value clock side port
  set arrival [dict get $arrivals $clock,$side]
  set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
  puts $channel [format "set_%s_delay %.6f -clock %s -%s -add_delay \[get_ports {%s}\]" $direction $delay $clock $side $port]
}
close $channel
read_sdc $top_sdc

# List a few ports of each interface, and every port of theirs that the sign-off names
set ports $::env(VIEWS_COMPARE_PORTS)
set outside {}
foreach key [dict keys $figures] {
  set port [lindex $key 0]
  if {$port in $ports} continue
  if {[interface $port] ne ""} {
    lappend ports $port
  } elseif {$port ni $outside} {
    lappend outside $port
  }
}
if {[llength $outside]} {
  puts "compare: sign-off figures at ports outside the three interfaces, not compared: $outside"
}
foreach port $ports {
  if {[interface $port] eq ""} {
    error "compare: $port belongs to none of the interfaces [dict keys $interfaces]"
  }
  if {[llength [get_ports -quiet $port]] != 1} {
    error "compare: port $port is not in the model"
  }
}
set ports [lsort -command {apply {{a b} {
  set order [expr {[lsearch {west east south} [interface $a]] - [lsearch {west east south} [interface $b]]}]
  expr {$order ? $order : [string compare -nocase $a $b]}
}}} $ports]

# Worst path from an input or to an output
proc port_path {port side} {
  set direction [get_property [get_ports $port] direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $option [get_ports $port] -path_delay $side]
  if {![llength $ends] || [[lindex $ends 0] is_unconstrained]} {
    error "compare: $direction $port has no $side path in the model"
  }
  lindex $ends 0
}

# Time the ports with the block's derates
set slacks {}
foreach port $ports {
  foreach side {max min} {
    dict set slacks $port,$side [ns [[port_path $port $side] slack]]
  }
}
puts "compare: [llength $ports] ports timed"

# Read the arcs and slacks with the derates taken off: constraints at the inputs, clock-to-output from the
# block's clock pin at the outputs
unset_timing_derate
set arcs {}
set nominal {}
foreach port $ports {
  foreach side {max min} {
    set end [port_path $port $side]
    dict set nominal $port,$side [ns [$end slack]]
    if {[get_property [get_ports $port] direction] eq "input"} {
      dict set arcs $port,$side [ns [$end margin]]
      continue
    }
    set pins [lmap pin [[$end path] pins] { get_full_name $pin }]
    set clock_pin [lindex $pins [expr {[lsearch -exact $pins u_block/$port] + 1}]]
    if {![string match u_block/clk_* $clock_pin]} {
      error "compare: the path to $port starts at $clock_pin, not at a clock pin of the block"
    }
    set launch [[get_pins $clock_pin] arrival rise $side]
    dict set arcs $port,$side [ns [expr {[$end data_arrival_time] - $launch}]]
  }
}

# List the model's figures beside the sign-off's
set rows {}
set compared {}
foreach port $ports {
  set direction [get_property [get_ports $port] direction]
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set arc [expr {$direction eq "input" ? $check : "clock-to-output $side"}]
    set slack [dict get $slacks $port,$side]
    set row [list $port [interface $port] $arc [lindex [split $corner _] 0] [format %.3f [dict get $arcs $port,$side]] \
      [format %.3f [dict get $nominal $port,$side]] [format %.3f $slack]]
    if {[dict exists $figures [list $port $check]]} {
      lassign [dict get $figures [list $port $check]] figure source
      lappend row [format %.3f $figure] [format %+.3f [expr {$slack - $figure}]] $source
      lappend compared [list $direction $check [expr {$slack - $figure}]]
    } else {
      lappend row - - -
    }
    lappend rows $row
  }
}
set header {Port Edge Arc Corner {Arc, ns} {Slack without derates, ns} {Slack, ns} {Sign-off, ns} {Difference, ns} {Sign-off figure}}
set widths [lmap column $header { string length $column }]
foreach row $rows {
  set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
}
foreach row [linsert $rows 0 $header] {
  puts "compare: [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] {  }]]"
}
set table $compare/port_timing_$corner.tsv
set channel [open $table w]
foreach row [linsert $rows 0 $header] {
  puts $channel [join $row \t]
}
close $channel

# Sum up the differences of each kind
foreach direction {input output} {
  foreach check {setup hold} {
    set differences [lmap entry $compared { if {[lrange $entry 0 1] ne [list $direction $check]} continue; lindex $entry 2 }]
    if {[llength $differences]} {
      puts [format "compare: %s %s, model minus sign-off %+.3f to %+.3f ns at %d ports" $direction $check \
        [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] [llength $differences]]
    } else {
      puts "compare: $direction $check, no sign-off figure at a listed port"
    }
  }
}
puts "compare: wrote $table, [llength $ports] ports at $corner, [llength $compared] figures beside the sign-off's"
