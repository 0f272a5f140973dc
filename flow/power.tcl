# Power grid

source flow/supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails, then upright TopMetal1 straps that are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $core_strap_width -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Cross every macro's Metal4 supply pins with Metal5 straps and tie them to TopMetal1
define_pdn_grid -name macros -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# Fail on a supply net that does not reach every pin
foreach net {VDD VSS} {
  puts "power: checking $net"
  check_power_grid -net $net
}
