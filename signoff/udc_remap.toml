include = "signoff/udc_remap.limits.toml"
design = "design.json"

[files]
synth = "build/synth/udc_remap.v"
def = "build/final/udc_remap.def"
gds = "build/final/udc_remap.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/udc_remap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/udc_remap_shift.sdc"]

# memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# power
[power]
workload = "test=workload"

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
