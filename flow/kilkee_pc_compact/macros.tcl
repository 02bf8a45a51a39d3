set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
set channel $::env(CHANNEL_WIDTH)
set band $::env(BAND_HEIGHT)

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

# Two pairs, south and north of the band. The lanes of a pair face their channel on the vertical centre line:
# the west lanes keep their interface edge east, the east lanes are mirrored, and every lane keeps its RAMs
# on the block's outer edge. The north pair is also flipped north to south, which keeps the clock pin at
# mid-height and turns the broadcast pins towards the band and the scan pins towards the north edge. The chain
# runs 0 to 1 across the south channel, 1 to 2 through the band, and 2 to 3 across the north channel.
lassign [macro_size [find_macro u_lane0]] lane_width lane_height
set west_x $core_x0
set east_x [expr { $core_x0 + $lane_width + $channel }]
set south_y $core_y0
set north_y [expr { $core_y0 + $lane_height + $band }]
if { abs($north_y + $lane_height - $core_y1) > 0.01 } {
  error "the lanes and the band do not fill the core's height"
}

foreach {lane x y orientation} [list u_lane0 $east_x $south_y MY u_lane1 $west_x $south_y R0 \
    u_lane2 $west_x $north_y MX u_lane3 $east_x $north_y R180] {
  place_macro -macro_name $lane -location [list $x $y] -orientation $orientation -exact
}

# BAND RAMS

# Two columns at the band's ends, clear of both channels' mouths. Pins face the logic between the RAMs, and
# back-to-back RAMs stand 2 um apart, since the 2P_256x32 RAM has Metal2 within 0.03 um of its edge opposite
# the pins. The RAMs keep two rows from the lanes.
set band_y0 [expr { $south_y + $lane_height }]
set band_y1 $north_y
set keep 7.56
set gap 2.0
lassign [macro_size [find_macro *u_window_ram0*]] ram_width ram_height
set logic [expr { ($band - 2 * $keep - 3 * $ram_height - $gap) / 2 }]

set y [expr { $band_y0 + $keep }]
foreach {pattern orientation space_above} [list \
    *u_window_ram0* MX $logic \
    *u_window_ram1* R0 $gap \
    *u_max_ram*     MX 0] {
  place_macro -macro_name [[find_macro $pattern] getName] -location [list $core_x0 [format %.2f $y]] \
    -orientation $orientation -exact
  set y [expr { $y + $ram_height + $space_above }]
}

set east_column [expr { floor(($core_x1 - $ram_width) / 0.48) * 0.48 }]
place_macro -macro_name [[find_macro *u_fft_delay128*] getName] \
  -location [list $east_column [format %.2f [expr { $band_y0 + $keep }]]] -orientation MX -exact
place_macro -macro_name [[find_macro *u_fft_delay64*] getName] \
  -location [list $east_column [format %.2f [expr { $band_y1 - $keep - $ram_height }]]] -orientation R0 -exact
