set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set root_cell sg13g2_buf_16
set node_cell sg13g2_buf_8
set tap_cell sg13g2_buf_8
set branch_cell sg13g2_buf_8

proc um { value } {
  return [expr { $value / double($::dbu) }]
}

proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc pin_offset { master pin } {
  set box [[lindex [[$master findMTerm $pin] getMPins] 0] getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

proc row_at { x y } {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if { [$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax] } {
      return $row
    }
  }
  error "no row at ([um $x], [um $y]) um"
}

# Places a cell in the row at (x, y) so that the given pin's centre lies as near x as the sites allow.
proc place_cell { inst pin x y mirror } {
  set row [row_at $x $y]
  set site [[$row getSite] getWidth]
  set box [$row getBBox]
  set master [$inst getMaster]
  set offset [pin_offset $master $pin]
  set orient [$row getOrient]
  if { $mirror } {
    set orient [dict get {R0 MY MX R180 MY R0 R180 MX} $orient]
    set offset [expr { [$master getWidth] - $offset }]
  }
  set left [expr { [$box xMin] + round(($x - $offset - [$box xMin]) / double($site)) * $site }]
  $inst setOrient $orient
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus FIRM
}

proc add_cell { master name } {
  return [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
}

proc add_net { name } {
  return [odb::dbNet_create $::block $name]
}

# LANES AND CLOCK

set taps {}
foreach inst [$::block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL" } {
    lappend taps [$inst findITerm clk]
  }
}
set clock [[lindex $taps 0] getNet]
foreach tap $taps {
  if { [$tap getNet] ne $clock } {
    error "lane clock pins are on more than one net"
  }
}
if { [llength [$clock getBTerms]] != 1 } {
  error "the lanes' clock net [$clock getName] has no port"
}

# PLACES

# The lanes' clock pins face each other in pairs across the channels, the south pair below the band and
# the north pair above it. The root stands on the channels' line in the middle of the band, so both arms
# are equally long.
set ranked [lsort -integer -index 1 [lmap tap $taps { concat [pin_center $tap] [list $tap] }]]
set pairs {}
foreach {first second} $ranked {
  lassign $first x0 y0 pin0
  lassign $second x1 y1 pin1
  if { $y0 != $y1 || abs($x1 - $x0) > 100 * $::dbu } {
    error "lane clock pins at ([um $x0], [um $y0]) and ([um $x1], [um $y1]) um face no common channel"
  }
  lappend pairs [list [expr { ($x0 + $x1) / 2 }] $y0 [list $pin0 $pin1]]
}
if { [llength $pairs] != 2 } {
  error "expected two pairs of lanes, found [llength $pairs]"
}
lassign [lindex $pairs 0] south_x south_y
lassign [lindex $pairs 1] north_x north_y
if { $south_x != $north_x } {
  error "the channels are not on one line"
}
set middle_x $south_x
set middle_y [expr { ($south_y + $north_y) / 2 }]
set die [$::block getDieArea]
puts [format "Clock trunk: root at (%.2f, %.2f) um, %.2f um from the die's vertical centre line, arms of %.2f um" \
  [um $middle_x] [um $middle_y] [um [expr { $middle_x - ([$die xMin] + [$die xMax]) / 2 }]] [um [expr { $middle_y - $south_y }]]]

# CELLS AND NETS

set loads [lmap iterm [$clock getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
foreach iterm $loads {
  $iterm disconnect
}

set root [add_cell $root_cell clk_root]
[$root findITerm A] connect $clock
set trunk [add_net clk_trunk]
[$root findITerm X] connect $trunk
place_cell $root X $middle_x $middle_y 0

# CLOCK ENTRY

# The router left the entry's TopMetal2 for Metal5 wherever the root's own climb and the supply straps
# crowded its way down, so the entry is laid by hand and fixed: TopMetal2 from the pin to a free TopMetal1
# track west of the root, and from there straight down to the root's input, with the last few microns on
# Metal5 and Metal4.
set tech [[ord::get_db] getTech]
proc supply_clear { layer x0 y0 x1 y1 } {
  foreach name {VDD VSS} {
    foreach swire [[$::block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [$box getTechLayer] eq $layer && $x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin] } {
          return 0
        }
      }
    }
  }
  return 1
}
set entry_pin [lindex [[lindex [$clock getBTerms] 0] getBPins] 0]
set entry_box [lindex [$entry_pin getBoxes] 0]
if { [[$entry_box getTechLayer] getName] ne "TopMetal2" } {
  error "the clock pin is not on TopMetal2"
}
set entry_x [expr { ([$entry_box xMin] + [$entry_box xMax]) / 2 }]
set entry_y [expr { ([$entry_box yMin] + [$entry_box yMax]) / 2 }]
set input_box [[$root findITerm A] getBBox]
set input_x [expr { ([$input_box xMin] + [$input_box xMax]) / 2 / 480 * 480 }]
set input_y [expr { (([$input_box yMin] + [$input_box yMax]) / 2 - 420) / 420 * 420 + 420 }]
set top_metal1 [$tech findLayer TopMetal1]
set metal5 [$tech findLayer Metal5]
set drop_x ""
for { set track [expr { ($input_x - 4 * $::dbu - 1460) / 2280 }] } { $track > 0 } { incr track -1 } {
  set x [expr { 1460 + 2280 * $track }]
  set clearance [expr { 950 + 1640 + 200 }]
  if { abs($x - $middle_x) >= 4 * $::dbu && [supply_clear $top_metal1 [expr { $x - $clearance }] [expr { $entry_y - 5 * $::dbu }] \
      [expr { $x + $clearance }] [expr { $entry_y + 5 * $::dbu }]] } {
    set drop_x $x
    break
  }
}
set metal5_y ""
foreach step {3 4 2 5 6 -3 -4 -5 -6} {
  set y [expr { ($entry_y - 420) / 420 * 420 + 420 + 420 * $step }]
  if { [supply_clear $metal5 [expr { $drop_x - 1000 }] [expr { $y - 800 }] [expr { $input_x + 1000 }] [expr { $y + 800 }]] } {
    set metal5_y $y
    break
  }
}
if { $drop_x eq "" || $metal5_y eq "" } {
  error "no free way down from the clock's TopMetal2 to the root"
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $clock]
$encoder newPath [$tech findLayer TopMetal2] FIXED
$encoder addPoint $entry_x $entry_y
$encoder addPoint $drop_x $entry_y
$encoder addTechVia [$tech findVia TopVia2EWNS]
$encoder addPoint $drop_x $metal5_y
$encoder addTechVia [$tech findVia TopVia1EWNS]
$encoder addPoint $input_x $metal5_y
$encoder addTechVia [$tech findVia Via4_XY]
$encoder addPoint $input_x $input_y
$encoder addTechVia [$tech findVia Via3_XY]
$encoder addTechVia [$tech findVia Via2_XY]
$encoder addTechVia [$tech findVia Via1_XY]
$encoder end
# A fixed wire keeps any antenna fault that it has, and the entry's 1.2 mm of TopMetal2 ends on the root's
# input alone, so a diode stands beside that input.
set diode [add_cell sg13g2_antennanp clk_entry_diode]
[$diode findITerm A] connect $clock
set root_box [$root getBBox]
$diode setLocation [expr { [$root_box xMin] - 2400 }] [$root_box yMin]
$diode setPlacementStatus PLACED
puts [format "Clock entry: TopMetal2 %.2f um to x %.2f um, then Metal5 %.2f um and Metal4 %.2f um to the root's input" \
  [um [expr { abs($drop_x - $entry_x) }]] [um $drop_x] [um [expr { abs($input_x - $drop_x) }]] [um [expr { abs($metal5_y - $input_y) }]]]

# A node in each channel level with its pair's clock pins, and a tap beside each lane's pin.
set trunk_nets [list $clock $trunk]
set trunk_cells [list $root]
foreach pair $pairs side {south north} {
  lassign $pair x y pins
  set node [add_cell $node_cell clk_node_$side]
  set node_net [add_net clk_node_net_$side]
  [$node findITerm A] connect $trunk
  [$node findITerm X] connect $node_net
  place_cell $node X $x $y 0
  lappend trunk_nets $node_net
  lappend trunk_cells $node
  foreach pin $pins {
    set lane [[$pin getInst] getName]
    set tap [add_cell $tap_cell clk_tap_$lane]
    set tap_net [add_net clk_tap_net_$lane]
    [$tap findITerm A] connect $node_net
    [$tap findITerm X] connect $tap_net
    $pin connect $tap_net
    lassign [pin_center $pin] pin_x pin_y
    # one row above the node for the west lane and one below for the east, each on its lane's side
    set west [expr { $pin_x < $x }]
    place_cell $tap X [expr { $west ? $x - 6 * $::dbu : $x + 6 * $::dbu }] [expr { $west ? $y + 4 * $::dbu : $y - 4 * $::dbu }] $west
    lappend trunk_nets $tap_net
    lappend trunk_cells $tap
  }
}

# The top's own registers, RAMs and the clock mux's test leg hang on one branch beside the root.
set branch [add_cell $branch_cell clk_branch_top]
set top_net [add_net clk_top]
[$branch findITerm A] connect $trunk
[$branch findITerm X] connect $top_net
set root_box [$root getBBox]
place_cell $branch A [expr { [$root_box xMax] + [pin_offset [$branch getMaster] A] + 960 }] $middle_y 0
foreach iterm $loads {
  if { [lsearch -exact $taps $iterm] < 0 } {
    $iterm connect $top_net
  }
}

# RULES

# Double width and spacing below the root; the port's climb and the trunk keep the top layers' own width.
create_ndr -name CLK_TRUNK -width *2 -spacing *2
foreach net [lrange $trunk_nets 2 end] {
  assign_ndr -ndr CLK_TRUNK -net [$net getName]
}
source $::env(LAYOUT_DIR)/kilkee_pc/trunk_layers.tcl
set_dont_touch [get_nets [lmap net $trunk_nets { $net getName }]]
set_dont_touch [get_cells [lmap cell $trunk_cells { $cell getName }]]

# TREE BUILDER

# It builds the top's branch and the port side's tree behind the clock mux, and nothing above them. A tree
# behind a clock gate is built first on its own, and the top's branch is then built around it and balanced
# with the time behind the gates, so that the gated registers meet the rest of their branch.
proc gated_net { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

set branches [list [$top_net getName]]
foreach inst [$::block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] } {
    continue
  }
  foreach pin {CLK GATE_N} {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [gated_net [$iterm getNet]] } {
      continue
    }
    if { [lsearch -exact $branches [[$iterm getNet] getName]] < 0 } {
      lappend branches [[$iterm getNet] getName]
    }
  }
}
set gated {}
foreach net [$::block getNets] {
  if { [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND" && [gated_net $net] } {
    lappend gated [$net getName]
  }
}
if { [llength $gated] > 0 } {
  puts "Clock gate trees for the tree builder: [llength $gated] nets"
  set before [lsort [lmap inst [$::block getInsts] { $inst getName }]]
  clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated
  # The branch's own build would otherwise copy the buffers of those trees to even their loads, beyond
  # their drivers' fanout, so they are kept as built.
  set kept {}
  foreach inst [$::block getInsts] {
    if { [lsearch -sorted -exact $before [$inst getName]] < 0 } {
      lappend kept [$inst getName]
    }
  }
  set_dont_touch [get_cells $kept]
  set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $kept] -filter "direction == output"]]
  puts "Clock gate trees kept as built: [llength $kept] buffers"
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $branches]]
puts "Clock branches for the tree builder: $branches"
