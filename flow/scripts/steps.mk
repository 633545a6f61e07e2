# Steps beside the stock flow

STEPS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# Partition views, one corner a session
.PHONY: views-slow views-typical views-fast placed-timing placed-check
views-slow:
	VIEW_CORNER=slow VIEW_LIBS="$(SLOW_LIB_FILES)" VIEW_LEF=1 $(OPENROAD_EXE) -no_splash -threads $(NUM_CORES) -exit $(STEPS_DIR)write_views.tcl

views-typical:
	VIEW_CORNER=typical VIEW_LIBS="$(TYPICAL_LIB_FILES)" VIEW_LEF=0 $(OPENROAD_EXE) -no_splash -threads $(NUM_CORES) -exit $(STEPS_DIR)write_views.tcl

views-fast:
	VIEW_CORNER=fast VIEW_LIBS="$(FAST_LIB_FILES)" VIEW_LEF=0 $(OPENROAD_EXE) -no_splash -threads $(NUM_CORES) -exit $(STEPS_DIR)write_views.tcl

# Slack of the placed design at both corners
placed-timing:
	$(OPENROAD_EXE) -no_splash -threads $(NUM_CORES) -exit $(STEPS_DIR)placed_timing.tcl

# Supplies and macros of the placed design
placed-check:
	$(OPENROAD_EXE) -no_splash -threads $(NUM_CORES) -exit $(STEPS_DIR)check_placed.tcl

# Timing ECO on the routed database, at both corners
.PHONY: eco
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 0
eco:
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(OPENROAD_EXE) -no_splash -threads $(NUM_CORES) -exit $(STEPS_DIR)eco.tcl

# Functional ECO on the routed database, from a patch script
.PHONY: eco-function
ECO_FUNCTION_SETUP_MARGIN ?= 60
ECO_FUNCTION_HOLD_MARGIN ?= 15
eco-function:
	ECO_PATCH_TCL=$(ECO_PATCH_TCL) ECO_FUNCTION_SETUP_MARGIN=$(ECO_FUNCTION_SETUP_MARGIN) \
	  ECO_FUNCTION_HOLD_MARGIN=$(ECO_FUNCTION_HOLD_MARGIN) $(OPENROAD_EXE) -no_splash -threads $(NUM_CORES) -exit $(STEPS_DIR)eco_function.tcl

# Trial of a metal-only change at global route, on the released parasitics
.PHONY: eco-trial
eco-trial:
	ECO_EDIT_TCL=$(ECO_EDIT_TCL) ECO_NETS=$(ECO_NETS) ECO_KEPT_SPEF=$(ECO_KEPT_SPEF) ECO_TRIAL_EXTRA=$(ECO_TRIAL_EXTRA) \
	  $(OPENROAD_EXE) -no_splash -threads $(NUM_CORES) -exit $(STEPS_DIR)eco_trial.tcl
