source $::env(LAYOUT_DIR)/kilkee_pc/trunk_layers.tcl
source $::env(LAYOUT_DIR)/kilkee_pc/edge_blockages.tcl
source $::env(LAYOUT_DIR)/kilkee_pc/antenna_cells.tcl
