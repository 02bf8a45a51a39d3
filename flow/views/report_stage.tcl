foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if { $::env(STAGE) eq "final" } {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

# TIMING

puts "stage $::env(STAGE), corner $::env(CORNER)"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CLOCK TREE

# Insertion from the clock pin to each register's clock pin, midway between early and late.
set arrivals [dict values [lindex [dict values [::clock_arrival::sinks clk]] 0]]
puts [format "clock insertion: mean %.3f ns, least %.3f ns, most %.3f ns, spread %.3f ns over %d registers" \
  [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }] [tcl::mathfunc::min {*}$arrivals] \
  [tcl::mathfunc::max {*}$arrivals] [expr { [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] }] \
  [llength $arrivals]]
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

# AREA

# Hold repair names its buffers hold*; fill and diodes stay out of the cell area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [string match sg13g2_fill_* [$master getName]] } {
    continue
  }
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu) / $dbu }]
  set cell_area [expr { $cell_area + $area }]
  if { [string match hold* [$inst getName]] } {
    set hold_area [expr { $hold_area + $area }]
    incr hold_count
  }
}
puts [format "cell area %.0f um2, hold buffers %d with %.0f um2 (%.2f%% of cell area)" \
  $cell_area $hold_count $hold_area [expr { 100 * $hold_area / $cell_area }]]
