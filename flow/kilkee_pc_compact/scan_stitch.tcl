source $::env(LAYOUT_DIR)/kilkee_pc_compact/spares.tcl
source $::env(LAYOUT_DIR)/kilkee_pc/scan_stitch.tcl

# SCAN INPUT BUFFERS

# The chains are stitched after the ports are buffered, so a scan input would meet its first flop with no
# buffer between: each top chain's input gets one.
foreach index {0 1} {
  set net [get_nets "scan_in\[$index\]"]
  insert_buffer -net $net -buffer_cell sg13g2_buf_2 -buffer_name scan_in_buffer_$index -net_name scan_in_buffer_net_$index
}
