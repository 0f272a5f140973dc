# Floorplan picture of the routed design

FLOORPLAN_DEF ?= $(BUILD)/final/udc_remap.def
FLOORPLAN_NETLIST ?= $(BUILD)/final/udc_remap.v
FLOORPLAN_PICTURE ?= $(BUILD)/final/floorplan.png
FLOORPLAN_RECORD ?= runs/img/floorplan.png
FLOORPLAN_LOG ?= $(BUILD)/logs/floorplan_picture.log

# The picture script needs a Python with the klayout module
PICTURE_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

PICTURE_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
PICTURE_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PICTURE_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
PICTURE_LEFS := $(PICTURE_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach macro,$(PICTURE_MACROS),$(PICTURE_SRAM)/lef/$(macro).lef)
PICTURE_LIBS := $(PICTURE_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(PICTURE_MACROS),$(PICTURE_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: floorplan-picture record-floorplan-picture

floorplan-picture: $(FLOORPLAN_PICTURE)

# Colour the cells by unit, with the macros labelled and no routing
$(FLOORPLAN_PICTURE): $(FLOORPLAN_DEF) $(FLOORPLAN_NETLIST) $(PICTURE_LEFS) $(PICTURE_LIBS) \
    scripts/floorplan_picture.py scripts/unit_sizes.py
	@mkdir -p $(@D) $(dir $(FLOORPLAN_LOG))
	$(PICTURE_PYTHON) scripts/floorplan_picture.py --def $(FLOORPLAN_DEF) --netlist $(FLOORPLAN_NETLIST) \
	  $(addprefix --lef ,$(PICTURE_LEFS)) $(addprefix --lib ,$(PICTURE_LIBS)) $@ 2>&1 | tee $(FLOORPLAN_LOG)

# Small copy for the README
record-floorplan-picture: $(FLOORPLAN_PICTURE)
	@mkdir -p $(dir $(FLOORPLAN_RECORD))
	convert $< -resize 800x -colors 64 $(FLOORPLAN_RECORD)
