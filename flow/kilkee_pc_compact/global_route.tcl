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
# The pieces' edges stand on the global router's grid of 7.2 um squares: a square that two pieces share takes
# both derates at once, and the one on the east edge of the channels' line ended global routing a few tracks
# over (record "Compact base, first passes").
set square [expr { round(7.2 * $dbu) }]
proc on_grid { value square up } {
  return [expr { $up ? ($value + $square - 1) / $square * $square : $value / $square * $square }]
}
set channel_x0 [on_grid $channel_x0 $square 0]
set channel_x1 [on_grid $channel_x1 $square 1]
set band_y0 [on_grid $band_y0 $square 1]
set band_y1 [on_grid $band_y1 $square 0]
set mouth [on_grid $mouth $square 1]
set pieces [list \
  [list [$core xMin] $band_y0 $channel_x0 $band_y1] \
  [list $channel_x1 $band_y0 [$core xMax] $band_y1]]
set_global_routing_layer_adjustment Metal2-Metal5 0.0
foreach piece $pieces {
  # a region takes in the square that its upper edges touch, so they stop just short of it
  lassign $piece x0 y0 x1 y1
  set region [lmap value [list $x0 $y0 [expr { $x1 - 1 }] [expr { $y1 - 1 }]] { expr { $value / double($dbu) } }]
  foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
  }
}
