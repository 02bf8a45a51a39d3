set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_x1 [expr { [$die xMax] / double($dbu) }]
set ::die_y1 [expr { [$die yMax] / double($dbu) }]
set core_y0 [expr { [[$block getCoreArea] yMin] / double($dbu) }]

proc bus_bits { pattern } {
  return [lsort -dictionary [lmap port [get_ports $pattern] { get_property $port name }]]
}

proc lane_box { name } {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr { $value / double($dbu) } }]
}

# Places the ports one pitch apart, centred on the given point of an edge.
proc place_centred { ports layer edge middle pitch } {
  set at [expr { $middle - ([llength $ports] - 1) * $pitch / 2 }]
  foreach port $ports {
    switch $edge {
      south { set location [list $at 0] }
      north { set location [list $at $::die_y1] }
      west  { set location [list 0 $at] }
      east  { set location [list $::die_x1 $at] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set at [expr { $at + $pitch }]
  }
}

# The channels lie between the west and east lanes, and the band between the south and north pairs.
lassign [lane_box u_lane1] - - channel_x0 band_y0
lassign [lane_box u_lane2] - band_y1 - -
lassign [lane_box u_lane0] channel_x1 - - -
set channel_middle [expr { 0.24 + round((($channel_x0 + $channel_x1) / 2 - 0.24) / 0.48) * 0.48 }]
set band_middle [expr { ($band_y0 + $band_y1) / 2 }]

# SAMPLES AND RESULTS

# Samples enter at the south end of the south channel and results leave at the north end of the north one,
# on every other Metal2 track.
set samples [concat smp_valid [bus_bits smp_i*] [bus_bits smp_q*]]
place_centred $samples Metal2 south $channel_middle 0.96
place_centred [concat res_valid [bus_bits res_data*]] Metal2 north $channel_middle 0.96

# LANE SCAN CHAINS

# The chains through the lanes end at the pair's own edge, on Metal4 beside the samples or the results: there
# they share the channel with those buses alone, not with the broadcast and chain between the band and the
# lanes' pins.
foreach {edge bits} {south {2 3 4 5} north {6 7 8 9}} {
  set ports {}
  foreach bit $bits {
    lappend ports "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  place_centred $ports Metal4 $edge $channel_middle 0.96
}

# CLOCK

# The clock enters at the west edge on TopMetal2, on a track level with the band's middle and clear of the
# straps, and runs east to the root over the band.
set strap_width $::env(TOP_STRAP_WIDTH)
set straps {}
for { set y [expr { $core_y0 + $::env(TOP_STRAP_OFFSET) }] } { $y < $::die_y1 } { set y [expr { $y + $::env(TOP_STRAP_PITCH) }] } {
  lappend straps $y [expr { $y + $strap_width + $::env(TOP_STRAP_SPACING) }]
}
set clock_y ""
for { set y [expr { 2.0 + round(($band_middle - 2.0) / 4.0) * 4.0 }] } { $clock_y eq "" } { set y [expr { $y + 4.0 }] } {
  if { [tcl::mathfunc::min {*}[lmap strap $straps { expr { abs($y - $strap) } }]] > $strap_width / 2 + 4 } {
    set clock_y $y
  }
}
place_pin -pin_name clk -layer TopMetal2 -location [list 0 $clock_y] -force_to_die_boundary

# RESET AND TEST

# On Metal3 at the west edge, in the logic between the first two RAMs of the west column.
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { [string match *u_window_ram0* [$inst getName]] } {
    set below [expr { [[$inst getBBox] yMax] / double($dbu) }]
  } elseif { [string match *u_window_ram1* [$inst getName]] } {
    set above [expr { [[$inst getBBox] yMin] / double($dbu) }]
  }
}
set column_gap [expr { ($below + $above) / 2 }]
place_centred {rst_n test_mode scan_en scan_in[0] scan_in[1] scan_out[0] scan_out[1]} Metal3 west $column_gap 2.52

# REGISTER PORT

# On Metal3 at the east edge, centred on the band between the two RAMs of the east column.
set register_port [concat clk_reg rst_reg_n reg_req reg_we [bus_bits reg_addr*] [bus_bits reg_wdata*] \
  reg_ack [bus_bits reg_rdata*]]
place_centred $register_port Metal3 east $band_middle 2.52
