# TRUNK LAYERS

# The port's climb and the trunk keep to the top two layers, the taps to the channel's lower ones. The routers
# hold a net's layers only within a session, so every step that routes sets them again.
set_net_routing -layers TopMetal1-TopMetal2 [get_nets -of_objects [get_pins -of_objects [get_cells clk_root]]]
set_net_routing -layers Metal3-Metal4 \
  [get_nets -of_objects [get_pins -of_objects [get_cells * -filter "is_macro == 1"] -filter "name == clk"]]
