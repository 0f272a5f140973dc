include = ["signoff/udc_remap_compact.limits.toml", "signoff/udc_remap_compact_sources.toml"]
design = "$build/eco_metal/$revision/design.json"

# About 64,000 cells and 95,000 fill cells on a 3.4 mm2 die: the decks and the proofs need three times the stock time-outs
patience = 3

# The revision of change orders, the build folder and the routed design the changes start from
[vars]
revision = "eco1_eco2"
build = "build/compact"
base = "build/compact/final"

# The revision's synthesized netlist comes from its patched RTL, mapped onto the spare cells' types, and its design
# description names that RTL and bench
[files]
synth = "$build/eco_metal/$revision/synth/udc_remap.v"
def = "$build/eco_metal/$revision/final/udc_remap.def"
gds = "$build/eco_metal/$revision/final/udc_remap.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/udc_remap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/udc_remap_shift.sdc"]

# memories
# The 256x64 and 256x48 views are the kit's: the platform's copies of their Liberty give the read data's
# capacitance limit as 6.4e-14 in a pF unit, where the kit's give 0.064; the files differ in nothing else
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement, and the change orders' new flops are linked into the chains of their clocks"

# power; the feed points are in the included sources file
[power]
# The bench runs of the revision carry +cases with the patched copy's folder, and the sign-off names them so
workload = "test=workload,cases=cases"

# clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_req", "u_apb_regs.tbl_req", "u_table_port.cfg_ack", "u_table_port.tbl_ack"]
reason = "request and acknowledge levels of the configuration and table handshakes, each through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_pix_in.flag_short_line", "u_pix_in.flag_long_line", "u_pix_in.flag_broken_frame"]
reason = "sticky status levels, read by the APB side as STATUS bits through two flops each"

[[crossing]]
scheme = "synchroniser"
from = ["pix_reset_active", "u_rst_apb.async_stage2"]
reason = "each domain's reset state crosses as a level through two flops: PIX_RESET to the APB side, the APB reset to the pixel side's enable"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ctrl_expose"]
reason = "the exposure force bit CTRL[2], a level, crosses to the pixel side through the two flops of u_sync_expose"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_snap_enable", "u_apb_regs.cfg_snap_bank", "u_apb_regs.cfg_snap_beats_m1", "u_apb_regs.cfg_snap_lines_m1", "u_apb_regs.cfg_snap_tile_shift"]
gated_by = ["u_table_port.u_sync_cfg_req.q"]
reason = "configuration snapshot held without reset while the request is high; the pixel side copies it in the clock after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.tbl_hold_write", "u_apb_regs.tbl_hold_table", "u_apb_regs.tbl_hold_index", "u_apb_regs.tbl_hold_wdata"]
gated_by = ["u_table_port.u_sync_tbl_req.q"]
reason = "table command, address and data held without reset while the request is high; the pixel side loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_table_port.tbl_hold_rdata"]
gated_by = ["u_apb_regs.u_sync_tbl_ack.q"]
reason = "table read data held while the acknowledge is high; the APB side takes it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_apb_n"]
modes = ["func"]
reason = "reset inputs, asserted at any time and released through each domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_pix_n", "rst_apb_n"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, so in test the reset inputs reach the registers directly; the tester holds them inactive while it shifts"

# intended structure
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]"]
reason = "a transfer is answered in the clock after psel rises, so the access phase needs no decode, and the registers sit at word addresses"

# Port budgets in the modes that the locked entries leave out: the same budgets, so that every port is timed in both modes
[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "emit_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Clock and reset inputs: driven like the other ports
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"

# The change orders start from the base's routed design and change only its metal and via layers: every cell, fill
# included, stays where it is. Metal5 carries signal wires beside its supply straps, so of the grid only TopMetal1
# and its vias from Metal5 are held here; the project's supply wiring check holds the rest
[frozen]
start = "$base/udc_remap.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["TopMetal1", "TopVia1"]
except = ["spare_lane_0_*flop_*", "spare_lane_1_flop_*", "spare_apb_flop_*", "spare_emit_0_flop_*"]
reason = "the spare flops that the change orders use, for the free-clock copy of each lane's kernel sum bit 7 (kernel_round), CTRL[2] and the two stages of its synchronizer, each take a free sink on an existing clock leaf; which flop of each island is used follows the placement, so each island's flops are named by pattern, and lane 0's with its clusters' flops, since no free leaf lies within reach of lane 0's island on this outline and its new register takes a cluster's flop there"

# No cell may be added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
