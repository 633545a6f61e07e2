# Release 1.2: the functional ECO on the routed top of release 1.1

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: eco-sources synth-eco

# Patched copy of the RTL and the testbench
eco-sources: $(ECO_SRC)/applied

$(ECO_BUILD)/stamps/sources: FORCE
	$(call stamp,$(TOP_RTL) $(BANK_RTL) $(wildcard tb/*) $(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_BUILD)/stamps/sources
	@echo "ECO sources: copy rtl/ and tb/, apply $(ECO_PATCHES)"
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES) ; do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1 ; done
	touch $@

# Synthesis of the patched top, with the bank as a black box
synth-eco: $(ECO_BUILD)/synth/netlist.v

$(ECO_BUILD)/stamps/synth: $(ECO_SRC)/applied FORCE
	$(call stamp,$(ECO_TOP_RTL) constraints/$(TOP)_func.sdc tools/synth.tcl tools/tools.mk,$(TOP_RTL))

$(ECO_BUILD)/synth/netlist.v: $(ECO_BUILD)/stamps/synth
	@echo "synthesis: $(TOP) with the ECO, with $(BANK) as a black box"
	@mkdir -p $(dir $@)
	@SYNTH_TOP=$(TOP) SYNTH_OUT=$(dir $@) SYNTH_FILES="$(ECO_TOP_RTL)" SYNTH_BLACKBOXES=$(BANK) \
	  SYNTH_SDC=constraints/$(TOP)_func.sdc $(SYNTH_RUN) > $(dir $@)synth.log 2>&1 \
	  || { tail -20 $(dir $@)synth.log ; exit 1 ; }
	@python3 flow/scripts/cell_counts.py $@ | tee $(dir $@)counts.txt

# Patch script: the fan-in cones of the changed registers, copied from the new
# netlist into the routed top of release 1.1, and the released gates swept
ECO_PATCH := $(ECO_BUILD)/patch
ECO_LIBERTY = $(SLOW_CELL_LIBS) $(SRAM_LIB) $(BANK_BUILD)/views/$(BANK)_slow.lib
ECO_VARIANT := eco
ECO_RESULTS := $(TOP_BUILD)/results/asap7/$(TOP)/$(ECO_VARIANT)

.PHONY: eco eco-patch
eco-patch: $(ECO_PATCH)/patch.tcl

$(ECO_PATCH)/patch.tcl: $(ECO_BUILD)/synth/netlist.v $(TOP_BUILD)/$(TOP)_routed.def eco/changed_registers.txt scripts/eco_patch.py
	@echo "ECO patch: $(TOP)"
	@mkdir -p $(ECO_PATCH)
	python3 scripts/eco_patch.py --old $(TOP_RESULTS)/6_final.v --new $(ECO_BUILD)/synth/netlist.v \
	  --liberty $(ECO_LIBERTY) --changed eco/changed_registers.txt --tcl $@.new --report $(ECO_PATCH)/patch.json \
	  --swept $(ECO_PATCH)/swept_cells.txt > $(ECO_PATCH)/patch.log 2>&1 || { tail -20 $(ECO_PATCH)/patch.log ; exit 1 ; }
	@grep "^eco_patch" $(ECO_PATCH)/patch.log | tail -4
	mv $@.new $@

# The ECO on a copy of the routed top, then extraction and GDS as for any final database
eco: $(ECO_BUILD)/$(TOP)_routed.def

$(ECO_BUILD)/function.done: $(ECO_PATCH)/patch.tcl flow/scripts/eco_function.tcl flow/scripts/steps.mk
	@echo "ECO layout: $(TOP)"
	rm -rf $(ECO_RESULTS) $(subst /results/,/reports/,$(ECO_RESULTS)) $(subst /results/,/logs/,$(ECO_RESULTS))
	mkdir -p $(ECO_RESULTS) $(subst /results/,/reports/,$(ECO_RESULTS)) $(subst /results/,/logs/,$(ECO_RESULTS))
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/6_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_start.sdc
	cp $(TOP_RESULTS)/6_final.spef $(ECO_RESULTS)/6_start.spef
	$(call FLOW,$(TOP)) FLOW_VARIANT=$(ECO_VARIANT) ECO_PATCH_TCL=$(abspath $(ECO_PATCH)/patch.tcl) eco-function \
	  > $(ECO_BUILD)/function.log 2>&1 || { tail -20 $(ECO_BUILD)/function.log ; exit 1 ; }
	@grep "^eco" $(ECO_BUILD)/function.log
	$(call FLOW,$(TOP)) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds > $(ECO_BUILD)/function_final.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/function_final.log ; exit 1 ; }
	touch $@

$(ECO_BUILD)/$(TOP)_routed.def: $(ECO_BUILD)/function.done flow/scripts/write_def.tcl
	@echo "export: $(TOP) after the ECO, routed DEF and netlist"
	@DB_IN=$(ECO_RESULTS)/6_final.odb DEF_OUT=$@ NETLIST_OUT=$(ECO_BUILD)/$(TOP)_routed.v $(PNR_RUN) flow/scripts/write_def.tcl > $(ECO_BUILD)/write_routed.log 2>&1

# Frozen table and goals of the ECO's sign-off, generated from the patch and committed
.PHONY: eco-frozen check-eco-frozen
ECO_FROZEN_ARGS = --patch $(ECO_PATCH)/patch.json --swept $(ECO_PATCH)/swept_cells.txt \
  --start '$$build/shakuhachi/shakuhachi_routed.def' --output signoff/$(TOP)_eco_frozen.toml

eco-frozen: $(ECO_PATCH)/patch.tcl
	python3 scripts/eco_frozen.py $(ECO_FROZEN_ARGS)

check-eco-frozen: $(ECO_PATCH)/patch.tcl
	python3 scripts/eco_frozen.py $(ECO_FROZEN_ARGS) --check
