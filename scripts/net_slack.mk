# Worst slack through each net that the metal-only change connects, on the
# changed top and, for the nets that release 1.3 already held, on release
# 1.3's top: setup at SS and hold at FF, in func mode, each corner in a
# session of its own, both tops timed with release 1.3's bank views

NET_SLACK_OUT ?= $(BUILD)/checks/net_slack
NET_SLACK_NETS ?= $(ECO_MAP)/changed_nets.txt
NET_SLACK_SDC := constraints/$(TOP)_func.sdc constraints/scan_off.sdc
NET_SLACK_LIBS_SS = $(CHECK_LIBS_slow) $(ECO_CLOCKS_VIEWS)/$(BANK)_slow.lib
NET_SLACK_LIBS_FF = $(CHECK_LIBS_fast) $(ECO_CLOCKS_VIEWS)/$(BANK)_fast.lib
NET_SLACK_TIMEOUT ?= 900

.PHONY: eco-net-slack test-net-slack

# One session: $(1) side, $(2) corner, $(3) database, $(4) parasitics
define NET_SLACK_RUN
	@echo "net slack: $(1) top at $(2), log in $(NET_SLACK_OUT)/$(1)_$(2).log"
	@rm -f $(NET_SLACK_OUT)/$(1)_$(2).txt
	@NET_SLACK_LEVEL=$(1) NET_SLACK_CORNER=$(2) NET_SLACK_LIBS="$(NET_SLACK_LIBS_$(2))" NET_SLACK_DB=$(3) \
	  NET_SLACK_SPEF=$(4) NET_SLACK_SDC="$(NET_SLACK_SDC)" NET_SLACK_NETS=$(NET_SLACK_NETS) \
	  NET_SLACK_OUT=$(NET_SLACK_OUT)/$(1)_$(2).txt timeout $(NET_SLACK_TIMEOUT) $(PNR_RUN) scripts/net_slack.tcl \
	  > $(NET_SLACK_OUT)/$(1)_$(2).log 2>&1 || { tail -5 $(NET_SLACK_OUT)/$(1)_$(2).log ; exit 1 ; }
endef

# The report never starts a flow for either top; a missing file fails it
eco-net-slack: $(ECO_MAP)/edit.tcl
	@mkdir -p $(NET_SLACK_OUT)
	@test -s $(NET_SLACK_NETS) || { echo "eco-net-slack: no changed net list $(NET_SLACK_NETS)" ; exit 1 ; }
	$(call NET_SLACK_RUN,changed,SS,$(ECO_CLOCKS_DB),$(ECO_CLOCKS_SPEF))
	$(call NET_SLACK_RUN,changed,FF,$(ECO_CLOCKS_DB),$(ECO_CLOCKS_SPEF))
	$(call NET_SLACK_RUN,release,SS,$(ECO_CLOCKS_RELEASE_DB),$(ECO_CLOCKS_RELEASE_SPEF))
	$(call NET_SLACK_RUN,release,FF,$(ECO_CLOCKS_RELEASE_DB),$(ECO_CLOCKS_RELEASE_SPEF))
	python3 scripts/net_slack.py --nets $(NET_SLACK_NETS) \
	  --changed $(NET_SLACK_OUT)/changed_SS.txt $(NET_SLACK_OUT)/changed_FF.txt \
	  --release $(NET_SLACK_OUT)/release_SS.txt $(NET_SLACK_OUT)/release_FF.txt \
	  --summary $(NET_SLACK_OUT)/summary.txt --table $(NET_SLACK_OUT)/table.txt

ifeq ($(abspath $(ECO_CLOCKS_RELEASE_RESULTS)),$(abspath $(RELEASE_START_TOP_RESULTS)))
eco-net-slack: $(RELEASE_START_DONE)
endif

# The report's own tests
test: test-net-slack

test-net-slack:
	python3 tests/test_net_slack.py
