# Static checks of the routed layouts

CHECKS := $(BUILD)/checks
CHECK_LIMITS := scripts/static_limits.toml
CHECK_LIBS_slow := $(SLOW_CELL_LIBS) $(SRAM_LIB)
CHECK_LIBS_fast := $(subst _SS_,_FF_,$(SLOW_CELL_LIBS)) $(SRAM_LIB)
CHECK_VIEWS := $(BANK_BUILD)/views
CHECK_MACROS := fakeregfile_64x64

.PHONY: check-slvt check-utilization check-clock-bank check-clock-top static-checks test-static-checks

# These targets read what the flow left and never start it, so that a check
# cannot set off a new route. A missing file fails the check.
static-checks: check-slvt check-utilization check-clock-bank check-clock-top

# SLVT share of each level and of the whole design
check-slvt:
	@mkdir -p $(CHECKS)
	python3 scripts/slvt_share.py --limits $(CHECK_LIMITS) \
	  --bank $(BANK_BUILD)/$(BANK)_routed.v --bank-def $(BANK_BUILD)/$(BANK)_routed.def \
	  --top $(SIGNOFF_TOP_BUILD)/$(TOP)_routed.v --top-def $(SIGNOFF_TOP_BUILD)/$(TOP)_routed.def --report $(CHECKS)/slvt.txt

# Utilization, channels and scan chains of both routed levels
check-utilization:
	@mkdir -p $(CHECKS)
	@status=0 ; \
	python3 scripts/check_floorplan.py $(BANK_BUILD)/$(BANK)_routed.def --level bank --limits $(CHECK_LIMITS) \
	  --settings flow/$(BANK)/config.mk flow/$(BANK)/floorplan.mk --netlist $(BANK_BUILD)/$(BANK)_routed.v \
	  > $(CHECKS)/floorplan_bank.txt 2>&1 || status=1 ; \
	cat $(CHECKS)/floorplan_bank.txt ; \
	python3 scripts/check_floorplan.py $(SIGNOFF_TOP_BUILD)/$(TOP)_routed.def --level top --limits $(CHECK_LIMITS) \
	  --settings flow/$(TOP)/config.mk flow/$(TOP)/floorplan.mk --netlist $(SIGNOFF_TOP_BUILD)/$(TOP)_routed.v \
	  --lef $(CHECK_VIEWS)/$(BANK).lef > $(CHECKS)/floorplan_top.txt 2>&1 || status=1 ; \
	cat $(CHECKS)/floorplan_top.txt ; \
	exit $$status

# Clock sinks of one level at one corner, each corner in a session of its own:
# $(1) level, $(2) corner, $(3) libraries, $(4) results folder, $(5) constraints, $(6) partitions
define CLOCK_SINKS
	@echo "clock sinks: $(1) at the $(2) corner, log in $(CHECKS)/clock_$(1)_$(2).log"
	@rm -f $(CHECKS)/clock_$(1)_$(2).sinks
	@CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_LIBS="$(3)" CLOCK_DB=$(4)/6_final.odb CLOCK_SPEF=$(4)/6_final.spef \
	  CLOCK_SDC=$(5) CLOCK_MACROS="$(CHECK_MACROS)" CLOCK_PARTITIONS="$(6)" CLOCK_OUT=$(CHECKS)/clock_$(1)_$(2).sinks \
	  $(PNR_RUN) scripts/clock_report.tcl > $(CHECKS)/clock_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(CHECKS)/clock_$(1)_$(2).log ; exit 1 ; }
endef

# Skew and insertion delay inside the bank
check-clock-bank:
	@mkdir -p $(CHECKS)
	$(call CLOCK_SINKS,bank,slow,$(CHECK_LIBS_slow),$(BANK_RESULTS),constraints/$(BANK)_func.sdc,)
	$(call CLOCK_SINKS,bank,fast,$(CHECK_LIBS_fast),$(BANK_RESULTS),constraints/$(BANK)_func.sdc,)
	python3 scripts/clock_check.py --limits $(CHECK_LIMITS) --report $(CHECKS)/clock_bank.txt \
	  $(CHECKS)/clock_bank_slow.sinks $(CHECKS)/clock_bank_fast.sinks

# Skew and insertion delay at the top, and the balance of each bank against the spine
check-clock-top:
	@mkdir -p $(CHECKS)
	$(call CLOCK_SINKS,top,slow,$(CHECK_LIBS_slow) $(CHECK_VIEWS)/$(BANK)_slow.lib,$(SIGNOFF_TOP_RESULTS),constraints/$(TOP)_func.sdc,$(BANK))
	$(call CLOCK_SINKS,top,fast,$(CHECK_LIBS_fast) $(CHECK_VIEWS)/$(BANK)_fast.lib,$(SIGNOFF_TOP_RESULTS),constraints/$(TOP)_func.sdc,$(BANK))
	python3 scripts/clock_check.py --limits $(CHECK_LIMITS) --report $(CHECKS)/clock_top.txt \
	  --view slow=$(CHECK_VIEWS)/$(BANK)_slow.lib --view fast=$(CHECK_VIEWS)/$(BANK)_fast.lib \
	  $(CHECKS)/clock_top_slow.sinks $(CHECKS)/clock_top_fast.sinks

# Tests of the static checks, without a build
test-static-checks:
	python3 tests/test_static_checks.py
	python3 tests/test_check_floorplan.py
