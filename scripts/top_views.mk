# Views of the routed top, and their check against the top's own timing

TOP_VIEWS := $(SIGNOFF_TOP_BUILD)/views
TOP_VIEWS_SDC := constraints/$(TOP)_views.sdc
BANK_VIEW_LIBS := $(foreach corner,slow typical fast,$(BANK_BUILD)/views/$(BANK)_$(corner).lib)

# The top's flow settings list no typical libraries, so the views step gets them here.
# The $$ keeps each name for the flow's own make, which defines it.
TOP_TYPICAL_LIBS = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(BANK_VIEWS)/$(BANK)_typical.lib $$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib'

.PHONY: abstract-top check-top-views test-top-views

# Top abstract from the routed top, each corner's view in a session of its own
abstract-top: $(TOP_VIEWS)/$(TOP).lef

$(TOP_VIEWS)/$(TOP).lef $(TOP_VIEWS)/$(TOP)_slow.lib $(TOP_VIEWS)/$(TOP)_typical.lib $(TOP_VIEWS)/$(TOP)_fast.lib &: \
    $(SIGNOFF_TOP_BUILD)/$(TOP)_routed.def $(BANK_VIEW_LIBS) $(TOP_VIEWS_SDC) flow/scripts/write_views.tcl
	@echo "abstract: $(TOP)"
	@mkdir -p $(TOP_VIEWS)
	$(call FLOW,$(TOP)) FLOW_VARIANT=$(SIGNOFF_TOP_VARIANT) VIEWS_OUT=$(abspath $(TOP_VIEWS)) VIEWS_SDC=$(TOP_VIEWS_SDC) VIEWS_STAGE=6_final views-slow
	$(call FLOW,$(TOP)) FLOW_VARIANT=$(SIGNOFF_TOP_VARIANT) VIEWS_OUT=$(abspath $(TOP_VIEWS)) VIEWS_SDC=$(TOP_VIEWS_SDC) VIEWS_STAGE=6_final \
	  $(TOP_TYPICAL_LIBS) views-typical
	$(call FLOW,$(TOP)) FLOW_VARIANT=$(SIGNOFF_TOP_VARIANT) VIEWS_OUT=$(abspath $(TOP_VIEWS)) VIEWS_SDC=$(TOP_VIEWS_SDC) VIEWS_STAGE=6_final views-fast

# Comparison of the views with the routed top, port by port
TOP_VIEWS_OUT = $(BUILD)/checks/top_views
TOP_VIEWS_CORNERS := slow typical fast
TOP_VIEWS_TIMEOUT ?= 600

# Conditions and limit of the comparison, derived in "Timing views of the top", section Tolerance
TOP_VIEWS_SLEW := 40
TOP_VIEWS_LOAD := 10
TOP_VIEWS_TOLERANCE := 8

# The resets are bounded by set_max_delay -ignore_clock_latency, which no Liberty arc
# can carry, so the views give them a plain setup check instead. Their figures are
# shown and not judged, and the chip must bound them with its own exception.
TOP_VIEWS_UNMODELLED := rst_n ring_rst_n

# Libraries by corner, the register file's typical view in each
TOP_VIEWS_LIBS_slow = $(SLOW_CELL_LIBS) $(BANK_BUILD)/views/$(BANK)_slow.lib $(SRAM_LIB)
TOP_VIEWS_LIBS_typical = $(subst _SS_,_TT_,$(SLOW_CELL_LIBS)) $(BANK_BUILD)/views/$(BANK)_typical.lib $(SRAM_LIB)
TOP_VIEWS_LIBS_fast = $(subst _SS_,_FF_,$(SLOW_CELL_LIBS)) $(BANK_BUILD)/views/$(BANK)_fast.lib $(SRAM_LIB)

# The check reads what the flow and abstract-top left and never starts them, so that
# it cannot set off a new route. A missing view or input fails it.
check-top-views: $(foreach corner,$(TOP_VIEWS_CORNERS),$(TOP_VIEWS_OUT)/$(corner).status)
	python3 scripts/compare_views.py $(TOP_VIEWS_OUT) --views $(TOP_VIEWS) --top $(TOP) --corners $(TOP_VIEWS_CORNERS) \
	  --slew $(TOP_VIEWS_SLEW) --load $(TOP_VIEWS_LOAD) --tolerance $(TOP_VIEWS_TOLERANCE) \
	  --unmodelled $(TOP_VIEWS_UNMODELLED) --summary $(TOP_VIEWS_OUT)/summary.txt --table $(TOP_VIEWS_OUT)/table.txt

# One session for each corner. The exit status is kept rather than stopping make,
# so that every corner is reported and the verdict judges them together.
define TOP_VIEWS_RUN
$(TOP_VIEWS_OUT)/$(1).status: FORCE
	@mkdir -p $(TOP_VIEWS_OUT)
	@echo "top views: timing the routed top at the $(1) corner"
	@rm -f $(TOP_VIEWS_OUT)/$(1).rpt
	@VIEWS_CORNER=$(1) VIEWS_TOP=$(TOP) VIEWS_SLEW=$(TOP_VIEWS_SLEW) VIEWS_LOAD=$(TOP_VIEWS_LOAD) \
	  VIEWS_LIBS="$(TOP_VIEWS_LIBS_$(1))" VIEWS_NETLIST=$(SIGNOFF_TOP_BUILD)/$(TOP)_routed.v \
	  VIEWS_SPEF=$(SIGNOFF_TOP_RESULTS)/6_final.spef VIEWS_SDC=$(TOP_VIEWS_SDC) VIEWS_REPORT=$(TOP_VIEWS_OUT)/$(1).rpt \
	  timeout $(TOP_VIEWS_TIMEOUT) $(PNR_RUN) scripts/compare_views.tcl > $(TOP_VIEWS_OUT)/$(1).log 2>&1 ; \
	  echo $$$$? > $$@
	@grep "^compare_views:" $(TOP_VIEWS_OUT)/$(1).log || true
endef

$(foreach corner,$(TOP_VIEWS_CORNERS),$(eval $(call TOP_VIEWS_RUN,$(corner))))

# The comparison's own tests
test-top-views:
	python3 tests/test_compare_views.py
