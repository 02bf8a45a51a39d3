# Register interface version 3 on the compact base: the version 3 RTL and testbench (the version 2 patches and
# eco/v3), synthesized with the top's own settings, and the routed compact base changed on metal and via
# layers alone by make eco-v3, with the patch mapped onto the base's spare cells.
include = ["signoff/kilkee_pc.limits.toml", "signoff/kilkee_pc.common.toml", "signoff/kilkee_pc_compact.sources.toml"]
name = "kilkee_pc-compact-v3"
design = "build/v3/design.json"

[files]
synth = "build/v3/synth/kilkee_pc.v"
def = "build/v3/eco/kilkee_pc.def"
gds = "build/v3/eco/kilkee_pc.gds"

# FROZEN

# A metal-only revision: every cell, filler and tap of the base stays where it was, and the tree, pins and
# outline with it. The patch uses spare flip-flops that were sinks of the tree from the start.
[frozen]
start = "build/compact/eco/kilkee_pc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

# GOALS OF THE REVISION

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The plan allows 40 nets routed again (Kilkee-PC integration notes, Metal revision).
[[goal]]
figure = "nets_rerouted"
max = 40
