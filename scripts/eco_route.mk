# ECO routing of the routed top

# Start and edit. The edit step writes the edited database and its changed
# nets, one a line; the start is the released top that the edit was made on.
ECO_ROUTE_DIR ?= $(BUILD)/eco_route
ECO_ROUTE_START_ODB ?= $(TOP_RESULTS)/6_final.odb
ECO_ROUTE_START_SDC ?= $(TOP_RESULTS)/6_final.sdc
ECO_ROUTE_EDITED_ODB ?= $(ECO_ROUTE_DIR)/edited.odb
ECO_ROUTE_NETS ?= $(ECO_ROUTE_DIR)/changed_nets.txt
ECO_ROUTE_LEFS ?= $(CELL_LEFS) $(SRAM_LEF) $(BANK_BUILD)/views/$(BANK).lef
ECO_ROUTE_SCRIPTS = flow/scripts/eco_route.tcl flow/scripts/eco_route_scratch.tcl flow/scripts/eco_route_final.tcl \
  flow/scripts/eco_route_attributes.tcl scripts/def_splice.py scripts/check_rerouted.py

# Final results of the routed database as a flow variant of the top
ECO_ROUTE_VARIANT ?= eco_route
ECO_ROUTE_RESULTS = $(TOP_BUILD)/results/asap7/$(TOP)/$(ECO_ROUTE_VARIANT)
ECO_ROUTE_FINALS := odb def v spef gds sdc

# Route the changed nets and check that no other net changed: $(1) start
# database, $(2) edited database, $(3) changed nets, $(4) folder
define ECO_ROUTE
	@echo "ECO route: $$(grep -c . $(3)) changed nets of $(2)"
	@mkdir -p $(4)
	@DB_IN=$(1) DEF_OUT=$(4)/start.def NETLIST_OUT=$(4)/start.v $(PNR_RUN) flow/scripts/write_def.tcl \
	  > $(4)/start_def.log 2>&1 || { tail -5 $(4)/start_def.log ; exit 1 ; }
	@ECO_ROUTE_DB=$(2) ECO_ROUTE_NETS=$(3) ECO_ROUTE_OUT=$(4) ECO_ROUTE_THREADS=$(THREADS) ECO_ROUTE_LEFS="$(ECO_ROUTE_LEFS)" \
	  $(PNR_RUN) flow/scripts/eco_route.tcl > $(4)/eco_route.log 2>&1 ; status=$$? ; \
	  grep "^eco_route:" $(4)/eco_route.log ; \
	  test $$status -eq 0 || { tail -5 $(4)/eco_route.log ; exit 1 ; }
	@python3 scripts/check_rerouted.py --start $(4)/start.def --result $(4)/routed.def --nets $(3) \
	  --lef $(ECO_ROUTE_LEFS) --report $(4)/check_rerouted.txt > $(4)/check_rerouted.log 2>&1 ; status=$$? ; \
	  grep -v "^check_rerouted: reading" $(4)/check_rerouted.log ; exit $$status
endef

# Extract the routed database, and write its netlist, DEF and GDS, as the
# flow's last stage does: $(1) routed database, $(2) start constraints, $(3)
# log. The GDS is streamed from the DEF that the stage writes into the
# variant's results, for which the flow writes the technology file: a DEF
# streamed from another folder loses its vias.
define ECO_ROUTE_FINAL
	@echo "ECO route: final results of $(1) in $(ECO_ROUTE_RESULTS)"
	rm -rf $(ECO_ROUTE_RESULTS) $(subst /results/,/logs/,$(ECO_ROUTE_RESULTS)) \
	  $(subst /results/,/reports/,$(ECO_ROUTE_RESULTS)) $(subst /results/,/objects/,$(ECO_ROUTE_RESULTS))
	mkdir -p $(ECO_ROUTE_RESULTS) $(subst /results/,/logs/,$(ECO_ROUTE_RESULTS)) $(subst /results/,/reports/,$(ECO_ROUTE_RESULTS))
	cp $(1) $(ECO_ROUTE_RESULTS)/6_1_fill.odb
	cp $(2) $(ECO_ROUTE_RESULTS)/6_1_fill.sdc
	cp $(2) $(ECO_ROUTE_RESULTS)/6_final.sdc
	$(call FLOW,$(TOP)) FLOW_VARIANT=$(ECO_ROUTE_VARIANT) do-6_report do-gds > $(3) 2>&1 || { tail -20 $(3) ; exit 1 ; }
	@for kind in $(ECO_ROUTE_FINALS) ; do \
	  test -s $(ECO_ROUTE_RESULTS)/6_final.$$kind || { echo "ECO route: 6_final.$$kind is missing" ; exit 1 ; } ; \
	done
	@ls -l $(addprefix $(ECO_ROUTE_RESULTS)/6_final.,$(ECO_ROUTE_FINALS))
endef

.PHONY: eco-route eco-route-final test-eco-route

eco-route: $(ECO_ROUTE_DIR)/checked
eco-route-final: $(ECO_ROUTE_RESULTS)/6_final.gds

$(ECO_ROUTE_DIR)/checked: $(ECO_ROUTE_START_ODB) $(ECO_ROUTE_EDITED_ODB) $(ECO_ROUTE_NETS) $(ECO_ROUTE_SCRIPTS)
	@rm -f $@
	$(call ECO_ROUTE,$(ECO_ROUTE_START_ODB),$(ECO_ROUTE_EDITED_ODB),$(ECO_ROUTE_NETS),$(ECO_ROUTE_DIR))
	@touch $@

$(ECO_ROUTE_RESULTS)/6_final.gds: $(ECO_ROUTE_DIR)/checked $(ECO_ROUTE_START_SDC)
	$(call ECO_ROUTE_FINAL,$(ECO_ROUTE_DIR)/routed.odb,$(ECO_ROUTE_START_SDC),$(ECO_ROUTE_DIR)/final_flow.log)

# Trial edits of the start: one spare inverter into a free spare flop, or
# two hookups in each spare cluster, 140 nets over the spine
ECO_ROUTE_TRIAL_PREFIX = $(shell sed -n 's/^export SPARE_PREFIX *= *//p' flow/$(TOP)/config.mk)

.PHONY: eco-route-trial-small eco-route-trial-large
eco-route-trial-small eco-route-trial-large: eco-route-trial-%:
	@mkdir -p $(BUILD)/eco_route_trial_$*
	@SPARE_PREFIX=$(ECO_ROUTE_TRIAL_PREFIX) ECO_TRIAL_SIZE=$* ECO_TRIAL_DB_IN=$(ECO_ROUTE_START_ODB) \
	  ECO_TRIAL_DB_OUT=$(BUILD)/eco_route_trial_$*/edited.odb ECO_TRIAL_NETS=$(BUILD)/eco_route_trial_$*/changed_nets.txt \
	  $(PNR_RUN) flow/scripts/eco_route_trial.tcl > $(BUILD)/eco_route_trial_$*/trial.log 2>&1 \
	  || { tail -5 $(BUILD)/eco_route_trial_$*/trial.log ; exit 1 ; }
	@grep "^eco trial:" $(BUILD)/eco_route_trial_$*/trial.log
	$(call ECO_ROUTE,$(ECO_ROUTE_START_ODB),$(BUILD)/eco_route_trial_$*/edited.odb,$(BUILD)/eco_route_trial_$*/changed_nets.txt,$(BUILD)/eco_route_trial_$*)
	@touch $(BUILD)/eco_route_trial_$*/checked

# The scripts' own tests
test-eco-route:
	python3 tests/test_def_splice.py
	python3 tests/test_check_rerouted.py
