# BROADCAST REGISTERS

# The broadcast's registers and select gates stand on the channels' line, where every wire between the band's
# east half and the channels passes, and packed there they left global routing a track or two over. A site
# beside each of their cells gives the wires room.
set_placement_padding -instances [get_cells u_broadcast.*] -left 1 -right 1
