read_db $::env(ODB)
set block [ord::get_db_block]
set design [$block getName]
set out $::env(OUT)

if { $::env(CORNER) eq "layout" } {
  # ABSTRACT AND NETLISTS

  # The whole block is closed on every layer that it uses, since no wire of the parent may cross it.
  write_abstract_lef -bloat_occupied_layers $out/$design.lef

  # Fill, decap and antenna cells carry no function, so the simulation netlist leaves them out.
  set physical {}
  foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
    if { [regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]] || [$master isFiller] } {
      lappend physical [$master getName]
    }
  }
  puts "physical cells left out of the simulation netlist: $physical"
  write_verilog -remove_cells $physical $out/$design.v
  write_verilog -include_pwr_gnd $out/${design}_lvs.v
} else {
  # TIMING VIEW AND PARASITICS

  foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)

  # The parent derates the view's arcs itself, so the view is written without the derate.
  unset_timing_derate
  set_propagated_clock [all_clocks]

  # The kit gives one set of rules, so every corner's parasitics come from the same extraction. The view
  # is timed on the SPEF as written, read back, so that both files agree.
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $out/${design}_$::env(CORNER).spef
  read_spef $out/${design}_$::env(CORNER).spef

  # The source latency stays out of the view, so the parent adds only its own.
  set_clock_latency -source 0 [all_clocks]
  # Each corner gets a library name of its own, so that a parent can load all three.
  write_timing_model -library_name ${design}_$::env(CORNER) $out/${design}_$::env(CORNER).lib
}
