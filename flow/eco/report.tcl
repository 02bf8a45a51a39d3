foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source [file normalize [file dirname [info script]]/..]/kilkee_pc/clock_arrivals.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -for_timing
set scene [scene_of $::env(CORNER)]
set block [ord::get_db_block]
set flop [$block findInst $::env(FLOP)]
puts "corner $::env(CORNER), extracted wires"

# CLOCK

# The new register's clock arrival against the other sinks of its leaf.
set leaf [[$flop findITerm CLK] getNet]
set own [rise_arrival [get_pins -of_objects [get_cells $::env(FLOP)] -filter "name == CLK"] $scene]
set others {}
foreach iterm [$leaf getITerms] {
  if { [$iterm isInputSignal] && [$iterm getInst] ne $flop } {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend others [rise_arrival [get_pins $name] $scene]
  }
}
puts [format "leaf %s: new register %.4f ns, other sinks %.4f to %.4f ns, skew to them %.4f ns at most" \
  [$leaf getName] $own [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others] \
  [expr { max(abs($own - [tcl::mathfunc::min {*}$others]), abs($own - [tcl::mathfunc::max {*}$others])) }]]

# PATHS

# Into and out of the new register, and through the read data cells of the patch.
set pins [get_pins -of_objects [get_cells $::env(FLOP)] -filter "direction == input"]
foreach kind {max min} {
  report_checks -path_delay $kind -to $pins -format full_clock_expanded -digits 3
  report_checks -path_delay $kind -from [get_cells $::env(FLOP)] -group_path_count 3 -digits 3
  foreach cell $::env(PATCH_CELLS) {
    report_checks -path_delay $kind -through [get_cells $cell] -digits 3
  }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
