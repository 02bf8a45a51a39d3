set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr { [$die xMax] / double($dbu) }]
set die_y1 [expr { [$die yMax] / double($dbu) }]
set track 0.42
set pitch [expr { 6 * $track }]
set clock_clearance [expr { 24 * $track }]

proc bus_bits { pattern } {
  return [lsort -dictionary [lmap port [get_ports $pattern] { get_property $port name }]]
}

# Places the ports in order from y along the east edge, one pitch apart in the given direction.
proc place_column { ports x y step } {
  foreach port $ports {
    place_pin -pin_name $port -layer Metal3 -location [list $x $y] -force_to_die_boundary
    set y [expr { $y + $step }]
  }
  return $y
}

# CLOCK

# The clock pin sits at the lane's mid-height, which is the height of the top's clock root.
set clock_y [expr { round($die_y1 / 2 / $track) * $track }]
place_pin -pin_name clk -layer Metal3 -location [list $die_x1 $clock_y] -force_to_die_boundary

# BROADCAST, NORTH OF THE CLOCK

set broadcast [concat [bus_bits bc_kind*] [bus_bits bc_tag*] [bus_bits bc_data*]]
place_column $broadcast $die_x1 [expr { $clock_y + $clock_clearance }] $pitch

# CHAIN, SOUTH OF THE CLOCK

# Input and output bits alternate, so the hop between the two lanes of a pair runs straight across the channel.
set chain [list chain_in_valid chain_out_valid]
foreach in_bit [bus_bits chain_in_data*] out_bit [bus_bits chain_out_data*] {
  lappend chain $in_bit $out_bit
}
set y [place_column $chain $die_x1 [expr { $clock_y - $clock_clearance }] -$pitch]

# RESET, STRAPS AND TEST

set control [concat rst_n [bus_bits lane_id*] test_mode scan_en [bus_bits scan_in*] [bus_bits scan_out*]]
place_column $control $die_x1 [expr { $y - $clock_clearance }] -$pitch
