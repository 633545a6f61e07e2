# Top level flow settings

export DESIGN_NAME = shakuhachi
export DESIGN_NICKNAME = shakuhachi
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/netlist.v
export SDC_FILE = constraints/shakuhachi_flow.sdc

# Bank abstract, from the routed bank, a timing view for each corner
BANK_VIEWS = $(WORK_HOME)/../shakuhachi_bank/views

# Libraries, both corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/shakuhachi_bank_slow.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/shakuhachi_bank_fast.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(BANK_VIEWS)/shakuhachi_bank.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/shakuhachi_bank_slow.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_GDS = $(WORK_HOME)/../shakuhachi_bank/results/asap7/shakuhachi_bank/base/6_final.gds
export GDS_ALLOW_EMPTY = fakeregfile.*

# DFFHQx4 has no scan twin, and the platform's own list would drop the SDFH flops
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDFL* ICG*

# Floorplan
include flow/shakuhachi/floorplan.mk
export MAX_ROUTING_LAYER = M7
export MACRO_PLACEMENT_TCL = flow/scripts/top_macros.tcl
export POST_MACRO_PLACE_TCL = flow/scripts/top_blockages.tcl
export PDN_TCL = flow/scripts/top_pdn.tcl
# Spine straps as width, spacing, pitch and offset (um); the pin rows skip their tracks
export TOP_STRAPS_M5 = 0.12 0.096 4.32 1.08
export TOP_STRAPS_M7 = 0.544 0.224 5.76 2.88
export FOOTPRINT_TCL = flow/scripts/top_pins.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_replace.tcl
export SCAN_ENABLE = scan_en

# Placement
export POST_GLOBAL_PLACE_TCL = flow/scripts/post_global_place.tcl
export SCAN_CHAINS = clk:40-46 ring_clk:47
export SCAN_SYNCHRONIZERS = *.meta*
export SCAN_BUFFER = BUFx2_ASAP7_75t_R
export PLACE_DENSITY = 0.55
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
export SPARE_CLOCKS = clk ring_clk
export SPARE_PITCH = 20
export SPARE_TILE_CELLS = 40
export SPARE_DISTANCE = 25
export SPARE_STRAP_LAYERS = M5
export SPARE_PLAN = $(WORK_HOME)/spares/plan.txt

# Clock tree
# Bound the skew, counted with each bank pin's own tree latency from the views.
# Without the bound the south banks' pins were clocked 38 ps before the north
# banks', and their registers ran up to 59 ps ahead of the spine's.
export CTS_ARGS = -max_skew 25

# Timing repair against the port budgets that follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/post_cts.tcl
export TIMING_SDC = constraints/shakuhachi_flow.sdc
export HOLD_SLACK_MARGIN = 15

# Reports
export SKIP_REPORT_METRICS = 1
