# SUPPLY PINS ON THE NORTH AND SOUTH EDGES

# The chip feeds the strip along its two long edges. Every TopMetal1 strap, the top's own and each lane's
# supply pins, is continued across the die's margin to the edge, and that stub is the block's supply pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set top_metal1 [$tech findLayer TopMetal1]
set die [$block getDieArea]
set core [$block getCoreArea]
set reach [expr { round(60.0 * $dbu) }]
set overlap [expr { round(2.0 * $dbu) }]
set spacing [expr { round(1.64 * $dbu) }]

# Upright TopMetal1 shapes of the net taller than half the core: the top's straps and the lanes' pins
proc supply_straps { block net layer } {
  set least [expr { [[$block getCoreArea] dy] / 2 }]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $layer && [$box getDY] > $least } {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne $net } {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if { [$box getTechLayer] ne $layer } {
            continue
          }
          set rect [odb::Rect]
          $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          $transform apply $rect
          if { [$rect dy] > $least } {
            lappend straps [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          }
        }
      }
    }
  }
  return $straps
}

# TopMetal1 shapes of signal pins near the edges, which a stub must keep clear of
set keepouts {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box getTechLayer] eq $top_metal1 } {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set pins 0
  set skipped 0
  set made {}
  foreach strap [lsort -unique [supply_straps $block $net $top_metal1]] {
    lassign $strap x0 y0 x1 y1
    if { $y0 > [$core yMin] + $reach || $y1 < [$core yMax] - $reach } {
      error [format "TopMetal1 strap of %s at x %.2f um stops %.2f um from an edge" $name \
        [expr { $x0 / double($dbu) }] [expr { max($y0 - [$core yMin], [$core yMax] - $y1) / double($dbu) }]]
    }
    set stubs [list [list [$die yMin] [expr { $y0 + $overlap }]] [list [expr { $y1 - $overlap }] [$die yMax]]]
    foreach stub $stubs {
      lassign $stub stub_y0 stub_y1
      if { [list $x0 $x1 $stub_y0] in $made || [list $x0 $x1 $stub_y1] in $made } {
        continue
      }
      lappend made [list $x0 $x1 $stub_y0] [list $x0 $x1 $stub_y1]
      set clear 1
      foreach keepout $keepouts {
        lassign $keepout k0 k1 k2 k3
        if { $x0 < $k2 + $spacing && $x1 > $k0 - $spacing && $stub_y0 < $k3 + $spacing && $stub_y1 > $k1 - $spacing } {
          set clear 0
        }
      }
      if { !$clear } {
        incr skipped
        continue
      }
      odb::dbSBox_create $swire $top_metal1 $x0 $stub_y0 $x1 $stub_y1 STRIPE
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $top_metal1 $x0 $stub_y0 $x1 $stub_y1
      $bpin setPlacementStatus FIRM
      incr pins
    }
  }
  puts "Supply pins of $name on TopMetal1 at the north and south edges: $pins, $skipped left out beside a signal pin"
  if { $pins == 0 || $skipped > 0 } {
    error "$name has $pins supply pins and $skipped straps without one"
  }
}
