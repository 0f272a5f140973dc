# Under-display-camera pixel remapper, 150 MHz speed grade: targets of the specification
kind = "block"
kit = "ihp-sg13g2"

# the statement of work estimates about 32,000 cells; ceiling twice that
cells = 64000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# pixel clock, 150 MHz
[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.22]

# APB clock, 48 MHz, asynchronous to the pixel clock
[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 20.833
uncertainty_ns = [0.05, 0.6]

# scan shift, 25 MHz on both clock ports
[[timing.clock]]
name = "clk_pix"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_apb"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# input stream, west edge (adjacent frame-memory read path)
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

# emitter output, east edge (line-latch writer across the die)
[[timing.port]]
name = "emit_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 15

# APB3, south edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# scan, south edge
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# sustained workload: steady-state clocks per 512-pixel line
[[goal]]
figure = "bench_line_cycles"
max = 256

# the base outline: die 2,537.76 x 1,701.00 um
[[goal]]
figure = "die_area_um2"
max = 4316800

# workload power at the typical corner over the whole workload run, at 150 MHz
[[goal]]
figure = "power_mw"
max = 68.0
