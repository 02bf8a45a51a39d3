include = ["signoff/kilkee_lane.limits.toml", "signoff/kilkee_lane.sources.toml", "signoff/kilkee_lane.common.toml"]
# In the strip the supplies are fed only at both ends of the TopMetal1 straps, where the top's stubs meet them
# (Kilkee-PC floorplan, Supply plan); the sources file is written by make lane-sources.

design = "designs/kilkee_lane.json"

[files]
synth = "build/kilkee_lane/synth/kilkee_lane.v"
def = "build/kilkee_lane/final/kilkee_lane.def"
gds = "build/kilkee_lane/final/kilkee_lane.gds"
