# Spare cells of both routed levels

SPARE_CHECKS := $(BUILD)/checks/spares
SPARE_BANK_DEF ?= $(BANK_BUILD)/$(BANK)_routed.def
SPARE_TOP_DEF ?= $(SIGNOFF_TOP_BUILD)/$(TOP)_routed.def
SPARE_BANK_LEF ?= $(BANK_BUILD)/views/$(BANK).lef

# Spares that a metal-only change wired into the logic, one name a line
SPARE_BANK_USED ?=
SPARE_TOP_USED ?=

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
	  $(if $(SPARE_BANK_USED),--used $(SPARE_BANK_USED)) --report $(SPARE_CHECKS)/bank.txt || status=1 ; \
	python3 scripts/check_spares.py $(SPARE_TOP_DEF) --settings flow/$(TOP)/config.mk --lef $(SPARE_BANK_LEF) \
	  $(SPARE_TOP_RULES) $(if $(SPARE_TOP_USED),--used $(SPARE_TOP_USED)) --report $(SPARE_CHECKS)/top.txt || status=1 ; \
	exit $$status

# The distance rule on the routed levels of another build, such as a release's,
# against the clusters that the flow would plan in them
SPARE_RELEASE_BUILD ?= $(BUILD)
SPARE_RELEASE_BANK_DEF ?= $(SPARE_RELEASE_BUILD)/$(BANK)/$(BANK)_routed.def
SPARE_RELEASE_TOP_DEF ?= $(SPARE_RELEASE_BUILD)/eco/$(TOP)_routed.def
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
