include = ["signoff/kilkee_lane.limits.toml", "signoff/kilkee_lane_compact.sources.toml", "signoff/kilkee_lane.common.toml"]
# The low-power lane as the compact top feeds it: each TopMetal1 strap only at its outer end, the lane's south
# edge in all four compact positions (Kilkee-PC floorplan, Compact outline, Supply plan).
name = "kilkee_lane-low_power-compact"
design = "build/low_power/lane.json"

[files]
synth = "build/low_power/kilkee_lane/synth/kilkee_lane.v"
def = "build/low_power/kilkee_lane/final/kilkee_lane.def"
gds = "build/low_power/kilkee_lane/final/kilkee_lane.gds"
