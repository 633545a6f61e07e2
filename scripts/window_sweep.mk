# Window sweep of a CONTROL write on the routed top, with its delays

WINDOW_SWEEP_NETLIST ?= $(SIGNOFF_TOP_BUILD)/$(TOP)_routed.v
WINDOW_SWEEP_SPEF ?= $(SIGNOFF_TOP_RESULTS)/6_final.spef
WINDOW_SWEEP_SDC ?= constraints/$(TOP)_func.sdc constraints/scan_off.sdc
WINDOW_SWEEP_CORNERS ?= slow fast
WINDOW_SWEEP_LIBS_slow = $(SLOW_CELL_LIBS) $(SRAM_LIB)
WINDOW_SWEEP_LIBS_fast = $(subst _SS_,_FF_,$(SLOW_CELL_LIBS)) $(SRAM_LIB)

# Offsets (ps) of the ring edge before a clk edge, one clk period in all; the step must stay below the
# toggle's clock-to-output delay
WINDOW_SWEEP_FIRST ?= -588
WINDOW_SWEEP_LAST ?= 586
WINDOW_SWEEP_STEP ?= 2

# Swept CONTROL bits: the in-order bit of core 0, and the map-out bit of bank 0
WINDOW_SWEEP_BITS ?= 4 8

# Run the simulator with the cells' timing paths and checks on
WINDOW_SWEEP_SIM_RUN = $(filter-out -nospecify,$(SIM_RUN))

.PHONY: window-sweep window-sweep-sdf

window-sweep: $(foreach corner,$(WINDOW_SWEEP_CORNERS),window-sweep-$(corner))
window-sweep-sdf: $(foreach corner,$(WINDOW_SWEEP_CORNERS),$(SIM_CHECKS_DIR)/window_sweep_sdf/$(TOP)_$(corner).sdf)

# Delays at one corner, and the sweep of every bit: $(1) slow or fast
define WINDOW_SWEEP_CORNER
.PHONY: window-sweep-$(1)

$(SIM_CHECKS_DIR)/window_sweep_sdf/$(TOP)_$(1).sdf: $(WINDOW_SWEEP_NETLIST) $(WINDOW_SWEEP_SPEF) $(WINDOW_SWEEP_SDC) \
    $(BANK_BUILD)/views/$(BANK)_$(1).lib scripts/window_sweep_sdf.tcl
	@mkdir -p $$(dir $$@)
	@echo "window sweep: delays of $(TOP) at the $(1) corner"
	@SWEEP_LIBS="$(WINDOW_SWEEP_LIBS_$(1))" SWEEP_BANK_VIEW=$(BANK_BUILD)/views/$(BANK)_$(1).lib \
	  SWEEP_NETLIST=$(WINDOW_SWEEP_NETLIST) SWEEP_TOP=$(TOP) SWEEP_SDC="$(WINDOW_SWEEP_SDC)" SWEEP_SPEF=$(WINDOW_SWEEP_SPEF) \
	  SWEEP_SDF=$$@.new $(PNR_RUN) scripts/window_sweep_sdf.tcl > $$(dir $$@)sdf_$(1).log 2>&1 \
	  || { tail -20 $$(dir $$@)sdf_$(1).log ; exit 1 ; }
	@grep "^window_sweep_sdf" $$(dir $$@)sdf_$(1).log
	@mv $$@.new $$@

window-sweep-$(1): $(foreach bit,$(WINDOW_SWEEP_BITS),window-sweep-bit$(bit)-$(1))
endef

# One bit at one corner: $(1) bit, $(2) corner
define WINDOW_SWEEP_RUN
.PHONY: window-sweep-bit$(1)-$(2)

window-sweep-bit$(1)-$(2): $(SIM_CHECKS_DIR)/window_sweep_sdf/$(TOP)_$(2).sdf
	$$(call SIM_CHECK,window-sweep-bit$(1)-$(2),python3 scripts/window_sweep.py --netlist $(WINDOW_SWEEP_NETLIST) \
	  --top $(TOP) --bit $(1) --sdf $$< --cell-models $(SIM_CELL_MODELS) \
	  --bank-model tb/window_sweep_bank.sv --bench tb/window_sweep_tb.sv --simulator '$(WINDOW_SWEEP_SIM_RUN)' \
	  --first $(WINDOW_SWEEP_FIRST) --last $(WINDOW_SWEEP_LAST) --step $(WINDOW_SWEEP_STEP))
endef

$(foreach corner,$(WINDOW_SWEEP_CORNERS),$(eval $(call WINDOW_SWEEP_CORNER,$(corner))))
$(foreach bit,$(WINDOW_SWEEP_BITS),$(foreach corner,$(WINDOW_SWEEP_CORNERS),\
  $(eval $(call WINDOW_SWEEP_RUN,$(bit),$(corner)))))

# The sweep script's tests, on small fixtures, run with the other tests
.PHONY: test-window-sweep
test: test-window-sweep

test-window-sweep:
	python3 tests/test_window_sweep.py
