set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

set_thread_count $::env(NUM_CORES)

# LIBRARIES

# The RAMs' slow views come last, because the first file read sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Scan flops are left to the scan swap, so that none carries logic in its scan mux.
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold}

# DESIGN RULES

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy $::env(SYNTH_UNITS)

# DESIGN

foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $top -include rtl {*}$::env(SYNTH_SOURCES)
link_design $top

set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS

# The stages guide the equivalence check and leave the netlist as it is.
file mkdir $out
synthesize -stages $out/stages

report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
write_netlist -flat -paths $out/$top.v
