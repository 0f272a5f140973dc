# Change-order settings

# Registers that each change order rewires or adds, as instance patterns of the synthesized netlist, each with its reason
set eco_registers {
  eco1 {
    {u_lane_[01].out_kernel[[]*}
    "normalize register of each lane: the round-half-up increment goes ahead of the truncation"
    {u_lane_[01].kernel_round$*}
    "new flop of the kernel sum's bit CW - 3 on the free clock, read by the increment"
  }
  eco2 {
    {u_apb_regs.ctrl_expose$*}
    "new CTRL[2] flop, the exposure force, and its write from APB"
    {u_apb_regs.apb_prdata[[]2]*}
    "APB read data bit 2 now returns CTRL[2]"
    {u_sync_expose.*}
    "new two-flop synchronizer that takes CTRL[2] into clk_pix"
    {u_emit_[01].emit_data[[][0-9]]*}
    "value bits of each lane's output register, forced to zero by the synchronized CTRL[2]"
  }
}

# Registers that synthesis of the frozen RTL dropped as unread and a change order reads again; each is added
# with its fan-in cone where the base lacks it, and left alone where the base has it
set eco_restored {}

# Repair on wires extracted as the sign-off reads the slow corner; it reaches only the touched nets and the cells
# on them. The orders' cones keep over 1 ns of setup, so the repair keeps the margins of 0.05 ns that the orders
# were closed with, and adds and resizes no more than they need
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set eco_antenna_rounds 3

# Placement of new cells: drivers with more loads than this do not pull a new cell towards them
set eco_spread_fanout 8

# Islands whose spare flops take the new registers in a change in metal only. The synchronizer's stages go to the
# first emit stage's island, on clk_pix leaves, beside the value registers that its output gates
set eco_flop_islands {
  {u_lane_0.kernel_round*} lane_0
  {u_lane_1.kernel_round*} lane_1
  {u_apb_regs.ctrl_expose*} apb
  {u_sync_expose.*} emit_0
}

# Spare types that the mapping of an island's cone leaves out, tried in this order until the mapped cone fits the
# spares left in the island. The mapping is given no count of a type, and the mix it picks shifts with the types
# it may use. With every type, ECO 2's cone of one emit stage takes 8 NOR2 where the island holds 2, and without
# XOR2 and XNOR2 it fits
set eco_map_trials {
  {}
  {xor xnor}
  {nor}
  {nand}
  {aoi}
  {oai}
  {xor xnor nor}
  {xor xnor aoi}
  {xor xnor oai}
  {nor aoi}
  {nor oai}
  {nand aoi}
  {nand oai}
}

# A new register in metal only takes a spare flop within this distance of a leaf of its clock with a free sink
# (um). A joined spare then adds up to about 140 um of wire to the leaf. On the compact outline the nearest free
# leaf lies about 250 um from the flops of lane 0's island, and a leaf that one joined there reached 295 ps of
# slew at typical, against 150 ps
set eco_flop_leaf_reach 100

# A change in metal only buffers a touched net whose driver has less setup slack than this, or whose pins see more
# slew, at the slow corner after routing (ns). The kit's slew limit there is 2.507 ns. The sign-off read the worst
# path of the base's revision 0.08 ns below the stage and its slew up to 0.04 ns above
set eco_buffer_margin 0.15
set eco_slew_limit 2.0
set eco_buffer_rounds 3

# A touched net routed longer than twice the half-perimeter of its pins and 100 um more is routed again alone
set eco_detour_ratio 2.0
set eco_detour_margin 100

# Touched nets whose new wire, or growth of a wire of the base, is longer than this are listed after routing (um)
set eco_long_wire 300

# Fanout limit of the kit's Liberty, which a change in metal only keeps on every net it loads further
set max_fanout 8
