# Clocks of a changed top against release 1.3's routed top

ECO_CLOCKS_RESULTS ?= $(BUILD)/eco/results/asap7/$(TOP)/eco
ECO_CLOCKS_DB ?= $(ECO_CLOCKS_RESULTS)/6_final.odb
ECO_CLOCKS_SDC ?= $(ECO_CLOCKS_RESULTS)/6_final.sdc
ECO_CLOCKS_SPEF ?= $(ECO_CLOCKS_RESULTS)/6_final.spef
ECO_CLOCKS_RELEASE_RESULTS ?= $(RELEASE_START_TOP_RESULTS)
ECO_CLOCKS_RELEASE_DB ?= $(ECO_CLOCKS_RELEASE_RESULTS)/6_final.odb
ECO_CLOCKS_RELEASE_SDC ?= $(ECO_CLOCKS_RELEASE_RESULTS)/6_final.sdc
ECO_CLOCKS_RELEASE_SPEF ?= $(ECO_CLOCKS_RELEASE_RESULTS)/6_final.spef
ECO_CLOCKS_OUT ?= $(BUILD)/checks/eco_clocks

# Both tops hold release 1.3's bank, so both are timed with its views
ECO_CLOCKS_VIEWS ?= $(RELEASE_START_BUILD)/$(BANK)/views
ECO_CLOCKS_LIBS_SS = $(CHECK_LIBS_slow) $(ECO_CLOCKS_VIEWS)/$(BANK)_slow.lib
ECO_CLOCKS_LIBS_FF = $(CHECK_LIBS_fast) $(ECO_CLOCKS_VIEWS)/$(BANK)_fast.lib

# A metal-only change leaves the clock nets' wiring as it was, so only the
# coupling of new neighbouring wires may move a clock arrival. On the map-out
# change that moved sinks by up to 1.9 ps at SS; a rerouted trunk moves them
# by tens of ps (release 1.2's changed top: +42 to +54 ps at SS)
ECO_CLOCKS := clk ring_clk
ECO_CLOCKS_TOLERANCE := 2.0

.PHONY: check-eco-clocks test-clock-compare

# Write the clock sinks of one top at one corner, in a session of its own:
# $(1) side, $(2) corner, $(3) database, $(4) constraints, $(5) parasitics.
# The final SDC names the slow library in its set_driving_cell lines, which
# stops the fast corner, so a copy without -library takes the driving cell
# from the corner that is loaded.
define ECO_CLOCK_SINKS
	@echo "clock sinks: $(1) top at $(2), log in $(ECO_CLOCKS_OUT)/$(1)_$(2).log"
	@rm -f $(ECO_CLOCKS_OUT)/$(1)_$(2).sinks
	@test -s $(4) || { echo "check-eco-clocks: no constraints $(4)" ; exit 1 ; }
	sed -E 's/^(set_driving_cell) -library [^ ]+/\1/' $(4) > $(ECO_CLOCKS_OUT)/$(1).sdc
	@CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_LIBS="$(ECO_CLOCKS_LIBS_$(2))" CLOCK_DB=$(3) CLOCK_SPEF=$(5) \
	  CLOCK_SDC=$(ECO_CLOCKS_OUT)/$(1).sdc CLOCK_MACROS="$(CHECK_MACROS)" CLOCK_PARTITIONS=$(BANK) \
	  CLOCK_OUT=$(ECO_CLOCKS_OUT)/$(1)_$(2).sinks $(PNR_RUN) scripts/clock_report.tcl > $(ECO_CLOCKS_OUT)/$(1)_$(2).log 2>&1 \
	  || { tail -5 $(ECO_CLOCKS_OUT)/$(1)_$(2).log ; exit 1 ; }
endef

# Latency and skew of both clocks at SS and FF. The check never starts a flow
# for the changed top; a missing file fails it.
check-eco-clocks:
	@mkdir -p $(ECO_CLOCKS_OUT)
	$(call ECO_CLOCK_SINKS,release,SS,$(ECO_CLOCKS_RELEASE_DB),$(ECO_CLOCKS_RELEASE_SDC),$(ECO_CLOCKS_RELEASE_SPEF))
	$(call ECO_CLOCK_SINKS,release,FF,$(ECO_CLOCKS_RELEASE_DB),$(ECO_CLOCKS_RELEASE_SDC),$(ECO_CLOCKS_RELEASE_SPEF))
	$(call ECO_CLOCK_SINKS,changed,SS,$(ECO_CLOCKS_DB),$(ECO_CLOCKS_SDC),$(ECO_CLOCKS_SPEF))
	$(call ECO_CLOCK_SINKS,changed,FF,$(ECO_CLOCKS_DB),$(ECO_CLOCKS_SDC),$(ECO_CLOCKS_SPEF))
	python3 scripts/clock_compare.py $(foreach clock,$(ECO_CLOCKS),--clock $(clock)) --tolerance $(ECO_CLOCKS_TOLERANCE) \
	  $(foreach corner,SS FF,--corner $(corner) $(ECO_CLOCKS_OUT)/release_$(corner).sinks $(ECO_CLOCKS_OUT)/changed_$(corner).sinks) \
	  --summary $(ECO_CLOCKS_OUT)/summary.txt

# Build release 1.3 first where the check judges against it
ifeq ($(abspath $(ECO_CLOCKS_RELEASE_RESULTS)),$(abspath $(RELEASE_START_TOP_RESULTS)))
check-eco-clocks: $(RELEASE_START_DONE)
endif

# The comparison's own tests
test-clock-compare:
	python3 tests/test_clock_compare.py
