foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(ODB)
read_sdc $::env(SDC)

# The top derates the view's arcs itself, so the view is written without the derate.
unset_timing_derate
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# The source latency stays out of the view, so the top adds only its own.
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
write_timing_model $::env(OUT)/${design}_$::env(CORNER).lib
if { $::env(CORNER) eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$design.lef
}
