set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
set channel $::env(CHANNEL_WIDTH)
set center $::env(CENTER_WIDTH)

proc find_macro { pattern } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

proc macro_size { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

# LANES

# Each pair of lanes faces its channel: lanes 3 and 1 keep their interface edge east, lanes 2 and 0 are mirrored.
lassign [macro_size [find_macro u_lane0]] lane_width lane_height
set lane3_x $core_x0
set lane2_x [expr { $lane3_x + $lane_width + $channel }]
set center_x [expr { $lane2_x + $lane_width }]
set lane1_x [expr { $center_x + $center }]
set lane0_x [expr { $lane1_x + $lane_width + $channel }]

foreach {lane x orientation} [list u_lane3 $lane3_x R0 u_lane2 $lane2_x MY u_lane1 $lane1_x R0 u_lane0 $lane0_x MY] {
  place_macro -macro_name $lane -location [list $x $core_y0] -orientation $orientation -exact
}

# RAM COLUMN

# The column stands against the center's west side, clear of lane 2's RAMs by a halo. Bands A and B are
# equal and band C is one RAM taller, which puts band B across the strip's middle, where the clock root stands.
set column_x [expr { $center_x + 10.08 }]
set gap 2.0
set window0 [find_macro *u_window_ram0*]
lassign [macro_size $window0] ram_width ram_height
set band [expr { ($core_y1 - $core_y0 - 6 * $ram_height - 2 * $gap) / 3 }]

set y $core_y0
foreach {pattern orientation space_above} [list \
    *u_window_ram0*  MX $band \
    *u_window_ram1*  R0 $gap \
    *u_fft_delay128* MX $band \
    *u_fft_delay64*  R0 $gap \
    *u_max_ram*      MX 0] {
  set ram [find_macro $pattern]
  place_macro -macro_name [$ram getName] -location [list $column_x [format %.2f $y]] -orientation $orientation -exact
  set y [expr { $y + $ram_height + $space_above }]
}
