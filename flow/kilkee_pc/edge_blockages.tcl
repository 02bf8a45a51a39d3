# EDGE STRIPS

# Between an outer lane and the die's edge only a narrow strip is left, too narrow for the register port's
# nets to change tracks in: they are kept straight on TopMetal2 from their pins by closing the layers below.
# The margins north and south of every lane hold only the supply stubs. Left open, they drew nets along the
# lanes on the lower layers and overflowed, so every crossing keeps to its TopMetal2 track instead.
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
  foreach margin [list [list [$die yMin] [$box yMin]] [list [$box yMax] [$die yMax]]] {
    lassign $margin y0 y1
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
      odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] $y0 [$box xMax] $y1
    }
  }
  puts [format "Margins closed below TopMetal2 north and south of [$inst getName]: %.2f and %.2f um" \
    [expr { ([$box yMin] - [$die yMin]) / 1000.0 }] [expr { ([$die yMax] - [$box yMax]) / 1000.0 }]]
}
