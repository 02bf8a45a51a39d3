# The compact derivative: the version 2 design (the ECO variant's patched RTL and testbench), synthesized with
# the top's own settings and laid out fresh with the lanes two by two around the top's band, beside the
# release lane. Modes, ports, macros and crossings are the strip's.
include = ["signoff/kilkee_pc.limits.toml", "signoff/kilkee_pc.common.toml"]
name = "kilkee_pc-compact"
design = "build/done/design.json"

[files]
synth = "build/done/synth/kilkee_pc.v"
def = "build/compact/eco/kilkee_pc.def"
gds = "build/compact/eco/kilkee_pc.gds"
