# Flat timing across both levels

FLAT_OUT = $(BUILD)/checks/flat_timing
FLAT_BANKS = u_bank0 u_bank1 u_bank2 u_bank3
FLAT_PATHS ?= 5
FLAT_TIMEOUT ?= 600

# Inputs: the routed netlists and their parasitics, and the bank's views for the comparison
FLAT_TOP_NETLIST ?= $(SIGNOFF_TOP_BUILD)/$(TOP)_routed.v
FLAT_TOP_SPEF ?= $(SIGNOFF_TOP_RESULTS)/6_final.spef
FLAT_BANK_NETLIST ?= $(BANK_BUILD)/$(BANK)_routed.v
FLAT_BANK_SPEF ?= $(BANK_RESULTS)/6_final.spef
FLAT_BANK_VIEWS ?= $(BANK_BUILD)/views

# Libraries by corner, the register file's typical view in both
FLAT_LIBS_slow = $(SLOW_CELL_LIBS) $(SRAM_LIB)
FLAT_LIBS_fast = $(subst _SS_,_FF_,$(SLOW_CELL_LIBS)) $(SRAM_LIB)

# Constraints by mode
FLAT_SDC_func = constraints/$(TOP)_func.sdc constraints/scan_off.sdc
FLAT_SDC_shift = constraints/$(TOP)_shift.sdc

FLAT_RUNS_slow = $(foreach kind,flat views,$(foreach mode,func shift,$(FLAT_OUT)/$(kind)_slow_$(mode).status))
FLAT_RUNS_fast = $(foreach kind,flat views,$(foreach mode,func shift,$(FLAT_OUT)/$(kind)_fast_$(mode).status))

.PHONY: flat-timing flat-timing-slow flat-timing-fast

flat-timing: $(FLAT_RUNS_slow) $(FLAT_RUNS_fast)
	python3 scripts/flat_timing.py $(FLAT_OUT) --corners slow fast --summary $(FLAT_OUT)/summary.txt

flat-timing-slow: $(FLAT_RUNS_slow)
	python3 scripts/flat_timing.py $(FLAT_OUT) --corners slow --summary $(FLAT_OUT)/summary_slow.txt

flat-timing-fast: $(FLAT_RUNS_fast)
	python3 scripts/flat_timing.py $(FLAT_OUT) --corners fast --summary $(FLAT_OUT)/summary_fast.txt

# One session for each kind, corner and mode. The exit status is kept rather than
# stopping make, so that every run is reported and the verdict judges them together.
define FLAT_RUN
$(FLAT_OUT)/$(1)_$(2)_$(3).status: FORCE
	@mkdir -p $(FLAT_OUT)
	@echo "flat timing: $(1), $(2) corner, $(3) mode"
	@rm -f $(FLAT_OUT)/$(1)_$(2)_$(3).rpt
	@FLAT_KIND=$(1) FLAT_CORNER=$(2) FLAT_MODE=$(3) FLAT_TOP=$(TOP) FLAT_BANKS="$(FLAT_BANKS)" \
	  FLAT_PATHS=$(FLAT_PATHS) FLAT_LIBS="$(FLAT_LIBS_$(2))" FLAT_SDC="$(FLAT_SDC_$(3))" \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) \
	  FLAT_BANK_VIEW=$(FLAT_BANK_VIEWS)/$(BANK)_$(2).lib FLAT_REPORT=$(FLAT_OUT)/$(1)_$(2)_$(3).rpt \
	  timeout $(FLAT_TIMEOUT) $(PNR_RUN) scripts/flat_timing.tcl > $(FLAT_OUT)/$(1)_$(2)_$(3).log 2>&1 ; \
	  echo $$$$? > $$@
	@grep "^flat_timing: \(slack\|annotation\|missing\)" $(FLAT_OUT)/$(1)_$(2)_$(3).log || true
endef

$(foreach kind,flat views,$(foreach corner,slow fast,$(foreach mode,func shift,\
  $(eval $(call FLAT_RUN,$(kind),$(corner),$(mode))))))
