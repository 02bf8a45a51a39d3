# The compact block of release 1.6: release 1.5's design at the 160 MHz grade (Kilkee-PC specification, 160 MHz
# grade), synthesized with the top's own settings at 6.25 ns and laid out fresh in the compact outline by the
# compact base's scripts, with its spare plan, split supply feed and clock entry, around four 160 MHz lanes.
# The feed points are the compact base's, which make g160-sources-current holds to this layout.
include = ["signoff/kilkee_pc_160.limits.toml", "signoff/kilkee_pc_160.common.toml", "signoff/kilkee_pc_compact.sources.toml"]
name = "kilkee_pc-compact-160"
design = "build/grade_160/design.json"

[files]
synth = "build/grade_160/synth/kilkee_pc.v"
def = "build/grade_160/compact/eco/kilkee_pc.def"
gds = "build/grade_160/compact/eco/kilkee_pc.gds"

# CHAIN END

# Both top chains end on banks of the forward transform, on clk, where the gated branches join them, so the
# other tops' crossing from a port-side register to scan_out does not arise here.

# THE 160 MHZ LANE

[[macro]]
name = "kilkee_lane"
lef = "build/grade_160/kilkee_lane/final/kilkee_lane.lef"
gds = "build/grade_160/kilkee_lane/final/kilkee_lane.gds"
lib = { slow = "build/grade_160/kilkee_lane/final/kilkee_lane_slow.lib", typical = "build/grade_160/kilkee_lane/final/kilkee_lane_typ.lib", fast = "build/grade_160/kilkee_lane/final/kilkee_lane_fast.lib" }
report = "build/signoff/kilkee_lane_160/report.json"

# GOALS

# Release 1.5's energy a cycle: the low-power block's 304.038 mW at its own workload (eighth release run) times 160/140,
# plus 2% (Kilkee-PC floorplan, 160 MHz grade plan, Risks).
[[goal]]
figure = "power_mw"
max = 354.4
