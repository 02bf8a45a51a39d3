foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::env(LAYOUT_DIR) [file normalize [file dirname [info script]]/..]
source $::env(LAYOUT_DIR)/kilkee_pc/clock_arrivals.tcl

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}
set corner $::env(CORNER)
set scene [scene_of $corner]
puts "corner $corner, [expr { $routed ? {extracted wires} : {placement estimates} }]"

# TAPS

# Rise arrival at each lane clock pin, early and late, and the spread of their midpoints.
set taps {}
foreach pin [lane_clock_pins] {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  set slew [rise_slew $pin $scene]
  puts [format "tap %-12s early %.4f late %.4f slew %.4f ns" [get_full_name $pin] $early $late $slew]
  lappend taps [expr { ($early + $late) / 2 }]
  lappend slews $slew
}
set spread [expr { [tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps] }]
puts [format "tap spread %.1f ps (target 80)" [expr { 1000 * $spread }]]

# INSERTION

set lane [lane_insertion $corner [mean $slews]]
set registers [top_registers]
set top [lmap pin $registers { rise_arrival $pin $scene }]
puts [format "lane insertion from the views %.3f ns, lane registers at %.3f ns" $lane [expr { [mean $taps] + $lane }]]
puts [format "top registers (%d): %.3f to %.3f ns, mean %.3f" [llength $top] [tcl::mathfunc::min {*}$top] \
  [tcl::mathfunc::max {*}$top] [mean $top]]
puts [format "lane registers less top registers: %.3f ns" [expr { [mean $taps] + $lane - [mean $top] }]]
foreach cell [get_cells {clk_root clk_node_* clk_branch_top}] {
  set out [get_pins -of_objects $cell -filter "direction == output"]
  puts [format "%-16s output at %.4f ns" [get_full_name $cell] [rise_arrival $out $scene]]
}

# TRUNK WIRES

# Wire length by layer on each trunk net, from its routed shapes.
set root [$block findInst clk_root]
set trunk [list [[$root findITerm A] getNet] [[$root findITerm X] getNet]]
foreach pin [lane_clock_pins] {
  set net [[$block findInst [get_full_name [get_property $pin instance]]] findITerm [get_property $pin name]]
  if { [lsearch -exact $trunk [$net getNet]] < 0 } {
    lappend trunk [$net getNet]
  }
}
foreach net $trunk {
  set name [$net getName]
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    puts "$name: not routed"
    continue
  }
  set lengths {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { ![$shape isVia] } {
      dict incr lengths [[$shape getTechLayer] getName] [expr { max([$shape getDX], [$shape getDY]) }]
    }
  }
  set rule [$net getNonDefaultRule]
  puts "$name ([expr { $rule eq "NULL" ? "default rule" : [$rule getName] }]): [join [lmap {layer length} $lengths { format {%s %.1f um} $layer [expr { $length / 1000.0 }] }] {, }]"
}

# TIMING

puts [format "setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 3 -format end

if { $spread > 0.080 } {
  error "tap arrivals spread over [format %.1f [expr { 1000 * $spread }]] ps"
}
if { [tcl::mathfunc::max {*}$top] > 5.1 || [expr { [mean $taps] + $lane }] > 5.1 } {
  error "insertion over 5.1 ns"
}
