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

# Worst setup at the slow corner and hold at the fast one, in every mode, within 10 ps of the compact base
# (its sign-off's slack run on the base of commit d6178d9: func setup +0.334 ns, shift and capture +18.538 ns,
# hold +0.056 ns in every mode).
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.324
max = 0.344

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 18.528
max = 18.548

[[goal]]
figure = "setup_slack_capture_slow_1p08V_125C_ns"
min = 18.528
max = 18.548

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.046
max = 0.066

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.046
max = 0.066

[[goal]]
figure = "hold_slack_capture_fast_1p32V_m40C_ns"
min = 0.046
max = 0.066

# CHAIN END

# Top chain 1 ends on a port-side read data register, which the stitch picks by place; its scan_out carries
# data only while shifting, when that side runs on clk.
[[crossing]]
scheme = "other"
from = ["u_register_port.reg_rdata"]
to = ["scan_out"]
reason = "end of scan chain 1, read by the tester only in shift, where the port side is on clk"

# THE RELEASE LANE

[[macro]]
name = "kilkee_lane"
lef = "build/kilkee_lane/final/kilkee_lane.lef"
gds = "build/kilkee_lane/final/kilkee_lane.gds"
lib = { slow = "build/kilkee_lane/final/kilkee_lane_slow.lib", typical = "build/kilkee_lane/final/kilkee_lane_typ.lib", fast = "build/kilkee_lane/final/kilkee_lane_fast.lib" }
