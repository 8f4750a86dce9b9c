PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BLOCK_DIR := $(PROJECT_DIR)/flow/qr_tile
LIB_DIR_FLOW := $(PROJECT_DIR)/flow/lib

export DESIGN_NAME = qr_tile
export DESIGN_NICKNAME = qr_tile
export PLATFORM = asap7

# sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.v) $(wildcard $(PROJECT_DIR)/rtl/tile/*.v))
export SDC_FILE = $(BLOCK_DIR)/flow.sdc
export FUNC_SDC = $(BLOCK_DIR)/func.sdc
export ADDITIONAL_LEFS = $(shell $(LIB_DIR_FLOW)/memories.sh lef)
export ADDITIONAL_LIBS = $(shell $(LIB_DIR_FLOW)/memories.sh lib)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = RVT LVT SLVT

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176

# floorplan
export DIE_AREA = 0 0 147.96 136.35
export CORE_AREA = 1.08 1.08 146.88 135.27
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(BLOCK_DIR)/keepout.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(LIB_DIR_FLOW)/scan_swap.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export FOOTPRINT_TCL = $(BLOCK_DIR)/ties.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_PINS_ARGS = -exclude left:* -exclude right:* -exclude top:* -min_distance 4 -min_distance_in_tracks
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LIB_DIR_FLOW)/scan_stitch.tcl
export SCAN_CHAINS = clk 0 clk 1
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(LIB_DIR_FLOW)/connect.tcl
export POST_RESIZE_TCL = $(LIB_DIR_FLOW)/connect.tcl
export POST_DETAIL_PLACE_TCL = $(LIB_DIR_FLOW)/connect.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(LIB_DIR_FLOW)/connect.tcl

# repair
# The routed wires of the band cost up to 70 ps against global routing, so
# setup is repaired with 20 ps in hand. Slew is repaired to 80% of the 320 ps
# limit, since the routed lanes' high-fanout nets exceed their estimates.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export SKIP_LAST_GASP = 0

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LIB_DIR_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(LIB_DIR_FLOW)/post_cts.tcl

# views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# routing
# With the platform's flat 25% derating, global routing kept about 550
# overflow at the middle of the band, where the nets of both lanes and the
# read data of all ten macros cross. The layer adjustments of pre_grt.tcl
# bring it to none. Slew, setup and hold are repaired again on the global
# route's parasitics, and the ECO on the routed database takes what is left.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/pre_grt.tcl
export SKIP_INCREMENTAL_REPAIR = 0

# detailed routing
# The router left 22 to 46 violations from its 17th round on, and its rounds
# after the 30th took up to ten minutes each, so it stops after 20 rounds and
# the violations left are listed with the run.
export DETAILED_ROUTE_END_ITERATION = 20
