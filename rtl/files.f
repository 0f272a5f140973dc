rtl/udc_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/sram_256x48.sv
rtl/sram_256x32.sv
rtl/pix_in.sv
rtl/lbuf_bank.sv
rtl/lattice_seq.sv
rtl/window.sv
rtl/classifier.sv
rtl/coef_bank.sv
rtl/kernel_lane.sv
rtl/emit_stage.sv
rtl/apb_regs.sv
rtl/table_port.sv
rtl/udc_remap.sv
