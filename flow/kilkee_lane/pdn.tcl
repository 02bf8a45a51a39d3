# GLOBAL CONNECTIONS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID

# The TopMetal1 straps are the lane's supply pins. They run to the lane's north and south edges, where the
# top continues them to its own edges and the chip feeds them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 45.36 -offset 11.34 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# RAM GRID

# Metal5 straps cross the RAMs' upright Metal4 supply pins and climb to the TopMetal1 straps.
define_pdn_grid -name ram -macro -grid_over_boundary \
  -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
add_pdn_stripe -grid ram -layer Metal5 -width 2.0 -pitch 22.68 -offset 5.67
add_pdn_connect -grid ram -layers {Metal4 Metal5}
add_pdn_connect -grid ram -layers {Metal5 TopMetal1}
