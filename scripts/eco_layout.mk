# Release 1.4: the bank map-out in release 1.3's spare cells, on its routed top

ECO_START := $(RELEASE_START_BUILD)/$(TOP)
ECO_START_RESULTS := $(ECO_START)/results/asap7/$(TOP)/base
ECO_MAP := $(ECO_BUILD)/map
ECO_EDIT := $(ECO_BUILD)/edit
ECO_VARIANT := eco
ECO_RESULTS := $(ECO_BUILD)/results/asap7/$(TOP)/$(ECO_VARIANT)
ECO_START_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f flow/scripts/steps.mk \
  DESIGN_CONFIG=$(abspath flow/$(TOP)/config.mk) WORK_HOME=$(abspath $(ECO_START)) $(FLOW_TOOL_ARGS)
ECO_LIBERTY = $(SLOW_CELL_LIBS) $(SRAM_LIB) $(RELEASE_START_BUILD)/$(BANK)/views/$(BANK)_slow.lib

.PHONY: eco eco-map eco-trial eco-edit check-used-spares

# Gates and registers of the change, bound to spares, with every register
# proved against the patched RTL's synthesis
eco-map: $(ECO_MAP)/edit.tcl

$(ECO_MAP)/edit.tcl: $(RELEASE_START_DONE) $(ECO_BUILD)/synth/netlist.v scripts/eco_mapout.py scripts/eco_patch.py
	@echo "ECO map: the map-out in release 1.3's spares"
	@mkdir -p $(ECO_MAP)
	python3 scripts/eco_mapout.py --old $(ECO_START_RESULTS)/6_final.v --def $(ECO_START_RESULTS)/6_final.def \
	  --new $(ECO_BUILD)/synth/netlist.v --liberty $(ECO_LIBERTY) --tcl $@.new --used $(ECO_MAP)/used_spares.txt \
	  --nets $(ECO_MAP)/changed_nets.txt > $(ECO_MAP)/map.log 2>&1 || { tail -20 $(ECO_MAP)/map.log ; exit 1 ; }
	@grep -v "^eco_mapout:   found\|^eco_mapout: group" $(ECO_MAP)/map.log
	mv $@.new $@

# The committed list of used spares must be the one that the stage writes
check-used-spares: $(ECO_MAP)/edit.tcl
	@diff eco/used_spares.txt $(ECO_MAP)/used_spares.txt > /dev/null \
	  || { echo "eco/used_spares.txt differs from $(ECO_MAP)/used_spares.txt: copy the generated list" ; exit 1 ; }
	@echo "used spares: eco/used_spares.txt is the stage's list"
	@nets=$$(grep -c . $(ECO_MAP)/changed_nets.txt) ; \
	  bound=$$(sed -n '/figure = "nets_rerouted"/{n;s/^max = //p}' $(SIGNOFF_TOP_CONFIG)) ; \
	  test "$$nets" = "$$bound" || { echo "nets_rerouted: the change connects $$nets nets, $(SIGNOFF_TOP_CONFIG) bounds $$bound" ; exit 1 ; } ; \
	  echo "nets_rerouted: bounded by the $$nets nets that the change connects"

# Timing of the change at global route on release 1.3's parasitics, before
# the router runs
eco-trial: $(ECO_MAP)/edit.tcl flow/scripts/eco_trial.tcl scripts/spef_without.py
	@mkdir -p $(ECO_BUILD)/trial
	python3 scripts/spef_without.py --spef $(ECO_START_RESULTS)/6_final.spef --nets $(ECO_MAP)/changed_nets.txt \
	  --output $(ECO_BUILD)/trial/kept.spef
	$(ECO_START_FLOW) ECO_EDIT_TCL=$(abspath $(ECO_MAP)/edit.tcl) \
	  ECO_NETS=$(abspath $(ECO_MAP)/changed_nets.txt) ECO_KEPT_SPEF=$(abspath $(ECO_BUILD)/trial/kept.spef) \
	  eco-trial > $(ECO_BUILD)/trial/trial.log 2>&1 || { tail -20 $(ECO_BUILD)/trial/trial.log ; exit 1 ; }
	@grep "^trial" $(ECO_BUILD)/trial/trial.log | grep -v "none, hold none"

# Connectivity edits on a copy of release 1.3's routed top; no cell moves
eco-edit: $(ECO_EDIT)/edited.odb

$(ECO_EDIT)/edited.odb: $(ECO_MAP)/edit.tcl flow/scripts/eco_edit.tcl
	@echo "ECO edit: $(TOP)"
	@mkdir -p $(ECO_EDIT)
	ECO_START_DB=$(ECO_START_RESULTS)/6_final.odb ECO_EDIT_TCL=$(ECO_MAP)/edit.tcl ECO_EDITED_DB=$@.new \
	  $(PNR_RUN) flow/scripts/eco_edit.tcl > $(ECO_EDIT)/edit.log 2>&1 || { tail -20 $(ECO_EDIT)/edit.log ; exit 1 ; }
	@grep "^eco_edit" $(ECO_EDIT)/edit.log
	mv $@.new $@

# Route the changed nets alone, every other net held as drawn, and write the
# final results as the top's flow variant eco
ECO_ROUTE_DIR := $(ECO_BUILD)/route
ECO_ROUTE_START_ODB := $(ECO_START_RESULTS)/6_final.odb
ECO_ROUTE_START_SDC := $(ECO_START_RESULTS)/6_final.sdc
ECO_ROUTE_EDITED_ODB := $(ECO_EDIT)/edited.odb
ECO_ROUTE_NETS := $(ECO_MAP)/changed_nets.txt
ECO_ROUTE_LEFS := $(CELL_LEFS) $(SRAM_LEF) $(RELEASE_START_BUILD)/$(BANK)/views/$(BANK).lef
ECO_ROUTE_VARIANT := eco
include scripts/eco_route.mk

# The map writes the changed nets and used spares beside its edit script
$(ECO_MAP)/changed_nets.txt $(ECO_MAP)/used_spares.txt: $(ECO_MAP)/edit.tcl ;

# Release 1.3's files come from its own build
$(ECO_ROUTE_START_ODB) $(ECO_ROUTE_START_SDC) $(ECO_START_RESULTS)/6_final.spef $(ECO_START_RESULTS)/6_final.def: $(RELEASE_START_DONE) ;

# The final step reads the bank's views and GDS of this build, which equal
# release 1.3's (make check-bank-release)
$(ECO_ROUTE_RESULTS)/6_final.gds: $(BANK_BUILD)/views/$(BANK).lef $(BANK_BUILD)/$(BANK)_routed.def

eco: $(ECO_BUILD)/$(TOP)_routed.def

$(ECO_BUILD)/$(TOP)_routed.def: $(ECO_ROUTE_RESULTS)/6_final.gds flow/scripts/write_def.tcl
	@echo "export: $(TOP) after the map-out change, routed DEF and netlist"
	@DB_IN=$(ECO_ROUTE_RESULTS)/6_final.odb DEF_OUT=$@ NETLIST_OUT=$(ECO_BUILD)/$(TOP)_routed.v $(PNR_RUN) \
	  flow/scripts/write_def.tcl > $(ECO_BUILD)/write_routed.log 2>&1 || { tail -5 $(ECO_BUILD)/write_routed.log ; exit 1 ; }

$(ECO_BUILD)/$(TOP)_routed.v: $(ECO_BUILD)/$(TOP)_routed.def ;
$(addprefix $(ECO_ROUTE_RESULTS)/6_final.,odb def v spef sdc): $(ECO_ROUTE_RESULTS)/6_final.gds ;

# The checks read the change's used spares, and its clocks are compared with release 1.3's
SPARES_USED = $(ECO_MAP)/used_spares.txt
ECO_CLOCKS_RESULTS = $(ECO_ROUTE_RESULTS)
SIM_TOP_STITCH_LOG = $(ECO_START)/logs/asap7/$(TOP)/base/3_3_place_gp.log

# The bench's latency and throughput figures come from the patched RTL and bench,
# the map-out cases in the in-order run
FIGURES_BENCH_SOURCES = $(ECO_SRC)
FIGURES_BENCH_TESTS = workload latency ordering full wrap ecc squash main_reset ring_reset window,cases random in_order,map_out
check-bench-figures: $(ECO_SRC)/applied
