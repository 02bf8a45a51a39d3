set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
set row_height 3.78

proc find_macro { pattern } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

proc macro_height { inst } {
  set master [$inst getMaster]
  return [expr { [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# RAM COLUMN

# All three RAMs stand against the core's west edge, so the logic east of them meets the interface edge.
set delay128 [find_macro *u_ifft_delay128*]
set delay64 [find_macro *u_ifft_delay64*]
set filter [find_macro *u_filter_ram*]

place_macro -macro_name [$delay128 getName] -orientation R0 -exact \
  -location [list $core_x0 [expr { $core_y1 - [macro_height $delay128] }]]

place_macro -macro_name [$delay64 getName] -orientation MX -exact \
  -location [list $core_x0 $core_y0]

set filter_rows [expr { round(($core_y1 - $core_y0 - [macro_height $filter]) / 2 / $row_height) }]
place_macro -macro_name [$filter getName] -orientation R0 -exact \
  -location [list $core_x0 [expr { $core_y0 + $filter_rows * $row_height }]]
