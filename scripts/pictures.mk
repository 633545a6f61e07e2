# Layout pictures

PICTURES := $(BUILD)/pictures
PICTURE_THREADS ?= 4
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(PICTURE_THREADS) -gui -exit

# The GUI exits with status 0 even where the script stops on an error, so a
# picture counts as made only when its log says that it was written; $(1) log, $(2) script's prefix
PICTURE_WRITTEN = grep -q "^$(2): wrote .* um a pixel" $(1) || { tail -5 $(1) ; exit 1 ; }

# Inputs: the routed levels and the bank's abstract
PICTURE_BANK_DEF ?= $(BANK_BUILD)/$(BANK)_routed.def
PICTURE_TOP_DEF ?= $(SIGNOFF_TOP_BUILD)/$(TOP)_routed.def
PICTURE_BANK_LEF ?= $(BANK_BUILD)/views/$(BANK).lef
PICTURE_BANKS = u_bank0 u_bank1 u_bank2 u_bank3

# The bank abstract's supply pins are M6 stripes across the whole bank, so the top hides M6 too
PICTURE_TOP_HIDE = M6 M7 M8 M9

.PHONY: pictures

# These targets read what the flow left and never start it, so that a picture
# cannot set off a new route. A missing file fails the picture.
pictures: $(PICTURES)/bank_routed.png $(PICTURES)/top_routed.png $(PICTURES)/top_routed_banks.png \
  $(PICTURES)/bank_congestion.png $(PICTURES)/top_congestion.png $(PICTURES)/top_ir_drop.png \
  $(PICTURES)/bank_spares.png $(PICTURES)/top_spares.png

$(PICTURES)/bank_routed.png: FORCE
	@mkdir -p $(PICTURES)
	@echo "pictures: $(BANK) after routing"
	@test -f $(PICTURE_BANK_DEF) || { echo "pictures: no $(PICTURE_BANK_DEF)" ; exit 1 ; }
	@LAYOUT_DEF=$(PICTURE_BANK_DEF) LAYOUT_PNG=$@ LAYOUT_WIDTH=1200 \
	  $(PICTURE_RUN) scripts/layout_picture.tcl > $(PICTURES)/bank_routed.log 2>&1 \
	  || { tail -5 $(PICTURES)/bank_routed.log ; exit 1 ; }
	@grep "^layout: wrote" $(PICTURES)/bank_routed.log

$(PICTURES)/top_routed.png: FORCE
	@mkdir -p $(PICTURES)
	@echo "pictures: $(TOP) after routing, banks as outlines"
	@test -f $(PICTURE_TOP_DEF) || { echo "pictures: no $(PICTURE_TOP_DEF)" ; exit 1 ; }
	@test -f $(PICTURE_BANK_LEF) || { echo "pictures: no $(PICTURE_BANK_LEF)" ; exit 1 ; }
	@LAYOUT_DEF=$(PICTURE_TOP_DEF) LAYOUT_PNG=$@ LAYOUT_WIDTH=1400 LAYOUT_BLOCK_LEFS=$(PICTURE_BANK_LEF) \
	  LAYOUT_LABELS="$(PICTURE_BANKS)" LAYOUT_OBSTRUCTIONS=0 LAYOUT_HIDE="$(PICTURE_TOP_HIDE)" \
	  $(PICTURE_RUN) scripts/layout_picture.tcl > $(PICTURES)/top_routed.log 2>&1 \
	  || { tail -5 $(PICTURES)/top_routed.log ; exit 1 ; }
	@$(call PICTURE_WRITTEN,$(PICTURES)/top_routed.log,layout)
	@grep "^layout: wrote" $(PICTURES)/top_routed.log

# Each level with its spare clusters marked
PICTURE_SPARES = $(shell sed -n 's/^export SPARE_PREFIX *= *//p' flow/$(BANK)/config.mk)

$(PICTURES)/bank_spares.png: FORCE
	@mkdir -p $(PICTURES)
	@echo "pictures: $(BANK) spare clusters"
	@test -f $(PICTURE_BANK_DEF) || { echo "pictures: no $(PICTURE_BANK_DEF)" ; exit 1 ; }
	@LAYOUT_DEF=$(PICTURE_BANK_DEF) LAYOUT_PNG=$@ LAYOUT_WIDTH=1200 LAYOUT_SPARES=$(PICTURE_SPARES) \
	  $(PICTURE_RUN) scripts/layout_picture.tcl > $(PICTURES)/bank_spares.log 2>&1 \
	  || { tail -5 $(PICTURES)/bank_spares.log ; exit 1 ; }
	@$(call PICTURE_WRITTEN,$(PICTURES)/bank_spares.log,layout)
	@grep "^layout: \(marked [0-9]* spare\|wrote\)" $(PICTURES)/bank_spares.log

$(PICTURES)/top_spares.png: FORCE
	@mkdir -p $(PICTURES)
	@echo "pictures: $(TOP) spare clusters, banks as outlines"
	@test -f $(PICTURE_TOP_DEF) || { echo "pictures: no $(PICTURE_TOP_DEF)" ; exit 1 ; }
	@test -f $(PICTURE_BANK_LEF) || { echo "pictures: no $(PICTURE_BANK_LEF)" ; exit 1 ; }
	@LAYOUT_DEF=$(PICTURE_TOP_DEF) LAYOUT_PNG=$@ LAYOUT_WIDTH=1400 LAYOUT_BLOCK_LEFS=$(PICTURE_BANK_LEF) \
	  LAYOUT_LABELS="$(PICTURE_BANKS)" LAYOUT_OBSTRUCTIONS=0 LAYOUT_HIDE="$(PICTURE_TOP_HIDE)" LAYOUT_SPARES=$(PICTURE_SPARES) \
	  $(PICTURE_RUN) scripts/layout_picture.tcl > $(PICTURES)/top_spares.log 2>&1 \
	  || { tail -5 $(PICTURES)/top_spares.log ; exit 1 ; }
	@$(call PICTURE_WRITTEN,$(PICTURES)/top_spares.log,layout)
	@grep "^layout: \(marked [0-9]* spare\|wrote\)" $(PICTURES)/top_spares.log

# The banks' cells come from the bank's own DEF, placed, without the bank's wires
$(PICTURES)/top_routed_banks.png: FORCE
	@mkdir -p $(PICTURES)
	@echo "pictures: $(TOP) after routing, with each bank's cells"
	@test -f $(PICTURE_TOP_DEF) || { echo "pictures: no $(PICTURE_TOP_DEF)" ; exit 1 ; }
	@test -f $(PICTURE_BANK_DEF) || { echo "pictures: no $(PICTURE_BANK_DEF)" ; exit 1 ; }
	@LAYOUT_DEF=$(PICTURE_TOP_DEF) LAYOUT_PNG=$@ LAYOUT_WIDTH=1100 LAYOUT_BLOCK_LEFS=$(PICTURE_BANK_LEF) \
	  LAYOUT_BLOCK_DEFS=$(BANK)=$(PICTURE_BANK_DEF) LAYOUT_LABELS="$(PICTURE_BANKS)" LAYOUT_OBSTRUCTIONS=0 \
	  LAYOUT_HIDE="$(PICTURE_TOP_HIDE)" \
	  $(PICTURE_RUN) scripts/layout_picture.tcl > $(PICTURES)/top_routed_banks.log 2>&1 \
	  || { tail -5 $(PICTURES)/top_routed_banks.log ; exit 1 ; }
	@$(call PICTURE_WRITTEN,$(PICTURES)/top_routed_banks.log,layout)
	@grep "^layout: \(placed\|wrote\)" $(PICTURES)/top_routed_banks.log

# OpenROAD's own global route of the bank on the bank's layers
$(PICTURES)/bank_congestion.png $(PICTURES)/bank_congestion.txt &: FORCE
	@mkdir -p $(PICTURES)
	@echo "pictures: $(BANK) routing congestion"
	@test -f $(PICTURE_BANK_DEF) || { echo "pictures: no $(PICTURE_BANK_DEF)" ; exit 1 ; }
	@CONGESTION_DEF=$(PICTURE_BANK_DEF) CONGESTION_PNG=$(PICTURES)/bank_congestion.png \
	  CONGESTION_REPORT=$(PICTURES)/bank_congestion.txt CONGESTION_LAYERS=M2-M6 \
	  $(PICTURE_RUN) scripts/congestion_picture.tcl > $(PICTURES)/bank_congestion_run.log 2>&1 \
	  || { tail -5 $(PICTURES)/bank_congestion_run.log ; exit 1 ; }
	@$(call PICTURE_WRITTEN,$(PICTURES)/bank_congestion_run.log,congestion)
	@grep "^congestion: \(Total\|wrote\)" $(PICTURES)/bank_congestion_run.log

# OpenROAD's own global route of the top on the top's layers, the banks as blocks
PICTURE_TOP_CONGESTION_DEF ?= $(PICTURE_TOP_DEF)

$(PICTURES)/top_congestion.png $(PICTURES)/top_congestion.txt &: FORCE
	@mkdir -p $(PICTURES)
	@echo "pictures: $(TOP) routing congestion"
	@test -f $(PICTURE_TOP_CONGESTION_DEF) || { echo "pictures: no $(PICTURE_TOP_CONGESTION_DEF)" ; exit 1 ; }
	@test -f $(PICTURE_BANK_LEF) || { echo "pictures: no $(PICTURE_BANK_LEF)" ; exit 1 ; }
	@CONGESTION_DEF=$(PICTURE_TOP_CONGESTION_DEF) CONGESTION_PNG=$(PICTURES)/top_congestion.png \
	  CONGESTION_REPORT=$(PICTURES)/top_congestion.txt CONGESTION_LAYERS=M2-M7 CONGESTION_WIDTH=1100 \
	  CONGESTION_EXTRA_LEFS=$(PICTURE_BANK_LEF) \
	  $(PICTURE_RUN) scripts/congestion_picture.tcl > $(PICTURES)/top_congestion_run.log 2>&1 \
	  || { tail -5 $(PICTURES)/top_congestion_run.log ; exit 1 ; }
	@$(call PICTURE_WRITTEN,$(PICTURES)/top_congestion_run.log,congestion)
	@grep "^congestion: \(Total\|wrote\)" $(PICTURES)/top_congestion_run.log

# Static IR drop of the top's whole sign-off run, at its corner (SS, 0.63 V), on a
# scale that ends at the top's 2.7 % share
PICTURE_IR = $(BUILD)/signoff/$(TOP)/ir

$(PICTURES)/top_ir_drop.png: FORCE
	@mkdir -p $(PICTURES)
	@echo "pictures: $(TOP) static IR drop, VDD and VSS"
	python3 scripts/ir_picture.py --vdd $(PICTURE_IR)/VDD.voltage.csv --vss $(PICTURE_IR)/VSS.voltage.csv \
	  --def $(PICTURE_TOP_DEF) --block-lef $(PICTURE_BANK_LEF) --supply 0.63 --limit-pct 2.7 --output $@
