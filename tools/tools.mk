# Tool commands

SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
SIMULATOR ?= poppy
EQUIVALENCE ?= eqcheck
VIEWER ?= openroad

# Synthesis: file list, constraints, netlist, report folder, threads
SYNTHESIS_RUN = $(SYNTHESIS) tools/synth.tcl

# Layout: one flow stage a call, in a fresh session
LAYOUT_RUN = $(LAYOUT) -threads $(THREADS) -no_splash -exit

# Picture: the open viewer, without a display
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -threads $(THREADS) -exit

# Equivalence: the last netlist of the flow against the RTL, with the scan outputs taken off both and shift held off
EQUIVALENCE_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach size,256x64 256x48 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
EQUIVALENCE_WALL ?= 2400

define equivalence_run
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTHESIS) ref --top udc_remap $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out --threads $(THREADS) -o $(1)/in/ref.v $(RTL_FILES)
	python3 scripts/drop_ports.py $(2) $(1)/in/net.v scan_out
	cp -r $(BUILD)/synth/stages $(1)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: udc_remap" \
	  "verilog_design2_top: udc_remap" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk_pix, clk_apb]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIVALENCE_WALL)" \
	  "report_json: report.json" \
	  "log_file: equivalence.log" > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIVALENCE) --config job.yaml
endef
comma := ,
empty :=
space := $(empty) $(empty)

# Tools that the build needs on the machine
tools-check:
	@for tool in $(SYNTHESIS) $(LAYOUT) $(SIMULATOR) $(EQUIVALENCE) $(VIEWER) signoff verilator; do \
	  command -v $$tool >/dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	  echo "tools: $$tool found"; \
	done
