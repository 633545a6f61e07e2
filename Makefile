# Checker build

include tools/tools.mk

.DEFAULT_GOAL := all

BUILD ?= build
BANK := shakuhachi_bank
TOP := shakuhachi

# Sources
PACKAGE := rtl/shakuhachi_pkg.sv
LIB_RTL := $(sort $(wildcard rtl/lib/*.sv))
BANK_RTL ?= $(PACKAGE) $(LIB_RTL) $(sort $(wildcard rtl/bank/*.sv))
TOP_RTL ?= $(PACKAGE) $(LIB_RTL) $(sort $(wildcard rtl/spine/*.sv)) rtl/bank/shakuhachi_bank.sv rtl/shakuhachi.sv

# Build folders and the flow's results
BANK_BUILD := $(BUILD)/$(BANK)
TOP_BUILD := $(BUILD)/$(TOP)
BANK_RESULTS := $(BANK_BUILD)/results/asap7/$(BANK)/base
TOP_RESULTS := $(TOP_BUILD)/results/asap7/$(TOP)/base

# The top that sign-off, the checks and the hand-off judge
SIGNOFF_TOP_BUILD = $(TOP_BUILD)
SIGNOFF_TOP_VARIANT = base
SIGNOFF_TOP_RESULTS = $(TOP_RESULTS)
SIGNOFF_TOP_SYNTH = $(TOP_BUILD)/synth/netlist.v
SIGNOFF_TOP_CONFIG = signoff/$(TOP).toml
SIGNOFF_TOP_NAME = $(TOP)

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f flow/scripts/steps.mk \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(BUILD)/$(1)) $(FLOW_TOOL_ARGS)
FLOW_KEEP = -o $(abspath $(1))/1_2_yosys.v -o $(abspath $(1))/1_2_yosys.sdc

.PHONY: all synth-bank synth-top place-bank place-top abstract-bank route-bank route-top equivalence early \
  check-floorplan test ci signoff signoff-bank signoff-top versions clean FORCE

all: place-top

# Rewrite a stamp only when the content of its inputs changes, so that a stage
# is redone for a changed input and never for a touched one
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) ; echo '$(2)' ; } | sha256sum > $@.new
	@if cmp -s $@.new $@ ; then rm -f $@.new ; else mv -f $@.new $@ ; echo "stamp: $(notdir $@) changed" ; fi
endef

# Synthesis
synth-bank: $(BANK_BUILD)/synth/netlist.v
synth-top: $(TOP_BUILD)/synth/netlist.v

$(BANK_BUILD)/stamps/synth: FORCE
	$(call stamp,$(BANK_RTL) constraints/$(BANK)_func.sdc tools/synth.tcl tools/tools.mk,$(BANK_RTL))

$(TOP_BUILD)/stamps/synth: FORCE
	$(call stamp,$(TOP_RTL) constraints/$(TOP)_func.sdc tools/synth.tcl tools/tools.mk,$(TOP_RTL))

$(BANK_BUILD)/synth/netlist.v: $(BANK_BUILD)/stamps/synth
	@echo "synthesis: $(BANK)"
	@mkdir -p $(dir $@)
	@SYNTH_TOP=$(BANK) SYNTH_OUT=$(dir $@) SYNTH_FILES="$(BANK_RTL)" SYNTH_BLACKBOXES= \
	  SYNTH_SDC=constraints/$(BANK)_func.sdc $(SYNTH_RUN) > $(dir $@)synth.log 2>&1 \
	  || { tail -20 $(dir $@)synth.log ; exit 1 ; }
	@python3 flow/scripts/cell_counts.py $@ | tee $(dir $@)counts.txt

$(TOP_BUILD)/synth/netlist.v: $(TOP_BUILD)/stamps/synth
	@echo "synthesis: $(TOP), with $(BANK) as a black box"
	@mkdir -p $(dir $@)
	@SYNTH_TOP=$(TOP) SYNTH_OUT=$(dir $@) SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES=$(BANK) \
	  SYNTH_SDC=constraints/$(TOP)_func.sdc $(SYNTH_RUN) > $(dir $@)synth.log 2>&1 \
	  || { tail -20 $(dir $@)synth.log ; exit 1 ; }
	@python3 flow/scripts/cell_counts.py $@ | tee $(dir $@)counts.txt

# Floorplan, with the scan flops swapped in
BANK_FLOORPLAN_INPUTS = $(BANK_BUILD)/synth/netlist.v constraints/$(BANK)_func.sdc flow/$(BANK)/config.mk \
  flow/$(BANK)/floorplan.mk flow/scripts/bank_macros.tcl flow/scripts/bank_pins.tcl flow/scripts/bank_pdn.tcl \
  flow/scripts/scan_replace.tcl tools/tools.mk
TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/synth/netlist.v constraints/$(TOP)_func.sdc constraints/$(TOP)_flow.sdc flow/$(TOP)/config.mk \
  flow/$(TOP)/floorplan.mk flow/scripts/top_macros.tcl flow/scripts/top_blockages.tcl flow/scripts/top_pins.tcl flow/scripts/top_pdn.tcl \
  flow/scripts/scan_replace.tcl tools/tools.mk $(BANK_BUILD)/views/$(BANK).lef \
  $(BANK_BUILD)/views/$(BANK)_slow.lib $(BANK_BUILD)/views/$(BANK)_fast.lib

$(BANK_BUILD)/stamps/floorplan: $(BANK_FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(BANK_FLOORPLAN_INPUTS))

$(TOP_BUILD)/stamps/floorplan: $(TOP_FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(TOP_FLOORPLAN_INPUTS))

$(BANK_BUILD)/floorplan.done: $(BANK_BUILD)/stamps/floorplan
	@echo "floorplan: $(BANK)"
	rm -f $(BANK_RESULTS)/1_* $(BANK_RESULTS)/2_* $(BANK_RESULTS)/3_*
	@mkdir -p $(BANK_RESULTS)
	cp $(BANK_BUILD)/synth/netlist.v $(BANK_RESULTS)/1_2_yosys.v
	cp constraints/$(BANK)_func.sdc $(BANK_RESULTS)/1_2_yosys.sdc
	$(call FLOW,$(BANK)) $(call FLOW_KEEP,$(BANK_RESULTS)) floorplan
	touch $@

$(TOP_BUILD)/floorplan.done: $(TOP_BUILD)/stamps/floorplan
	@echo "floorplan: $(TOP)"
	rm -f $(TOP_RESULTS)/1_* $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth/netlist.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/$(TOP)_flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(call FLOW,$(TOP)) $(call FLOW_KEEP,$(TOP_RESULTS)) floorplan
	touch $@

# Placement, with the scan chains stitched after global placement
BANK_PLACE_INPUTS = flow/scripts/scan_stitch.tcl flow/$(BANK)/config.mk
TOP_PLACE_INPUTS = flow/scripts/scan_stitch.tcl flow/$(TOP)/config.mk
SPARE_SCRIPTS = flow/scripts/post_global_place.tcl flow/scripts/spare_cells.tcl
BANK_PLACE_INPUTS += $(SPARE_SCRIPTS)
TOP_PLACE_INPUTS += $(SPARE_SCRIPTS)

$(BANK_BUILD)/stamps/place: $(BANK_PLACE_INPUTS) FORCE
	$(call stamp,$(BANK_PLACE_INPUTS))

$(TOP_BUILD)/stamps/place: $(TOP_PLACE_INPUTS) FORCE
	$(call stamp,$(TOP_PLACE_INPUTS))

place-bank: $(BANK_BUILD)/$(BANK)_placed.def
place-top: $(TOP_BUILD)/$(TOP)_placed.def

$(BANK_BUILD)/place.done: $(BANK_BUILD)/floorplan.done $(BANK_BUILD)/stamps/place
	@echo "placement: $(BANK)"
	rm -f $(BANK_RESULTS)/3_*
	$(call FLOW,$(BANK)) $(call FLOW_KEEP,$(BANK_RESULTS)) place
	$(call FLOW,$(BANK)) $(call FLOW_KEEP,$(BANK_RESULTS)) placed-check > $(BANK_BUILD)/placed_check.log 2>&1 \
	  || { grep "^check\|ERROR" $(BANK_BUILD)/placed_check.log ; exit 1 ; }
	$(call FLOW,$(BANK)) $(call FLOW_KEEP,$(BANK_RESULTS)) placed-timing > $(BANK_BUILD)/placed_timing.log 2>&1
	@grep "^placed" $(BANK_BUILD)/placed_timing.log
	touch $@

$(BANK_BUILD)/$(BANK)_placed.def: $(BANK_BUILD)/place.done flow/scripts/write_def.tcl
	@echo "export: $(BANK) placed DEF and netlist"
	@DB_IN=$(BANK_RESULTS)/3_place.odb DEF_OUT=$@ NETLIST_OUT=$(BANK_BUILD)/$(BANK)_placed.v $(PNR_RUN) flow/scripts/write_def.tcl > $(BANK_BUILD)/write_def.log 2>&1
	@python3 flow/scripts/cell_counts.py $(BANK_BUILD)/$(BANK)_placed.v | tee $(BANK_BUILD)/placed_counts.txt

$(TOP_BUILD)/place.done: $(TOP_BUILD)/floorplan.done $(TOP_BUILD)/stamps/place
	@echo "placement: $(TOP)"
	rm -f $(TOP_RESULTS)/3_*
	$(call FLOW,$(TOP)) $(call FLOW_KEEP,$(TOP_RESULTS)) place
	$(call FLOW,$(TOP)) $(call FLOW_KEEP,$(TOP_RESULTS)) placed-check > $(TOP_BUILD)/placed_check.log 2>&1 \
	  || { grep "^check\|ERROR" $(TOP_BUILD)/placed_check.log ; exit 1 ; }
	$(call FLOW,$(TOP)) $(call FLOW_KEEP,$(TOP_RESULTS)) placed-timing > $(TOP_BUILD)/placed_timing.log 2>&1
	@grep "^placed" $(TOP_BUILD)/placed_timing.log
	touch $@

$(TOP_BUILD)/$(TOP)_placed.def: $(TOP_BUILD)/place.done flow/scripts/write_def.tcl
	@echo "export: $(TOP) placed DEF and netlist"
	@DB_IN=$(TOP_RESULTS)/3_place.odb DEF_OUT=$@ NETLIST_OUT=$(TOP_BUILD)/$(TOP)_placed.v $(PNR_RUN) flow/scripts/write_def.tcl > $(TOP_BUILD)/write_def.log 2>&1
	@python3 flow/scripts/cell_counts.py $(TOP_BUILD)/$(TOP)_placed.v | tee $(TOP_BUILD)/placed_counts.txt

# Bank abstract from the routed bank, each corner's view in a session of its own
abstract-bank: $(BANK_BUILD)/views/$(BANK).lef

$(BANK_BUILD)/views/$(BANK).lef $(BANK_BUILD)/views/$(BANK)_slow.lib $(BANK_BUILD)/views/$(BANK)_typical.lib \
    $(BANK_BUILD)/views/$(BANK)_fast.lib &: \
    $(BANK_BUILD)/$(BANK)_routed.def constraints/$(BANK)_views.sdc constraints/$(BANK)_func.sdc flow/scripts/write_views.tcl
	@echo "abstract: $(BANK)"
	@mkdir -p $(BANK_BUILD)/views
	$(call FLOW,$(BANK)) $(call FLOW_KEEP,$(BANK_RESULTS)) VIEWS_OUT=$(abspath $(BANK_BUILD)/views) VIEWS_SDC=constraints/$(BANK)_views.sdc VIEWS_STAGE=6_final views-slow
	$(call FLOW,$(BANK)) $(call FLOW_KEEP,$(BANK_RESULTS)) VIEWS_OUT=$(abspath $(BANK_BUILD)/views) VIEWS_SDC=constraints/$(BANK)_views.sdc VIEWS_STAGE=6_final views-typical
	$(call FLOW,$(BANK)) $(call FLOW_KEEP,$(BANK_RESULTS)) VIEWS_OUT=$(abspath $(BANK_BUILD)/views) VIEWS_SDC=constraints/$(BANK)_views.sdc VIEWS_STAGE=6_final views-fast

# Equivalence of the last netlist of the CI flow with the RTL
equivalence: $(BANK_BUILD)/equivalence/passed

$(BANK_BUILD)/equivalence/passed: $(BANK_BUILD)/$(BANK)_placed.def $(EQUIV_JOB)
	@echo "equivalence: $(BANK) placed netlist against the RTL"
	$(call EQUIV_CHECK,$(BANK),$(BANK_RTL),$(BANK_BUILD)/$(BANK)_placed.v,$(BANK_BUILD)/equivalence,$(BANK_BUILD)/synth/stages,clk)
	touch $@

# Sign-off checks before routing, each level in a folder of its own; the top
# is judged on its synthesized netlist with the placed bank's views
early: $(BANK_BUILD)/$(BANK)_placed.def $(BANK_BUILD)/views/$(BANK).lef $(TOP_BUILD)/synth/netlist.v
	signoff run -j $(THREADS) signoff/$(BANK).toml -D build=$(BUILD) --early $(BANK_BUILD)/$(BANK)_placed.def --out $(BUILD)/signoff-early-bank
	signoff run -j $(THREADS) signoff/$(TOP).toml -D build=$(BUILD) --early $(TOP_BUILD)/synth/netlist.v --out $(BUILD)/signoff-early-top

# Floorplan and scan targets of the placed bank
check-floorplan: $(BANK_BUILD)/$(BANK)_placed.def
	python3 scripts/check_floorplan.py $(BANK_BUILD)/$(BANK)_placed.def --level bank \
	  --settings flow/$(BANK)/config.mk flow/$(BANK)/floorplan.mk --netlist $(BANK_BUILD)/$(BANK)_placed.v

# Tests
test:
	$(MAKE) --no-print-directory bench-sources
	signoff run -j $(THREADS) signoff/$(TOP).toml --only lock,design,bench,mutants,coverage,faults --out $(BUILD)/signoff-test
	python3 tests/test_reference.py
	python3 tests/test_check_floorplan.py
	python3 tests/test_bumps.py
	python3 tests/test_floorplan_script.py
	python3 tests/test_static_checks.py
	python3 tests/test_scan_shift.py
	python3 tests/test_four_state.py
	python3 tests/test_flat_timing.py
	python3 tests/test_bench_figures.py
	python3 tests/test_macro_pin_markers.py
	python3 tests/test_cell_report.py
	python3 tests/test_ir_budget.py
	python3 tests/test_handoff_check.py
	python3 tests/test_handoff_sdc.py
	python3 tests/test_compare_views.py
	python3 tests/test_compare_bank_release.py
	python3 tests/test_worst_paths.py
	python3 tests/test_mutant_proofs.py
	python3 tests/test_check_lef_tracks.py
	python3 tests/test_check_footprint.py
	python3 tests/test_check_spares.py

# CI: the tests beside the flow through placement. Each side is a make of
# its own without parallel jobs, and the two build no common target; on 15
# cores the tests' sign-off takes 7 threads beside the flow's 8.
CI_TEST_THREADS ?= 7
.PHONY: ci-test ci-flow
ci:
	$(MAKE) --no-print-directory -j 2 ci-test ci-flow

ci-test:
	$(MAKE) --no-print-directory -j 1 test THREADS=$(CI_TEST_THREADS)

ci-flow:
	$(MAKE) --no-print-directory -j 1 synth-bank place-bank check-floorplan equivalence synth-top early

# Models and benches of their own
-include model/model.mk
-include tb/bench.mk

# The testbench as the design's runs use it: the kept testbench with its patch
# for the in-order, map-out and later tests, applied to a copy. A patch that
# fails leaves no copy behind.
BENCH_SOURCE_DIR := $(BUILD)/bench_sources
BENCH_TB := $(BENCH_SOURCE_DIR)/tb/shakuhachi_tb.sv

.PHONY: bench-sources
bench-sources: $(BENCH_TB)

$(BENCH_SOURCE_DIR)/stamp: FORCE
	$(call stamp,tb/shakuhachi_tb.sv tb/shakuhachi_tb.patch)

$(BENCH_TB): $(BENCH_SOURCE_DIR)/stamp
	@echo "bench sources: tb/shakuhachi_tb.sv with tb/shakuhachi_tb.patch"
	rm -rf $(BENCH_SOURCE_DIR)/tb && mkdir -p $(BENCH_SOURCE_DIR)/tb
	cp tb/shakuhachi_tb.sv tb/fakeregfile_64x64.v $(BENCH_SOURCE_DIR)/tb/
	patch -p1 --no-backup-if-mismatch -d $(BENCH_SOURCE_DIR) < tb/shakuhachi_tb.patch \
	  || { rm -rf $(BENCH_SOURCE_DIR)/tb ; exit 1 ; }

# make bench runs the patched testbench, with the in-order and map-out runs
BENCH_TESTS += in_order map_out
BENCH_SOURCES = $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
$(BENCH_BINARY): $(BENCH_TB)

# The project's own checks of the routed levels
include tools/sim.mk
include scripts/simulation_checks.mk
include scripts/static_checks.mk
include scripts/flat_timing.mk
include scripts/pictures.mk
include scripts/bench_figures.mk
include scripts/top_views.mk
include scripts/mutant_proofs.mk
include scripts/compare_bank_release.mk
include scripts/worst_paths.mk
include scripts/lef_tracks.mk
include scripts/release_start.mk
include scripts/window_sweep.mk

.PHONY: checks
checks: check-scan-bank check-scan-top check-four-state-bank check-four-state-top static-checks flat-timing check-bench-figures \
  check-macro-pin-markers cell-report check-ir check-top-views check-footprint
include scripts/spares.mk
checks: check-spares

# The bank, unchanged since release 1.3, against that release's bank
checks: check-bank-release

# Cell counts of both levels against the planned size of the checker
PLANNED_CELLS := 93000

.PHONY: cell-report
cell-report: $(BANK_BUILD)/$(BANK)_routed.def $(SIGNOFF_TOP_BUILD)/$(TOP)_routed.def
	@mkdir -p $(BUILD)/checks/cells
	python3 scripts/cell_report.py --plan $(PLANNED_CELLS) --summary $(BUILD)/checks/cells/summary.txt \
	  --bank $(BANK_BUILD)/synth/netlist.v $(BANK_BUILD)/$(BANK)_routed.v $(BANK_BUILD)/$(BANK)_routed.def \
	  --top $(SIGNOFF_TOP_SYNTH) $(SIGNOFF_TOP_BUILD)/$(TOP)_routed.v $(SIGNOFF_TOP_BUILD)/$(TOP)_routed.def

# The markers of rule M4.W.3 in the top's sign-off DRC must all lie on the SRAMs' supply pins
.PHONY: check-macro-pin-markers
check-macro-pin-markers:
	python3 scripts/check_macro_pin_markers.py --drc $(BUILD)/signoff/$(TOP)/drc --top-def $(SIGNOFF_TOP_BUILD)/$(TOP)_routed.def \
	  --bank-def $(BANK_BUILD)/$(BANK)_routed.def --sram-lef $(SRAM_LEF)

# Clock tree, routing and the final database
route-bank: $(BANK_BUILD)/$(BANK)_routed.def
route-top: $(TOP_BUILD)/$(TOP)_routed.def

$(BANK_BUILD)/stamps/route: flow/scripts/post_cts.tcl FORCE
	$(call stamp,flow/scripts/post_cts.tcl)

$(TOP_BUILD)/stamps/route: flow/scripts/post_cts.tcl constraints/$(TOP)_flow.sdc FORCE
	$(call stamp,flow/scripts/post_cts.tcl constraints/$(TOP)_flow.sdc)

$(BANK_BUILD)/route.done: $(BANK_BUILD)/place.done $(BANK_BUILD)/stamps/route
	@echo "clock tree and routing: $(BANK)"
	rm -f $(BANK_RESULTS)/4_* $(BANK_RESULTS)/5_* $(BANK_RESULTS)/6_*
	$(call FLOW,$(BANK)) $(call FLOW_KEEP,$(BANK_RESULTS)) finish
	touch $@

$(TOP_BUILD)/route.done: $(TOP_BUILD)/place.done $(TOP_BUILD)/stamps/route $(BANK_BUILD)/route.done
	@echo "clock tree and routing: $(TOP)"
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(call FLOW,$(TOP)) $(call FLOW_KEEP,$(TOP_RESULTS)) finish
	touch $@

# Timing ECO on the routed database. When it repairs anything, the final report
# extracts the database again and the GDS is written again.
define ECO_STAGE
	@echo "timing ECO: $(1)"
	$(call FLOW,$(1)) $(call FLOW_KEEP,$(2)) eco > $(3)/eco.log 2>&1 || { tail -20 $(3)/eco.log ; exit 1 ; }
	@grep "^eco" $(3)/eco.log
	@if [ -f $(2)/eco.repaired ] ; then \
	  $(call FLOW,$(1)) $(call FLOW_KEEP,$(2)) do-6_report do-gds > $(3)/eco_final.log 2>&1 \
	    || { tail -20 $(3)/eco_final.log ; exit 1 ; } ; \
	fi
	touch $(3)/eco.done
endef

$(BANK_BUILD)/eco.done: $(BANK_BUILD)/route.done flow/scripts/eco.tcl
	$(call ECO_STAGE,$(BANK),$(BANK_RESULTS),$(BANK_BUILD))

$(TOP_BUILD)/eco.done: $(TOP_BUILD)/route.done flow/scripts/eco.tcl
	$(call ECO_STAGE,$(TOP),$(TOP_RESULTS),$(TOP_BUILD))

$(BANK_BUILD)/$(BANK)_routed.def: $(BANK_BUILD)/eco.done flow/scripts/write_def.tcl
	@echo "export: $(BANK) routed DEF and netlist"
	@DB_IN=$(BANK_RESULTS)/6_final.odb DEF_OUT=$@ NETLIST_OUT=$(BANK_BUILD)/$(BANK)_routed.v $(PNR_RUN) flow/scripts/write_def.tcl > $(BANK_BUILD)/write_routed.log 2>&1

$(TOP_BUILD)/$(TOP)_routed.def: $(TOP_BUILD)/eco.done flow/scripts/write_def.tcl
	@echo "export: $(TOP) routed DEF and netlist"
	@DB_IN=$(TOP_RESULTS)/6_final.odb DEF_OUT=$@ NETLIST_OUT=$(TOP_BUILD)/$(TOP)_routed.v $(PNR_RUN) flow/scripts/write_def.tcl > $(TOP_BUILD)/write_routed.log 2>&1

# Hand-off of both levels
include scripts/handoff.mk

# Whole sign-off after the flow. The bank is signed off at its worse power
# corner (FF) and, as a variant, at the slow corner, because the top is judged
# at its own worse corner (SS) and counts each bank at that corner's power.
# Both bank runs go side by side once the flow has built everything.
SIGNOFF_FLAGS ?=
SIGNOFF_SPLIT_THREADS ?= 4
SIGNOFF_INPUTS = $(BANK_BUILD)/$(BANK)_routed.def $(BANK_BUILD)/synth/netlist.v $(BANK_BUILD)/views/$(BANK).lef \
  $(SIGNOFF_TOP_BUILD)/$(TOP)_routed.def $(SIGNOFF_TOP_SYNTH) $(TOP_VIEWS)/$(TOP).lef $(RELEASE_START_DONE) $(BENCH_TB)

signoff: $(SIGNOFF_INPUTS)
	$(MAKE) --no-print-directory -j 2 THREADS=$(SIGNOFF_SPLIT_THREADS) signoff-bank signoff-bank-ss
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory signoff-ir
	$(MAKE) --no-print-directory checks

# The record check compares the main figures with runs/signoff.csv; after a
# change that moves them, renew the file with make signoff-record and commit it
.PHONY: signoff-record signoff-bank-ss
signoff-record:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--record

signoff-bank: $(SIGNOFF_INPUTS)
	signoff run -j $(THREADS) signoff/$(BANK).toml -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(BANK)

signoff-bank-ss: $(SIGNOFF_INPUTS)
	signoff run -j $(THREADS) signoff/$(BANK).toml -D build=$(BUILD) -D pcorner=SS -D variant=-SS $(SIGNOFF_FLAGS) \
	  --out $(BUILD)/signoff/$(BANK)_SS

# The top reads the bank's power from the bank's own run at the slow corner
$(BUILD)/signoff/$(BANK)_SS/report.json:
	$(MAKE) --no-print-directory signoff-bank-ss

# The bump model follows the top's outline and M9 straps, so check it against the routed top first
TOP_DIE = $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA = //p' flow/$(TOP)/floorplan.mk))

signoff-top: $(BUILD)/signoff/$(BANK)_SS/report.json $(SIGNOFF_INPUTS)
	python3 flow/bumps.py --def $(SIGNOFF_TOP_RESULTS)/6_final.def --die $(TOP_DIE) --check signoff/$(TOP)_bumps.toml
	signoff run -j $(THREADS) $(SIGNOFF_TOP_CONFIG) -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)

# Power and static IR drop at both corners. Three of the four runs are whole
# runs above; the top at the fast corner runs power and IR drop alone, with
# each bank at its fast-corner run's power. Never recorded, since its power
# is not the top's signed-off figure.
IR_CORNERS := SS FF
IR_REPORT_$(BANK)_SS := $(BUILD)/signoff/$(BANK)_SS/report.json
IR_REPORT_$(BANK)_FF := $(BUILD)/signoff/$(BANK)/report.json
IR_REPORT_$(TOP)_SS := $(BUILD)/signoff/$(TOP)/report.json
IR_REPORT_$(TOP)_FF := $(BUILD)/signoff/ir_$(TOP)_FF/report.json

.PHONY: signoff-ir check-ir
signoff-ir: $(IR_REPORT_$(BANK)_FF) $(SIGNOFF_INPUTS)
	signoff run -j $(THREADS) $(SIGNOFF_TOP_CONFIG) -D build=$(BUILD) -D pcorner=FF -D bank_signoff=signoff/$(BANK) \
	  --only power,ir --out $(BUILD)/signoff/ir_$(TOP)_FF
	$(MAKE) --no-print-directory check-ir

# The drops of both levels add, and must stay within 3 % on each rail at each corner
check-ir:
	@mkdir -p $(BUILD)/checks/ir
	python3 scripts/ir_budget.py --total 3.0 --summary $(BUILD)/checks/ir/summary.txt \
	  $(foreach corner,$(IR_CORNERS),$(foreach level,$(BANK) $(TOP),--run $(level) $(corner) $(IR_REPORT_$(level)_$(corner))))

# Bump model of the routed top, written again after a change of outline or mesh
.PHONY: bumps
bumps: $(TOP_BUILD)/$(TOP)_routed.def
	python3 flow/bumps.py --def $(TOP_RESULTS)/6_final.def --die $(TOP_DIE) --output signoff/$(TOP)_bumps.toml

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BANK_BUILD) $(TOP_BUILD) $(BUILD)/signoff-early-bank $(BUILD)/signoff-early-top

FORCE:
