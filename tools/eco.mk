# Change-order tool commands

# Synthesis of a patched copy, run in the copy with its own synthesis script: copy, netlist, report folder
eco_synthesis_run = (cd $(1) && $(SYNTHESIS_RUN) rtl/files.f constraints/udc_remap_func.sdc $(abspath $(2)) $(abspath $(3)) $(THREADS))

# Synthesis of a change order's copied cells, written as one combinational cone, onto the spare cells' types alone:
# cone, constraints, netlist, and further options such as more cells to leave out
eco_spare_synthesis_run = $(SYNTHESIS) --top eco_cone --lib $(ECO_LIBERTY) --lef $(PLATFORM)/lef/sg13g2_tech.lef \
  --lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(addprefix --dont-use ,$(ECO_DONT_USE)) $(4) --sdc $(2) --threads $(THREADS) -o $(3) $(1)

# Synthesis of a change order's copied cells, written as one combinational cone, for a change on all layers: cone,
# constraints, netlist, patterns of the cells to leave out
eco_cone_synthesis_run = $(SYNTHESIS) --top eco_cone --lib $(ECO_LIBERTY) --lef $(PLATFORM)/lef/sg13g2_tech.lef \
  --lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach pattern,$(4),--dont-use '$(pattern)') --sdc $(2) --threads $(THREADS) -o $(3) $(1)

# Equivalence of a change order's netlist with its patched RTL: folder, netlist, RTL files, synthesis stage folders.
# It follows equivalence_run, with the copy's RTL and the stages of its synthesis as hints
define eco_equivalence_run
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTHESIS) ref --top udc_remap $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out --threads $(THREADS) -o $(1)/in/ref.v $(3)
	python3 scripts/drop_ports.py $(2) $(1)/in/net.v scan_out
	index=0; for stages in $(4); do cp -r $$stages $(1)/in/stages_$$index; index=$$((index + 1)); done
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
	  "hints: [$$(cd $(1) && ls -d in/stages_* | sed "s/.*/'&'/" | paste -sd, -)]" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIVALENCE_WALL)" \
	  "report_json: report.json" \
	  "log_file: equivalence.log" > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIVALENCE) --config job.yaml
endef
