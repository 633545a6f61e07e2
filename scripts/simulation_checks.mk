# Gate-level checks of the routed netlists

# The simulator reads no file through a symbolic link, so name the build folder by its real path
SIM_CHECKS_DIR = $(realpath $(BUILD))/checks
SIM_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_MACRO_MODELS ?= tb/fakeregfile_64x64.v
SIM_BANK_NETLIST = $(BANK_BUILD)/$(BANK)_routed.v
SIM_TOP_NETLIST = $(SIGNOFF_TOP_BUILD)/$(TOP)_routed.v
SIM_BANK_STITCH_LOG = $(BANK_BUILD)/logs/asap7/$(BANK)/base/3_3_place_gp.log
SIM_TOP_STITCH_LOG = $(TOP_BUILD)/logs/asap7/$(TOP)/base/3_3_place_gp.log
SIM_MODELS = --cell-models $(SIM_CELL_MODELS) $(foreach model,$(SIM_MACRO_MODELS),--macro-model $(model)) \
  --simulator '$(SIM_RUN)'

# Run a check with its progress on screen and in a log; $(1) name, $(2) command
define SIM_CHECK
	@mkdir -p $(SIM_CHECKS_DIR)
	@{ $(2) --work $(SIM_CHECKS_DIR)/$(1) 2>&1 ; echo "exit $$?" ; } | tee $(SIM_CHECKS_DIR)/$(1).log
	@tail -n 1 $(SIM_CHECKS_DIR)/$(1).log | grep -qx "exit 0"
endef

# Scan shift with both clocks at 10 ns. ring_clk runs a quarter period late,
# because the two clocks are asynchronous and should share no edge.
SIM_SYNCHRONIZERS = $(shell sed -n 's/^export SCAN_SYNCHRONIZERS *= *//p' flow/$(BANK)/config.mk)
# Unused spare flops stay off the chains. A spare flop that a metal-only
# change used (SPARES_USED, SPARES_BANK_USED) is a register and must be on a
# chain of its own clock, unless SPARES_SCAN_EXEMPT keeps it off with a reason.
SIM_SPARE_PREFIX = $(shell sed -n 's/^export SPARE_PREFIX *= *//p' flow/$(BANK)/config.mk)
SCAN_SHIFT = python3 scripts/scan_shift.py $(SIM_MODELS) --period 10 --hold scan_en=1 --hold test_mode=1 \
  $(foreach pattern,$(SIM_SYNCHRONIZERS),--synchronizer '$(pattern)') --spare-prefix $(SIM_SPARE_PREFIX)
SCAN_SPARES_BANK = $(if $(SPARES_BANK_USED),--spares-used $(BANK)=$(SPARES_BANK_USED))
SCAN_SPARES_TOP = $(SCAN_SPARES_BANK) $(if $(SPARES_USED),--spares-used $(TOP)=$(SPARES_USED)) \
  $(if $(SPARES_SCAN_EXEMPT),--spares-exempt $(TOP)=$(SPARES_SCAN_EXEMPT))

# Reset with data inputs at X, valids low and readies high
SIM_CORES = 0 1 2 3
SIM_BANK_DATA = probe_set probe_tag probe_src insert_set insert_tag insert_core insert_age inject_bit_a \
  inject_bit_b inject_double
SIM_TOP_DATA = ring_in_data $(foreach n,$(SIM_CORES),probe$(n)_addr probe$(n)_src core$(n)_insert_addr \
  core$(n)_insert_age)
SIM_TOP_READY = ring_out_ready $(foreach n,$(SIM_CORES),core$(n)_squash_ready core$(n)_reject_ready)
FOUR_STATE = python3 scripts/four_state.py $(SIM_MODELS) --hold scan_en=0 --hold test_mode=0

.PHONY: check-scan-bank check-scan-top check-four-state-bank check-four-state-top

check-scan-bank:
	$(call SIM_CHECK,scan-bank,$(SCAN_SHIFT) --top $(BANK) --netlist $(SIM_BANK_NETLIST) \
	  --expect $(BANK)=$(SIM_BANK_STITCH_LOG) --clock clk --hold rst_n=1 $(SCAN_SPARES_BANK))

check-scan-top:
	$(call SIM_CHECK,scan-top,$(SCAN_SHIFT) --top $(TOP) --netlist $(SIM_TOP_NETLIST) --netlist $(SIM_BANK_NETLIST) \
	  --expect $(TOP)=$(SIM_TOP_STITCH_LOG) --expect $(BANK)=$(SIM_BANK_STITCH_LOG) --clock clk --clock ring_clk:2.5 \
	  --hold rst_n=1 --hold ring_rst_n=1 $(SCAN_SPARES_TOP))

check-four-state-bank:
	$(call SIM_CHECK,four-state-bank,$(FOUR_STATE) --top $(BANK) --netlist $(SIM_BANK_NETLIST) \
	  --ports doc/specification.rst --table "Bank ports" --clock clk:1.176 --reset rst_n --hold scrub_enable=1 \
	  $(foreach port,$(SIM_BANK_DATA),--hold $(port)=x))

check-four-state-top:
	$(call SIM_CHECK,four-state-top,$(FOUR_STATE) --top $(TOP) --netlist $(SIM_TOP_NETLIST) --netlist $(SIM_BANK_NETLIST) \
	  --ports doc/interface.rst --clock clk:1.176 --clock ring_clk:5:0.301 --reset rst_n --reset ring_rst_n \
	  $(foreach port,$(SIM_TOP_DATA),--hold $(port)=x) $(foreach port,$(SIM_TOP_READY),--hold $(port)=1))
