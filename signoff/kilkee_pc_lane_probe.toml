# The strip's top as signed off, with the lanes' power doubled (Supply drop with the lanes' current).
# The strip: the RTL of rtl/ (register interface version 1), its synthesis and the routed top. Modes, ports, macros and
# crossings are shared with the ECO variant (signoff/kilkee_pc_done.toml).
include = ["signoff/kilkee_pc.limits.toml", "signoff/kilkee_pc.common.toml"]
name = "kilkee_pc-lane_probe"
design = "design.json"

[files]
synth = "build/kilkee_pc/synth/kilkee_pc.v"
def = "build/top_backend/eco/kilkee_pc.def"
gds = "build/top_backend/eco/kilkee_pc.gds"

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

# LANE CURRENT PROBE

# The strip's top with each lane at twice its own run's power (74.952 mW in the eighth release run), to
# see where the ir check draws a hardened block's current. make ir-lane-probe runs its power and ir checks.
[power]
macro_mw.kilkee_lane = 149.904
