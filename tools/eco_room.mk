# ECO room check

ROOM_DEF ?= $(BUILD)/final/udc_remap.def
SIGNOFF_OUT ?= $(BUILD)/signoff_full
ROOM_SPEF = $(or $(SPEF),$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef)
# The configuration's listed misses: items that its layout does not meet, with the figure each was found at
CHECK_MISSES ?= scripts/misses.tsv

.PHONY: check-eco-room check-eco-room-bad

# Slack, free sites and clock leaves where the change orders land, on the routed design with sign-off's slow parasitics
check-eco-room:
	@mkdir -p $(LOGS)
	FLOW_BUILD=$(BUILD) CHECKED_DEF=$(ROOM_DEF) SPEF=$(ROOM_SPEF) CHECK_CONFIG=$(SIGNOFF_NAME) CHECK_MISSES=$(CHECK_MISSES) \
	  $(VIEWER_RUN) scripts/check_eco_room.tcl 2>&1 | tee $(LOGS)/check_eco_room.log

# Show it failing on a copy with lane 1's reserve covered by decaps and a clock leaf of lane 0 filled to the fanout limit,
# whose moved pins the parasitics then miss, against slack limits beyond the clock period; then on the layout itself
# against a list whose row for lane 0's reserve asks more than the layout gives, with a row for an item that it lacks
check-eco-room-bad:
	@mkdir -p $(LOGS)
	FLOW_BUILD=$(BUILD) CHECKED_DEF=$(ROOM_DEF) $(VIEWER_RUN) scripts/damage_eco_room.tcl
	! FLOW_BUILD=$(BUILD) CHECKED_DEF=$(BUILD)/damaged_eco_room.def SPEF=$(ROOM_SPEF) NORMALIZE_SLACK_NS=10 FINAL_SLACK_NS=10 \
	  CHECK_CONFIG=$(SIGNOFF_NAME) CHECK_MISSES=$(CHECK_MISSES) \
	  $(VIEWER_RUN) scripts/check_eco_room.tcl > $(LOGS)/check_eco_room_bad.log 2>&1
	grep '^\(PASS\|FAIL\)' $(LOGS)/check_eco_room_bad.log
	grep -q '^FAIL  parasitics:' $(LOGS)/check_eco_room_bad.log
	grep -q '^FAIL  normalize slack u_lane_1:' $(LOGS)/check_eco_room_bad.log
	grep -q '^FAIL  final slack u_emit_0:' $(LOGS)/check_eco_room_bad.log
	grep -q '^FAIL  reserve normalize_1:' $(LOGS)/check_eco_room_bad.log
	grep -q '^FAIL  clock leaves normalize_0:' $(LOGS)/check_eco_room_bad.log
	grep -v '^$(SIGNOFF_NAME)	check-eco-room	' $(CHECK_MISSES) > $(LOGS)/damaged_misses.tsv
	printf '$(SIGNOFF_NAME)\tcheck-eco-room\treserve normalize_0\t100.0\tdamaged: more than the layout gives\n' >> $(LOGS)/damaged_misses.tsv
	printf '$(SIGNOFF_NAME)\tcheck-eco-room\treserve normalize_9\t10.0\tdamaged: no such reserve\n' >> $(LOGS)/damaged_misses.tsv
	! FLOW_BUILD=$(BUILD) CHECKED_DEF=$(ROOM_DEF) SPEF=$(ROOM_SPEF) CHECK_CONFIG=$(SIGNOFF_NAME) CHECK_MISSES=$(LOGS)/damaged_misses.tsv \
	  $(VIEWER_RUN) scripts/check_eco_room.tcl > $(LOGS)/check_eco_room_bad_misses.log 2>&1
	grep '^\(FAIL\|MISS\)' $(LOGS)/check_eco_room_bad_misses.log
	grep -q '^FAIL  reserve normalize_0: .*\(worse than its listed miss at 100.0\|which it now meets\)' $(LOGS)/check_eco_room_bad_misses.log
	grep -q '^FAIL  reserve normalize_9: listed as a miss at 10.0 .*judges no such item' $(LOGS)/check_eco_room_bad_misses.log
	@echo "check-eco-room-bad: the check failed on the damaged copy, at the moved clock pins, lane 1's reserve, lane 0's clock leaf and both slack limits, and on the layout against a list of misses that asks more of lane 0's reserve and names a reserve that does not exist"
