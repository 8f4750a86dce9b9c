PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BLOCK_DIR := $(PROJECT_DIR)/flow/turriff_qr
LIB_DIR_FLOW := $(PROJECT_DIR)/flow/lib
export TILE_VIEWS := $(PROJECT_DIR)/build/qr_tile/final

export DESIGN_NAME = turriff_qr
export DESIGN_NICKNAME = turriff_qr
export PLATFORM = asap7

# sources
# The tile is a black box here. Its placed abstract stands in for it from the
# floorplan on.
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.v) $(wildcard $(PROJECT_DIR)/rtl/tile/*.v) $(wildcard $(PROJECT_DIR)/rtl/top/*.v))
export SYNTH_BLACKBOXES = qr_tile
export SDC_FILE = $(BLOCK_DIR)/flow.sdc
export FUNC_SDC = $(BLOCK_DIR)/func.sdc
export ADDITIONAL_LEFS = $(shell $(LIB_DIR_FLOW)/memories.sh lef) $(TILE_VIEWS)/qr_tile.lef
export ADDITIONAL_LIBS = $(shell $(LIB_DIR_FLOW)/memories.sh lib)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TILE_VIEWS)/qr_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TILE_VIEWS)/qr_tile_fast.lib
export ASAP7_USE_VT = RVT LVT SLVT

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176

# The seed table of the reciprocal square root is a 128-word ROM (6,016 bits),
# which synthesis maps to gates. The flow stops at 4,096 bits by default.
export SYNTH_MEMORY_MAX_BITS = 8192

# floorplan
export DIE_AREA = 0 0 632.88 311.31
export CORE_AREA = 1.08 1.08 631.8 310.23
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/tiles.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.08
# Rows stop one row short of the tiles' 1.08 um grid halo, where the strip's
# M5 straps end. A rail on the halo's edge got no via to M5 and fed the
# strip's top row along 0.018 um of M1 and M2 (24.2% VSS drop in
# turriff_qr_route_2).
export MACRO_ROWS_HALO_Y = 1.35
export POST_FLOORPLAN_TCL = $(LIB_DIR_FLOW)/scan_swap.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export IO_CONSTRAINTS = $(BLOCK_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/post_global_place.tcl
export SCAN_CHAINS = clk 16 clk 17 axi_aclk 18 clk 19 clk 20
export TNS_END_PERCENT = 100

# The resizer buffers long wires where they run, some of them over a tile,
# up to 70 um from the nearest row and beyond the detailed placer's default
# reach of 100 rows (DPL-0036), so its reach is given in microns.
export DETAIL_PLACEMENT_ARGS = -max_displacement {300 120}
export POST_RESIZE_TCL = $(LIB_DIR_FLOW)/connect.tcl
export POST_DETAIL_PLACE_TCL = $(LIB_DIR_FLOW)/connect.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(LIB_DIR_FLOW)/connect.tcl

# repair
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15
export SKIP_LAST_GASP = 0

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BLOCK_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/post_cts.tcl

# final report and GDS
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report.
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final_rc.tcl
export ADDITIONAL_GDS = $(TILE_VIEWS)/qr_tile.gds
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TILE_VIEWS)/qr_tile_typical.lib

# routing
# Timing is repaired on the routed database by the ECO stage rather than
# after global routing, whose incremental rounds after repair took hours on
# the tile. Detailed routing stops after 20 rounds, as on the tile, and the
# violations left are listed with the run.
export SKIP_INCREMENTAL_REPAIR = 1
export DETAILED_ROUTE_END_ITERATION = 20
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/pre_grt.tcl
