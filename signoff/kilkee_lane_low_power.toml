# The low-power lane: the release lane's RTL with the power patch (Kilkee-PC floorplan, Power plan), laid out
# fresh by the lane's own stages, with the strip's supply feed and the release lane's modes, budgets and
# workload. Its abstract is held to the release lane's by make signoff.
include = ["signoff/kilkee_lane.limits.toml", "signoff/kilkee_lane.sources.toml", "signoff/kilkee_lane.common.toml"]
name = "kilkee_lane-low_power"
design = "build/low_power/lane.json"

[files]
synth = "build/low_power/kilkee_lane/synth/kilkee_lane.v"
def = "build/low_power/kilkee_lane/final/kilkee_lane.def"
gds = "build/low_power/kilkee_lane/final/kilkee_lane.gds"

# GOALS

# 10% below the release lane's 74.95 mW at its own workload, typical corner (seventh release run).
[[goal]]
figure = "power_mw"
max = 67.4
