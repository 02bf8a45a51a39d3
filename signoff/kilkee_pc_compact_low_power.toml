# The compact block of release 1.5: the version 3 design (the version 2 and 3 patches) with the power patch
# (Kilkee-PC floorplan, Power plan), synthesized with the top's own settings and laid out fresh in the compact
# outline by the compact base's scripts, with its spare plan, split supply feed and clock entry, around four
# low-power lanes. The feed points are the compact base's, which make lp-sources-current holds to this layout.
include = ["signoff/kilkee_pc.limits.toml", "signoff/kilkee_pc.common.toml", "signoff/kilkee_pc_compact.sources.toml"]
name = "kilkee_pc-compact-low_power"
design = "build/low_power/design.json"

[files]
synth = "build/low_power/synth/kilkee_pc.v"
def = "build/low_power/compact/eco/kilkee_pc.def"
gds = "build/low_power/compact/eco/kilkee_pc.gds"

# CHAIN END

# Both top chains end on banks of the forward transform, on clk, where the gated branches join them, so the
# other tops' crossing from a port-side register to scan_out does not arise here.

# THE LOW-POWER LANE

[[macro]]
name = "kilkee_lane"
lef = "build/low_power/kilkee_lane/final/kilkee_lane.lef"
gds = "build/low_power/kilkee_lane/final/kilkee_lane.gds"
lib = { slow = "build/low_power/kilkee_lane/final/kilkee_lane_slow.lib", typical = "build/low_power/kilkee_lane/final/kilkee_lane_typ.lib", fast = "build/low_power/kilkee_lane/final/kilkee_lane_fast.lib" }
report = "build/signoff/kilkee_lane_low_power/report.json"

# GOALS

# 10% below the compact base's 359.4 mW (seventh release run). The figure counts the top's own cells and
# RAMs at the top's workload and each lane at its own sign-off's power.
[[goal]]
figure = "power_mw"
max = 323.4
