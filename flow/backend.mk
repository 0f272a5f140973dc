# udc_remap back end: clock tree to GDS and sign-off

# The Makefile reads this file ahead of its own stage variables, so the back end names its own
BACKEND_STAMPS := $(BUILD)/stamps
BACKEND_COMMON := flow/settings.tcl $(OUTLINE_SETTINGS) flow/setup.tcl flow/supplies.tcl flow/stage_report.tcl
BACKEND_SDC := $(wildcard constraints/*.sdc)
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
GDS_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(KIT_SRAM)/lef/$(macro).lef)
GDS_CELLS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT_SRAM)/gds/$(macro).gds)
SIGNOFF_OUT ?= $(BUILD)/signoff_full
SIGNOFF_ARGS ?=
CORNER_RULES := $(BUILD)/rules/slow.rules $(BUILD)/rules/fast.rules

.PHONY: cts global-route detailed-route final gds final-picture backend signoff power-sources antenna-strict power-phases power-breakdown power-breakdown-bad macro-energy macro-energy-bad path-stages path-stages-bad clean-backend

cts: $(BUILD)/cts/udc_remap.def
global-route: $(BUILD)/global_route/udc_remap.def
detailed-route: $(BUILD)/detailed_route/udc_remap.def
final: $(BUILD)/final/udc_remap.def
gds: $(BUILD)/final/udc_remap.gds
final-picture: $(BUILD)/final/udc_remap.png
backend: gds final-picture

$(BACKEND_STAMPS)/cts: $(BUILD)/place/udc_remap.def $(BACKEND_COMMON) flow/cts.tcl flow/hold.tcl flow/reserves.tcl $(CORNER_RULES) $(BACKEND_SDC) FORCE
	$(stamp)

$(BACKEND_STAMPS)/global_route: $(BUILD)/cts/udc_remap.def $(BACKEND_COMMON) flow/global_route.tcl flow/hold.tcl flow/reserves.tcl $(BACKEND_SDC) FORCE
	$(stamp)

$(BACKEND_STAMPS)/detailed_route: $(BUILD)/global_route/udc_remap.def $(BACKEND_COMMON) flow/detailed_route.tcl $(CORNER_RULES) $(BACKEND_SDC) FORCE
	$(stamp)

$(BACKEND_STAMPS)/final: $(BUILD)/detailed_route/udc_remap.def $(BACKEND_COMMON) flow/finish.tcl $(CORNER_RULES) $(BACKEND_SDC) FORCE
	$(stamp)

$(BACKEND_STAMPS)/gds: $(BUILD)/final/udc_remap.def flow/merge_gds.py FORCE
	$(stamp)

# Extraction rules of the slow and fast corners, with the capacitance that the sign-off reads there
$(BUILD)/rules/slow.rules: $(PLATFORM)/rcx_patterns.rules flow/scale_rules.py
	@mkdir -p $(@D)
	python3 flow/scale_rules.py $< 1.12 $@

$(BUILD)/rules/fast.rules: $(PLATFORM)/rcx_patterns.rules flow/scale_rules.py
	@mkdir -p $(@D)
	python3 flow/scale_rules.py $< 0.88 $@

# Clock trees, repair behind them and hold repair
$(BUILD)/cts/udc_remap.def: $(BACKEND_STAMPS)/cts
	@mkdir -p $(LOGS)
	FLOW_BUILD=$(BUILD) FLOW_DEF=$(BUILD)/place/udc_remap.def FLOW_SDC=$(FLOW_SDC) \
	  $(LAYOUT_RUN) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log

# Global routing, repair on its wires and antenna diodes
$(BUILD)/global_route/udc_remap.def: $(BACKEND_STAMPS)/global_route
	@mkdir -p $(LOGS)
	FLOW_BUILD=$(BUILD) FLOW_DEF=$(BUILD)/cts/udc_remap.def FLOW_SDC=$(FLOW_SDC) \
	  $(LAYOUT_RUN) flow/global_route.tcl 2>&1 | tee $(LOGS)/global_route.log

# Fill cells, detailed routing and repair on extracted wires
$(BUILD)/detailed_route/udc_remap.def: $(BACKEND_STAMPS)/detailed_route
	@mkdir -p $(LOGS)
	FLOW_BUILD=$(BUILD) FLOW_DEF=$(BUILD)/global_route/udc_remap.def FLOW_GUIDES=$(BUILD)/global_route/udc_remap.guide FLOW_SDC=$(FLOW_SDC) \
	  $(LAYOUT_RUN) flow/detailed_route.tcl 2>&1 | tee $(LOGS)/detailed_route.log

# Checks, the final database and DEF, and timing on extracted wires
$(BUILD)/final/udc_remap.def: $(BACKEND_STAMPS)/final
	@mkdir -p $(LOGS)
	FLOW_BUILD=$(BUILD) FLOW_DEF=$(BUILD)/detailed_route/udc_remap.def FLOW_SDC=$(FLOW_SDC) \
	  $(LAYOUT_RUN) flow/finish.tcl 2>&1 | tee $(LOGS)/final.log

# Stream the final DEF with the cells' and SRAMs' layouts
$(BUILD)/final/udc_remap.gds: $(BACKEND_STAMPS)/gds
	@mkdir -p $(LOGS)
	klayout -zz -r flow/merge_gds.py -rd def=$(BUILD)/final/udc_remap.def -rd gds=$@ \
	  -rd tech=$(PLATFORM)/sg13g2.lyt -rd map=$(PLATFORM)/sg13g2.map \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" 2>&1 | tee $(LOGS)/gds.log

# Picture of the routed design
$(BUILD)/final/udc_remap.png: $(BUILD)/final/udc_remap.def flow/picture.tcl
	@mkdir -p $(LOGS)
	FLOW_BUILD=$(BUILD) PICTURE_DEF=$(BUILD)/final/udc_remap.def PICTURE=$@ $(VIEWER_RUN) flow/picture.tcl 2>&1 | tee $(LOGS)/final_picture.log

# Feed points of the static drop analysis, from the chip's TopMetal2 straps over the block's supply pins
SIGNOFF_NAME := $(if $(filter fast,$(SPEED)),udc_remap_fast,$(if $(filter base,$(OUTLINE)),udc_remap,udc_remap_$(OUTLINE)))
power-sources: $(BUILD)/final/udc_remap.def flow/power_sources.tcl
	FLOW_BUILD=$(BUILD) SOURCES_DEF=$(BUILD)/final/udc_remap.def SOURCES=signoff/$(SIGNOFF_NAME)_sources.toml \
	  $(VIEWER_RUN) flow/power_sources.tcl

# The whole sign-off: every configuration is built first, then signed off two at a time, since three sign-offs at
# once ran out of the machine's 48 GB in their rule decks. Each base is followed by the project's checks on its
# sign-off parasitics, and each revision's sign-off runs its own checks. A check's listed miss (scripts/misses.tsv)
# is printed and counted, and fails nothing while the layout is no worse. It takes over four hours, so start it in
# the background
COMPACT_BUILD ?= $(BUILD)/compact
COMPACT := OUTLINE=compact BUILD=$(COMPACT_BUILD)
FAST_BUILD ?= $(BUILD)/fast
FAST := SPEED=fast BUILD=$(FAST_BUILD)
# With SIGNOFF_RELEASE=1 each configuration's release run follows its sign-off in the same slot, into a folder
# of its own, so that it judges the figures that the sign-off has just recorded
SIGNOFF_RELEASE ?=
signoff_base = signoff run signoff/$(1).toml --out $(2)/signoff_full $(SIGNOFF_ARGS) > $(LOGS)/signoff_$(1).log 2>&1; \
  verdict=$$?; tail -n 3 $(LOGS)/signoff_$(1).log; \
  $(MAKE) --no-print-directory signoff-checks $(3) SPEF=$(2)/signoff_full/parasitics/slow_1p08V_125C.spef \
    > $(LOGS)/checks_$(1).log 2>&1; checks=$$?; tail -n 5 $(LOGS)/checks_$(1).log; \
  misses=$$(grep -c '^MISS ' $(LOGS)/checks_$(1).log); grep '^MISS ' $(LOGS)/checks_$(1).log; \
  release=0; \
  $(if $(SIGNOFF_RELEASE),signoff run signoff/$(1).toml --release --out $(2)/signoff_release > $(LOGS)/release_$(1).log 2>&1; \
    release=$$?; tail -n 3 $(LOGS)/release_$(1).log;) \
  echo "signoff: $(1): sign-off $$verdict, checks $$checks, listed misses $$misses, release $$release"; \
  exit $$(( verdict || checks || release ))
signoff_revision = $(MAKE) --no-print-directory $(1)-signoff $(2) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" > $(LOGS)/$(3).log 2>&1; \
  verdict=$$?; tail -n 40 $(LOGS)/$(3).log; \
  release=0; \
  $(if $(SIGNOFF_RELEASE),$(MAKE) --no-print-directory $(1)-release $(2) > $(LOGS)/release_$(3).log 2>&1; \
    release=$$?; tail -n 3 $(LOGS)/release_$(3).log;) \
  echo "signoff: $(3): $$verdict, release $$release"; exit $$(( verdict || release ))
signoff: gds power-sources
	$(MAKE) --no-print-directory gds power-sources $(COMPACT)
	$(MAKE) --no-print-directory gds power-sources $(FAST)
	$(MAKE) --no-print-directory eco eco-metal
	$(MAKE) --no-print-directory eco eco-metal $(COMPACT)
	( ( $(call signoff_base,udc_remap,$(BUILD),) ); first=$$?; \
	  ( $(call signoff_revision,eco,,udc_remap_eco) ); second=$$?; \
	  ( $(call signoff_revision,eco-metal,,udc_remap_metal) ); third=$$?; \
	  ( $(call signoff_revision,eco-metal,$(COMPACT),udc_remap_compact_metal) ); fourth=$$?; \
	  exit $$(( first || second || third || fourth )) ) & chain=$$!; \
	( ( $(call signoff_base,udc_remap_compact,$(COMPACT_BUILD),$(COMPACT)) ); first=$$?; \
	  ( $(call signoff_base,udc_remap_fast,$(FAST_BUILD),$(FAST)) ); second=$$?; \
	  ( $(call signoff_revision,eco,$(COMPACT),udc_remap_compact_eco) ); third=$$?; \
	  exit $$(( first || second || third )) ); other=$$?; \
	wait $$chain; exit $$(( $$? || other ))

# The kit's antenna deck made stricter: a diode counts only where it joins the gate's net on the layer judged,
# not where only a higher metal joins them. It takes over half an hour on one core, so make signoff leaves it out
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
# It judges the named GDS as it stands and builds nothing, so that a revision's or another outline's GDS can be named
# without its build settings; ANTENNA_OUT then names a folder of its own
ANTENNA_GDS ?= $(BUILD)/final/udc_remap.gds
ANTENNA_OUT ?= $(BUILD)/antenna_strict
antenna-strict:
	@test -s $(ANTENNA_GDS) || { echo "antenna-strict: $(ANTENNA_GDS) is missing"; exit 1; }
	@mkdir -p $(ANTENNA_OUT) && rm -f $(ANTENNA_OUT)/antenna.lyrdb
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(abspath $(ANTENNA_OUT))/strict.drc
	klayout -b -r $(abspath $(ANTENNA_OUT))/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=udc_remap \
	  -rd report=$(abspath $(ANTENNA_OUT))/antenna.lyrdb 2>&1 | tee $(ANTENNA_OUT)/antenna.log
	test -s $(ANTENNA_OUT)/antenna.lyrdb
	@echo "antenna-strict: $$(grep -c '<item>' $(ANTENNA_OUT)/antenna.lyrdb) markers in $(ANTENNA_OUT)/antenna.lyrdb"

# Power of the workload run by phase: analysis runs of the sign-off's power check with a window, each in a
# folder of its own, not sign-off configurations. Then the split of the whole run (SIGNOFF_OUT, from make signoff)
# and of each phase by unit and memory
POWER_PHASES := load frames readback
POWER_PHASES_OUT ?= $(BUILD)/power_phases
BREAKDOWN_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS),$(KIT_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
power-phases: $(BUILD)/final/udc_remap.def
	@mkdir -p $(POWER_PHASES_OUT)
	status=0; \
	for phase in $(POWER_PHASES); do \
	  signoff run signoff/phases/$(SIGNOFF_NAME)_$$phase.toml --only power -j 2 --out $(POWER_PHASES_OUT)/$$phase \
	    > $(POWER_PHASES_OUT)/$$phase.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	tail -n 2 $(foreach phase,$(POWER_PHASES),$(POWER_PHASES_OUT)/$(phase).log); \
	exit $$status

power-breakdown:
	python3 scripts/power_breakdown.py --netlist $(BUILD)/final/udc_remap.v $(addprefix --lib ,$(BREAKDOWN_LIBS)) \
	  --run "whole run=$(SIGNOFF_OUT)" --run "table load=$(POWER_PHASES_OUT)/load" \
	  --run "frames=$(POWER_PHASES_OUT)/frames" --run "read-back=$(POWER_PHASES_OUT)/readback"

# Show the breakdown stopping on a power list that has lost one instance
power-breakdown-bad:
	rm -rf $(POWER_PHASES_OUT)/damaged && mkdir -p $(POWER_PHASES_OUT)/damaged/power
	cp $(SIGNOFF_OUT)/report.json $(POWER_PHASES_OUT)/damaged/
	awk 'NR != 2' $(SIGNOFF_OUT)/power/instances.tsv > $(POWER_PHASES_OUT)/damaged/power/instances.tsv
	! python3 scripts/power_breakdown.py --netlist $(BUILD)/final/udc_remap.v $(addprefix --lib ,$(BREAKDOWN_LIBS)) \
	  --run "damaged=$(POWER_PHASES_OUT)/damaged" > $(POWER_PHASES_OUT)/damaged.log 2>&1
	grep -q '^power_breakdown: FAIL: damaged: 0 instances only in the power list (), 1 only in the netlist' $(POWER_PHASES_OUT)/damaged.log
	@echo "power-breakdown-bad: $$(tail -1 $(POWER_PHASES_OUT)/damaged.log)"

# Memory clock energy of the whole run and of each phase: as the power check weighs the strobes' duty cycles,
# with the strobes taken together, and by the activity probe's reads and writes
MACRO_ENERGY_ARGS = $(addprefix --lib ,$(wildcard $(SIGNOFF_OUT)/power/macro*.lib)) \
  --probe $(CHECKS)/activity/workload.log --phase "whole run=load,frames,idle" --phase "table load=load" \
  --phase "frames=frames" --phase "read-back=idle"
macro-energy: check-activity
	python3 scripts/macro_energy.py $(MACRO_ENERGY_ARGS) --run "whole run=$(SIGNOFF_OUT)" \
	  --run "table load=$(POWER_PHASES_OUT)/load" --run "frames=$(POWER_PHASES_OUT)/frames" \
	  --run "read-back=$(POWER_PHASES_OUT)/readback"

# Show it stopping on an activity file that has lost one memory's read strobe
macro-energy-bad: check-activity
	rm -rf $(POWER_PHASES_OUT)/damaged_energy && mkdir -p $(POWER_PHASES_OUT)/damaged_energy/power $(POWER_PHASES_OUT)/damaged_energy/activity
	cp $(SIGNOFF_OUT)/report.json $(POWER_PHASES_OUT)/damaged_energy/
	cp $(SIGNOFF_OUT)/power/instances.tsv $(POWER_PHASES_OUT)/damaged_energy/power/
	grep -v 'u_tile_0.u_mem.A_REN)' $(SIGNOFF_OUT)/activity/activity.tcl > $(POWER_PHASES_OUT)/damaged_energy/activity/activity.tcl
	! python3 scripts/macro_energy.py $(MACRO_ENERGY_ARGS) --run "damaged=$(POWER_PHASES_OUT)/damaged_energy" \
	  > $(POWER_PHASES_OUT)/damaged_energy.log 2>&1
	grep -q '^macro-energy: error: .*no activity of u_lattice_seq.u_tile_0.u_mem.A_REN$$' $(POWER_PHASES_OUT)/damaged_energy.log
	@echo "macro-energy-bad: $$(tail -1 $(POWER_PHASES_OUT)/damaged_energy.log)"

# Setup paths to the named registers (STAGES_ENDS) on this build's sign-off and on another's (STAGES_OTHER),
# compared stage by stage
STAGES_CORNER ?= slow_1p08V_125C
STAGES_OUT ?= $(BUILD)/path_stages
path-stages:
	@test -n "$(STAGES_OTHER)" && test -n "$(STAGES_ENDS)" || { echo "path-stages: set STAGES_OTHER and STAGES_ENDS"; exit 1; }
	@mkdir -p $(STAGES_OUT)
	STAGES_SIGNOFF=$(STAGES_OTHER) STAGES_CORNER=$(STAGES_CORNER) STAGES_ENDS='$(STAGES_ENDS)' \
	  openroad -no_splash -no_init -threads $(THREADS) -exit scripts/time_endpoints.tcl > $(STAGES_OUT)/other.rpt
	STAGES_SIGNOFF=$(SIGNOFF_OUT) STAGES_CORNER=$(STAGES_CORNER) STAGES_ENDS='$(STAGES_ENDS)' \
	  openroad -no_splash -no_init -threads $(THREADS) -exit scripts/time_endpoints.tcl > $(STAGES_OUT)/this.rpt
	python3 scripts/path_stages.py --layout other $(STAGES_OUT)/other.rpt $(STAGES_OTHER)/layout/final.def \
	  --layout this $(STAGES_OUT)/this.rpt $(SIGNOFF_OUT)/layout/final.def $(foreach end,$(STAGES_ENDS),--end '$(end)')

# Show the comparison stopping on a report whose last path has lost its slack line
path-stages-bad:
	@test -s $(STAGES_OUT)/this.rpt || { echo "path-stages-bad: run make path-stages first"; exit 1; }
	head -n $$(grep -n 'slack (' $(STAGES_OUT)/this.rpt | tail -1 | cut -d: -f1) $(STAGES_OUT)/this.rpt | sed '$$d' > $(STAGES_OUT)/damaged.rpt
	! python3 scripts/path_stages.py --layout this $(STAGES_OUT)/this.rpt $(SIGNOFF_OUT)/layout/final.def \
	  --layout damaged $(STAGES_OUT)/damaged.rpt $(SIGNOFF_OUT)/layout/final.def \
	  $(foreach end,$(STAGES_ENDS),--end '$(end)') > $(STAGES_OUT)/damaged.log 2>&1
	grep -q '^path-stages: error: .*damaged.rpt: last path has no slack line$$' $(STAGES_OUT)/damaged.log
	@echo "path-stages-bad: $$(tail -1 $(STAGES_OUT)/damaged.log)"

clean-backend:
	rm -rf $(BUILD)/cts $(BUILD)/global_route $(BUILD)/detailed_route $(BUILD)/final $(BACKEND_STAMPS)/cts $(BACKEND_STAMPS)/global_route $(BACKEND_STAMPS)/detailed_route $(BACKEND_STAMPS)/final $(BACKEND_STAMPS)/gds
