# Simulation checks

CHECKS ?= $(BUILD)/checks
NETLIST ?= $(BUILD)/place/udc_remap.v
FOUR_STATE_NETLISTS ?= $(BUILD)/synth/udc_remap.v $(BUILD)/place/udc_remap.v
LATENCY_BOUND ?= 20
SCAN_RUN ?= shift
LATENCY_RUN ?= workload
ACTIVITY_RUN ?= workload
ACTIVITY_RTL ?= $(RTL_FILES)
READ_MAP_RUNS ?= workload tables edges resets malformed order testmode random:1 random:2
READ_MAP_RTL ?= $(RTL_FILES)
READ_MAP_DIR ?= $(CHECKS)/read_map
REPAIR_RUNS ?= sweep_queue tile_rate apb_reset_table tile_rate_colour3 tile_rate_dense_end tile_rate_after_full_queue \
  emitter_latency
WALK_REPAIR_RUNS := tile_rate_colour3 tile_rate_dense_end tile_rate_after_full_queue emitter_latency
# runs that the latency probe judges as well, against the 20-clock bound
REPAIR_LATENCY_RUNS := emitter_latency
REPAIR_RTL ?= $(RTL_FILES)
REPAIR_DIR ?= $(CHECKS)/repairs

# Chains 0 to 6 shift on clk_pix and chain 7 on clk_apb (Interface of udc_remap, Test mode)
SCAN_CLOCKS ?= clk_pix clk_pix clk_pix clk_pix clk_pix clk_pix clk_pix clk_apb

# kit models, used in place
SIM_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_MEMORIES := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS := $(SIM_CELLS)/sg13g2_udp.v $(SIM_CELLS)/sg13g2_stdcell.v \
  $(SIM_MEMORIES)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach size,256x64 256x48 256x32,$(SIM_MEMORIES)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)

# gate-level runs, four states from X
SIM_GATES = $(SIMULATOR) sim -DFUNCTIONAL -nospecify --threads $(THREADS)

# RTL runs, four states from X
SIM_RTL = $(SIMULATOR) sim -DFUNCTIONAL -nospecify --threads $(THREADS)

# Stop on a missing input, so that a check that can't run fails
need = @for file in $(1); do test -f $$file || { echo "checks: $$file is missing"; exit 1; }; done

.PHONY: check-scan-shift check-scan-shift-bad check-four-state check-four-state-bad check-latency check-latency-bad \
  check-activity check-activity-bad check-read-map check-read-map-bad check-repairs check-repairs-bad check-walk-repairs-bad

# Shift a sequence through every chain of a netlist
check-scan-shift:
	$(call need,$(NETLIST) $(SIM_MODELS))
	@mkdir -p $(CHECKS)/scan
	python3 scripts/scan_chains.py $(NETLIST) --cells $(SIM_CELLS)/sg13g2_stdcell.v --clocks "$(SCAN_CLOCKS)" \
	  --json $(CHECKS)/scan/$(SCAN_RUN).json --plusargs $(CHECKS)/scan/$(SCAN_RUN).f
	$(SIM_GATES) --top scan_shift_tb $(SIM_MODELS) $(NETLIST) tests/harness/scan_shift_tb.sv \
	  -f $(CHECKS)/scan/$(SCAN_RUN).f > $(CHECKS)/scan/$(SCAN_RUN).log 2>&1 \
	  || { tail -20 $(CHECKS)/scan/$(SCAN_RUN).log; exit 1; }
	python3 scripts/scan_verdict.py $(CHECKS)/scan/$(SCAN_RUN).json $(CHECKS)/scan/$(SCAN_RUN).log \
	  | tee $(CHECKS)/scan/$(SCAN_RUN).verdict

# Show the shift check failing on two chain links swapped, and on one flop that doesn't shift
check-scan-shift-bad:
	$(call need,$(NETLIST))
	@mkdir -p $(CHECKS)/scan
	python3 scripts/damage_scan_chain.py $(NETLIST) $(CHECKS)/scan/damaged_swap.v \
	  --cells $(SIM_CELLS)/sg13g2_stdcell.v --fault swap --chain 1
	! $(MAKE) --no-print-directory check-scan-shift NETLIST=$(CHECKS)/scan/damaged_swap.v SCAN_RUN=damaged_swap
	grep -q '^scan shift: chain 1: .*FAIL (starts at scan_in\[2\]' $(CHECKS)/scan/damaged_swap.verdict
	grep -q '^scan shift: chain 2: .*FAIL (starts at scan_in\[1\]' $(CHECKS)/scan/damaged_swap.verdict
	python3 scripts/damage_scan_chain.py $(NETLIST) $(CHECKS)/scan/damaged_enable.v \
	  --cells $(SIM_CELLS)/sg13g2_stdcell.v --fault enable --chain 4
	! $(MAKE) --no-print-directory check-scan-shift NETLIST=$(CHECKS)/scan/damaged_enable.v SCAN_RUN=damaged_enable
	grep -q '^scan shift: chain 4: .*bits wrong' $(CHECKS)/scan/damaged_enable.verdict
	@echo "check-scan-shift-bad: the shift check failed on both damaged netlists, at the damaged chains"

# No control output unknown after reset, on each netlist in turn
define four_state_run
	@echo "four-state: $(1)"
	$(SIM_GATES) --top four_state_tb $(SIM_MODELS) $(1) tests/harness/four_state_tb.sv \
	  > $(CHECKS)/four_state/$(2).log 2>&1; status=$$?; grep 'four-state' $(CHECKS)/four_state/$(2).log; \
	  test $$status -eq 0 && grep -q '^four-state: PASS' $(CHECKS)/four_state/$(2).log

endef

check-four-state:
	$(call need,$(FOUR_STATE_NETLISTS) $(SIM_MODELS))
	@mkdir -p $(CHECKS)/four_state
	$(foreach netlist,$(FOUR_STATE_NETLISTS),$(call four_state_run,$(netlist),$(notdir $(patsubst %/,%,$(dir $(netlist))))))

# Show it failing on a netlist whose pix_ready register has its reset pin open
check-four-state-bad:
	$(call need,$(NETLIST))
	@mkdir -p $(CHECKS)/four_state/damaged
	python3 scripts/damage_output_reset.py $(NETLIST) $(CHECKS)/four_state/damaged/udc_remap.v \
	  --cells $(SIM_CELLS)/sg13g2_stdcell.v --port pix_ready
	! $(MAKE) --no-print-directory check-four-state FOUR_STATE_NETLISTS=$(CHECKS)/four_state/damaged/udc_remap.v
	grep -q '^four-state: pix_ready unknown in [1-9]' $(CHECKS)/four_state/damaged.log
	@echo "check-four-state-bad: the four-state check failed on the damaged netlist, at pix_ready"

# Clocks from each emitter's completing read to its output, over the sustained workload on the RTL
check-latency:
	$(call need,$(RTL_FILES) $(SIM_MODELS) tests/cases/workload/header.hex)
	@mkdir -p $(CHECKS)/latency
	$(SIM_RTL) --top udc_remap_tb $(SIM_MODELS) $(RTL_FILES) tb/udc_remap_tb.sv tests/harness/latency_probe.sv \
	  +test=workload +latency_bound=$(LATENCY_BOUND) > $(CHECKS)/latency/$(LATENCY_RUN).log 2>&1; status=$$?; \
	  grep -i 'latency\|BENCH' $(CHECKS)/latency/$(LATENCY_RUN).log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(CHECKS)/latency/$(LATENCY_RUN).log \
	  && grep -q '^LATENCY PASS' $(CHECKS)/latency/$(LATENCY_RUN).log

# Show it failing against a bound that the design doesn't meet
check-latency-bad:
	! $(MAKE) --no-print-directory check-latency LATENCY_BOUND=17 LATENCY_RUN=bound_17
	grep -q 'LATENCY FAIL: [0-9]* clocks over the bound of 17' $(CHECKS)/latency/bound_17.log
	@echo "check-latency-bad: the latency check failed against a bound of 17 clocks"


# Clock gate openings and memory strobes by phase, over the sustained workload on the RTL
check-activity:
	$(call need,$(ACTIVITY_RTL) $(SIM_MODELS) tests/harness/activity_probe.sv tests/cases/workload/header.hex)
	@mkdir -p $(CHECKS)/activity
	$(SIM_RTL) --top udc_remap_tb $(SIM_MODELS) $(ACTIVITY_RTL) tb/udc_remap_tb.sv tests/harness/activity_probe.sv \
	  +test=workload > $(CHECKS)/activity/$(ACTIVITY_RUN).log 2>&1; status=$$?; \
	  grep 'activity\|ACTIVITY\|BENCH' $(CHECKS)/activity/$(ACTIVITY_RUN).log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(CHECKS)/activity/$(ACTIVITY_RUN).log \
	  && grep -q '^ACTIVITY PASS' $(CHECKS)/activity/$(ACTIVITY_RUN).log

# Show it failing on each surviving mutant that changes only power, at the mutated gate or memory, while the bench
# still passes
ACTIVITY_MUTANTS := 4:u_coef_bank_1.u_gate_capture 9:u_coef_bank_1.g_lane_1.u_coef_1_hi \
  11:u_lattice_seq.u_outline_0 101:u_coef_bank_0.g_lane_0.u_coef_0_lo

define activity_mutant
	python3 scripts/mutate_rtl.py --mutant $(1) --out $(CHECKS)/activity/mutant_$(1)
	rm -f $(CHECKS)/activity/mutant_$(1).log
	! $(MAKE) --no-print-directory check-activity ACTIVITY_RUN=mutant_$(1) \
	  ACTIVITY_RTL="$$(tr '\n' ' ' < $(CHECKS)/activity/mutant_$(1)/files.f)" > $(CHECKS)/activity/mutant_$(1).out 2>&1
	grep '^BENCH\|ACTIVITY\|activity: ERROR' $(CHECKS)/activity/mutant_$(1).log
	grep -q '^BENCH PASS' $(CHECKS)/activity/mutant_$(1).log
	grep -q 'ACTIVITY FAIL: [0-9]* errors, at.* $(subst .,\.,$(2))\( \|$$\)' $(CHECKS)/activity/mutant_$(1).log

endef

check-activity-bad:
	@mkdir -p $(CHECKS)/activity
	$(foreach mutant,$(ACTIVITY_MUTANTS),$(call activity_mutant,$(word 1,$(subst :, ,$(mutant))),$(word 2,$(subst :, ,$(mutant)))))
	@echo "check-activity-bad: the activity check failed on mutants 4, 9, 11 and 101, at the mutated gate or memory"

# The sequencer's row map against a copy loaded in every clock, at each window row shift, over the locked cases
check-read-map:
	$(call need,$(READ_MAP_RTL) $(SIM_MODELS) tests/harness/read_map_probe.sv)
	@mkdir -p $(READ_MAP_DIR)
	@failed=0; for run in $(READ_MAP_RUNS); do \
	  case $$run in *:*) args="+test=$${run%%:*} +seed=$${run#*:}";; *) args="+test=$$run";; esac; \
	  log=$(READ_MAP_DIR)/$${run/:/_}.log; echo "read map: case $$args"; \
	  $(SIM_RTL) --top udc_remap_tb $(SIM_MODELS) $(READ_MAP_RTL) tb/udc_remap_tb.sv tests/harness/read_map_probe.sv \
	    $$args > $$log 2>&1; status=$$?; grep 'read map:\|READ MAP\|BENCH' $$log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $$log && grep -q '^READ MAP PASS' $$log || failed=$$((failed + 1)); \
	done; test $$failed -eq 0 || { echo "read map: $$failed cases failed"; exit 1; }

# Show it failing on a window that takes the map one clock early
check-read-map-bad:
	python3 scripts/mutate_rtl.py --mutant early-map --out $(CHECKS)/read_map_bad/rtl
	rm -f $(CHECKS)/read_map_bad/workload.log
	! $(MAKE) --no-print-directory check-read-map READ_MAP_RUNS=workload READ_MAP_DIR=$(CHECKS)/read_map_bad \
	  READ_MAP_RTL="$$(tr '\n' ' ' < $(CHECKS)/read_map_bad/rtl/files.f)"
	grep -q 'READ MAP FAIL: [0-9]* row shifts took another buffer' $(CHECKS)/read_map_bad/workload.log
	@echo "check-read-map-bad: the row map check failed on a window that takes the map one clock early"

# The repair cases, each run of tests/repairs on the bench
check-repairs:
	$(call need,$(REPAIR_RTL) $(SIM_MODELS) $(foreach run,$(REPAIR_RUNS),tests/repairs/$(run)/header.hex))
	@mkdir -p $(REPAIR_DIR)
	@failed=0; for run in $(REPAIR_RUNS); do \
	  log=$(REPAIR_DIR)/$$run.log; echo "repairs: case $$run"; probe=; \
	  case " $(REPAIR_LATENCY_RUNS) " in *" $$run "*) probe="tests/harness/latency_probe.sv +latency_bound=$(LATENCY_BOUND)";; esac; \
	  $(SIM_RTL) --top udc_remap_tb $(SIM_MODELS) $(REPAIR_RTL) tb/udc_remap_tb.sv $$probe +cases=tests/repairs +test=$$run \
	    > $$log 2>&1; status=$$?; grep 'ERROR\|BENCH\|pix_ready low\|LATENCY\|latency: max' $$log | head -20; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $$log \
	    && { test -z "$$probe" || grep -q '^LATENCY PASS' $$log; } || failed=$$((failed + 1)); \
	done; test $$failed -eq 0 || { echo "repairs: $$failed cases failed"; exit 1; }

# Show them failing on the RTL of release 1.4, before the repairs
check-repairs-bad:
	rm -rf $(REPAIR_DIR)_bad && mkdir -p $(REPAIR_DIR)_bad/rtl
	git archive 1694dd5 rtl | tar -x -C $(REPAIR_DIR)_bad
	! $(MAKE) --no-print-directory check-repairs REPAIR_DIR=$(REPAIR_DIR)_bad/runs REPAIR_RUNS="sweep_queue tile_rate apb_reset_table" \
	  REPAIR_RTL="$$(sed -e 's/#.*//' -e 's|^rtl/|$(REPAIR_DIR)_bad/rtl/|' rtl/files.f | tr '\n' ' ')" > $(REPAIR_DIR)_bad/make.log 2>&1
	grep -q 'repairs: 3 cases failed' $(REPAIR_DIR)_bad/make.log
	@echo "check-repairs-bad: all three repair cases failed on the RTL before the repairs"

# Show the tile walk's four cases failing on the RTL of release 1.5, before the walk's repair
check-walk-repairs-bad:
	rm -rf $(REPAIR_DIR)_walk_bad && mkdir -p $(REPAIR_DIR)_walk_bad/rtl
	git archive b2f75ac rtl | tar -x -C $(REPAIR_DIR)_walk_bad
	! $(MAKE) --no-print-directory check-repairs REPAIR_DIR=$(REPAIR_DIR)_walk_bad/runs REPAIR_RUNS="$(WALK_REPAIR_RUNS)" \
	  REPAIR_RTL="$$(sed -e 's/#.*//' -e 's|^rtl/|$(REPAIR_DIR)_walk_bad/rtl/|' rtl/files.f | tr '\n' ' ')" > $(REPAIR_DIR)_walk_bad/make.log 2>&1
	grep -q 'repairs: 4 cases failed' $(REPAIR_DIR)_walk_bad/make.log
	grep -q 'LATENCY FAIL: [0-9]* clocks from the promised read' $(REPAIR_DIR)_walk_bad/runs/emitter_latency.log
	@echo "check-walk-repairs-bad: the tile walk's four cases failed on the RTL before its repair"
