# The 160 MHz lane: the low-power lane's RTL laid out fresh by the lane's own stages at 6.25 ns, with the
# grade's port budgets, the strip's supply feed and the release lane's workload. Its abstract is held to the
# release lane's by make signoff.
include = ["signoff/kilkee_lane_160.limits.toml", "signoff/kilkee_lane.sources.toml", "signoff/kilkee_lane_160.common.toml"]
name = "kilkee_lane-160"
design = "build/grade_160/lane.json"

[files]
synth = "build/grade_160/kilkee_lane/synth/kilkee_lane.v"
def = "build/grade_160/kilkee_lane/final/kilkee_lane.def"
gds = "build/grade_160/kilkee_lane/final/kilkee_lane.gds"

# GOALS

# Release 1.5's energy a cycle: the low-power lane's 64.683 mW at its own workload (eighth release run) times 160/140,
# plus 2% (Kilkee-PC floorplan, 160 MHz grade plan, Risks).
[[goal]]
figure = "power_mw"
max = 75.4
