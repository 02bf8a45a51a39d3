foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design kilkee_pc

# PARASITICS

# The lane's parasitics are read once for each copy, under its instance name.
read_spef $::env(TOP_SPEF)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
foreach lane $lanes {
  read_spef -path $lane $::env(LANE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "flat timing, mode $::env(MODE), corner $::env(CORNER)"

# WHOLE DESIGN

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -digits 3 -group_path_count 5 -format end
report_checks -path_delay min -digits 3 -group_path_count 5 -format end

# BROADCAST AND CHAIN

# Every hop between two taps of the tree: the broadcast into each lane, each chain hop, and lane 3 into the top.
proc hop_slack { label pins } {
  set setup [get_property [lindex [find_timing_paths -through $pins -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -through $pins -path_delay min] 0] slack]
  puts [format "hop %-28s setup %8.3f ns  hold %8.3f ns" $label $setup $hold]
}

foreach lane $lanes {
  hop_slack "broadcast into $lane" [get_pins "$lane/bc_data[*] $lane/bc_kind[*] $lane/bc_tag[*]"]
}
hop_slack "chain u_lane0 to u_lane1" [get_pins {u_lane1/chain_in_valid u_lane1/chain_in_data[*]}]
hop_slack "chain u_lane1 to u_lane2" [get_pins {u_lane2/chain_in_valid u_lane2/chain_in_data[*]}]
hop_slack "chain u_lane2 to u_lane3" [get_pins {u_lane3/chain_in_valid u_lane3/chain_in_data[*]}]
hop_slack "chain u_lane3 to the top" [get_pins {u_lane3/chain_out_valid u_lane3/chain_out_data[*]}]

# CLOCK

# Rise arrival at a clock pin, midway between early and late.
proc rise_arrival { pin } {
  return [expr { ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0 }]
}

# Every register clock pin of both levels, clock by clock; the RAMs' clock pins are left out.
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { [string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]] } {
      continue
    }
    # A register behind the clock mux is listed under both clocks; only the mode's own clock reaches it.
    if { [lsearch -exact [lmap reaching [get_property $pin clocks] { get_name $reaching }] [get_name $clock]] < 0 } {
      continue
    }
    lappend arrivals [rise_arrival $pin]
  }
  if { [llength $arrivals] == 0 } {
    continue
  }
  set most [tcl::mathfunc::max {*}$arrivals]
  set least [tcl::mathfunc::min {*}$arrivals]
  puts [format "registers %d on %s, insertion %.3f to %.3f ns, skew %.3f ns" [llength $arrivals] \
    [get_name $clock] $least $most [expr { $most - $least }]]
}
foreach lane $lanes {
  puts [format "tap %-8s arrival %.4f ns" $lane [rise_arrival [get_pins $lane/clk]]]
}
