# Spare cells of both routed levels

SPARE_CHECKS := $(BUILD)/checks/spares
SPARE_BANK_DEF ?= $(BANK_BUILD)/$(BANK)_routed.def
SPARE_TOP_DEF ?= $(SIGNOFF_TOP_BUILD)/$(TOP)_routed.def
SPARE_BANK_LEF ?= $(BANK_BUILD)/views/$(BANK).lef

# A metal-only change lists the spares that it wired into the logic, a line
# each: instance, type, cluster and function. With a list, the distance rule
# is judged on the clusters of the release whose routed level the change was
# made on, since a cluster that gave up a type is no longer complete.
SPARES_USED ?=
SPARES_RELEASE_DEF ?= $(BUILD)/release_1_3/build/$(TOP)/$(TOP)_routed.def
SPARES_BANK_USED ?=
SPARES_BANK_RELEASE_DEF ?= $(BUILD)/release_1_3/build/$(BANK)/$(BANK)_routed.def

# Used spare flops kept off the scan chains, a line each: instance and reason
SPARES_SCAN_EXEMPT ?=

# The top's ring and test ports stand at the channel mouths, and their port
# buffers and repeaters in the channels, under soft blockages that keep the
# logic out; the distance rule leaves those buffers out
SPARE_TOP_RULES := --channel-buffers

.PHONY: check-spares spare-plan-release

# These targets read what the flow left and never start it. A missing file fails the check.
check-spares:
	@mkdir -p $(SPARE_CHECKS)
	@status=0 ; \
	python3 scripts/check_spares.py $(SPARE_BANK_DEF) --settings flow/$(BANK)/config.mk \
	  $(if $(SPARES_BANK_USED),--used $(SPARES_BANK_USED) --release-def $(SPARES_BANK_RELEASE_DEF)) \
	  --report $(SPARE_CHECKS)/bank.txt --summary $(SPARE_CHECKS)/bank_summary.txt || status=1 ; \
	python3 scripts/check_spares.py $(SPARE_TOP_DEF) --settings flow/$(TOP)/config.mk --lef $(SPARE_BANK_LEF) \
	  $(SPARE_TOP_RULES) $(if $(SPARES_USED),--used $(SPARES_USED) --release-def $(SPARES_RELEASE_DEF)) \
	  --report $(SPARE_CHECKS)/top.txt --summary $(SPARE_CHECKS)/top_summary.txt || status=1 ; \
	echo "summaries: $(SPARE_CHECKS)/bank_summary.txt $(SPARE_CHECKS)/top_summary.txt" ; \
	exit $$status

# The distance rule on the routed levels of another build, such as a release's,
# against the clusters that the flow would plan in them
SPARE_RELEASE_BUILD ?= $(BUILD)
SPARE_RELEASE_BANK_DEF ?= $(SPARE_RELEASE_BUILD)/$(BANK)/$(BANK)_routed.def
SPARE_RELEASE_TOP_DEF ?= $(SPARE_RELEASE_BUILD)/$(TOP)/$(TOP)_routed.def
SPARE_RELEASE_BANK_LEF ?= $(SPARE_RELEASE_BUILD)/$(BANK)/views/$(BANK).lef

spare-plan-release:
	@mkdir -p $(SPARE_CHECKS)/release
	SPARE_DEF=$(SPARE_RELEASE_BANK_DEF) SPARE_LEFS="$(CELL_LEFS) $(SRAM_LEF)" SPARE_SETTINGS=flow/$(BANK)/config.mk \
	  SPARE_PLAN=$(SPARE_CHECKS)/release/bank_plan.txt $(PNR_RUN) flow/scripts/spare_plan.tcl > $(SPARE_CHECKS)/release/bank_plan.log 2>&1 \
	  || { tail -5 $(SPARE_CHECKS)/release/bank_plan.log ; exit 1 ; }
	SPARE_DEF=$(SPARE_RELEASE_TOP_DEF) SPARE_LEFS="$(CELL_LEFS) $(SRAM_LEF) $(SPARE_RELEASE_BANK_LEF)" SPARE_SETTINGS=flow/$(TOP)/config.mk \
	  SPARE_PLAN=$(SPARE_CHECKS)/release/top_plan.txt $(PNR_RUN) flow/scripts/spare_plan.tcl > $(SPARE_CHECKS)/release/top_plan.log 2>&1 \
	  || { tail -5 $(SPARE_CHECKS)/release/top_plan.log ; exit 1 ; }
	@grep "spares:" $(SPARE_CHECKS)/release/bank_plan.log $(SPARE_CHECKS)/release/top_plan.log
	@status=0 ; \
	python3 scripts/check_spares.py $(SPARE_RELEASE_BANK_DEF) --settings flow/$(BANK)/config.mk \
	  --plan $(SPARE_CHECKS)/release/bank_plan.txt --farthest 12 --report $(SPARE_CHECKS)/release/bank.txt || status=1 ; \
	python3 scripts/check_spares.py $(SPARE_RELEASE_TOP_DEF) --settings flow/$(TOP)/config.mk --lef $(SPARE_RELEASE_BANK_LEF) \
	  --plan $(SPARE_CHECKS)/release/top_plan.txt --farthest 12 \
	  $(SPARE_TOP_RULES) --report $(SPARE_CHECKS)/release/top.txt || status=1 ; \
	exit $$status
