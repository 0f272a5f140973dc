# Hand-off views of a routed revision

# The revision's final folder (udc_remap.odb, .def and .gds from one run of the final stage) and its sign-off folder
VIEWS_FROM ?= $(BUILD)/final
VIEWS_SIGNOFF ?= $(SIGNOFF_OUT)
VIEWS_OUT ?= $(BUILD)/views
VIEWS_MODES ?= func shift
VIEWS_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_SOURCES ?= signoff/$(SIGNOFF_NAME)_sources.toml

VIEWS_WORK = $(VIEWS_OUT)/work
VIEWS_LOGS = $(VIEWS_OUT)/logs
VIEWS_STAMP = $(VIEWS_WORK)/inputs.sha256
VIEWS_CONSTRAINTS := $(wildcard constraints/*.sdc)
VIEWS_RUN = FLOW_BUILD=$(BUILD) VIEWS_FROM=$(VIEWS_FROM) VIEWS_OUT=$(VIEWS_OUT) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
  VIEWS_SOURCES=$(VIEWS_SOURCES) $(LAYOUT_RUN)

VIEWS_LAYOUT = $(VIEWS_OUT)/lef/udc_remap.lef $(VIEWS_OUT)/verilog/udc_remap.v $(VIEWS_OUT)/verilog/udc_remap_pg.v
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/spef/udc_remap_$(corner).spef)
VIEWS_SDCS = $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/sdc/udc_remap_$(mode).sdc)
VIEWS_CHECKED = $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/udc_remap_$(mode).checked)
VIEWS_LIBS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/lib/udc_remap_$(mode)_$(corner).lib))
VIEWS_ALL = $(VIEWS_OUT)/gds/udc_remap.gds $(VIEWS_LAYOUT) $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_LIBS)

# Inputs of a final folder and a sign-off folder
views_inputs = $(1)/udc_remap.odb $(1)/udc_remap.def $(1)/udc_remap.gds $(2)/report.json \
  $(foreach corner,$(VIEWS_CORNERS),$(2)/parasitics/$(corner).spef)

# Stop on a missing input, and on a sign-off whose report names another DEF or GDS than the final folder's
views_inputs_check = for file in $(call views_inputs,$(1),$(2)); do \
    test -s $$file || { echo "views: $$file is missing"; exit 1; }; \
  done && \
  for file in $(1)/udc_remap.def $(1)/udc_remap.gds; do \
    grep -q $$(sha256sum < $$file | cut -c1-64) $(2)/report.json \
      || { echo "views: the sign-off in $(2) judged another layout than $$file"; exit 1; }; \
  done

# Read a written SDC alone in a fresh session and compare its worst slack with the project's constraints
views_sdc_check = VIEWS_MODE=$(2) VIEWS_SDC=$(1) VIEWS_SLACK=$(VIEWS_WORK)/udc_remap_$(2).slack $(VIEWS_RUN) flow/views_sdc.tcl

.PHONY: views views-inputs views-bad views-compare views-compare-bad clean-views

views: $(VIEWS_OUT)/manifest.sha256 views-bad

views-inputs: $(VIEWS_STAMP)

# Record the inputs; the stamp changes only when one of them does
$(VIEWS_STAMP): FORCE
	@$(call views_inputs_check,$(VIEWS_FROM),$(VIEWS_SIGNOFF))
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(call views_inputs,$(VIEWS_FROM),$(VIEWS_SIGNOFF)) > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "views: inputs from $(VIEWS_FROM) and $(VIEWS_SIGNOFF)"; fi

# Hand off the signed-off GDS and parasitics as they are
$(VIEWS_OUT)/gds/udc_remap.gds: $(VIEWS_STAMP)
	@mkdir -p $(@D)
	cp $(VIEWS_FROM)/udc_remap.gds $@

$(VIEWS_OUT)/spef/udc_remap_%.spef: $(VIEWS_STAMP)
	@mkdir -p $(@D)
	cp $(VIEWS_SIGNOFF)/parasitics/$*.spef $@

# Abstract and netlists, with the abstract read back
$(VIEWS_LAYOUT) &: $(VIEWS_STAMP) flow/views.tcl flow/settings.tcl $(VIEWS_SOURCES)
	@mkdir -p $(VIEWS_LOGS)
	$(VIEWS_RUN) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/abstract.log

# Constraints of each mode, written with every corner loaded so that each port budget refers to one register. The
# functional mode takes the flow's constraints, which carry the speed grade's period
$(VIEWS_OUT)/sdc/udc_remap_%.sdc: $(VIEWS_STAMP) $(VIEWS_SPEFS) $(VIEWS_CONSTRAINTS) flow/views_sdc.tcl flow/settings.tcl
	@mkdir -p $(@D) $(VIEWS_LOGS) $(VIEWS_WORK)
	VIEWS_MODE=$* VIEWS_SDC=$(if $(filter func,$*),$(FLOW_SDC),constraints/udc_remap_$*.sdc) VIEWS_WRITE=$@ VIEWS_SLACK=$(VIEWS_WORK)/udc_remap_$*.slack \
	  $(VIEWS_RUN) flow/views_sdc.tcl 2>&1 | tee $(VIEWS_LOGS)/sdc_$*.log

$(VIEWS_WORK)/udc_remap_%.checked: $(VIEWS_OUT)/sdc/udc_remap_%.sdc
	$(call views_sdc_check,$<,$*) 2>&1 | tee $(VIEWS_LOGS)/sdc_$*_check.log
	@touch $@

# Timing models, one session a mode and corner, from the checked constraints
$(VIEWS_OUT)/lib/udc_remap_%.lib: $(VIEWS_STAMP) $(VIEWS_SPEFS) $(VIEWS_CHECKED) flow/views_timing.tcl flow/settings.tcl
	@mkdir -p $(@D) $(VIEWS_LOGS)
	VIEWS_MODE=$(firstword $(subst _, ,$*)) VIEWS_CORNER=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*) \
	  VIEWS_SDC=$(VIEWS_OUT)/sdc/udc_remap_$(firstword $(subst _, ,$*)).sdc \
	  $(VIEWS_RUN) flow/views_timing.tcl 2>&1 | tee $(VIEWS_LOGS)/lib_$*.log

$(VIEWS_OUT)/manifest.sha256: $(VIEWS_ALL) $(VIEWS_CHECKED)
	cd $(VIEWS_OUT) && sha256sum $(patsubst $(VIEWS_OUT)/%,%,$(VIEWS_ALL)) > $(@F)
	@echo "views: $(words $(VIEWS_ALL)) views of $(VIEWS_FROM) in $(VIEWS_OUT)"

# Show each check failing once: a missing database, parasitics of another layout, the writer's own abstract,
# written constraints that source the port budget procedures again or lack their derates, and the functional
# model held to the shift mode
views-bad: $(VIEWS_OUT)/lef/udc_remap.lef $(VIEWS_WORK)/udc_remap_func.checked $(VIEWS_OUT)/sdc/udc_remap_shift.sdc \
  $(VIEWS_OUT)/lib/udc_remap_func_$(firstword $(VIEWS_CORNERS)).lib
	@mkdir -p $(VIEWS_WORK)/no_database $(VIEWS_WORK)/other_signoff/parasitics
	! { $(call views_inputs_check,$(VIEWS_WORK)/no_database,$(VIEWS_SIGNOFF)); } 2>&1 | tee $(VIEWS_LOGS)/bad_database.log
	grep -q 'udc_remap.odb is missing' $(VIEWS_LOGS)/bad_database.log
	for corner in $(VIEWS_CORNERS); do ln -sf $(abspath $(VIEWS_SIGNOFF))/parasitics/$$corner.spef $(VIEWS_WORK)/other_signoff/parasitics/; done
	sed s/$$(sha256sum < $(VIEWS_FROM)/udc_remap.def | cut -c1-64)/0/ $(VIEWS_SIGNOFF)/report.json > $(VIEWS_WORK)/other_signoff/report.json
	! { $(call views_inputs_check,$(VIEWS_FROM),$(VIEWS_WORK)/other_signoff); } 2>&1 | tee $(VIEWS_LOGS)/bad_signoff.log
	grep -q 'judged another layout than .*udc_remap.def' $(VIEWS_LOGS)/bad_signoff.log
	! VIEWS_LEF_CHECK=$(VIEWS_WORK)/udc_remap_abstract.lef $(VIEWS_RUN) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/bad_abstract.log
	grep -q 'obstructions on .*TopMetal1' $(VIEWS_LOGS)/bad_abstract.log
	{ grep -h '^source /' $(VIEWS_CONSTRAINTS); cat $(VIEWS_OUT)/sdc/udc_remap_func.sdc; } > $(VIEWS_WORK)/udc_remap_func_sourcing.sdc
	! $(call views_sdc_check,$(VIEWS_WORK)/udc_remap_func_sourcing.sdc,func) 2>&1 | tee $(VIEWS_LOGS)/bad_sdc_source.log
	grep -q 'needs another file, line 1: source' $(VIEWS_LOGS)/bad_sdc_source.log
	sed '/^set_timing_derate/d' $(VIEWS_OUT)/sdc/udc_remap_func.sdc > $(VIEWS_WORK)/udc_remap_func_no_derate.sdc
	! $(call views_sdc_check,$(VIEWS_WORK)/udc_remap_func_no_derate.sdc,func) 2>&1 | tee $(VIEWS_LOGS)/bad_sdc_derate.log
	grep -q 'gives another slack' $(VIEWS_LOGS)/bad_sdc_derate.log
	! VIEWS_MODE=shift VIEWS_CORNER=$(firstword $(VIEWS_CORNERS)) VIEWS_SDC=$(VIEWS_OUT)/sdc/udc_remap_shift.sdc \
	  VIEWS_LIB_CHECK=$(VIEWS_OUT)/lib/udc_remap_func_$(firstword $(VIEWS_CORNERS)).lib \
	  $(VIEWS_RUN) flow/views_timing.tcl 2>&1 | tee $(VIEWS_LOGS)/bad_lib.log
	grep -q 'input scan_in\[0\] has no setup arc' $(VIEWS_LOGS)/bad_lib.log
	@echo "views-bad: each views check failed on its damaged input"

# Port timing of the models in a top of their own, one corner a session, beside the sign-off's figures
VIEWS_COMPARE = $(VIEWS_OUT)/compare
VIEWS_COMPARE_PORTS ?= pix_valid pix_data[0] pix_ready emit_valid[0] emit_valid[1] emit_data[0] emit_data[47] \
  apb_psel apb_paddr[11] apb_pwdata[24] apb_prdata[0] apb_prdata[12] apb_prdata[23] apb_pready
views_compare = VIEWS_SIGNOFF=$(2) VIEWS_COMPARE_OUT=$(1) VIEWS_COMPARE_PORTS='$(3)' VIEWS_CORNER=$(4) \
  $(VIEWS_RUN) scripts/compare_port_timing.tcl

# Take the views as they stand: a prerequisite on them would rebuild them from VIEWS_FROM
views-compare:
	@mkdir -p $(VIEWS_COMPARE) $(VIEWS_LOGS)
	for corner in $(VIEWS_CORNERS); do \
	  $(call views_compare,$(VIEWS_COMPARE),$(VIEWS_SIGNOFF),$(VIEWS_COMPARE_PORTS),$$corner) || exit 1; \
	done 2>&1 | tee $(VIEWS_LOGS)/compare.log
	awk 'FNR > 1 || NR == 1' $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_COMPARE)/port_timing_$(corner).tsv) > $(VIEWS_COMPARE)/port_timing.tsv
	@echo "views-compare: port timing of $(words $(VIEWS_CORNERS)) corners in $(VIEWS_COMPARE)/port_timing.tsv"

# Show the comparison failing once on a sign-off folder without its report, on a timing report with a path cut
# short, on one in which an input path of clk_apb counts its budget from another arrival, and on a port that the
# block does not have
VIEWS_COMPARE_BAD = $(VIEWS_COMPARE)/bad
VIEWS_COMPARE_CUT = $(word 2,$(VIEWS_CORNERS))

views-compare-bad:
	@mkdir -p $(VIEWS_COMPARE_BAD)/empty $(VIEWS_LOGS)
	! $(call views_compare,$(VIEWS_COMPARE_BAD)/missing,$(VIEWS_COMPARE_BAD)/empty,$(VIEWS_COMPARE_PORTS),$(VIEWS_COMPARE_CUT)) \
	  2>&1 | tee $(VIEWS_LOGS)/compare_bad_missing.log
	grep -q 'empty/report.json is missing' $(VIEWS_LOGS)/compare_bad_missing.log
	rm -rf $(VIEWS_COMPARE_BAD)/signoff
	mkdir -p $(VIEWS_COMPARE_BAD)/signoff/timing/func/$(VIEWS_COMPARE_CUT)
	cp $(VIEWS_SIGNOFF)/report.json $(VIEWS_COMPARE_BAD)/signoff/
	cp $(VIEWS_SIGNOFF)/timing/func/$(VIEWS_COMPARE_CUT)/setup.rpt $(VIEWS_SIGNOFF)/timing/func/$(VIEWS_COMPARE_CUT)/hold.rpt \
	  $(VIEWS_COMPARE_BAD)/signoff/timing/func/$(VIEWS_COMPARE_CUT)/
	sed -i '0,/slack (MET)/{/slack (MET)/d}' $(VIEWS_COMPARE_BAD)/signoff/timing/func/$(VIEWS_COMPARE_CUT)/setup.rpt
	! $(call views_compare,$(VIEWS_COMPARE_BAD)/cut,$(VIEWS_COMPARE_BAD)/signoff,$(VIEWS_COMPARE_PORTS),$(VIEWS_COMPARE_CUT)) \
	  2>&1 | tee $(VIEWS_LOGS)/compare_bad_cut.log
	grep -q '$(VIEWS_COMPARE_CUT)/setup.rpt, path 1 not read' $(VIEWS_LOGS)/compare_bad_cut.log
	rm -rf $(VIEWS_COMPARE_BAD)/reference && cp -r $(VIEWS_COMPARE_BAD)/signoff $(VIEWS_COMPARE_BAD)/reference
	cp $(VIEWS_SIGNOFF)/timing/func/$(VIEWS_COMPARE_CUT)/setup.rpt $(VIEWS_COMPARE_BAD)/reference/timing/func/$(VIEWS_COMPARE_CUT)/
	awk '/^Path Group: / { group = $$3 } /input external delay/ && group == "clk_apb" && ++count == 2 { sub(/[0-9]+\.[0-9]+ \^/, "9.9999 ^", previous) } NR > 1 { print previous } { previous = $$0 } END { print previous }' \
	  $(VIEWS_SIGNOFF)/timing/func/$(VIEWS_COMPARE_CUT)/setup.rpt > $(VIEWS_COMPARE_BAD)/reference/timing/func/$(VIEWS_COMPARE_CUT)/setup.rpt
	! $(call views_compare,$(VIEWS_COMPARE_BAD)/moved,$(VIEWS_COMPARE_BAD)/reference,$(VIEWS_COMPARE_PORTS),$(VIEWS_COMPARE_CUT)) \
	  2>&1 | tee $(VIEWS_LOGS)/compare_bad_reference.log
	grep -q 'at 9.9999 ns, where .* counts it at' $(VIEWS_LOGS)/compare_bad_reference.log
	! $(call views_compare,$(VIEWS_COMPARE_BAD)/port,$(VIEWS_SIGNOFF),pix_valid pix_dta[0],$(VIEWS_COMPARE_CUT)) \
	  2>&1 | tee $(VIEWS_LOGS)/compare_bad_port.log
	grep -q 'port pix_dta\[0\] is not in the model' $(VIEWS_LOGS)/compare_bad_port.log
	@echo "views-compare-bad: the comparison failed on each damaged input"

clean-views:
	rm -rf $(VIEWS_OUT)
