# The placer keeps the rows as they stood at legalization, so fill goes in from a session of its own.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
puts "ECO fill added: [expr { [llength [$block getInsts]] - $before }]"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# METAL FILL IN THE ECO'S WINDOWS

# The patch session took the release top's metal fill out where it came within spacing of the wires near the
# new routes, and listed each shape taken (FILL_WINDOWS: layer and box in database units). The finish stage's
# density fill runs again in each of those boxes, grown by the layer's fill-to-fill spacing, with the kit's
# rules for that layer alone (FILL_RULES: layer, rules file, spacing in um; Metal1 to Metal5 only). It keeps
# its spacing to every wire, the new routes among them, and to the fill that stayed; TopMetal1 and TopMetal2
# have no rules file here and keep every shape.
set rules {}
set rules_file [open $::env(FILL_RULES)]
while { [gets $rules_file line] >= 0 } {
  if { [llength $line] == 3 } {
    dict set rules [lindex $line 0] [lrange $line 1 2]
  }
}
close $rules_file

proc fill_keys {} {
  set keys {}
  foreach fill [$::block getFills] {
    set rect [$fill getRect]
    dict set keys [list [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] 1
  }
  return $keys
}

set kept [fill_keys]
set windows [open $::env(FILL_WINDOWS)]
set count 0
while { [gets $windows line] >= 0 } {
  if { [llength $line] != 5 } {
    continue
  }
  lassign $line layer xl yl xh yh
  if { ![dict exists $rules $layer] } {
    error "no fill rules for $layer, which the ECO's fill may not touch"
  }
  lassign [dict get $rules $layer] file space
  set area [list [expr { double($xl) / $dbu - $space }] [expr { double($yl) / $dbu - $space }] \
    [expr { double($xh) / $dbu + $space }] [expr { double($yh) / $dbu + $space }]]
  density_fill -rules $file -area $area
  incr count
}
close $windows

set added {}
set lost 0
set now [fill_keys]
foreach key [dict keys $now] {
  if { ![dict exists $kept $key] } {
    dict incr added [lindex $key 0]
    puts "ECO metal fill shape $key"
  }
}
foreach key [dict keys $kept] {
  if { ![dict exists $now $key] } {
    incr lost
  }
}
if { $lost > 0 } {
  error "density fill took $lost shapes that the ECO kept"
}
set total 0
dict for {layer n} $added {
  incr total $n
}
puts "ECO metal fill added in $count windows: $total shapes, [expr { $added eq {} ? {none} : $added }]"

write_db $::env(OUT).odb
write_def $::env(OUT).def
