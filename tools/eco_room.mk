# ECO room check

ROOM_DEF ?= $(BUILD)/final/udc_remap.def
SIGNOFF_OUT ?= $(BUILD)/signoff_full
ROOM_SPEF = $(or $(SPEF),$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef)

.PHONY: check-eco-room check-eco-room-bad

# Slack, free sites and clock leaves where the change orders land, on the routed design with sign-off's slow parasitics
check-eco-room:
	@mkdir -p $(LOGS)
	FLOW_BUILD=$(BUILD) CHECKED_DEF=$(ROOM_DEF) SPEF=$(ROOM_SPEF) $(VIEWER_RUN) scripts/check_eco_room.tcl 2>&1 | tee $(LOGS)/check_eco_room.log

# Show it failing on a copy with lane 1's reserve covered by decaps and a clock leaf of lane 0 filled to the fanout limit,
# whose moved pins the parasitics then miss, against slack limits beyond the clock period
check-eco-room-bad:
	@mkdir -p $(LOGS)
	FLOW_BUILD=$(BUILD) CHECKED_DEF=$(ROOM_DEF) $(VIEWER_RUN) scripts/damage_eco_room.tcl
	! FLOW_BUILD=$(BUILD) CHECKED_DEF=$(BUILD)/damaged_eco_room.def SPEF=$(ROOM_SPEF) NORMALIZE_SLACK_NS=10 FINAL_SLACK_NS=10 \
	  $(VIEWER_RUN) scripts/check_eco_room.tcl > $(LOGS)/check_eco_room_bad.log 2>&1
	grep '^\(PASS\|FAIL\)' $(LOGS)/check_eco_room_bad.log
	grep -q '^FAIL  parasitics:' $(LOGS)/check_eco_room_bad.log
	grep -q '^FAIL  normalize slack u_lane_1:' $(LOGS)/check_eco_room_bad.log
	grep -q '^FAIL  final slack u_emit_0:' $(LOGS)/check_eco_room_bad.log
	grep -q '^FAIL  reserve normalize_1:' $(LOGS)/check_eco_room_bad.log
	grep -q '^FAIL  clock leaves normalize_0:' $(LOGS)/check_eco_room_bad.log
	@echo "check-eco-room-bad: the check failed on the damaged copy, at the moved clock pins, lane 1's reserve, lane 0's clock leaf and both slack limits"
