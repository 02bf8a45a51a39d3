include = "signoff/kilkee_pc.limits.toml"
design = "build/v3/design.json"
name = "kilkee_pc_compact_v3_drc"
patience = 8

# The metal revision's layout with the kit's extra rules, run alone: signoff run signoff/kilkee_pc_compact_v3_drc.toml --only drc
[decks]
extra_rules = true

[files]
synth = "build/v3/synth/kilkee_pc.v"
def = "build/v3/eco/kilkee_pc.def"
gds = "build/v3/eco/kilkee_pc.gds"

[[mode]]
name = "func"
sdc = ["constraints/kilkee_pc_func.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "kilkee_lane"
lef = "build/kilkee_lane/final/kilkee_lane.lef"
gds = "build/kilkee_lane/final/kilkee_lane.gds"
lib = { slow = "build/kilkee_lane/final/kilkee_lane_slow.lib", typical = "build/kilkee_lane/final/kilkee_lane_typ.lib", fast = "build/kilkee_lane/final/kilkee_lane_fast.lib" }
