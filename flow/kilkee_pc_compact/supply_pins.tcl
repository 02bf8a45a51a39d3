# SUPPLY PINS

# The chip feeds each lane at the outer ends of its TopMetal1 straps, on the south and north edges, and the
# band at the ends of its TopMetal2 straps, on the west and east edges (Kilkee-PC floorplan, Compact outline,
# Supply plan). No wire of the top joins a lane anywhere else, so no current of one level passes through the
# other. The channels' straps, which serve the channels' own rows, are fed from the nearer edge.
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

set top_metal2 [$tech findLayer TopMetal2]

# Signal pins on the top two layers, which a supply pin must keep clear of
set keepouts {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box getTechLayer] in [list $top_metal1 $top_metal2] } {
        lappend keepouts [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc clear_of { keepouts layer x0 y0 x1 y1 spacing } {
  foreach keepout $keepouts {
    lassign $keepout k_layer k0 k1 k2 k3
    if { $k_layer eq $layer && $x0 < $k2 + $spacing && $x1 > $k0 - $spacing && $y0 < $k3 + $spacing && $y1 > $k1 - $spacing } {
      return 0
    }
  }
  return 1
}

# The band lies between the south and the north pair of lanes.
set band_y0 [$core yMin]
set band_y1 [$core yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL" } {
    set box [$inst getBBox]
    if { [$box yMin] <= [$core yMin] } {
      set band_y0 [expr { max($band_y0, [$box yMax]) }]
    } else {
      set band_y1 [expr { min($band_y1, [$box yMin]) }]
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

  # TOPMETAL2 ONLY OVER THE BAND

  # Over a lane, TopMetal2 straps would join the lane's straps to each other and to the channels, and carry
  # current between the levels: they and their vias go.
  set doomed {}
  set band_straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set middle_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      set outside [expr { $middle_y < $band_y0 || $middle_y > $band_y1 }]
      if { [$box isVia] } {
        set via [$box getBlockVia]
        set upper [expr { $via eq "NULL" ? [[$box getTechVia] getTopLayer] : [$via getTopLayer] }]
        if { $outside && $upper eq $top_metal2 } {
          lappend doomed $box
        }
      } elseif { [$box getTechLayer] eq $top_metal2 } {
        if { $outside } {
          lappend doomed $box
        } else {
          lappend band_straps [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  foreach box $doomed {
    odb::dbSBox_destroy $box
  }
  set removed [llength $doomed]

  # BAND PINS ON THE WEST AND EAST EDGES

  set swire [odb::dbSWire_create $net ROUTED]
  set band_pins 0
  set band_skipped 0
  # a TopMetal2 line wider than 2.5 um keeps other lines 5 um away over a parallel run of 50 um (TM2.bR),
  # which the technology LEF does not give the router: the straps' sides are closed to it
  set wide_spacing [expr { round(5.0 * $dbu) }]
  foreach strap [lsort -unique $band_straps] {
    lassign $strap y0 y1
    odb::dbSBox_create $swire $top_metal2 [$die xMin] $y0 [$die xMax] $y1 STRIPE
    odb::dbObstruction_create $block $top_metal2 [$die xMin] [expr { $y0 - $wide_spacing }] [$die xMax] $y0
    odb::dbObstruction_create $block $top_metal2 [$die xMin] $y1 [$die xMax] [expr { $y1 + $wide_spacing }]
    foreach {pin_x0 pin_x1} [list [$die xMin] [$core xMin] [$core xMax] [$die xMax]] {
      if { ![clear_of $keepouts $top_metal2 $pin_x0 $y0 $pin_x1 $y1 $spacing] } {
        incr band_skipped
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $top_metal2 $pin_x0 $y0 $pin_x1 $y1
      $bpin setPlacementStatus FIRM
      incr band_pins
    }
  }
  puts "Supply pins of $name on TopMetal2 at the west and east edges: $band_pins, $band_skipped left out beside a signal pin; $removed TopMetal2 shapes and vias over the lanes removed"

  # LANE AND CHANNEL PINS ON THE SOUTH AND NORTH EDGES

  set pins 0
  set skipped 0
  set unfed {}
  set made {}
  foreach strap [lsort -unique [supply_straps $block $net $top_metal1 $least]] {
    lassign $strap x0 y0 x1 y1 owner
    set stubs {}
    # a channel's strap stands below or above the band, and is continued to the nearer edge
    if { $y0 <= [$core yMin] + $reach || ($owner eq "top" && $y1 <= $band_y0) } {
      lappend stubs [list [$die yMin] [expr { $y0 + $overlap }]]
    }
    if { $y1 >= [$core yMax] - $reach || ($owner eq "top" && $y0 >= $band_y1) } {
      lappend stubs [list [expr { $y1 - $overlap }] [$die yMax]]
    }
    # and is joined to the band's piece of the same strap, so that the net stays in one piece
    if { $owner eq "top" && ($y1 <= $band_y0 || $y0 >= $band_y1) } {
      set toward [expr { $y1 <= $band_y0 }]
      set join ""
      foreach other [supply_straps $block $net $top_metal1 0] {
        lassign $other ox0 oy0 ox1 oy1 other_owner
        if { $other_owner eq "top" && $ox0 == $x0 && $ox1 == $x1 && ($toward ? $oy0 > $y1 : $oy1 < $y0) } {
          set gap [expr { $toward ? $oy0 - $y1 : $y0 - $oy1 }]
          if { $join eq "" || $gap < [lindex $join 0] } {
            set join [list $gap [expr { $toward ? $oy0 : $oy1 }]]
          }
        }
      }
      if { $join eq "" } {
        error [format "the channel strap of %s at x %.2f um finds no piece in the band to join" $name [expr { $x0 / double($dbu) }]]
      }
      set end [lindex $join 1]
      odb::dbSBox_create $swire $top_metal1 $x0 [expr { $toward ? $y1 - $overlap : $end - $overlap }] $x1 \
        [expr { $toward ? $end + $overlap : $y0 + $overlap }] STRIPE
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
      if { ![clear_of $keepouts $top_metal1 $x0 $stub_y0 $x1 $stub_y1 $spacing] } {
        incr skipped
        continue
      }
      odb::dbSBox_create $swire $top_metal1 $x0 $stub_y0 $x1 $stub_y1 STRIPE
      # the pin is the part of the stub in the die's margin
      set pin_y0 [expr { $stub_y0 == [$die yMin] ? $stub_y0 : max($stub_y0, [$core yMax]) }]
      set pin_y1 [expr { $stub_y0 == [$die yMin] ? min($stub_y1, [$core yMin]) : $stub_y1 }]
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $top_metal1 $x0 $pin_y0 $x1 $pin_y1
      $bpin setPlacementStatus FIRM
      incr pins
    }
  }
  puts "Supply pins of $name on TopMetal1 at the south and north edges: $pins, $skipped left out beside a signal pin"

  # EDGE RAILS

  # A TopMetal2 rail in the die's margin joins the stubs of each edge, so that the net is one piece. The chip
  # holds every stub at its own supply, so the rails carry no current of either level.
  # two rails of 2.3 um, 2.4 um apart, in the 7.56 um margin (TopMetal2's width and spacing are 2 um)
  set rail_width [expr { round(2.3 * $dbu) }]
  set rail_offset [expr { $name eq "VDD" ? round(0.3 * $dbu) : round(5.0 * $dbu) }]
  set via [$tech findVia TopVia2EWNS]
  foreach edge {south north} {
    set rail_y0 [expr { $edge eq "south" ? [$die yMin] + $rail_offset : [$die yMax] - $rail_offset - $rail_width }]
    set rail_y1 [expr { $rail_y0 + $rail_width }]
    set centres {}
    foreach stub $made {
      lassign $stub sx0 sx1 sy
      if { ($edge eq "south" && $sy == [$die yMin]) || ($edge eq "north" && $sy == [$die yMax]) } {
        lappend centres [expr { ($sx0 + $sx1) / 2 }]
      }
    }
    set centres [lsort -integer -unique $centres]
    if { [llength $centres] < 2 } {
      error "$name has [llength $centres] stubs on the $edge edge to join"
    }
    odb::dbSBox_create $swire $top_metal2 [expr { [lindex $centres 0] - $rail_width }] $rail_y0 \
      [expr { [lindex $centres end] + $rail_width }] $rail_y1 STRIPE
    foreach x $centres {
      odb::dbSBox_create $swire $via $x [expr { ($rail_y0 + $rail_y1) / 2 }] STRIPE
    }
  }
  if { $pins == 0 || $skipped > 0 || [llength $unfed] > 0 || $band_pins == 0 } {
    error "$name has $pins edge pins, $band_pins band pins, $skipped straps left out and lane straps without an edge feed: [lrange $unfed 0 4]"
  }
}
