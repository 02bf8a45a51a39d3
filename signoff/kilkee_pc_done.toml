# The top with STATUS.done and ID version 2 (release 1.2): the patched RTL, its synthesis with the top's own
# settings, and the release 1.1 top changed by the ECO of make eco-done.
include = ["signoff/kilkee_pc.limits.toml", "signoff/kilkee_pc.common.toml"]
name = "kilkee_pc-done"
design = "build/done/design.json"

[files]
synth = "build/done/synth/kilkee_pc.v"
def = "build/done/eco/kilkee_pc.def"
gds = "build/done/eco/kilkee_pc.gds"

# FROZEN

# Everything but the patch's cells and the nets that they touch stays as the release 1.1 top left it: no
# start cell moves, the tree gains one sink, and the grid and the trunk on the top two layers keep every shape.
[frozen]
start = "build/top_backend/eco/kilkee_pc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["u_dwell_control.done$_DFF_PN0_"]
reason = "the new STATUS.done register, a sink added to the nearest leaf of the core clock's tree"

# GOALS OF THE ECO

[[goal]]
figure = "cells_added"
max = 50

[[goal]]
figure = "nets_rerouted"
max = 150

# Worst setup at the slow corner and hold at the fast one, in every mode, may lose at most 20 ps against
# release 1.1 (Fourth release run: func setup +0.814 ns, shift and capture +18.483 ns, hold +0.040 ns).
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.794

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 18.462

[[goal]]
figure = "setup_slack_capture_slow_1p08V_125C_ns"
min = 18.462

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.020

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.020

[[goal]]
figure = "hold_slack_capture_fast_1p32V_m40C_ns"
min = 0.020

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
