include = "signoff/kilkee_pc_160.limits.toml"
design = "build/grade_160/design.json"
name = "kilkee_pc_compact_160_drc"
patience = 8

# The 160 MHz compact layout with the kit's extra rules, run alone: signoff run signoff/kilkee_pc_compact_160_drc.toml --only drc
[decks]
extra_rules = true

[files]
synth = "build/grade_160/synth/kilkee_pc.v"
def = "build/grade_160/compact/eco/kilkee_pc.def"
gds = "build/grade_160/compact/eco/kilkee_pc.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_160_kilkee_pc_func.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "kilkee_lane"
lef = "build/grade_160/kilkee_lane/final/kilkee_lane.lef"
gds = "build/grade_160/kilkee_lane/final/kilkee_lane.gds"
lib = { slow = "build/grade_160/kilkee_lane/final/kilkee_lane_slow.lib", typical = "build/grade_160/kilkee_lane/final/kilkee_lane_typ.lib", fast = "build/grade_160/kilkee_lane/final/kilkee_lane_fast.lib" }
report = "build/signoff/kilkee_lane_160/report.json"
