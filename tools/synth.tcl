# Synthesis of udc_remap

lassign $argv file_list sdc_file netlist report_dir threads
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
file mkdir $report_dir [file dirname $netlist]
set_thread_count $threads

# Read the slow corner, macros last
puts "synthesis: libraries"
# The SRAM views come from the kit: the platform's Liberty of two of them
# gives the read data's capacitance limit in the wrong unit
proc view_path {folder name} {
  return $::kit/sg13g2_sram/$folder/$name
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty [view_path lib ${macro}_slow_1p08V_125C.lib]
}
read_lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef [view_path lef $macro.lef]
}

# Keep scan, gating, hold and filler cells out of the logic
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl[hl]* sg13g2_ebufn* sg13g2_einvn* sg13g2_dlygate* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# Keep every register of the source, stored as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources in the order of the list
set sources {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
close $list
puts "synthesis: [llength $sources] source files"
read_rtl -top udc_remap {*}$sources
link_design udc_remap

puts "synthesis: constraints $sdc_file"
read_sdc -read_dir /opt/signoff $sdc_file

puts "synthesis: building"
synthesize -stages $report_dir/stages
report_results

# Write the netlist and the reports
write_verilog $netlist
report_cell_usage > $report_dir/synth_cells.txt
report_estimate > $report_dir/synth_estimate.txt
report_checks -path_count 5 > $report_dir/synth_paths.txt
puts "synthesis: wrote $netlist"
