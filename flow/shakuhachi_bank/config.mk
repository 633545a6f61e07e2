# Bank partition flow settings

export DESIGN_NAME = shakuhachi_bank
export DESIGN_NICKNAME = shakuhachi_bank
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/netlist.v
export SDC_FILE = constraints/shakuhachi_bank_func.sdc

# Libraries, both corners with the register file's typical view in each
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# DFFHQx4 has no scan twin, and the platform's own list would drop the SDFH flops
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDFL* ICG*

# Floorplan
include flow/shakuhachi_bank/floorplan.mk
export MAX_ROUTING_LAYER = M6
export MACRO_PLACEMENT_TCL = flow/scripts/bank_macros.tcl
export PDN_TCL = flow/scripts/bank_pdn.tcl
export FOOTPRINT_TCL = flow/scripts/bank_pins.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_replace.tcl
export SCAN_ENABLE = scan_en

# Placement
export POST_GLOBAL_PLACE_TCL = flow/scripts/post_global_place.tcl
export SCAN_CHAINS = clk:0-9
export SCAN_SYNCHRONIZERS = *.meta*
export SCAN_BUFFER = BUFx2_ASAP7_75t_R
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Spare cells, inserted after the scan stitch and kept off the chains. Every
# tile of SPARE_PITCH um that holds SPARE_TILE_CELLS logic cells gets one
# cluster; each further clock gets its flops once, in the cluster nearest it.
export SPARE_PREFIX = spare_
export SPARE_CELLS = INVx2_ASAP7_75t_L:6 BUFx2_ASAP7_75t_L:3 NAND2x1_ASAP7_75t_L:4 NOR2x1_ASAP7_75t_L:4 \
  AOI21x1_ASAP7_75t_L:3 OAI21x1_ASAP7_75t_L:3 AOI22x1_ASAP7_75t_L:2 OAI22x1_ASAP7_75t_L:2 \
  XOR2x2_ASAP7_75t_L:1 XNOR2x2_ASAP7_75t_L:1 AO22x2_ASAP7_75t_L:2 SDFHx1_ASAP7_75t_R:4
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
export SPARE_TIE_FANOUT = 12
export SPARE_CLOCKS = clk
export SPARE_PITCH = 20
export SPARE_TILE_CELLS = 40
export SPARE_DISTANCE = 25
export SPARE_STRAP_LAYERS = M5
export SPARE_PLAN = $(WORK_HOME)/spares/plan.txt

# Clock tree
# Bound the skew, because the tree builder otherwise spends skew on timing, and the
# top balances its tree against this tree's latency as the views give it. With the
# bound the SRAM clock pins stay on the register tree and hold improves at FF.
export CTS_ARGS = -max_skew 25

# Timing repair against the port budgets that follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/post_cts.tcl
export TIMING_SDC = constraints/shakuhachi_bank_func.sdc
export HOLD_SLACK_MARGIN = 15

# Timing ECO on the routed bank
# Repair setup up to 90 ps in the flow's own timing. The spare clusters took 9 ps
# from the worst path at sign-off (the age check into valid_s2), and the ECO
# stage resizes about 80 cells to win it back with margin.
export ECO_SETUP_MARGIN = 90

# Reports
export SKIP_REPORT_METRICS = 1
