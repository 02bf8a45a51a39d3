source $::env(LAYOUT_DIR)/common/rows.tcl

# CHANNEL ROWS

# A channel carries the wires between the band and the lanes' pins along its whole length, but needs cells
# only beside the pins: the clock taps, the lanes' antenna diodes and the lane_id ties. Its rows are kept
# there alone, so that the rest of the channel has no rails and no supply vias in the way of the wires.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr { round(5.0 * $dbu) }]
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL" } {
    set pins_y0 ""
    set pins_y1 ""
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
        continue
      }
      set box [$iterm getBBox]
      set pins_y0 [expr { $pins_y0 eq "" ? [$box yMin] : min($pins_y0, [$box yMin]) }]
      set pins_y1 [expr { $pins_y1 eq "" ? [$box yMax] : max($pins_y1, [$box yMax]) }]
    }
    set box [$inst getBBox]
    lappend lanes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [expr { $pins_y0 - $margin }] [expr { $pins_y1 + $margin }]]
  }
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set keep 1
  foreach lane $lanes {
    lassign $lane x0 x1 y0 y1 keep_y0 keep_y1
    # a row level with a lane, outside it and within a channel's width of its interface edge
    set beside [expr { [$box yMin] >= $y0 && [$box yMax] <= $y1 && ([$box xMin] >= $x1 || [$box xMax] <= $x0) }]
    set near [expr { abs([$box xMin] - $x1) < 50 * $dbu || abs([$box xMax] - $x0) < 50 * $dbu }]
    if { $beside && $near && ([$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1) } {
      set keep 0
    }
  }
  if { !$keep } {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "Channel rows removed away from the lanes' pins: $removed"

# CHANNEL MOUTHS

# Where a channel opens into the band, every wire that it carries spreads out into the band's rows. The band's
# cells are kept 20 um from each mouth, so that their pin access leaves the wires room to turn.
set mouth [expr { round(20.0 * $dbu) }]
foreach lane $lanes {
  lassign $lane x0 x1 y0 y1
  foreach other $lanes {
    lassign $other ox0 ox1 oy0 oy1
    if { $ox0 > $x1 && $ox0 - $x1 < 50 * $dbu && $oy0 == $y0 } {
      set edge [expr { $y0 <= [[$block getCoreArea] yMin] ? $y1 : $y0 }]
      set blockage [odb::dbBlockage_create $block [expr { $x1 - $mouth }] [expr { $edge - $mouth }] \
        [expr { $ox0 + $mouth }] [expr { $edge + $mouth }]]
      puts [format "Channel mouth kept free of cells: x %.2f to %.2f um at y %.2f um" \
        [expr { ($x1 - $mouth) / double($dbu) }] [expr { ($ox0 + $mouth) / double($dbu) }] [expr { $edge / double($dbu) }]]
    }
  }
}
