# Start of the next release: release 1.3 built from its own commit

RELEASE_START_COMMIT := e36f0a8
RELEASE_START := $(BUILD)/release_1_3
RELEASE_START_SOURCE := $(RELEASE_START)/source
RELEASE_START_BUILD := $(RELEASE_START)/build
RELEASE_START_DONE := $(RELEASE_START)/built
RELEASE_START_THREADS ?= $(THREADS)

# Routed levels of release 1.3, each with its final database
RELEASE_START_BANK_RESULTS := $(RELEASE_START_BUILD)/$(BANK)/results/asap7/$(BANK)/base
RELEASE_START_TOP_RESULTS := $(RELEASE_START_BUILD)/$(TOP)/results/asap7/$(TOP)/base
RELEASE_START_BANK_DEF := $(RELEASE_START_BUILD)/$(BANK)/$(BANK)_routed.def
RELEASE_START_TOP_DEF := $(RELEASE_START_BUILD)/$(TOP)/$(TOP)_routed.def
RELEASE_START_FINAL := $(foreach results,$(RELEASE_START_BANK_RESULTS) $(RELEASE_START_TOP_RESULTS),\
  $(addprefix $(results)/6_final.,odb def v gds spef sdc))
RELEASE_START_VIEWS := $(RELEASE_START_BUILD)/$(BANK)/views/$(BANK).lef \
  $(foreach corner,slow typical fast,$(RELEASE_START_BUILD)/$(BANK)/views/$(BANK)_$(corner).lib)
# The bank of release 1.2, which release 1.3's own release start builds from
# b90d37b: the bank's footprint has been kept since then, and release 1.4's
# bank is release 1.3's unchanged, so its frozen check starts from 1.2
RELEASE_START_BANK_1_2_DEF := $(RELEASE_START_BUILD)/release_1_2/build/$(BANK)/$(BANK)_routed.def
RELEASE_START_FILES := $(RELEASE_START_BANK_DEF) $(RELEASE_START_TOP_DEF) $(RELEASE_START_FINAL) $(RELEASE_START_VIEWS) \
  $(RELEASE_START_BANK_1_2_DEF)

# The inner make must not inherit this make's flags, jobs or variables on the
# command line. Its own release start reads this repository's history from the
# extracted tree, which is no checkout, so it gets the repository's folder
RELEASE_START_GIT_DIR := $(shell git rev-parse --absolute-git-dir)
RELEASE_START_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES GIT_DIR=$(RELEASE_START_GIT_DIR) \
  make --no-print-directory

.PHONY: release-start
release-start: $(RELEASE_START_DONE)

# Record the commit's tree and the inner make's goals, so that the build is
# redone only when either changes
RELEASE_START_GOALS := route-bank abstract-bank route-top release-start

$(RELEASE_START)/stamp: FORCE
	@mkdir -p $(dir $@)
	@{ git rev-parse --verify $(RELEASE_START_COMMIT)^{tree} && echo '$(RELEASE_START_GOALS)' ; } > $@.new
	@if cmp -s $@.new $@ ; then rm -f $@.new ; else mv -f $@.new $@ ; echo "stamp: release 1.3 ($(RELEASE_START_COMMIT)) changed" ; fi

# Extract the commit's files alone, then build with its own Makefile
$(RELEASE_START_DONE): $(RELEASE_START)/stamp
	@echo "release 1.3: build commit $(RELEASE_START_COMMIT) in $(RELEASE_START) on $(RELEASE_START_THREADS) threads"
	rm -rf $(RELEASE_START_SOURCE) $(RELEASE_START_BUILD) $@
	mkdir -p $(RELEASE_START_SOURCE) $(RELEASE_START_BUILD)
	git archive --format=tar $(RELEASE_START_COMMIT) | tar -x -C $(RELEASE_START_SOURCE)
	$(RELEASE_START_MAKE) -C $(RELEASE_START_SOURCE) BUILD=$(abspath $(RELEASE_START_BUILD)) \
	  THREADS=$(RELEASE_START_THREADS) $(RELEASE_START_GOALS) > $(RELEASE_START)/build.log 2>&1 \
	  || { tail -30 $(RELEASE_START)/build.log ; exit 1 ; }
	@status=0 ; for file in $(RELEASE_START_FILES) ; do \
	  test -s $$file || { echo "release 1.3: $$file is missing or empty" ; status=1 ; } ; \
	done ; exit $$status
	sha256sum $(RELEASE_START_FILES) > $(RELEASE_START)/final.sha256
	sha256sum $(RELEASE_START_BANK_DEF) $(RELEASE_START_TOP_DEF)
	touch $@

# Build release 1.3 first where the release comparisons judge against it
ifeq ($(abspath $(RELEASE_BUILD)),$(abspath $(RELEASE_START_BUILD)))
check-bank-release check-top-release: $(RELEASE_START_DONE)
endif

# SRAM places in the bank and the top's bump model, both as in release 1.3
FOOTPRINT_OUT ?= $(BUILD)/checks/footprint
FOOTPRINT_SRAM := $(basename $(notdir $(SRAM_LEF)))
FOOTPRINT_SRAMS := 8

.PHONY: check-footprint test-footprint
check-footprint: $(BANK_BUILD)/$(BANK)_routed.def $(RELEASE_START_DONE)
	@mkdir -p $(FOOTPRINT_OUT)
	python3 scripts/check_footprint.py --release-def $(RELEASE_START_BANK_DEF) --def $(BANK_BUILD)/$(BANK)_routed.def \
	  --cell $(FOOTPRINT_SRAM) --count $(FOOTPRINT_SRAMS) \
	  --release-bumps $(RELEASE_START_SOURCE)/signoff/$(TOP)_bumps.toml --bumps signoff/$(TOP)_bumps.toml \
	  --summary $(FOOTPRINT_OUT)/summary.txt

# The check's own tests
test-footprint:
	python3 tests/test_check_footprint.py

# Clocks of a changed top against release 1.3's
include scripts/clock_compare.mk
