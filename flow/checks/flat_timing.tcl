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

# LANE PORTS

# For every lane and port group, the worst setup and hold slack of the paths through its pins. Inputs also
# give their arrival against the lane's mean clock arrival, from which the lane's input delays count. A pin
# that is neither timed nor held constant makes its group unconstrained, and the report fails.
set port_groups {
  broadcast {in {bc_data[*] bc_kind[*] bc_tag[*]}}
  lane_id   {in {lane_id[*]}}
  chain_in  {in {chain_in_valid chain_in_data[*]}}
  chain_out {out {chain_out_valid chain_out_data[*]}}
  test_mode {in test_mode}
  scan_en   {in scan_en}
  scan_in   {in {scan_in[*]}}
  scan_out  {out {scan_out[*]}}
  reset     {in rst_n}
}

# Both levels declare the reset's hold false, because it asserts asynchronously and is released through a
# synchronizer.
set false_hold {reset}

proc worst_through { pin delay } {
  set path [lindex [find_timing_paths -through $pin -path_delay $delay] 0]
  if { $path eq "" } {
    return ""
  }
  return [get_property $path slack]
}

# Leaf pins on the pin's net at the top and on its net inside the lane.
proc leaf_pins { lane pin } {
  set nets [get_nets -of_objects $pin]
  set inner [get_nets -quiet $lane/[get_property $pin lib_pin_name]]
  set leaves {}
  foreach net [concat $nets $inner] {
    foreach leaf [get_pins -of_objects $net] {
      if { ![get_property $leaf is_hierarchical] } {
        lappend leaves $leaf
      }
    }
  }
  return $leaves
}

proc is_constant { lane pin } {
  set leaves [leaf_pins $lane $pin]
  if { [llength $leaves] == 0 } {
    return 0
  }
  foreach leaf $leaves {
    if { [sta::pin_sim_logic_value $leaf] ni {0 1} } {
      return 0
    }
  }
  return 1
}

# Latest and earliest data arrival at the lane's own loads of an input pin.
proc input_arrivals { lane pin } {
  set latest ""
  set earliest ""
  set inner [get_nets -quiet $lane/[get_property $pin lib_pin_name]]
  if { $inner eq "" } {
    return ""
  }
  foreach leaf [get_pins -of_objects $inner] {
    if { [get_property $leaf is_hierarchical] || [get_property $leaf direction] ne "input" } {
      continue
    }
    foreach edge {rise fall} {
      set late [get_property $leaf arrival_max_$edge]
      set early [get_property $leaf arrival_min_$edge]
      if { abs($late) < 1e6 && ($latest eq "" || $late > $latest) } {
        set latest $late
      }
      if { abs($early) < 1e6 && ($earliest eq "" || $early < $earliest) } {
        set earliest $early
      }
    }
  }
  if { $latest eq "" } {
    return ""
  }
  return [list $latest $earliest]
}

# Mean clock arrival over the lane's registers, as the lane's port delays count from it.
proc lane_mean_arrival { lane } {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if { [string first "$lane/" [get_full_name $pin]] != 0 } {
      continue
    }
    if { [string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]] } {
      continue
    }
    lappend arrivals [rise_arrival $pin]
  }
  return [expr { [tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals] }]
}

proc slack_word { value } {
  if { $value eq "" } {
    return unconstrained
  }
  return [format "%+.3f" $value]
}

set unconstrained {}
foreach lane $lanes {
  set mean [lane_mean_arrival $lane]
  puts [format "lane %s mean clock arrival %.3f ns" $lane $mean]
  foreach {group spec} $port_groups {
    lassign $spec direction patterns
    set pins [get_pins [lmap pattern $patterns { string cat $lane/ $pattern }]]
    set setup ""
    set hold ""
    set constants 0
    set open_setup 0
    set open_hold 0
    set latest ""
    set earliest ""
    foreach pin $pins {
      if { [is_constant $lane $pin] } {
        incr constants
        continue
      }
      set pin_setup [worst_through $pin max]
      set pin_hold [worst_through $pin min]
      if { $pin_setup eq "" } {
        incr open_setup
        lappend unconstrained "[get_full_name $pin] setup"
      } elseif { $setup eq "" || $pin_setup < $setup } {
        set setup $pin_setup
      }
      if { $pin_hold eq "" } {
        if { $group ni $false_hold } {
          incr open_hold
          lappend unconstrained "[get_full_name $pin] hold"
        }
      } elseif { $hold eq "" || $pin_hold < $hold } {
        set hold $pin_hold
      }
      if { $direction eq "in" } {
        set arrivals [input_arrivals $lane $pin]
        if { $arrivals ne "" } {
          lassign $arrivals late early
          if { $latest eq "" || $late > $latest } {
            set latest $late
          }
          if { $early ne "" && ($earliest eq "" || $early < $earliest) } {
            set earliest $early
          }
        }
      }
    }

    if { $constants == [llength $pins] } {
      puts [format "port %s %s setup constant hold constant" $lane $group]
      continue
    }
    set setup_word [slack_word [expr { $open_setup ? "" : $setup }]]
    set hold_word [slack_word [expr { $open_hold ? "" : $hold }]]
    if { $hold eq "" && $open_hold == 0 && $group in $false_hold } {
      set hold_word false_path
    }
    set line [format "port %s %s setup %s hold %s" $lane $group $setup_word $hold_word]

    # The reset counts from the top's pin, with clock latency ignored, and the others from the lane's mean.
    # Its hold is false, so it has no early arrival.
    if { $direction eq "in" && $latest ne "" } {
      set reference [expr { $group eq "reset" ? 0.0 : $mean }]
      set early_word none
      if { $earliest ne "" } {
        set early_word [format "%+.3f" [expr { $earliest - $reference }]]
      }
      append line [format " delay max %+.3f min %s" [expr { $latest - $reference }] $early_word]
    }
    puts $line
  }
}

foreach item $unconstrained {
  puts "unconstrained $item"
}
if { [llength $unconstrained] > 0 } {
  puts "Error: [llength $unconstrained] lane port checks have no timed path"
  exit 1
}
