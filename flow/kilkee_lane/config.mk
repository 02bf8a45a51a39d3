export LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OUTLINE ?= $(LAYOUT_DIR)/outline.mk
include $(OUTLINE)

export DESIGN_NAME = kilkee_lane
export PLATFORM = ihp-sg13g2
export SDC_FILE ?= $(LAYOUT_DIR)/../constraints/kilkee_lane.sdc

# LIBRARIES

SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RAM_2P = RM_IHPSG13_2P_256x32_c2_bm_bist
RAM_1P = RM_IHPSG13_1P_256x48_c2_bm_bist

export ADDITIONAL_LEFS = $(SRAM)/lef/$(RAM_2P).lef $(SRAM)/lef/$(RAM_1P).lef
export ADDITIONAL_GDS = $(SRAM)/gds/$(RAM_2P).gds $(SRAM)/gds/$(RAM_1P).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM)/lib/$(RAM_2P)_slow_1p08V_125C.lib $(SRAM)/lib/$(RAM_1P)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM)/lib/$(RAM_2P)_fast_1p32V_m55C.lib $(SRAM)/lib/$(RAM_1P)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# FLOORPLAN

export DIE_AREA = $(LANE_DIE_AREA)
export CORE_AREA = $(LANE_CORE_AREA)
export MAKE_TRACKS = $(LAYOUT_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(LAYOUT_DIR)/common/routing.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/kilkee_lane/macros.tcl
export MACRO_PLACE_HALO = 10.08 7.56
export POST_MACRO_PLACE_TCL = $(LAYOUT_DIR)/kilkee_lane/pins.tcl
export TAPCELL_TCL = $(LAYOUT_DIR)/common/rows.tcl
export PDN_TCL = $(LAYOUT_DIR)/kilkee_lane/pdn.tcl

# PLACEMENT

export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# SCAN

export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/common/scan_stitch.tcl

# CLOCK TREE

# The tree builder's own flags replace the stock ones, so the fanout limit of 8 is given again here.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -max_skew 0.15

# TIMING REPAIR

export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(LAYOUT_DIR)/common/post_cts.tcl
# Hold into the RAMs needs the margin.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.1

# ROUTING

export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/common/port_diodes.tcl

# FINISH

# Decap cells break M1.b, so rows are filled with plain fill cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL = 1
# The top's straps and its traffic over the lane run on TopMetal2, so the lane's fill stops below it;
# override, since the platform sets its own afterwards.
override export FILL_CONFIG = $(LAYOUT_DIR)/kilkee_lane/fill.json
