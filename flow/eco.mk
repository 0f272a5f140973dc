# Change orders on the routed design

include tools/eco.mk

# Change orders in the order they apply, the routed design they start from, and the folder of their patches
ECOS ?= eco1 eco2
ECO_BASE ?= $(BUILD)/final
ECO_PATCHES ?= eco

# A change on all layers places new cells; one in metal only maps its copied cells again onto the spare cells'
# types alone, and wires them into the base's spares
ECO_KIND ?= layers
ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_SPARE_CELLS := $(shell sed -n '/^set spare_masters {/,/^}/p' flow/settings.tcl | awk 'NF == 2 { print $$2 }') sg13g2_dfrbpq_1 sg13g2_tiehi sg13g2_tielo
ECO_LIBRARY_CELLS = $(shell awk '$$1 ~ /^cell($$|[^_a-z])/ { gsub(/[^a-z0-9_]/, " "); print $$2 }' $(ECO_LIBERTY) | sort -u)
ECO_DONT_USE = $(filter-out $(ECO_SPARE_CELLS),$(ECO_LIBRARY_CELLS))
ifeq ($(ECO_KIND),metal)
ECO_ROOT := $(BUILD)/eco_metal
ECO_STAGE := flow/eco_metal.tcl
ECO_SIGNOFF := signoff/$(SIGNOFF_NAME)_metal.toml
ECO_EDITS := edits_spare.tcl
else
ECO_ROOT := $(BUILD)/eco
ECO_STAGE := flow/eco.tcl
ECO_SIGNOFF := signoff/$(SIGNOFF_NAME)_eco.toml
ECO_EDITS := edits_cone.tcl
endif

# The cone on spare types is timed between registers at the pixel clock: its inputs come 1.2 ns after the clock
# edge (a register's clock-to-output at the slow corner and some skew), and its outputs must arrive 4.0 ns before
# the next edge. Synthesis reckons the wires of a cell's fanout alone, and the spares of an island lie up to
# twice as far apart as placed cells: with 3.0 ns, ECO 1's increment came out as a ripple that missed by 0.4 ns
# once routed on the spares, and 2 ns for the logic leaves it in a few levels
ECO_CONE_PERIOD := 7.246
ECO_CONE_INPUT_DELAY := 1.2
ECO_CONE_OUTPUT_DELAY := 4.0

# A change on all layers maps its cone again with the same budget, from every cell that synthesis of the design
# may use. Copied as the whole design's synthesis built it, where the normalize stage had 5 ns to spare, ECO 1's
# increment was a ripple of 15 gates that kept 0.3 ns once placed beside the lane islands
ECO_CONE_DONT_USE := sg13g2_sdf* sg13g2_lgcp* sg13g2_slgcp* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn* \
  sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*
ECO_CONE_CELLS = $(filter-out $(subst *,%,$(ECO_CONE_DONT_USE)),$(ECO_LIBRARY_CELLS))

ECO_REVISION := $(subst $(space),_,$(strip $(ECOS)))
ECO_BUILD := $(ECO_ROOT)/$(ECO_REVISION)
ECO_LAST := $(ECO_BUILD)/$(lastword $(ECOS))
ECO_FINAL := $(ECO_BUILD)/final
ECO_LOGS := $(ECO_BUILD)/logs
ECO_CHECKS := $(ECO_BUILD)/checks
ECO_FLOW := flow/settings.tcl flow/setup.tcl flow/supplies.tcl flow/stage_report.tcl $(ECO_STAGE) flow/eco_procs.tcl flow/eco_settings.tcl
ECO_SOURCES := $(shell git ls-files rtl tb model tests constraints design.json signoff tools/synth.tcl 2>/dev/null)
ECO_SDC := $(wildcard constraints/*.sdc)
# Repair runs that the bench takes; a copy writes them again from its own model, since the patches change the values
ECO_BENCH_REPAIRS := $(shell sed -n 's/.*+cases=tests\/repairs +test=\([a-z0-9_]*\).*/\1/p' design.json)

eco_patch = $(wildcard $(ECO_PATCHES)/$(1)_*.patch)
eco_rtl = $(addprefix $(1)/,$(shell sed -e 's/\#.*//' $(1)/rtl/files.f))

.PHONY: eco eco-gds eco-verify eco-bench eco-equivalence eco-equivalence-bad eco-prove eco-checks eco-check-scan-shift eco-check-four-state eco-check-memory-resets eco-check-latency eco-check-supply-wiring eco-check-slack eco-check-slack-bad eco-signoff clean-eco
.PHONY: eco-metal eco-metal-verify eco-metal-signoff eco-metal-release eco-release

# The same targets for the change in metal only
eco-metal eco-metal-verify eco-metal-signoff eco-metal-release:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(subst -metal,,$@) ECO_KIND=metal

eco: $(ECO_FINAL)/udc_remap.gds $(ECO_BUILD)/synth/udc_remap.v $(ECO_BUILD)/design.json
eco-gds: $(ECO_FINAL)/udc_remap.gds
eco-verify: eco-bench eco-equivalence eco-equivalence-bad eco-checks

# One change order on the previous one's result: name, folder of the routed design it starts from, patches so far
define eco_step
$(ECO_BUILD)/$(1)/stamps/src: $(3) $(ECO_SOURCES) FORCE
	$$(stamp)

$(ECO_BUILD)/$(1)/src/.patched: $(ECO_BUILD)/$(1)/stamps/src
	@test -n "$(call eco_patch,$(1))" || { echo "eco: no patch $(ECO_PATCHES)/$(1)_*.patch"; exit 1; }
	@echo "eco: $(1): copy of the sources with $(notdir $(3))"
	rm -rf $(ECO_BUILD)/$(1)/src && mkdir -p $(ECO_BUILD)/$(1)/src
	git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(ECO_BUILD)/$(1)/src
	for patch in $(3); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_BUILD)/$(1)/src < $$$$patch || exit 1; done
	cd $(ECO_BUILD)/$(1)/src && python3 tests/gen_repairs.py --only $(ECO_BENCH_REPAIRS) > /dev/null
	touch $$@

# Run the bench on the patched RTL, model and cases
$(ECO_BUILD)/$(1)/bench/report.json: $(ECO_BUILD)/$(1)/src/.patched
	@mkdir -p $(ECO_LOGS)
	cd $(ECO_BUILD)/$(1)/src && signoff run signoff/udc_remap.toml --only design,bench --out $$(abspath $(ECO_BUILD)/$(1)/bench) 2>&1 | tee $$(abspath $(ECO_LOGS))/$(1)_bench.log

# Synthesize the patched RTL with the project's synthesis script
$(ECO_BUILD)/$(1)/synth/udc_remap.v: $(ECO_BUILD)/$(1)/src/.patched
	@mkdir -p $(ECO_LOGS)
	started=$$$$SECONDS; $$(call eco_synthesis_run,$(ECO_BUILD)/$(1)/src,$$@,$(ECO_BUILD)/$(1)/synth) 2>&1 | tee $(ECO_LOGS)/$(1)_synth.log || exit 1; \
	  echo "eco: $(1): synthesis in $$$$((SECONDS - started)) s" | tee -a $(ECO_LOGS)/$(1)_synth.log

# Copy the changed registers' cones from the new netlist into an edit list for the routed design
$(ECO_BUILD)/$(1)/edits.tcl: $(ECO_BUILD)/$(1)/synth/udc_remap.v $(2)/udc_remap.def scripts/eco_cones.py flow/eco_settings.tcl
	@mkdir -p $(ECO_LOGS)
	python3 scripts/eco_cones.py --new $(ECO_BUILD)/$(1)/synth/udc_remap.v --base $(2)/udc_remap.v \
	  $$(addprefix --lib ,$$(EQUIVALENCE_LIBS)) --settings flow/eco_settings.tcl --eco $(1) --out $$@ 2>&1 | tee $(ECO_LOGS)/$(1)_cones.log

# Write the copied cells as one cone for each island, map each cone onto the spare types until a mapping fits the
# spares left in its island, and put the mapped cells in the edit list
$(ECO_BUILD)/$(1)/edits_spare.tcl: $(ECO_BUILD)/$(1)/edits.tcl scripts/eco_spare_cones.py flow/settings.tcl flow/eco_settings.tcl
	@mkdir -p $(ECO_LOGS)
	rm -rf $(ECO_BUILD)/$(1)/cone
	python3 scripts/eco_spare_cones.py write --edits $$< --lib $(ECO_LIBERTY) --settings flow/settings.tcl --eco-settings flow/eco_settings.tcl \
	  --folder $(ECO_BUILD)/$(1)/cone --period $(ECO_CONE_PERIOD) --input-delay $(ECO_CONE_INPUT_DELAY) --output-delay $(ECO_CONE_OUTPUT_DELAY) \
	  --driver sg13g2_buf_1 --load 0.01 2>&1 | tee $(ECO_LOGS)/$(1)_cone.log
	for island in $$$$(cat $(ECO_BUILD)/$(1)/cone/islands.txt); do \
	  cone=$(ECO_BUILD)/$(1)/cone/$$$$island; fitted=0; \
	  while read -r left_out; do \
	    options=; for cell in $$$$left_out; do options="$$$$options --dont-use $$$$cell"; done; \
	    $$(call eco_spare_synthesis_run,$$$$cone.v,$$$$cone.sdc,$$$$cone.mapped.v,$$$$options) || exit 1; \
	    if python3 scripts/eco_spare_cones.py fit --mapped $$$$cone.mapped.v --island $$$$island --settings flow/settings.tcl \
	      --previous $(2) --left-out "$$$$left_out"; then fitted=1; break; fi; \
	  done < $$$$cone.trials; \
	  test $$$$fitted = 1 || { echo "eco spare cones: FAIL: no mapping of island $$$$island fits its spares"; exit 1; }; \
	done 2>&1 | tee -a $(ECO_LOGS)/$(1)_cone.log
	python3 scripts/eco_spare_cones.py merge --edits $$< --settings flow/settings.tcl --eco-settings flow/eco_settings.tcl \
	  --folder $(ECO_BUILD)/$(1)/cone --previous $(2) --cells "$(ECO_SPARE_CELLS)" --eco $(1) --out $$@ 2>&1 | tee -a $(ECO_LOGS)/$(1)_cone.log

# Write the copied cells as a cone for each island, map each again within the budget, and put the mapped cells in the edit list
# under the cone's name, since on all layers they are new cells and no spares
$(ECO_BUILD)/$(1)/edits_cone.tcl: $(ECO_BUILD)/$(1)/edits.tcl scripts/eco_spare_cones.py flow/settings.tcl flow/eco_settings.tcl
	@mkdir -p $(ECO_LOGS)
	rm -rf $(ECO_BUILD)/$(1)/cone
	python3 scripts/eco_spare_cones.py write --edits $$< --lib $(ECO_LIBERTY) --settings flow/settings.tcl --eco-settings flow/eco_settings.tcl \
	  --folder $(ECO_BUILD)/$(1)/cone --period $(ECO_CONE_PERIOD) --input-delay $(ECO_CONE_INPUT_DELAY) --output-delay $(ECO_CONE_OUTPUT_DELAY) \
	  --driver sg13g2_buf_1 --load 0.01 2>&1 | tee $(ECO_LOGS)/$(1)_cone.log
	for island in $$$$(cat $(ECO_BUILD)/$(1)/cone/islands.txt); do \
	  cone=$(ECO_BUILD)/$(1)/cone/$$$$island; \
	  $$(call eco_cone_synthesis_run,$$$$cone.v,$$$$cone.sdc,$$$$cone.mapped.v,$(ECO_CONE_DONT_USE)) || exit 1; \
	done 2>&1 | tee -a $(ECO_LOGS)/$(1)_cone.log
	python3 scripts/eco_spare_cones.py merge --edits $$< --settings flow/settings.tcl --eco-settings flow/eco_settings.tcl \
	  --folder $(ECO_BUILD)/$(1)/cone --previous $(2) --cells "$$(ECO_CONE_CELLS)" --eco $(1) --new-cells --out $$@.mapped 2>&1 | tee -a $(ECO_LOGS)/$(1)_cone.log
	{ echo "# Edit list of $(1) on all layers, its cone mapped again in $(ECO_BUILD)/$(1)/cone/mapped.v"; \
	  sed -e '1,/^$$$$/{/^#/d}' -e 's/{$(1)_spare_/{$(1)_cone_/g' $$@.mapped; } > $$@
	@grep -q '{$(1)_cone_' $$@ || { echo "eco: $(1): the remapped edit list names no cell of the cone"; rm -f $$@; exit 1; }

# Edit, place, route and repair the change on the routed design
$(ECO_BUILD)/$(1)/udc_remap.def: $(ECO_BUILD)/$(1)/$(ECO_EDITS) $(2)/udc_remap.def $(ECO_FLOW) $(ECO_SDC) $(BUILD)/rules/slow.rules $(BUILD)/rules/fast.rules
	@mkdir -p $(ECO_LOGS)
	started=$$$$SECONDS; FLOW_BUILD=$(ECO_BUILD) FLOW_DEF=$(2)/udc_remap.def FLOW_SDC=$$(FLOW_SDC) ECO_NAME=$(1) ECO_OUT=$(ECO_BUILD)/$(1) ECO_EDITS=$$< ECO_SLOW_RULES=$(BUILD)/rules/slow.rules ECO_FAST_RULES=$(BUILD)/rules/fast.rules \
	  $$(LAYOUT_RUN) $(ECO_STAGE) 2>&1 | tee $(ECO_LOGS)/$(1)_layout.log || exit 1; \
	  echo "eco: $(1): layout stage in $$$$((SECONDS - started)) s" | tee -a $(ECO_LOGS)/$(1)_layout.log

# Prove the changed netlist equal to the patched RTL
$(ECO_BUILD)/$(1)/equivalence/report.json: $(ECO_BUILD)/$(1)/udc_remap.def
	@mkdir -p $(ECO_LOGS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory eco-prove ECO_PROOF=$(ECO_BUILD)/$(1)/equivalence ECO_PROOF_NETLIST=$(ECO_BUILD)/$(1)/udc_remap.v \
	  ECO_PROOF_SOURCES=$(ECO_BUILD)/$(1)/src ECO_PROOF_STAGES=$(ECO_BUILD)/$(1)/synth/stages 2>&1 | tee $(ECO_LOGS)/$(1)_equivalence.log

# Show the proof failing on the netlist that the change starts from
$(ECO_BUILD)/$(1)/equivalence_bad/verdict: $(ECO_BUILD)/$(1)/synth/udc_remap.v $(2)/udc_remap.def
	@mkdir -p $(ECO_LOGS)
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory eco-prove ECO_PROOF=$(ECO_BUILD)/$(1)/equivalence_bad ECO_PROOF_NETLIST=$(2)/udc_remap.v \
	  ECO_PROOF_SOURCES=$(ECO_BUILD)/$(1)/src ECO_PROOF_STAGES=$(ECO_BUILD)/$(1)/synth/stages > $(ECO_LOGS)/$(1)_equivalence_bad.log 2>&1
	grep 'Verdict' $(ECO_BUILD)/$(1)/equivalence_bad/equivalence.log | tee $$@
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $$@
	@echo "eco: $(1): the proof fails on the netlist before the change, as it must"

endef

ECO_PREVIOUS := $(ECO_BASE) $(addprefix $(ECO_BUILD)/,$(ECOS))
$(foreach index,$(shell seq $(words $(ECOS))),$(eval $(call eco_step,$(word $(index),$(ECOS)),$(word $(index),$(ECO_PREVIOUS)),$(foreach eco,$(wordlist 1,$(index),$(ECOS)),$(call eco_patch,$(eco))))))

# The revision's results: the last change order's layout, its synthesized netlist and a design description of its sources
$(ECO_FINAL)/udc_remap.def: $(ECO_LAST)/udc_remap.def
	mkdir -p $(ECO_FINAL)
	cp $(ECO_LAST)/udc_remap.odb $(ECO_LAST)/udc_remap.v $(ECO_FINAL)/
	cp $< $@

$(ECO_BUILD)/synth/udc_remap.v: $(ECO_LAST)/synth/udc_remap.v
	mkdir -p $(@D)
	cp $< $@

$(ECO_BUILD)/design.json: $(ECO_LAST)/src/.patched scripts/eco_design.py
	python3 scripts/eco_design.py $(ECO_LAST)/src/design.json $@

# Stream the revision's DEF with the cells' and SRAMs' layouts
$(ECO_FINAL)/udc_remap.gds: $(ECO_FINAL)/udc_remap.def flow/merge_gds.py
	@mkdir -p $(ECO_LOGS)
	klayout -zz -r flow/merge_gds.py -rd def=$< -rd gds=$@ \
	  -rd tech=$(PLATFORM)/sg13g2.lyt -rd map=$(PLATFORM)/sg13g2.map \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" 2>&1 | tee $(ECO_LOGS)/gds.log

# Every change order's bench and equivalence proof
eco-bench: $(foreach eco,$(ECOS),$(ECO_BUILD)/$(eco)/bench/report.json)
eco-equivalence: $(foreach eco,$(ECOS),$(ECO_BUILD)/$(eco)/equivalence/report.json)
eco-equivalence-bad: $(foreach eco,$(ECOS),$(ECO_BUILD)/$(eco)/equivalence_bad/verdict)

# One proof: folder, netlist, patched copy and synthesis stages as variables
eco-prove:
	$(call eco_equivalence_run,$(ECO_PROOF),$(ECO_PROOF_NETLIST),$(call eco_rtl,$(ECO_PROOF_SOURCES)),$(ECO_PROOF_STAGES))

# The project's simulation checks and the memory reset check on the revision's netlists
eco-check-scan-shift: $(ECO_FINAL)/udc_remap.def
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-scan-shift check-scan-shift-bad NETLIST=$(ECO_FINAL)/udc_remap.v CHECKS=$(ECO_CHECKS)

eco-check-four-state: $(ECO_FINAL)/udc_remap.def $(ECO_BUILD)/synth/udc_remap.v
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-four-state check-four-state-bad NETLIST=$(ECO_FINAL)/udc_remap.v CHECKS=$(ECO_CHECKS) \
	  FOUR_STATE_NETLISTS="$(ECO_BUILD)/synth/udc_remap.v $(ECO_FINAL)/udc_remap.v"

# The reset check reads constants from tie cells, so it takes the synthesized netlist, as check-memory-resets does
eco-check-memory-resets: $(ECO_BUILD)/synth/udc_remap.v
	@mkdir -p $(ECO_CHECKS)
	python3 scripts/check_memory_resets.py $< --lib $(ECO_LIBERTY)
	python3 scripts/damage_memory_resets.py $< $(ECO_CHECKS)/damaged_resets.v
	! python3 scripts/check_memory_resets.py $(ECO_CHECKS)/damaged_resets.v --lib $(ECO_LIBERTY)

# The latency bound on the patched RTL, run in the patched copy with its own bench and cases
eco-check-latency: $(ECO_LAST)/src/.patched
	$(MAKE) -C $(ECO_LAST)/src --no-print-directory check-latency check-latency-bad BUILD=$(abspath $(ECO_BUILD)/latency) \
	  CHECKS=$(abspath $(ECO_CHECKS))

# The supply nets' special wiring against the base's; the sign-off holds only TopMetal1 and TopVia1 of the grid
eco-check-supply-wiring: $(ECO_FINAL)/udc_remap.def
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-supply-wiring check-supply-wiring-bad \
	  BASE_DEF=$(ECO_BASE)/udc_remap.def REVISION_DEF=$(ECO_FINAL)/udc_remap.def CHECKS=$(ECO_CHECKS)

# The stage's own slack after each order, since the stage reports a miss and goes on
eco-check-slack:
	python3 scripts/check_eco_slack.py $(foreach order,$(ECOS),$(ECO_BUILD)/$(order)/eco_report.txt)

# Show it failing on a copy of the last order's report with setup below 0, and on one without its hold line
eco-check-slack-bad:
	@mkdir -p $(ECO_CHECKS)
	sed 's/^\(setup, slow, overall .*\) [^ ]*$$/\1 -0.100/' $(ECO_LAST)/eco_report.txt > $(ECO_CHECKS)/damaged_eco_report.txt
	! python3 scripts/check_eco_slack.py $(ECO_CHECKS)/damaged_eco_report.txt > $(ECO_CHECKS)/check_eco_slack_bad.log 2>&1
	grep -q '^FAIL  $(lastword $(ECOS)) setup: -0.100 ns' $(ECO_CHECKS)/check_eco_slack_bad.log
	grep -v '^hold, fast, overall' $(ECO_LAST)/eco_report.txt > $(ECO_CHECKS)/cut_eco_report.txt
	! python3 scripts/check_eco_slack.py $(ECO_CHECKS)/cut_eco_report.txt > $(ECO_CHECKS)/check_eco_slack_cut.log 2>&1
	grep -q "has no line 'hold, fast, overall'" $(ECO_CHECKS)/check_eco_slack_cut.log
	@echo "eco-check-slack-bad: the check failed on a setup miss and on a report without its hold line"

eco-checks: $(ECO_FINAL)/udc_remap.def
	status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k --no-print-directory eco-check-scan-shift eco-check-four-state eco-check-memory-resets eco-check-latency eco-check-supply-wiring \
	  eco-check-slack eco-check-slack-bad ECO_KIND=$(ECO_KIND) || status=1; \
	exit $$status

# The revision's sign-off, from the project's root, and the project's checks of its netlists
eco-signoff: eco
	signoff run $(ECO_SIGNOFF) -D revision=$(ECO_REVISION) -D build=$(BUILD) -D base=$(ECO_BASE) --out $(ECO_BUILD)/signoff $(SIGNOFF_ARGS); verdict=$$?; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory eco-checks; checks=$$?; \
	  exit $$(( verdict || checks ))

# The revision's release run, into a folder of its own
eco-release: eco
	signoff run $(ECO_SIGNOFF) -D revision=$(ECO_REVISION) -D build=$(BUILD) -D base=$(ECO_BASE) --release --out $(ECO_BUILD)/signoff_release

clean-eco:
	rm -rf $(ECO_BUILD)
