set ::delay_cell sg13g2_buf_4

source $::env(LAYOUT_DIR)/kilkee_pc/clock_arrivals.tcl

# Lanes' registers less the top's at each corner: above zero the top is early.
proc clock_offsets { registers } {
  set offsets {}
  foreach corner {slow fast} {
    set scene [scene_of $corner]
    set pins [lane_clock_pins]
    set taps [mean [lmap pin $pins { rise_arrival $pin $scene }]]
    set slew [mean [lmap pin $pins { rise_slew $pin $scene }]]
    set top [mean [lmap pin $registers { rise_arrival $pin $scene }]]
    lappend offsets [expr { $taps + [lane_insertion $corner $slew] - $top }]
  }
  return $offsets
}

proc worst { offsets } {
  return [tcl::mathfunc::max {*}[lmap offset $offsets { expr { abs($offset) } }]]
}

proc report_clock_balance { registers } {
  foreach corner {slow fast} {
    set scene [scene_of $corner]
    set pins [lane_clock_pins]
    set taps [lmap pin $pins { rise_arrival $pin $scene }]
    set top [lmap pin $registers { rise_arrival $pin $scene }]
    set lane [lane_insertion $corner [mean [lmap pin $pins { rise_slew $pin $scene }]]]
    puts [format "Clock %s: taps %s ns (spread %.3f), lane insertion %.3f, lane registers %.3f, top registers %.3f (%.3f to %.3f)" \
      $corner [join [lmap t $taps { format %.3f $t }] " "] [expr { [tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps] }] \
      $lane [expr { [mean $taps] + $lane }] [mean $top] [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top]]
  }
}

# Takes a delay buffer out again: the loads of the net it made go back to the net that stood before.
proc remove_delay { cell name } {
  set inst [sta::sta_to_db_inst $cell]
  $inst setDoNotTouch 0
  set nets [list [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]]
  if { [string match $name* [[lindex $nets 0] getName]] } {
    lassign $nets made kept
  } else {
    lassign $nets kept made
  }
  $made setDoNotTouch 0
  $kept setDoNotTouch 0
  odb::dbInst_destroy $inst
  foreach iterm [$made getITerms] {
    set owner [$iterm getInst]
    set owner_kept [$owner isDoNotTouch]
    $owner setDoNotTouch 0
    $iterm disconnect
    $iterm connect $kept
    $owner setDoNotTouch $owner_kept
  }
  $kept setDoNotTouch 1
  odb::dbNet_destroy $made
}

# Inserts a delay buffer in a trunk net, before the given load pins or else right after the driver, and
# keeps it from repairs.
proc add_delay { net loads name x y } {
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  unset_dont_touch [list $driver $net]
  if { [llength $loads] > 0 } {
    set cell [insert_buffer -buffer_cell $::delay_cell -load_pins $loads -buffer_name $name -net_name $name \
      -location [list $x $y]]
  } else {
    set cell [insert_buffer -buffer_cell $::delay_cell -net $net -buffer_name $name -net_name $name \
      -location [list $x $y]]
  }
  set_dont_touch [list $driver $net $cell [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
  return $cell
}

# BALANCE

# Delay buffers go where the two sides part: at the head of the top's branch if the top is early, or behind
# both channel nodes alike if the lanes are, so the two taps keep the same path. A buffer that leaves the
# two further apart at either corner is taken out again.
set registers [top_registers]
report_clock_balance $registers
set offsets [clock_offsets $registers]
set added 0
while { $added < 40 } {
  set cells {}
  if { [mean $offsets] > 0 } {
    set pin [get_pins clk_branch_top/A]
    set box [[sta::sta_to_db_inst [get_cells clk_branch_top]] getBBox]
    lappend cells [add_delay [get_nets -of_objects $pin] $pin clk_branch_delay [expr { [$box xMax] / 1000.0 }] \
      [expr { [$box yMin] / 1000.0 }]] clk_branch_delay
  } else {
    foreach side [expr { [info exists ::env(CLOCK_NODES)] ? $::env(CLOCK_NODES) : {west east} }] {
      set node [get_cells clk_node_$side]
      set box [[sta::sta_to_db_inst $node] getBBox]
      lappend cells [add_delay [get_nets -of_objects [get_pins -of_objects $node -filter "direction == output"]] {} \
        clk_tap_delay_$side [expr { [$box xMin] / 1000.0 }] [expr { [$box yMax] / 1000.0 }]] clk_tap_delay_$side
    }
  }
  estimate_parasitics -placement
  set before $offsets
  set offsets [clock_offsets $registers]
  if { [worst $offsets] >= [worst $before] } {
    foreach {cell name} $cells {
      remove_delay $cell $name
    }
    estimate_parasitics -placement
    set offsets [clock_offsets $registers]
    break
  }
  incr added
}
puts [format "Clock balance: %d delay stages, lanes less top %.3f ns slow, %.3f ns fast" $added {*}$offsets]
report_clock_balance $registers

# TEST LEG OF THE CLOCK MUX

# In the test modes the port side takes clk through the mux's test leg and its own tree, which the flow's
# constraints leave untimed. The leg is hung on the point of the top's branch from which the port side's
# registers come nearest to the top's other registers: that point's arrival, the mux and the port side's
# tree, as clk_reg times the latter two, add up to the top's mean at the slow corner.
set scene [scene_of slow]
proc tree_gates { net } {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { ![$iterm isInputSignal] || [$master isSequential] || [$master isBlock] } {
      continue
    }
    if { [regexp {^sg13g2_(buf|inv)_} [$master getName]] } {
      lappend found {*}[tree_gates [[$inst findITerm [expr { [$inst findITerm X] ne "NULL" ? "X" : "Y" }]] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}
set legs [tree_gates [[[sta::sta_to_db_inst [get_cells clk_branch_top]] findITerm X] getNet]]
if { [llength $legs] != 1 } {
  error "expected one gate on the top's branch, the clock mux's test leg, found [llength $legs]"
}
set leg [lindex $legs 0]
set mux [$leg getInst]
set mux_out [get_pins -of_objects [get_cells [$mux getName]] -filter "direction == output"]
set port_registers [lmap pin [all_registers -clock_pins] {
  expr { [lsearch -exact [get_property $pin clocks] [lindex [get_property $mux_out clocks] 0]] >= 0 ? $pin : [continue] }
}]
set func_leg [lindex [lmap pin [get_pins -of_objects [get_cells [$mux getName]] -filter "direction == input"] {
  expr { [get_property $pin name] ne [[$leg getMTerm] getName] && [llength [get_property $pin clocks]] ? $pin : [continue] }
}] 0]
set port_tree [expr { [mean [lmap pin $port_registers { rise_arrival $pin $scene }]] - [rise_arrival $func_leg $scene] }]
set target [mean [lmap pin $registers { rise_arrival $pin $scene }]]

set points {}
set cell [sta::sta_to_db_inst [get_cells clk_branch_top]]
while { 1 } {
  set net [[$cell findITerm A] getNet]
  set driver [lindex [lmap iterm [$net getITerms] { expr { [$iterm isOutputSignal] ? [$iterm getInst] : [continue] } }] 0]
  lappend points [list [rise_arrival [get_pins [$driver getName]/X] $scene] $net]
  if { [$driver getName] eq "clk_root" } {
    break
  }
  set cell $driver
}

# The leg gets a buffer of its own beside the root, so the branch's own cells keep their loads.
set leg_cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clk_mux_leg]
set box [[sta::sta_to_db_inst [get_cells clk_root]] getBBox]
$leg_cell setLocation [$box xMin] [expr { [$box yMin] - [$box dy] }]
$leg_cell setPlacementStatus PLACED
set leg_net [odb::dbNet_create [ord::get_db_block] clk_mux_leg_net]
[$leg_cell findITerm X] connect $leg_net
$leg disconnect
$leg connect $leg_net
proc hang_leg { cell net } {
  set pin [$cell findITerm A]
  if { [$pin getNet] ne "NULL" } {
    set old [$pin getNet]
    $old setDoNotTouch 0
    $pin disconnect
    $old setDoNotTouch 1
  }
  $net setDoNotTouch 0
  $pin connect $net
  $net setDoNotTouch 1
  estimate_parasitics -placement
  return [expr { [rise_arrival [get_pins clk_mux_leg/X] [scene_of slow]] + $::port_tree }]
}
set ::port_tree $port_tree
set best ""
foreach point [lsort -real -index 0 $points] {
  set net [lindex $point 1]
  set reach [hang_leg $leg_cell $net]
  if { $best eq "" || abs($reach - $target) < abs([lindex $best 0] - $target) } {
    set best [list $reach $net]
  }
  if { $reach >= $target } {
    break
  }
}
lassign $best reach net
hang_leg $leg_cell $net
set_dont_touch [list [get_cells clk_mux_leg] [get_nets clk_mux_leg_net]]

# Where the top's registers lie deeper than any point of that path can reach, as behind the gated trees of the
# low-power top, the leg waits behind delay buffers of its own until it comes within 0.1 ns.
set leg_delays 0
set leg_pin [get_pins [$mux getName]/[[$leg getMTerm] getName]]
while { $target - $reach > 0.1 && $leg_delays < 20 } {
  set box [[sta::sta_to_db_inst [get_cells clk_mux_leg]] getBBox]
  set cell [add_delay [get_nets -of_objects $leg_pin] $leg_pin clk_leg_delay [expr { [$box xMax] / 1000.0 }] [expr { [$box yMin] / 1000.0 }]]
  estimate_parasitics -placement
  set next [expr { [rise_arrival $leg_pin [scene_of slow]] + $port_tree }]
  if { abs($next - $target) >= abs($reach - $target) } {
    remove_delay $cell clk_leg_delay
    estimate_parasitics -placement
    break
  }
  set reach $next
  incr leg_delays
}
if { $leg_delays > 0 } {
  puts [format "Clock mux test leg: %d delay buffers of its own" $leg_delays]
}
puts [format "Clock mux test leg: behind %s; port side's registers at %.3f ns in the test modes, the top's at %.3f ns (slow)" \
  [$net getName] $reach $target]
