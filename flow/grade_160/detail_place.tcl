# Both levels of the grade take this hook. The compact top keeps its own step ahead of it.
if { [[ord::get_db_block] getName] eq "kilkee_pc" } {
  source $::env(LAYOUT_DIR)/kilkee_pc_compact/detail_place.tcl
}
source $::env(LAYOUT_DIR)/grade_160/capture_registers.tcl
