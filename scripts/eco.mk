# Release 1.4: the bank map-out as patches to the frozen RTL and testbench

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: eco-sources synth-eco

# Patched copy of the RTL and the testbench. A patch that fails leaves no
# copy behind, so that no bench or synthesis reads a half-patched tree.
eco-sources: $(ECO_SRC)/applied

$(ECO_BUILD)/stamps/sources: FORCE
	$(call stamp,$(sort $(shell find rtl tb -type f)) $(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_BUILD)/stamps/sources
	@echo "ECO sources: copy rtl/ and tb/ to $(ECO_SRC)"
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES) ; do \
	  echo "ECO sources: apply $$patch" ; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { rm -rf $(ECO_SRC) ; exit 1 ; } ; \
	done
	touch $@

# Synthesis of the patched top, with the bank as a black box
synth-eco: $(ECO_BUILD)/synth/netlist.v

$(ECO_BUILD)/stamps/synth: $(ECO_SRC)/applied FORCE
	$(call stamp,$(ECO_TOP_RTL) constraints/$(TOP)_func.sdc tools/synth.tcl tools/tools.mk,$(TOP_RTL))

$(ECO_BUILD)/synth/netlist.v: $(ECO_BUILD)/stamps/synth
	@echo "synthesis: $(TOP) with the bank map-out, with $(BANK) as a black box"
	@mkdir -p $(dir $@)
	@SYNTH_TOP=$(TOP) SYNTH_OUT=$(dir $@) SYNTH_FILES="$(ECO_TOP_RTL)" SYNTH_BLACKBOXES=$(BANK) \
	  SYNTH_SDC=constraints/$(TOP)_func.sdc $(SYNTH_RUN) > $(dir $@)synth.log 2>&1 \
	  || { tail -20 $(dir $@)synth.log ; exit 1 ; }
	@python3 flow/scripts/cell_counts.py $@ | tee $(dir $@)counts.txt

# Every fault of the ECO's sign-off must leave the patches applicable, so that
# its source build step gives the bench the faulty patched copy
.PHONY: check-eco-faults
check-eco-faults:
	python3 scripts/check_eco_faults.py --config signoff/$(TOP)_eco.toml
