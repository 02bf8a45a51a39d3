source $::env(LAYOUT_DIR)/kilkee_pc/trunk_layers.tcl
source $::env(LAYOUT_DIR)/kilkee_pc_compact/edge_blockages.tcl
source $::env(LAYOUT_DIR)/kilkee_pc/antenna_cells.tcl

# CHANNEL CAPACITY

# The channels hold straight wires, and cells only beside the lanes' pins, so the lower layers are not derated
# there: in the north channel the wires to lanes 2 and 3 and the results fill them to within a tenth of their
# tracks. The band keeps the strip's derates, but for the 20 um at each channel's mouth, where no cell stands
# (rows.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL" } {
    set box [$inst getBBox]
    lappend lanes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set band_y0 [tcl::mathfunc::min {*}[lmap lane $lanes { expr { [lindex $lane 1] > [$core yMin] ? [continue] : [lindex $lane 3] } }]]
set band_y1 [tcl::mathfunc::max {*}[lmap lane $lanes { expr { [lindex $lane 1] > [$core yMin] ? [lindex $lane 1] : [continue] } }]]
set mouth_x0 [expr { [tcl::mathfunc::min {*}[lmap lane $lanes { expr { [lindex $lane 0] > [$core xMin] ? [lindex $lane 0] : [continue] } }]] }]
set mouth_x1 [expr { [tcl::mathfunc::max {*}[lmap lane $lanes { expr { [lindex $lane 0] > [$core xMin] ? [continue] : [lindex $lane 2] } }]] }]
set mouth [expr { round(20.0 * $dbu) }]
set channel_x0 [expr { min($mouth_x0, $mouth_x1) - $mouth }]
set channel_x1 [expr { max($mouth_x0, $mouth_x1) + $mouth }]
set pieces [list \
  [list [$core xMin] $band_y0 $channel_x0 $band_y1] \
  [list $channel_x1 $band_y0 [$core xMax] $band_y1] \
  [list $channel_x0 [expr { $band_y0 + $mouth }] $channel_x1 [expr { $band_y1 - $mouth }]]]
set_global_routing_layer_adjustment Metal2-Metal5 0.0
foreach piece $pieces {
  set region [lmap value $piece { expr { $value / double($dbu) } }]
  foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
  }
}
