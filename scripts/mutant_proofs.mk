# Proofs that the surviving mutants change no bank output

include tools/mutant_proofs/proofs.mk

MUTANT_PROOFS = $(abspath $(BUILD))/mutant_proofs
MUTANT_CASES ?= scripts/mutant_proofs.toml
MUTANT_BUDGET ?= 1800

.PHONY: mutant-proofs mutant-proofs-formal

# Synthesize the bank alone, as the flow does
$(MUTANT_PROOFS)/synth/netlist.v: $(BANK_RTL) constraints/$(BANK)_func.sdc tools/synth.tcl
	@mkdir -p $(dir $@)
	SYNTH_TOP=$(BANK) SYNTH_OUT=$(dir $@) SYNTH_FILES="$(BANK_RTL)" SYNTH_BLACKBOXES= \
	  SYNTH_SDC=constraints/$(BANK)_func.sdc $(SYNTH_RUN) > $(dir $@)synth.log 2>&1 || { tail -20 $(dir $@)synth.log ; exit 1 ; }

$(MUTANT_PROOFS)/netlist.v: $(MUTANT_PROOFS)/synth/netlist.v
	python3 flow/scripts/drop_ports.py --top $(BANK) --port scan_out $< $@

# References with the register files as cells, and with their model
$(MUTANT_PROOFS)/golden.v: $(BANK_RTL)
	@mkdir -p $(dir $@)
	$(call MUTANT_REF,$(EQUIV_LIBS),$(BANK_RTL),$@) > $(MUTANT_PROOFS)/golden.log 2>&1 || { tail $(MUTANT_PROOFS)/golden.log ; exit 1 ; }

$(MUTANT_PROOFS)/golden_modelled.v: $(BANK_RTL) tb/fakeregfile_64x64.v
	@mkdir -p $(dir $@)
	$(call MUTANT_REF,$(SLOW_CELL_LIBS),$(BANK_RTL) tb/fakeregfile_64x64.v,$@) > $(MUTANT_PROOFS)/golden_modelled.log 2>&1 \
	  || { tail $(MUTANT_PROOFS)/golden_modelled.log ; exit 1 ; }

$(MUTANT_PROOFS)/model/fakeregfile_64x64.v: tb/fakeregfile_64x64.v
	@mkdir -p $(dir $@)
	$(call MUTANT_MODEL_GATES,$<,$@) > $(dir $@)model.log 2>&1 || { tail $(dir $@)model.log ; exit 1 ; }

mutant-proofs: $(MUTANT_PROOFS)/netlist.v $(MUTANT_PROOFS)/golden.v $(MUTANT_PROOFS)/golden_modelled.v \
    $(MUTANT_PROOFS)/model/fakeregfile_64x64.v
	python3 scripts/mutant_proofs.py --cases $(MUTANT_CASES) --netlist $(MUTANT_PROOFS)/netlist.v \
	  --golden $(MUTANT_PROOFS)/golden.v --golden-modelled $(MUTANT_PROOFS)/golden_modelled.v \
	  --macro fakeregfile_64x64 --macro-gates $(MUTANT_PROOFS)/model/fakeregfile_64x64.v --macro-lib $(SRAM_LIB) \
	  $(foreach lib,$(SLOW_CELL_LIBS),--lib $(lib)) --hints $(MUTANT_PROOFS)/synth/stages --job $(MUTANT_JOB) \
	  --checker '$(MUTANT_CHECK)' --budget $(MUTANT_BUDGET) --work $(MUTANT_PROOFS)/runs --summary $(MUTANT_PROOFS)/summary.txt

# The same mutants with Yosys and ABC
mutant-proofs-formal:
	python3 scripts/mutant_proofs_formal.py --cases $(MUTANT_CASES) --work $(MUTANT_PROOFS)/formal \
	  --summary $(MUTANT_PROOFS)/formal_summary.txt
