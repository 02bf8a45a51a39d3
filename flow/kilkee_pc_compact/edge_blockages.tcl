# EDGE MARGINS

# The margins between the lanes and the die's edges hold only the supply stubs: they are closed below
# TopMetal2, so that no net runs along a lane's outer edge.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [$inst findITerm clk] eq "NULL" } {
    continue
  }
  set box [$inst getBBox]
  set margins {}
  if { [$box xMin] <= [$core xMin] } {
    lappend margins [list [$die xMin] [$box yMin] [$box xMin] [$box yMax]]
  }
  if { [$box xMax] >= [$core xMax] } {
    lappend margins [list [$box xMax] [$box yMin] [$die xMax] [$box yMax]]
  }
  if { [$box yMin] <= [$core yMin] } {
    lappend margins [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]]
  }
  if { [$box yMax] >= [$core yMax] } {
    lappend margins [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
  }
  foreach margin $margins {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
      odb::dbObstruction_create $block [$tech findLayer $layer] {*}$margin
    }
  }
  puts "Edge margins closed below TopMetal2 beside [$inst getName]: [llength $margins]"
}
