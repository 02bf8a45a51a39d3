include = ["signoff/kilkee_lane.limits.toml", "signoff/kilkee_lane_compact.sources.toml", "signoff/kilkee_lane.common.toml"]
# The release lane as the compact top feeds it: each TopMetal1 strap only at its outer end, which is the
# lane's south edge in all four compact positions (Kilkee-PC floorplan, Compact outline, Supply plan).
name = "kilkee_lane-compact"

design = "designs/kilkee_lane.json"

[files]
synth = "build/kilkee_lane/synth/kilkee_lane.v"
def = "build/kilkee_lane/final/kilkee_lane.def"
gds = "build/kilkee_lane/final/kilkee_lane.gds"
