# Register interface version 3 on the compact base: the version 3 RTL and testbench (the version 2 patches and
# eco/v3), synthesized with the top's own settings, and the routed compact base changed on metal and via
# layers alone by make eco-v3, with the patch mapped onto the base's spare cells.
include = ["signoff/kilkee_pc.limits.toml", "signoff/kilkee_pc.common.toml", "signoff/kilkee_pc_compact.sources.toml"]
name = "kilkee_pc-compact-v3"
design = "build/v3/design.json"

[files]
synth = "build/v3/synth/kilkee_pc.v"
def = "build/v3/eco/kilkee_pc.def"
gds = "build/v3/eco/kilkee_pc.gds"
