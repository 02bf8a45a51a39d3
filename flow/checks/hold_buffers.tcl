read_db $::env(ODB)

# AREA

# Hold repair names its buffers hold*; macros, fill, taps and antenna diodes stay out of the cell area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [$master isFiller] || [string match sg13g2_fill_* $name] || [string match sg13g2_antenna* $name] } {
    continue
  }
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu) / $dbu }]
  set cell_area [expr { $cell_area + $area }]
  if { [string match hold* [$inst getName]] } {
    set hold_area [expr { $hold_area + $area }]
    incr hold_count
  }
}
set limit 10.0
if { [info exists ::env(LIMIT)] } {
  set limit $::env(LIMIT)
}
set share [expr { 100 * $hold_area / $cell_area }]
puts [format "%s: cell area %.0f um2, hold buffers %d with %.0f um2, %.2f%% (target under %.1f%%)" \
  [$block getName] $cell_area $hold_count $hold_area $share $limit]
if { $share >= $limit } {
  puts "FAIL hold buffers"
  exit 1
}
puts "PASS hold buffers"
