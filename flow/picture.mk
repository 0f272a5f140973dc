# Floorplan picture of the routed design

# Draw the base, or with FLOORPLAN_REVISION=layers or metal the revision of the change orders in $(BUILD)
FLOORPLAN_REVISION ?=
ifeq ($(FLOORPLAN_REVISION),)
FLOORPLAN_FINAL := $(BUILD)/final
else ifeq ($(FLOORPLAN_REVISION),layers)
FLOORPLAN_FINAL := $(BUILD)/eco/$(ECO_REVISION)/final
else ifeq ($(FLOORPLAN_REVISION),metal)
FLOORPLAN_FINAL := $(BUILD)/eco_metal/$(ECO_REVISION)/final
else
$(error FLOORPLAN_REVISION is "$(FLOORPLAN_REVISION)", not empty, layers or metal)
endif

# Name the record copy after the revision, and after the build folder where it is not the base outline's
FLOORPLAN_RECORD_NAME := floorplan$(if $(filter build,$(BUILD)),,_$(notdir $(BUILD)))$(if $(FLOORPLAN_REVISION),_$(FLOORPLAN_REVISION))
FLOORPLAN_RECORD ?= runs/img/$(FLOORPLAN_RECORD_NAME).png

FLOORPLAN_DEF ?= $(FLOORPLAN_FINAL)/udc_remap.def
FLOORPLAN_NETLIST ?= $(FLOORPLAN_FINAL)/udc_remap.v
FLOORPLAN_PICTURE ?= $(FLOORPLAN_FINAL)/floorplan.png
FLOORPLAN_LOG ?= $(basename $(FLOORPLAN_PICTURE)).log

# The picture script needs a Python with the klayout module
PICTURE_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

PICTURE_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
PICTURE_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PICTURE_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
PICTURE_LEFS := $(PICTURE_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach macro,$(PICTURE_MACROS),$(PICTURE_SRAM)/lef/$(macro).lef)
PICTURE_LIBS := $(PICTURE_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(PICTURE_MACROS),$(PICTURE_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
PICTURE_ARGUMENTS = $(addprefix --lef ,$(PICTURE_LEFS)) $(addprefix --lib ,$(PICTURE_LIBS)) $(if $(FLOORPLAN_REVISION),--revision)

.PHONY: floorplan-picture record-floorplan-picture floorplan-picture-bad
.PHONY: floorplan-picture-metal record-floorplan-picture-metal floorplan-picture-bad-metal

floorplan-picture: $(FLOORPLAN_PICTURE)

# Colour the cells by unit, with the macros labelled and no routing
$(FLOORPLAN_PICTURE): $(FLOORPLAN_DEF) $(FLOORPLAN_NETLIST) $(PICTURE_LEFS) $(PICTURE_LIBS) \
    scripts/floorplan_picture.py scripts/unit_sizes.py
	@mkdir -p $(@D) $(dir $(FLOORPLAN_LOG))
	$(PICTURE_PYTHON) scripts/floorplan_picture.py --def $(FLOORPLAN_DEF) --netlist $(FLOORPLAN_NETLIST) \
	  $(PICTURE_ARGUMENTS) $@ 2>&1 | tee $(FLOORPLAN_LOG)

# Small copy for the README. Map it back onto the picture's own colours before the cap of 64, because a plain
# reduction merges a colour of few cells, such as the cut-off cells', into its neighbour's
record-floorplan-picture: $(FLOORPLAN_PICTURE)
	@mkdir -p $(dir $(FLOORPLAN_RECORD))
	convert $< -resize 800x -remap $< -colors 64 $(FLOORPLAN_RECORD)

# Show the picture stopping on a cell that drives nothing and is not tied off: one whose output is opened and, on
# the revision in metal only, a tied-off cell with one input on a design net again
FLOORPLAN_DAMAGES := open-output $(if $(filter metal,$(FLOORPLAN_REVISION)),untie-input)
FLOORPLAN_DAMAGED := $(dir $(FLOORPLAN_PICTURE))damaged_floorplan
floorplan-picture-bad: $(FLOORPLAN_DEF) $(FLOORPLAN_NETLIST) $(PICTURE_LIBS)
	for damage in $(FLOORPLAN_DAMAGES); do \
	  damaged=$(FLOORPLAN_DAMAGED)_$$damage; \
	  $(PICTURE_PYTHON) scripts/damage_picture_netlist.py --damage $$damage $(addprefix --lib ,$(PICTURE_LIBS)) \
	    $(FLOORPLAN_NETLIST) $$damaged.v > $$damaged.cell || exit 1; \
	  ! $(PICTURE_PYTHON) scripts/floorplan_picture.py --def $(FLOORPLAN_DEF) --netlist $$damaged.v \
	    $(PICTURE_ARGUMENTS) $$damaged.png > $$damaged.log 2>&1 || exit 1; \
	  tail -1 $$damaged.log; \
	  grep -qxF "unit_sizes: FAIL: 1 cells reach no register, memory or output: $$(cat $$damaged.cell)" $$damaged.log || exit 1; \
	  echo "floorplan-picture-bad: the picture stopped on $$(cat $$damaged.cell) ($$damage)"; \
	done

# The same targets for the revision in metal only
floorplan-picture-metal record-floorplan-picture-metal floorplan-picture-bad-metal:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(subst -metal,,$@) FLOORPLAN_REVISION=metal

# Congestion at global route: the macros and every gcell edge over its adjusted capacity, shaded by the excess
CONGESTION_PICTURE ?= $(BUILD)/global_route/congestion.png
CONGESTION_RECORD ?= runs/img/congestion$(if $(filter build,$(BUILD)),,_$(notdir $(BUILD))).png
.PHONY: congestion-picture record-congestion-picture

congestion-picture: $(CONGESTION_PICTURE)

$(CONGESTION_PICTURE): $(BUILD)/global_route/udc_remap.def scripts/congestion_picture.py
	python3 scripts/congestion_picture.py --def $< --congestion $(BUILD)/global_route/congestion.rpt \
	  $(addprefix --lef ,$(filter-out %stdcell.lef,$(PICTURE_LEFS))) $@

record-congestion-picture: $(CONGESTION_PICTURE)
	@mkdir -p $(dir $(CONGESTION_RECORD))
	convert $< -resize 800x -colors 32 $(CONGESTION_RECORD)
