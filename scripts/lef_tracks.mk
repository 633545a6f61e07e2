# Pins of the delivered LEFs on the kit's routing tracks

LEF_TRACKS_HANDOFF ?= $(BUILD)/handoff
LEF_TRACKS_KIT ?= $(FLOW_HOME)/platforms/asap7
LEF_TRACKS_FILE ?= $(LEF_TRACKS_KIT)/openRoad/make_tracks.tcl
LEF_TRACKS_TECH ?= $(LEF_TRACKS_KIT)/lef/asap7_tech_1x_201209.lef
LEF_TRACKS_OUT ?= $(BUILD)/checks/lef_tracks

# Orientations in which every pin must land on the kit's tracks. The top's M5 and M7
# pins can't both do so under MY or R180, and the banks are placed R0 and MY.
LEF_TRACKS_REQUIRE_TOP ?= R0 MX
LEF_TRACKS_REQUIRE_BANK ?= R0 MY

LEF_TRACKS_CHECK = python3 scripts/check_lef_tracks.py --tracks $(LEF_TRACKS_FILE) --tech-lef $(LEF_TRACKS_TECH)

.PHONY: check-lef-tracks test-lef-tracks

# Reads the hand-off and never builds it
check-lef-tracks:
	@mkdir -p $(LEF_TRACKS_OUT)
	$(LEF_TRACKS_CHECK) $(LEF_TRACKS_HANDOFF)/$(TOP)/$(TOP).lef $(foreach name,$(LEF_TRACKS_REQUIRE_TOP),--require $(name)) \
	  --report $(LEF_TRACKS_OUT)/$(TOP).txt
	$(LEF_TRACKS_CHECK) $(LEF_TRACKS_HANDOFF)/$(BANK)/$(BANK).lef $(foreach name,$(LEF_TRACKS_REQUIRE_BANK),--require $(name)) \
	  --report $(LEF_TRACKS_OUT)/$(BANK).txt

# The check's own tests
test-lef-tracks:
	python3 tests/test_check_lef_tracks.py
