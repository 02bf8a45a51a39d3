set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set root_cell sg13g2_buf_16
set node_cell sg13g2_buf_8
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

# The lanes are the hardened blocks with a clock pin; the clock is the port whose net reaches them.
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

# Lane clock pins that face each other across a channel share a node at the channel's middle.
set height [lindex [pin_center [lindex $taps 0]] 1]
set ranked [lsort -integer -index 0 [lmap tap $taps { list [lindex [pin_center $tap] 0] $tap }]]
set channels {}
for { set i 0 } { $i < [llength $ranked] } { incr i 2 } {
  lassign [lindex $ranked $i] x0 tap0
  lassign [lindex $ranked $i+1] x1 tap1
  if { $x1 - $x0 > 100 * $::dbu } {
    error "lane clock pins at [um $x0] and [um $x1] um face no common channel"
  }
  lappend channels [list [expr { ($x0 + $x1) / 2 }] [list $tap0 $tap1]]
}
if { [llength $channels] != 2 } {
  error "expected two channels, found [llength $channels]"
}

# The root stands midway between the channels, at the lanes' clock pin height, which is band B. With the
# lanes flush with both ends of the strip, that is the strip's horizontal middle.
set middle [expr { ([lindex $channels 0 0] + [lindex $channels 1 0]) / 2 }]
set die [$::block getDieArea]
set off_middle [expr { $middle - ([$die xMin] + [$die xMax]) / 2 }]
puts [format "Clock trunk: root at %.2f um, %.2f um from the strip's middle, arms of %.2f um" [um $middle] \
  [um $off_middle] [um [expr { $middle - [lindex $channels 0 0] }]]]
if { abs($off_middle) > 50 * $::dbu } {
  error "the channels are not placed symmetrically about the strip's middle"
}

# CELLS AND NETS

set loads [lmap iterm [$clock getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
foreach iterm $loads {
  $iterm disconnect
}

set root [add_cell $root_cell clk_root]
[$root findITerm A] connect $clock
set trunk [add_net clk_trunk]
[$root findITerm X] connect $trunk
place_cell $root X $middle $height 0

# The east node is the west one's mirror image, so both arms are equally long from pin to pin.
set trunk_nets [list $clock $trunk]
set trunk_cells [list $root]
foreach channel $channels side {west east} {
  lassign $channel x pins
  set node [add_cell $node_cell clk_node_$side]
  set tap_net [add_net clk_tap_$side]
  [$node findITerm A] connect $trunk
  [$node findITerm X] connect $tap_net
  foreach pin $pins {
    $pin connect $tap_net
  }
  place_cell $node X $x $height [expr { $x > $middle }]
  lappend trunk_nets $tap_net
  lappend trunk_cells $node
}

# The top's own registers, RAMs and the clock mux's test leg hang on one branch beside the root.
set branch [add_cell $branch_cell clk_branch_top]
set top_net [add_net clk_top]
[$branch findITerm A] connect $trunk
[$branch findITerm X] connect $top_net
set root_box [$root getBBox]
place_cell $branch A [expr { [$root_box xMax] + [pin_offset [$branch getMaster] A] + 960 }] $height 0
foreach iterm $loads {
  if { [lsearch -exact $taps $iterm] < 0 } {
    $iterm connect $top_net
  }
}

# RULES

# Double width and spacing on the taps. The global router drops a net's layer range once it carries a
# non-default rule, and the trunk then runs round the lanes below TopMetal2, so the port's climb and the
# trunk keep the top layers' own width, which they need to cross the lanes at all.
create_ndr -name CLK_TRUNK -width *2 -spacing *2
foreach net [lrange $trunk_nets 2 end] {
  assign_ndr -ndr CLK_TRUNK -net [$net getName]
}
source $::env(LAYOUT_DIR)/kilkee_pc/trunk_layers.tcl
set_dont_touch [get_nets [lmap net $trunk_nets { $net getName }]]
set_dont_touch [get_cells [lmap cell $trunk_cells { $cell getName }]]

# TREE BUILDER

# It builds the top's branch and the port side's tree behind the clock mux, and nothing above them.
set branches [list [$top_net getName]]
foreach inst [$::block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] } {
    continue
  }
  foreach pin {CLK GATE_N} {
    set iterm [$inst findITerm $pin]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" && [lsearch -exact $branches [[$iterm getNet] getName]] < 0 } {
      lappend branches [[$iterm getNet] getName]
    }
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $branches]]
puts "Clock branches for the tree builder: $branches"
