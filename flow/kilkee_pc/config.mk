export LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OUTLINE ?= $(LAYOUT_DIR)/outline.mk
include $(OUTLINE)

export DESIGN_NAME = kilkee_pc
export PLATFORM = ihp-sg13g2
export SDC_FILE ?= $(LAYOUT_DIR)/../constraints/kilkee_pc.sdc

# LIBRARIES

SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RAM_2P = RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(SRAM)/lef/$(RAM_2P).lef $(LANE_ABSTRACT)/kilkee_lane.lef
export ADDITIONAL_GDS = $(SRAM)/gds/$(RAM_2P).gds $(wildcard $(LANE_ABSTRACT)/kilkee_lane.gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM)/lib/$(RAM_2P)_slow_1p08V_125C.lib $(LANE_ABSTRACT)/kilkee_lane_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM)/lib/$(RAM_2P)_fast_1p32V_m55C.lib $(LANE_ABSTRACT)/kilkee_lane_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# FLOORPLAN

export DIE_AREA = $(TOP_DIE_AREA)
export CORE_AREA = $(TOP_CORE_AREA)
export MAKE_TRACKS = $(LAYOUT_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(LAYOUT_DIR)/common/routing.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/kilkee_pc/macros.tcl
export MACRO_PLACE_HALO = 10.08 7.56
export POST_MACRO_PLACE_TCL = $(LAYOUT_DIR)/kilkee_pc/pins.tcl
export TAPCELL_TCL = $(LAYOUT_DIR)/common/rows.tcl
export PDN_TCL = $(LAYOUT_DIR)/kilkee_pc/pdn.tcl
export POST_PDN_TCL = $(LAYOUT_DIR)/kilkee_pc/supply_pins.tcl
export TOP_STRAP_WIDTH = 2.0
export TOP_STRAP_PITCH = 100.0
export TOP_STRAP_OFFSET = 18.44
export TOP_STRAP_SPACING = 46.0

# PLACEMENT

export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/kilkee_pc/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/kilkee_pc/port_rows.tcl

# CLOCK TREE

# The trunk is built by script; the tree builder runs on the top's own branches only, which the hook names.
export PRE_CTS_TCL = $(LAYOUT_DIR)/kilkee_pc/clock_trunk.tcl
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LAYOUT_DIR)/kilkee_pc/cts_repair.tcl
export KILKEE_PC_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05

# ROUTING

export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/kilkee_pc/global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(LAYOUT_DIR)/kilkee_pc/route_repair.tcl
# Over a lane TopMetal2 is the only layer, so a route there that leaves its tracks to jog cannot be drawn.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -keep_to_tracks
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL = 1
