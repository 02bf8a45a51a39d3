foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# TIMING AT THE SLOW CORNER

set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_clock_uncertainty -setup 0.2 [all_clocks]
estimate_parasitics -placement

puts "corner $::env(CORNER), derate 0.95/1.05, setup uncertainty 0.2 ns"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 3

# CELLS BY UNIT

# A unit is the first level of an instance's name: synthesis keeps it in front of every cell of a kept module.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set units {}
set cell_area 0.0
set macro_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] } {
    continue
  }
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu) / $dbu }]
  if { [$master isBlock] } {
    if { [string match RM_IHPSG13_* [$master getName]] } {
      set macro_area [expr { $macro_area + $area }]
    } else {
      set block_area [expr { $block_area + $area }]
      continue
    }
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
  set name [string trimleft [$inst getName] "\\"]
  set unit [lindex [split $name "."] 0]
  if { $unit eq $name || ![string match u_* $unit] } {
    set unit (own)
  }
  dict incr units $unit
}
puts "\ncells by unit"
foreach unit [lsort [dict keys $units]] {
  puts [format "  %-28s %7d" $unit [dict get $units $unit]]
}
puts [format "  %-28s %7d" all [tcl::mathop::+ {*}[dict values $units]]]

# UTILIZATION

# Hardened blocks are left out of both the cells and the core, which gives the top's own utilization.
set core [$block getCoreArea]
set core_area [expr { [$core dx] * double([$core dy]) / $dbu / $dbu }]
set own_core [expr { $core_area - $block_area }]
puts [format "\ncell area %.0f um2, RAM area %.0f um2, core %.0f um2, hardened blocks %.0f um2" \
  $cell_area $macro_area $core_area $block_area]
puts [format "utilization %.1f%%" [expr { 100 * ($cell_area + $macro_area) / $own_core }]]
