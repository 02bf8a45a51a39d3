# The compact derivative: the version 2 design (the ECO variant's patched RTL and testbench), synthesized with
# the top's own settings and laid out fresh with the lanes two by two around the top's band, beside the
# release lane. Modes, ports, macros and crossings are the strip's. The supplies are fed at every supply pin,
# the lanes' stubs on the south and north edges and the band's straps on the west and east edges
# (Kilkee-PC floorplan, Compact outline, Supply plan); make compact-sources writes the feed points.
include = ["signoff/kilkee_pc.limits.toml", "signoff/kilkee_pc.common.toml", "signoff/kilkee_pc_compact.sources.toml"]
name = "kilkee_pc-compact"
design = "build/done/design.json"

[files]
synth = "build/done/synth/kilkee_pc.v"
def = "build/compact/eco/kilkee_pc.def"
gds = "build/compact/eco/kilkee_pc.gds"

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
