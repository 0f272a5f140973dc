# udc_remap build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4

# Outline: the base, or the compact derivative of the same netlist in its own build folder
OUTLINE ?= base
# Speed grade: the specification's 138 MHz pixel clock, or the 150 MHz grade of the base outline, built from the
# same RTL and scripts with its own functional constraints into a build folder of its own
SPEED ?= standard
# The functional constraints follow the speed grade in every make. They are set, not defaulted, since a make that
# make signoff starts for the speed grade inherits the exported value of its parent's
ifeq ($(SPEED),fast)
override OUTLINE := base
BUILD ?= build/fast
FLOW_SDC := constraints/udc_remap_fast_func.sdc
else
FLOW_SDC := constraints/udc_remap_func.sdc
endif
BUILD ?= $(if $(filter base,$(OUTLINE)),build,build/$(OUTLINE))
export FLOW_OUTLINE := $(OUTLINE)
export FLOW_SPEED := $(SPEED)
OUTLINE_SETTINGS := $(filter-out flow/outline_base.tcl,flow/outline_$(OUTLINE).tcl) $(filter-out flow/speed_standard.tcl,flow/speed_$(SPEED).tcl)
RTL_LIST ?= rtl/files.f
# The checks that time the design read the same functional constraints as the flow
export FLOW_SDC
CHECKED_DEF ?= $(BUILD)/place/udc_remap.def
STARTING_FILE ?= $(BUILD)/floorplan/utilization.txt
SPEF ?=

include tools/tools.mk
-include flow/backend.mk
-include tools/checks.mk
-include tools/eco_room.mk
-include flow/views.mk

RTL_FILES := $(shell sed -e 's/\#.*//' $(RTL_LIST))
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl $(OUTLINE_SETTINGS) flow/setup.tcl flow/supplies.tcl flow/report.tcl
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

.PHONY: check-constraints check-constraints-bad check-supply-wiring check-supply-wiring-bad compare-extraction compare-extraction-bad synth floorplan place check-floorplan check-floorplan-bad check-memory-resets check-memory-resets-bad equivalence check-clocks check-clocks-bad signoff-checks early path-groups path-groups-bad path-budget path-budget-bad ci picture record-picture clean FORCE

synth: $(BUILD)/synth/udc_remap.v
floorplan: $(BUILD)/floorplan/udc_remap.def
place: $(BUILD)/place/udc_remap.def

# Record the content of a stage's inputs, and the name of the constraints it reads; the stamp changes only when they
# do. Each make writes its list to a file of its own, since make signoff runs two makes in one build folder and one of
# them once read the other's half-written list and placed the base again
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(filter-out FORCE,$^); echo "constraints $(FLOW_SDC)"; } > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs of $(@F) changed"; fi
endef

$(STAMPS)/synth: $(RTL_LIST) $(RTL_FILES) tools/synth.tcl $(SDC_FILES) FORCE
	$(stamp)

$(STAMPS)/floorplan: $(BUILD)/synth/udc_remap.v $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl flow/power.tcl $(SDC_FILES) FORCE
	$(stamp)

$(STAMPS)/place: $(BUILD)/floorplan/udc_remap.def $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/reserves.tcl flow/spares.tcl $(SDC_FILES) FORCE
	$(stamp)

# Synthesize at the slow corner
$(BUILD)/synth/udc_remap.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	$(SYNTHESIS_RUN) $(RTL_LIST) $(FLOW_SDC) $@ $(BUILD)/synth $(THREADS) 2>&1 | tee $(LOGS)/synth.log

# Floorplan, pins, scan flops and power grid
$(BUILD)/floorplan/udc_remap.def: $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	FLOW_BUILD=$(BUILD) FLOW_NETLIST=$(BUILD)/synth/udc_remap.v FLOW_SDC=$(FLOW_SDC) \
	  $(LAYOUT_RUN) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

# Global placement, scan chains, repair and detailed placement
$(BUILD)/place/udc_remap.def: $(STAMPS)/place
	@mkdir -p $(LOGS)
	FLOW_BUILD=$(BUILD) FLOW_DEF=$(BUILD)/floorplan/udc_remap.def FLOW_SDC=$(FLOW_SDC) \
	  $(LAYOUT_RUN) flow/place.tcl 2>&1 | tee $(LOGS)/place.log

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(CHECKED_DEF)
	@mkdir -p $(LOGS)
	FLOW_BUILD=$(BUILD) CHECKED_DEF=$(CHECKED_DEF) STARTING_FILE=$(STARTING_FILE) $(VIEWER_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# Show the check failing on a damaged copy of the placed design
check-floorplan-bad: $(BUILD)/place/udc_remap.def
	FLOW_BUILD=$(BUILD) CHECKED_DEF=$(BUILD)/place/udc_remap.def $(VIEWER_RUN) scripts/damage_floorplan.tcl
	awk '{ $$2 = 2 * $$2; print }' $(BUILD)/floorplan/utilization.txt > $(BUILD)/damaged_utilization.txt
	! $(MAKE) --no-print-directory check-floorplan CHECKED_DEF=$(BUILD)/damaged.def STARTING_FILE=$(BUILD)/damaged_utilization.txt

# Prove the placed netlist equal to the RTL
equivalence: $(BUILD)/place/udc_remap.def
	$(call equivalence_run,$(BUILD)/equivalence,$(BUILD)/place/udc_remap.v)

# No register in a memory's input cone may clear asynchronously
check-memory-resets: $(BUILD)/synth/udc_remap.v
	python3 scripts/check_memory_resets.py $(BUILD)/synth/udc_remap.v --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Show the reset check failing on a netlist with one memory-driving flop on the asynchronous reset
check-memory-resets-bad: $(BUILD)/synth/udc_remap.v
	python3 scripts/damage_memory_resets.py $(BUILD)/synth/udc_remap.v $(BUILD)/damaged_resets.v
	! python3 scripts/check_memory_resets.py $(BUILD)/damaged_resets.v --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Clock insertion delays and the clock window of each port group's registers, on the routed design with the
# sign-off's slow parasitics
CLOCKS_SPEF = $(or $(SPEF),$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef)
check-clocks: $(BUILD)/final/udc_remap.def
	FLOW_BUILD=$(BUILD) CHECKED_DEF=$(BUILD)/final/udc_remap.def SPEF=$(CLOCKS_SPEF) $(VIEWER_RUN) scripts/check_clocks.tcl 2>&1 | tee $(LOGS)/check_clocks.log

# Show the clock check failing against a window of 10 ps
check-clocks-bad: $(BUILD)/final/udc_remap.def
	! FLOW_BUILD=$(BUILD) CHECKED_DEF=$(BUILD)/final/udc_remap.def SPEF=$(CLOCKS_SPEF) PORT_SKEW_LIMIT_NS=0.01 $(VIEWER_RUN) scripts/check_clocks.tcl

# Compare the flow's slow-corner extraction with the sign-off's parasitics on the worst setup endpoints
compare-extraction: $(BUILD)/final/udc_remap.def
	$(call need,$(SPEF))
	FLOW_BUILD=$(BUILD) CHECKED_DEF=$(BUILD)/final/udc_remap.def SPEF=$(SPEF) $(LAYOUT_RUN) scripts/compare_extraction.tcl 2>&1 | tee $(LOGS)/compare_extraction.log

# Show the comparison failing on parasitics that are not a SPEF
compare-extraction-bad: $(BUILD)/final/udc_remap.def
	! FLOW_BUILD=$(BUILD) CHECKED_DEF=$(BUILD)/final/udc_remap.def SPEF=flow/settings.tcl $(LAYOUT_RUN) scripts/compare_extraction.tcl

# Hold a revision's supply wiring to the routed base's: rails, straps and their vias on every layer
BASE_DEF ?= $(BUILD)/final/udc_remap.def
REVISION_DEF ?=
check-supply-wiring:
	@mkdir -p $(CHECKS)
	python3 scripts/check_supply_wiring.py $(BASE_DEF) $(REVISION_DEF) | tee $(CHECKS)/supply_wiring.log

# Show it failing on a copy of the revision with one VDD strap on Metal5 moved by one grid step
check-supply-wiring-bad:
	@mkdir -p $(CHECKS)
	python3 scripts/damage_supply_wiring.py $(REVISION_DEF) $(CHECKS)/damaged_supply.def
	! python3 scripts/check_supply_wiring.py $(BASE_DEF) $(CHECKS)/damaged_supply.def > $(CHECKS)/supply_wiring_bad.log
	tail -4 $(CHECKS)/supply_wiring_bad.log
	grep -q '^supply wiring: missing from the revision: 1 distinct shape$$' $(CHECKS)/supply_wiring_bad.log
	grep -q '^supply wiring: added in the revision: 1 distinct shape$$' $(CHECKS)/supply_wiring_bad.log
	grep -q '^supply wiring:   VDD + ROUTED Metal5 ' $(CHECKS)/supply_wiring_bad.log
	@echo "check-supply-wiring-bad: the supply wiring check failed on the moved Metal5 strap of VDD"

# Each stage of a build read the configuration's functional constraints: the log of the synthesis and of every layout
# stage names them, and no other
CONSTRAINT_STAGES ?= synth floorplan place cts global_route detailed_route final
OTHER_SDC = $(if $(filter fast,$(SPEED)),constraints/udc_remap_func.sdc,constraints/udc_remap_fast_func.sdc)
check-constraints:
	@for stage in $(CONSTRAINT_STAGES); do \
	  log=$(LOGS)/$$stage.log; \
	  test -s $$log || { echo "check-constraints: $$log is missing"; exit 1; }; \
	  read=$$(grep -h -E '^(setup|synthesis): constraints ' $$log | cut -d' ' -f3 | sort -u | tr '\n' ' '); \
	  test "$$read" = "$(FLOW_SDC) " || { echo "check-constraints: $$stage read '$$read', not $(FLOW_SDC)"; exit 1; }; \
	done
	@echo "check-constraints: $(words $(CONSTRAINT_STAGES)) stages of $(BUILD) read $(FLOW_SDC)"

# Show it failing when the other speed grade's constraints are expected
check-constraints-bad:
	@mkdir -p $(LOGS)
	! $(MAKE) --no-print-directory check-constraints FLOW_SDC=$(OTHER_SDC) > $(LOGS)/check_constraints_bad.log 2>&1
	grep -q "^check-constraints: $(firstword $(CONSTRAINT_STAGES)) read '$(FLOW_SDC) ', not $(OTHER_SDC)$$" $(LOGS)/check_constraints_bad.log
	@echo "check-constraints-bad: $$(cat $(LOGS)/check_constraints_bad.log)"

# The project's own checks of the routed design, beside the sign-off command
signoff-checks: $(BUILD)/final/udc_remap.def
	status=0; \
	$(MAKE) -k --no-print-directory check-constraints check-constraints-bad check-floorplan check-floorplan-bad check-memory-resets check-memory-resets-bad check-clocks check-clocks-bad check-latency check-latency-bad check-eco-room check-eco-room-bad || status=1; \
	$(MAKE) -k --no-print-directory check-scan-shift check-scan-shift-bad NETLIST=$(BUILD)/final/udc_remap.v || status=1; \
	$(MAKE) -k --no-print-directory check-four-state check-four-state-bad FOUR_STATE_NETLISTS="$(BUILD)/synth/udc_remap.v $(BUILD)/final/udc_remap.v" NETLIST=$(BUILD)/final/udc_remap.v || status=1; \
	exit $$status

# Setup paths within a window of slack, grouped by start and end unit, on the sign-off's slow parasitics
PATH_GROUPS_OUT ?= $(BUILD)/path_groups.tsv
path-groups: $(BUILD)/final/udc_remap.def
	$(call need,$(SPEF))
	FLOW_BUILD=$(BUILD) CHECKED_DEF=$(BUILD)/final/udc_remap.def SPEF=$(SPEF) PATH_GROUPS_OUT=$(PATH_GROUPS_OUT) \
	  $(LAYOUT_RUN) scripts/path_groups.tcl 2>&1 | tee $(LOGS)/path_groups.log

# Show the grouping stopping on parasitics that are missing
path-groups-bad: $(BUILD)/final/udc_remap.def
	! FLOW_BUILD=$(BUILD) CHECKED_DEF=$(BUILD)/final/udc_remap.def SPEF=$(BUILD)/missing.spef PATH_GROUPS_OUT=$(BUILD)/bad_path_groups.tsv \
	  $(LAYOUT_RUN) scripts/path_groups.tcl

# Setup budget of the paths that decide the period, on the sign-off's slow parasitics and its copy of the layout
PATH_BUDGET_OUT ?= $(BUILD)/path_budget.tsv
BUDGET_DEF ?= $(BUILD)/final/udc_remap.def
path-budget:
	$(call need,$(BUDGET_DEF) $(SPEF))
	@mkdir -p $(LOGS) $(dir $(PATH_BUDGET_OUT))
	FLOW_BUILD=$(BUILD) CHECKED_DEF=$(BUDGET_DEF) SPEF=$(SPEF) PATH_BUDGET_OUT=$(PATH_BUDGET_OUT) \
	  $(LAYOUT_RUN) scripts/path_budget.tcl 2>&1 | tee $(LOGS)/path_budget.log

# Show the budget stopping on parasitics that are missing
path-budget-bad:
	$(call need,$(BUDGET_DEF))
	@mkdir -p $(LOGS)
	! FLOW_BUILD=$(BUILD) CHECKED_DEF=$(BUDGET_DEF) SPEF=$(BUILD)/missing.spef PATH_BUDGET_OUT=$(BUILD)/bad_path_budget.tsv \
	  $(LAYOUT_RUN) scripts/path_budget.tcl > $(LOGS)/path_budget_bad.log 2>&1
	grep -q 'path_budget: .*missing.spef is missing' $(LOGS)/path_budget_bad.log
	test ! -e $(BUILD)/bad_path_budget.tsv
	@echo "path-budget-bad: the budget stopped on the missing parasitics"

# Early sign-off of constraints and placement
early: $(BUILD)/place/udc_remap.def
	signoff run signoff/$(SIGNOFF_NAME).toml --early $(BUILD)/place/udc_remap.def

# Picture of the placed design
picture: $(BUILD)/place/udc_remap.png

$(BUILD)/place/udc_remap.png: $(BUILD)/place/udc_remap.def flow/picture.tcl
	@mkdir -p $(LOGS)
	FLOW_BUILD=$(BUILD) PICTURE_DEF=$(BUILD)/place/udc_remap.def PICTURE=$@ $(VIEWER_RUN) flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log

# Small copy of the picture for the run records
record-picture: $(BUILD)/place/udc_remap.png
	convert $< -resize 800x -colors 64 runs/img/place.png

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/stamps $(BUILD)/logs $(BUILD)/damaged.def

# Checks run on every landing
ci:
	THREADS=$(THREADS) BUILD=$(BUILD) MUTANTS=$(MUTANTS) scripts/ci_checks.sh
-include flow/eco.mk
-include flow/picture.mk
