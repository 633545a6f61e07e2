# Worst path excerpts for the release record

WORST_PATHS_OUT ?= $(BUILD)/checks/worst_paths.rst
WORST_FLAT ?= $(BUILD)/checks/flat_timing
WORST_TOP ?= $(BUILD)/signoff/$(TOP)
WORST_BANK_FF ?= $(BUILD)/signoff/$(BANK)

# The bank's setup at SS comes from its own run at SS, the variant that make signoff writes
WORST_BANK_SS ?= $(BUILD)/signoff/$(BANK)_SS

.PHONY: worst-paths test-worst-paths

# The excerpts read what sign-off and flat-timing left and never start them.
# A missing or unreadable report fails the target and writes no file.
worst-paths:
	python3 scripts/worst_paths.py --out $(WORST_PATHS_OUT) \
	  --signoff $(BANK) setup $(WORST_BANK_SS)/timing/func/SS/setup.rpt \
	  --signoff $(BANK) hold $(WORST_BANK_FF)/timing/func/FF/hold.rpt \
	  --signoff $(TOP) setup $(WORST_TOP)/timing/func/SS/setup.rpt \
	  --signoff $(TOP) hold $(WORST_TOP)/timing/func/FF/hold.rpt \
	  --flat setup $(WORST_FLAT)/flat_slow_func.rpt \
	  --flat hold $(WORST_FLAT)/flat_fast_func.rpt

# The excerpts' own tests
test-worst-paths:
	python3 tests/test_worst_paths.py
