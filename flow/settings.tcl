# Flow settings of udc_remap

# Setup
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(FLOW_BUILD)
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# Take each SRAM view from the kit. The platform's copies of the 256x64 and 256x48 Liberty give the read data's
# capacitance limit as 6.4e-14 in a pF unit, which fails every read-data pin; the kit's give 0.064
proc view_path {folder name} {
  set kit_view $::kit/sg13g2_sram/$folder/$name
  if {[file exists $kit_view]} { return $kit_view }
  return $::platform/$folder/$name
}
set slow_libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libraries [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set macro_lefs {}
foreach master $macro_masters {
  lappend slow_libraries [view_path lib ${master}_slow_1p08V_125C.lib]
  lappend fast_libraries [view_path lib ${master}_fast_1p32V_m55C.lib]
  lappend macro_lefs [view_path lef $master.lef]
}

# Floorplan: at the first RTL freeze 949,619 um2 of cells with scan flops and 1,079,302 um2 of macros filled 48%
# of this core, 444 rows high and 1.5 times as wide; the present RTL's 1,019,531 um2 of cells fill 49.7% of it
# (Plan of udc_remap, Sizes)
set core_width 2517.60
set core_height 1678.32
set core_margin_x 10.08
set core_margin_y 11.34
set spine_width 60.0
set macro_halo 10.0
set back_to_back_gap 10.08
set channel_shares {1 1 1 1}
set starting_utilization 49.7

# Macro columns, north to south: instance pattern and orientation (R0 pins south, MX pins north)
set west_column {
  *u_lbuf_bank?u_lbuf_0?u_mem R0
  *u_lbuf_bank?u_lbuf_1?u_mem MX
  *u_lbuf_bank?u_lbuf_2?u_mem R0
  *u_lbuf_bank?u_lbuf_3?u_mem MX
  *u_lbuf_bank?u_lbuf_4?u_mem R0
  *u_lattice_seq?u_tile_0?u_mem MX
  *u_lattice_seq?u_tile_1?u_mem R0
}
set east_column {
  *u_coef_bank_0?*u_coef_0_lo?u_mem R0
  *u_coef_bank_0?*u_coef_0_hi?u_mem MX
  *u_lattice_seq?u_outline_0?u_mem R0
  *u_lattice_seq?u_outline_1?u_mem MX
  *u_coef_bank_1?*u_coef_1_lo?u_mem R0
  *u_coef_bank_1?*u_coef_1_hi?u_mem MX
}

# Pins: the stream enters at the west mouth of channel B and the emitter words leave at the east mouth of channel F,
# each channel given by the macros above and below it
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set south_pin_span 600.0
set input_channel {*u_lbuf_bank?u_lbuf_2?u_mem *u_lbuf_bank?u_lbuf_3?u_mem}
set output_channel {*u_lattice_seq?u_outline_0?u_mem *u_lattice_seq?u_outline_1?u_mem}

# APB registers: a region at the APB pins on the south edge, about twice their cells' area
array set apb_region_size {width 320.0 height 160.0}

# Power grid
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6

# Sparse horizontal Metal5 straps tie the TopMetal1 straps together across the core; a pair every 40 rows takes under 3% of the Metal5 tracks.
# Centre them between two rails: over a rail of the other net they cut its via stacks to TopMetal1 (PDN-0179)
set core_strap_width 1.8
set core_strap_pitch 151.2
set core_strap_offset 77.49

# Macro straps
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 8.0

# Routing layers
set signal_layers Metal1-Metal5
set clock_layers Metal2-Metal5

# Scan
set scan_swaps {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chains_pixel 7
set scan_chain_apb 7
set scan_band_height 40.0
set scan_out_buffer sg13g2_buf_2
set scan_in_buffer sg13g2_buf_2
set synchronizer_patterns {*u_sync*.* *u_rst_pix.* *u_rst_apb.*}

# ECO reserves: cells that get free sites beside them, and the share kept free; out_kernel is the normalize register
set reserve_groups {
  normalize_0 {*u_lane_0.out_kernel*}
  normalize_1 {*u_lane_1.out_kernel*}
  final_0 {*u_emit_0.*}
  final_1 {*u_emit_1.*}
  apb_registers {*u_apb_regs.*}
}
set reserve_share 0.20

# Spare cells for changes in metal only: their types, an island beside each cone that the change orders
# touch, and clusters in every unit for a third order (Plan of udc_remap, Spare cells)
set spare_masters {
  inv sg13g2_inv_1
  buf sg13g2_buf_2
  nand sg13g2_nand2_1
  nor sg13g2_nor2_1
  xor sg13g2_xor2_1
  xnor sg13g2_xnor2_1
  aoi sg13g2_a21oi_1
  oai sg13g2_o21ai_1
  mux sg13g2_mux2_1
  flop sg13g2_sdfrbpq_1
}
set spare_islands {
  lane_0 {*u_lane_0.out_kernel*} {inv 22 buf 4 nand 52 nor 45 xor 9 xnor 24 aoi 43 oai 33 mux 2 flop 2}
  lane_1 {*u_lane_1.out_kernel*} {inv 22 buf 4 nand 52 nor 45 xor 9 xnor 24 aoi 43 oai 33 mux 2 flop 2}
  emit_0 {*u_emit_0.emit_data* *u_emit_0.blended*} {inv 15 buf 4 nand 2 nor 2 xor 2 xnor 2 aoi 9 oai 8 mux 2 flop 3}
  emit_1 {*u_emit_1.emit_data* *u_emit_1.blended*} {inv 15 buf 4 nand 2 nor 2 xor 2 xnor 2 aoi 9 oai 8 mux 2 flop 3}
  apb {*u_apb_regs.apb_prdata* *u_apb_regs.ctrl_*} {inv 16 buf 4 nand 20 nor 20 xor 2 xnor 2 aoi 12 oai 8 mux 3 flop 2}
}
# Islands placed on a named side of their registers' box, or at its centre. Each emit stage's output registers
# spread over about 260 um along their channel, and an island on the side facing the lane stood up to 310 um from
# the farthest of them. South of the box, the island's centre fell just outside the emitter region, so that it
# joined no region group and legalization left it below the region's edge, over 300 um from the emit_0 registers
# farthest north. At the centre, the point whose farthest register is nearest, each island stands inside the
# region, which its registers fill only thinly
set spare_island_sides {emit_0 centre emit_1 centre}
set spare_cluster {inv 4 buf 2 nand 4 nor 4 xor 2 xnor 2 aoi 2 oai 2 mux 2 flop 2}
set spare_units {
  pix_in *u_pix_in.* 1
  lbuf_bank *u_lbuf_bank.* 1
  lattice_seq *u_lattice_seq.* 5
  window *u_window.* 5
  class_0 *u_class_0.* 2
  class_1 *u_class_1.* 2
  coef_bank_0 *u_coef_bank_0.* 1
  coef_bank_1 *u_coef_bank_1.* 1
  lane_0 *u_lane_0.* 3
  lane_1 *u_lane_1.* 3
  emit_0 *u_emit_0.* 1
  emit_1 *u_emit_1.* 1
  apb_regs *u_apb_regs.* 1
  table_port *u_table_port.* 1
}
set spare_tie sg13g2_tielo
set spare_tie_loads 8

# Placement
set placement_density 0.60
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# Clock tree: leaves of seven sinks leave one free below the fanout limit of 8 for flops that later changes add
set clock_leaf_sinks 7
set clock_fanout_limit 8

# Clock slew at the registers: the limit at typical is 150 ps, and the base keeps 135 ps so that the spare flops
# that a change joins to a leaf fit under it. Slews at the slow corner run about 1.5 times those at typical
set clock_sink_slew 0.2

# Clock slew aimed at by the tree builder, at slow: about 110 ps at typical, so that the tree takes fewer and
# smaller buffers than at its own sharper default
set clock_slew_aim 0.17
set emit_clock_buffer sg13g2_buf_8
set channel_clock_buffer sg13g2_buf_8
set memory_clock_buffer sg13g2_buf_4

# Skew of the whole tree: the SRAMs' planned lead of about 0.45 ns and the flops' own spread must fit under it
set clock_max_skew 0.6

# Tree levels routed with the spaced rule: every level but the leaves, in place of the builder's upper half. The
# estimate puts a spaced wire at about three quarters of the capacitance that extraction finds, wherever it runs,
# but an unspaced wire at anywhere from all of it to three quarters, by how crowded its neighbours are. On the
# compact outline the unspaced branches through the crowded middle of the core came out up to 0.15 ns later than
# the tree was balanced for
set clock_spaced_levels full

# Repair behind the tree; hold into the SRAMs needs the wider margin. Estimated wires can still leave a slow edge
# on a long net, so the flow also keeps every edge under a slew of its own. Setup is repaired to 0.3 ns: repair
# stops at its margin, and with 0.05 ns the worst path of builds of nearly the same tree came out anywhere from
# +0.06 to +0.30 ns on the compact outline, by the buffers that the repair happened to leave on long detours
set setup_margin 0.3
set hold_margin 0.1
set repair_max_slew 1.0

# Repair on extracted wires. The sign-off reads wire capacitance 12% above the extraction rules at the slow corner
# and 12% below them at the fast one, so the routed stages extract with copies of the rules scaled the same way
set routed_setup_margin 0.3

# Routed hold is repaired to 0.1 ns. The flow's check on fast-corner wires read up to 36 ps more hold than the
# sign-off on the write data into the line buffers
set routed_hold_margin 0.1
set slow_extraction_rules $build/rules/slow.rules
set fast_extraction_rules $build/rules/fast.rules

# Global routing: less capacity on the crowded lower layers shortens detailed routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Antennas and fill
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $platform/rcx_patterns.rules

# Another outline of the same netlist replaces the settings above that differ
set outline [expr {[info exists ::env(FLOW_OUTLINE)] ? $::env(FLOW_OUTLINE) : "base"}]
if {$outline ne "base"} {
  source flow/outline_$outline.tcl
}

# A speed grade of the base outline replaces the settings above that differ
set speed [expr {[info exists ::env(FLOW_SPEED)] ? $::env(FLOW_SPEED) : "standard"}]
if {$speed ne "standard"} {
  source flow/speed_$speed.tcl
}
