# Window sweep of a CONTROL write on the routed top, with its delays

WINDOW_SWEEP_NETLIST ?= $(SIGNOFF_TOP_BUILD)/$(TOP)_routed.v
WINDOW_SWEEP_SPEF ?= $(SIGNOFF_TOP_RESULTS)/6_final.spef
WINDOW_SWEEP_SDC ?= constraints/$(TOP)_func.sdc constraints/scan_off.sdc
WINDOW_SWEEP_LIBS ?= $(SLOW_CELL_LIBS) $(SRAM_LIB)
WINDOW_SWEEP_BANK_VIEW ?= $(BANK_BUILD)/views/$(BANK)_slow.lib
WINDOW_SWEEP_SDF = $(SIM_CHECKS_DIR)/window_sweep_sdf/$(TOP)_slow.sdf

# Offsets (ps) of the ring edge before a clk edge; the step must stay below the toggle's clock-to-output delay
WINDOW_SWEEP_FIRST ?= -200
WINDOW_SWEEP_LAST ?= 300
WINDOW_SWEEP_STEP ?= 2

# Run the simulator with the cells' timing paths and checks on
WINDOW_SWEEP_SIM_RUN = $(filter-out -nospecify,$(SIM_RUN))

.PHONY: window-sweep window-sweep-sdf

window-sweep-sdf: $(WINDOW_SWEEP_SDF)

$(WINDOW_SWEEP_SDF): $(WINDOW_SWEEP_NETLIST) $(WINDOW_SWEEP_BANK_VIEW) scripts/window_sweep_sdf.tcl
	@mkdir -p $(dir $@)
	@echo "window sweep: delays of $(TOP) at the slow corner"
	@SWEEP_LIBS="$(WINDOW_SWEEP_LIBS)" SWEEP_BANK_VIEW=$(WINDOW_SWEEP_BANK_VIEW) SWEEP_NETLIST=$(WINDOW_SWEEP_NETLIST) \
	  SWEEP_TOP=$(TOP) SWEEP_SDC="$(WINDOW_SWEEP_SDC)" SWEEP_SPEF=$(WINDOW_SWEEP_SPEF) SWEEP_SDF=$@.new \
	  $(PNR_RUN) scripts/window_sweep_sdf.tcl > $(dir $@)sdf.log 2>&1 || { tail -20 $(dir $@)sdf.log ; exit 1 ; }
	@grep "^window_sweep_sdf" $(dir $@)sdf.log
	@mv $@.new $@

window-sweep: $(WINDOW_SWEEP_SDF)
	$(call SIM_CHECK,window-sweep,python3 scripts/window_sweep.py --netlist $(WINDOW_SWEEP_NETLIST) --top $(TOP) \
	  --sdf $(WINDOW_SWEEP_SDF) --cell-models $(SIM_CELL_MODELS) --bank-model tb/window_sweep_bank.sv --bench tb/window_sweep_tb.sv \
	  --simulator '$(WINDOW_SWEEP_SIM_RUN)' --first $(WINDOW_SWEEP_FIRST) --last $(WINDOW_SWEEP_LAST) --step $(WINDOW_SWEEP_STEP))
