# SUPPLY PINS ON THE SOUTH AND NORTH EDGES

# The chip feeds the compact block along its south and north edges. Every TopMetal1 strap that ends at the
# core's south or north edge, the lanes' outer ends and the channels' straps, is continued across the die's
# margin, and that stub is a supply pin. The lanes' inner ends are joined to the band's grid.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set top_metal1 [$tech findLayer TopMetal1]
set die [$block getDieArea]
set core [$block getCoreArea]
set reach [expr { round(60.0 * $dbu) }]
set overlap [expr { round(2.0 * $dbu) }]
set spacing [expr { round(1.64 * $dbu) }]
set least [expr { round(100.0 * $dbu) }]

# Upright TopMetal1 shapes of the net, the top's straps and the lanes' pins, each with the lane it belongs to
proc supply_straps { block net layer least } {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $layer && [$box getDY] > $least } {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] top]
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
            lappend straps [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$inst getName]]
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
  set unfed {}
  set made {}
  foreach strap [lsort -unique [supply_straps $block $net $top_metal1 $least]] {
    lassign $strap x0 y0 x1 y1 owner
    set stubs {}
    if { $y0 <= [$core yMin] + $reach } {
      lappend stubs [list [$die yMin] [expr { $y0 + $overlap }]]
    }
    if { $y1 >= [$core yMax] - $reach } {
      lappend stubs [list [expr { $y1 - $overlap }] [$die yMax]]
    }
    if { $owner ne "top" && [llength $stubs] == 0 } {
      lappend unfed [format "%s at x %.2f um" $owner [expr { $x0 / double($dbu) }]]
    }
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
  puts "Supply pins of $name on TopMetal1 at the south and north edges: $pins, $skipped left out beside a signal pin"

  # Each lane strap's inner end is joined to the nearest band strap of the net, which stops a few rows short
  # of the lane: the band strap is continued to the lane's edge and a jog across both closes the gap.
  set straps [lsort -unique [supply_straps $block $net $top_metal1 $least]]
  set band_straps [lmap strap $straps { expr { [lindex $strap 4] eq "top" ? $strap : [continue] } }]
  set joined 0
  set loose {}
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1 owner
    if { $owner eq "top" } {
      continue
    }
    set box [[$block findInst $owner] getBBox]
    set inner [expr { [$box yMin] <= [$core yMin] ? [$box yMax] : [$box yMin] }]
    set best ""
    foreach band $band_straps {
      lassign $band bx0 by0 bx1 by1
      set reach_y [expr { $inner == [$box yMax] ? $by0 - $inner : $inner - $by1 }]
      set offset [expr { abs(($bx0 + $bx1) / 2 - ($x0 + $x1) / 2) }]
      if { $reach_y >= 0 && $reach_y < 40 * $dbu && $offset < 10 * $dbu && ($best eq "" || $offset < [lindex $best 0]) } {
        set best [list $offset $bx0 $by0 $bx1 $by1]
      }
    }
    if { $best eq "" } {
      lappend loose [format "%s at x %.2f um" $owner [expr { $x0 / double($dbu) }]]
      continue
    }
    lassign $best - bx0 by0 bx1 by1
    set width [expr { $x1 - $x0 }]
    # the jog keeps a spacing from the lane's edge, which only the strap's own end crosses
    if { $inner == [$box yMax] } {
      set jog_y0 [expr { $inner + $spacing }]
      set jog_y1 [expr { $jog_y0 + $width }]
      odb::dbSBox_create $swire $top_metal1 $x0 [expr { $inner - $overlap }] $x1 $jog_y1 STRIPE
      odb::dbSBox_create $swire $top_metal1 [expr { min($x0, $bx0) }] $jog_y0 [expr { max($x1, $bx1) }] $jog_y1 STRIPE
      odb::dbSBox_create $swire $top_metal1 $bx0 $jog_y0 $bx1 [expr { $by0 + $overlap }] STRIPE
    } else {
      set jog_y1 [expr { $inner - $spacing }]
      set jog_y0 [expr { $jog_y1 - $width }]
      odb::dbSBox_create $swire $top_metal1 $x0 $jog_y0 $x1 [expr { $inner + $overlap }] STRIPE
      odb::dbSBox_create $swire $top_metal1 [expr { min($x0, $bx0) }] $jog_y0 [expr { max($x1, $bx1) }] $jog_y1 STRIPE
      odb::dbSBox_create $swire $top_metal1 $bx0 [expr { $by1 - $overlap }] $bx1 $jog_y1 STRIPE
    }
    incr joined
  }
  puts "Lane straps of $name joined to the band's grid at their inner ends: $joined"
  if { [llength $loose] > 0 } {
    error "[llength $loose] lane straps of $name find no band strap to join: [lrange $loose 0 4]"
  }
  if { $pins == 0 || $skipped > 0 || [llength $unfed] > 0 } {
    error "$name has $pins supply pins, $skipped straps left out and lane straps without an edge feed: [lrange $unfed 0 4]"
  }
}
