# The placer keeps the rows as they stood at legalization, so fill goes in from a session of its own.
read_db $::env(ODB)
set block [ord::get_db_block]
set before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
puts "ECO fill added: [expr { [llength [$block getInsts]] - $before }]"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
write_db $::env(OUT).odb
write_def $::env(OUT).def
