include = ["signoff/kilkee_lane_160.limits.toml", "signoff/kilkee_lane_compact.sources.toml", "signoff/kilkee_lane_160.common.toml"]
# The 160 MHz lane as the compact top feeds it: each TopMetal1 strap only at its outer end, the lane's south
# edge in all four compact positions (Kilkee-PC floorplan, Compact outline, Supply plan).
name = "kilkee_lane-160-compact"
design = "build/grade_160/lane.json"

[files]
synth = "build/grade_160/kilkee_lane/synth/kilkee_lane.v"
def = "build/grade_160/kilkee_lane/final/kilkee_lane.def"
gds = "build/grade_160/kilkee_lane/final/kilkee_lane.gds"
