include = ["signoff/kilkee_lane.limits.toml", "signoff/kilkee_lane.sources.toml", "signoff/kilkee_lane.common.toml"]
# In the strip the supplies are fed only at both ends of the TopMetal1 straps, where the top's stubs meet them
# (Kilkee-PC floorplan, Supply plan); the sources file is written by make lane-sources.
