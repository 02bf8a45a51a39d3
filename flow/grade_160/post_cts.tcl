# Both levels of the grade take this hook: the RAM clocks first, then the level's own repair after the tree.
if { [[ord::get_db_block] getName] eq "kilkee_pc" } {
  set ::env(RAM_CLOCKS_SDC) $::env(KILKEE_PC_SDC)
  source $::env(LAYOUT_DIR)/grade_160/ram_clocks.tcl
  source $::env(LAYOUT_DIR)/kilkee_pc/cts_repair.tcl
} else {
  set ::env(RAM_CLOCKS_SDC) $::env(TIMING_SDC)
  source $::env(LAYOUT_DIR)/grade_160/ram_clocks.tcl
  source $::env(LAYOUT_DIR)/common/post_cts.tcl
}
