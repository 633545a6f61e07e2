# Bank and top of this build against those of a release build

# Release 1.3 as make release-start builds it, unless another build is named
RELEASE_BUILD ?= $(RELEASE_START_BUILD)
RELEASE_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
BANK_RELEASE_OUT ?= $(BUILD)/checks/bank_release
BANK_RELEASE_PYTHON ?= $(RELEASE_PYTHON)
TOP_RELEASE_OUT ?= $(BUILD)/checks/top_release

.PHONY: check-bank-release check-top-release test-bank-release

# The check never starts this build's flow, and starts the release build only
# when it is the default (see scripts/release_start.mk). The GDS is compared by
# a flat XOR of every layer, which takes a few minutes on the routed bank.
check-bank-release:
	@test -n "$(RELEASE_BUILD)" || { echo "check-bank-release: set RELEASE_BUILD to the previous release's build folder" ; exit 1 ; }
	@mkdir -p $(BANK_RELEASE_OUT)
	$(BANK_RELEASE_PYTHON) scripts/compare_bank_release.py --release $(RELEASE_BUILD) --build $(BUILD) --bank $(BANK) \
	  --summary $(BANK_RELEASE_OUT)/summary.txt > $(BANK_RELEASE_OUT)/compare.log 2>&1 \
	  || { tail -30 $(BANK_RELEASE_OUT)/compare.log ; exit 1 ; }
	@tail -1 $(BANK_RELEASE_OUT)/summary.txt

# Routed top against the release's, before an ECO starts from it. The top's
# GDS holds the four banks as well, so its XOR takes several times the bank's.
check-top-release:
	@test -n "$(RELEASE_BUILD)" || { echo "check-top-release: set RELEASE_BUILD to the release's build folder" ; exit 1 ; }
	@mkdir -p $(TOP_RELEASE_OUT)
	$(RELEASE_PYTHON) scripts/compare_bank_release.py --level top --release $(RELEASE_BUILD) --build $(BUILD) --top $(TOP) \
	  --summary $(TOP_RELEASE_OUT)/summary.txt > $(TOP_RELEASE_OUT)/compare.log 2>&1 \
	  || { tail -30 $(TOP_RELEASE_OUT)/compare.log ; exit 1 ; }
	@tail -1 $(TOP_RELEASE_OUT)/summary.txt

# The comparison's own tests
test-bank-release:
	PYTHON_EXE=$(BANK_RELEASE_PYTHON) $(BANK_RELEASE_PYTHON) tests/test_compare_bank_release.py
