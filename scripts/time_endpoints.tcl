# Setup paths to named endpoints on a sign-off's data

set signoff $::env(STAGES_SIGNOFF)
set corner $::env(STAGES_CORNER)
set mode func
set timing $signoff/timing/$mode/$corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Stop on a missing input
set libs [list $platform/lib/sg13g2_stdcell_$corner.lib]
foreach size {256x64 256x48 256x32} {
  lappend libs $memories/RM_IHPSG13_1P_${size}_c2_bm_bist_$corner.lib
}
foreach file [list {*}$libs $signoff/layout/final.odb $timing/effective.sdc $signoff/parasitics/$corner.spef] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "time-endpoints: $file is missing"
  }
}

# Read the sign-off's layout, constraints and parasitics
foreach lib $libs {
  read_liberty $lib
}
read_db $signoff/layout/final.odb
read_sdc $timing/effective.sdc
sta::set_analysis_type_cmd on_chip_variation
read_spef $signoff/parasitics/$corner.spef
puts stderr "time-endpoints: $signoff at $corner"

# Report each register's worst setup path, the register named as in the RTL or in full
foreach end $::env(STAGES_ENDS) {
  set pins [get_pins -quiet $end/D]
  if {![llength $pins]} {
    set pins [get_pins -quiet "$end\$*/D"]
  }
  if {[llength $pins] != 1} {
    error "time-endpoints: [llength $pins] registers match $end"
  }
  report_checks -path_delay max -to $pins -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 4
}
