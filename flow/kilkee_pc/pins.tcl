set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr { [$die xMax] / double($dbu) }]
set die_y1 [expr { [$die yMax] / double($dbu) }]
set core_y0 [expr { [[$block getCoreArea] yMin] / double($dbu) }]

proc bus_bits { pattern } {
  return [lsort -dictionary [lmap port [get_ports $pattern] { get_property $port name }]]
}

proc column_east_edge {} {
  set east 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
      set east [expr { max($east, [[$inst getBBox] xMax]) }]
    }
  }
  return [expr { $east / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Places the ports in order eastwards along the south or north edge, one pitch apart.
proc place_row { ports x y pitch } {
  foreach port $ports {
    place_pin -pin_name $port -layer Metal2 -location [list $x $y] -force_to_die_boundary
    set x [expr { $x + $pitch }]
  }
  return $x
}

# CLOCK

# The clock enters at the south edge under the root, at the strip's horizontal middle, and climbs on TopMetal1.
set root_x [expr { 1.46 + round(($die_x1 / 2 - 1.46) / 2.28) * 2.28 }]
place_pin -pin_name clk -layer TopMetal1 -location [list $root_x 0] -force_to_die_boundary

# SAMPLES AND RESULTS

# Samples enter at the south edge and results leave at the north edge, just east of the RAM column.
set pitch [expr { 5 * 0.48 }]
set first_x [expr { 0.24 + round(([column_east_edge] + 12) / 0.48) * 0.48 }]
set samples [concat smp_valid [bus_bits smp_i*] [bus_bits smp_q*]]
set x [place_row $samples $first_x 0 $pitch]
place_row [concat rst_n test_mode scan_en [bus_bits scan_in*]] [expr { $x + 10 * $pitch }] 0 $pitch

set results [concat res_valid [bus_bits res_data*]]
set x [place_row $results $first_x $die_y1 $pitch]
place_row [bus_bits scan_out*] [expr { $x + 10 * $pitch }] $die_y1 $pitch

# REGISTER PORT

# The port crosses lane 0 on TopMetal2, so its pins take every other TopMetal2 track at the east edge,
# centred on the strip's middle and clear of the supply straps.
set register_port [concat clk_reg reg_req reg_we [bus_bits reg_addr*] [bus_bits reg_wdata*] \
  reg_ack [bus_bits reg_rdata*]]
set strap_width $::env(TOP_STRAP_WIDTH)
set strap_pitch $::env(TOP_STRAP_PITCH)
set straps {}
for { set y [expr { $core_y0 + $::env(TOP_STRAP_OFFSET) }] } { $y < $die_y1 } \
  { set y [expr { $y + $strap_pitch }] } {
  lappend straps $y [expr { $y + $strap_width + $::env(TOP_STRAP_SPACING) }]
}
# The global router's gcells are 15 Metal2 pitches (7.2 um) high and hold one or two TopMetal2 tracks. A pin
# takes the lower track of a gcell row that holds two, both clear of the straps, so that its row keeps a
# spare track and no two pins share a row.
set gcell [expr { 15 * 0.48 }]
set tracks {}
for { set row 0 } { ($row + 1) * $gcell < $die_y1 - 4 } { incr row } {
  set in_row {}
  for { set y 2.0 } { $y < $die_y1 - 4 } { set y [expr { $y + 4.0 }] } {
    if { $y >= $row * $gcell && $y < ($row + 1) * $gcell } {
      lappend in_row $y
    }
  }
  set clear [lmap y $in_row {
    if { [tcl::mathfunc::min {*}[lmap strap $straps { expr { abs($y - $strap) } }]] > $strap_width / 2 + 4 } { set y } else { continue }
  }]
  if { [llength $in_row] == 2 && [llength $clear] == 2 } {
    lappend tracks [lindex $in_row 0]
  }
}
set middle [expr { $die_y1 / 2 }]
set ranked [lsort -real -index 0 [lmap y $tracks { list [expr { abs($y - $middle) }] $y }]]
set tracks [lsort -real [lmap pair [lrange $ranked 0 [llength $register_port]-1] { lindex $pair 1 }]]
foreach port $register_port y $tracks {
  place_pin -pin_name $port -layer TopMetal2 -location [list $die_x1 $y] -force_to_die_boundary
}

# PORT RESET

# rst_reg_n clears the port side's synchronizer asynchronously. Across lane 0 its 1.2 mm of TopMetal2 lay
# over the lane's own wiring, which the repair after routing counted as able to move it by 0.65 of the
# supply. It enters instead at the south edge of the channel between lanes 1 and 0, where the port side's
# logic stands, on the Metal2 track nearest the channel's middle.
set lane0 [[$block findInst u_lane0] getBBox]
set lane1 [[$block findInst u_lane1] getBBox]
set channel_middle [expr { ([$lane1 xMax] + [$lane0 xMin]) / 2.0 / $dbu }]
place_pin -pin_name rst_reg_n -layer Metal2 -location [list [expr { 0.24 + round(($channel_middle - 0.24) / 0.48) * 0.48 }] 0] \
  -force_to_die_boundary
