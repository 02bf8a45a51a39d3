# The compact top takes the strip's settings and replaces the steps whose geometry differs.
export LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
# The build passes the strip's outline to every layout; the compact top replaces it.
override OUTLINE := $(LAYOUT_DIR)/outline_compact.mk
include $(LAYOUT_DIR)/kilkee_pc/config.mk

# FLOORPLAN

export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/kilkee_pc_compact/macros.tcl
export POST_MACRO_PLACE_TCL = $(LAYOUT_DIR)/kilkee_pc_compact/pins.tcl
export TAPCELL_TCL = $(LAYOUT_DIR)/kilkee_pc_compact/rows.tcl
export POST_PDN_TCL = $(LAYOUT_DIR)/kilkee_pc_compact/supply_pins.tcl
# The band's TopMetal2 straps carry the band's whole current to the west and east edges.
export TOP_STRAP_WIDTH = 10.0
export TOP_STRAP_SPACING = 40.0

# PLACEMENT

# Spare cells are placed, then the chains stitched. The register port stands at the band's east end and
# crosses no lane.
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/kilkee_pc_compact/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/kilkee_pc_compact/detail_place.tcl

# CLOCK TREE

export PRE_CTS_TCL = $(LAYOUT_DIR)/kilkee_pc_compact/clock_trunk.tcl
export CLOCK_NODES = south north
export KILKEE_PC_SDC = $(LAYOUT_DIR)/kilkee_pc_compact/repair.sdc

# ROUTING

export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/kilkee_pc_compact/global_route.tcl
