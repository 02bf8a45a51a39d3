# EDGE STRIPS

# Between an outer lane and the die's edge only a narrow strip is left, too narrow for the register port's
# nets to change tracks in: they are kept straight on TopMetal2 from their pins by closing the layers below.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [$inst findITerm clk] eq "NULL" } {
    continue
  }
  set box [$inst getBBox]
  set strips {}
  if { [$box xMin] <= [$core xMin] } {
    lappend strips [list [$die xMin] [$box xMin]]
  }
  if { [$box xMax] >= [$core xMax] } {
    lappend strips [list [$box xMax] [$die xMax]]
  }
  foreach strip $strips {
    lassign $strip x0 x1
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
      odb::dbObstruction_create $block [$tech findLayer $layer] $x0 [$box yMin] $x1 [$box yMax]
    }
    puts [format "Edge strip closed below TopMetal2: x %.2f to %.2f um beside [$inst getName]" [expr { $x0 / 1000.0 }] [expr { $x1 / 1000.0 }]]
  }
}
