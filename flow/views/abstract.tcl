foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(ODB)

# A routed database has its tree and its wires: clocks are propagated and the wires extracted.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
set ::clock_tree_built $routed
read_sdc $::env(SDC)

# The top derates the view's arcs itself, so the view is written without the derate.
unset_timing_derate
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if { $routed } {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

# The source latency stays out of the view, so the top adds only its own.
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
write_timing_model $::env(OUT)/${design}_$::env(CORNER).lib
if { $::env(CORNER) eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$design.lef
}
