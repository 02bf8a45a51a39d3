# GLOBAL CONNECTIONS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STRIP GRID

# TopMetal1 straps serve the center and the channels, where the top's own rows are, and the supply pins
# continue them and the lanes' straps to the north and south edges (supply_pins.tcl). The TopMetal2 straps
# only tie the rails together, so they are kept at the minimum width and centred on tracks, one track each,
# and they stop short of the ends, where they would become pins.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 45.36 -offset 11.34
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(TOP_STRAP_WIDTH) -pitch $::env(TOP_STRAP_PITCH) \
  -offset $::env(TOP_STRAP_OFFSET) -spacing $::env(TOP_STRAP_SPACING)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# LANE GRID

# A lane's supply pins are its TopMetal1 straps: the strip's TopMetal2 straps join them by via alone.
define_pdn_grid -name lane -macro -cells kilkee_lane -grid_over_boundary
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

# RAM GRID

# Metal5 straps cross the RAMs' upright Metal4 supply pins and climb to the TopMetal1 straps.
define_pdn_grid -name ram -macro -grid_over_boundary -cells RM_IHPSG13_2P_256x32_c2_bm_bist
add_pdn_stripe -grid ram -layer Metal5 -width 2.0 -pitch 22.68 -offset 5.67
add_pdn_connect -grid ram -layers {Metal4 Metal5}
add_pdn_connect -grid ram -layers {Metal5 TopMetal1}
