include = "signoff/kilkee_pc.limits.toml"
design = "build/low_power/design.json"
name = "kilkee_pc_compact_low_power_drc"
patience = 8

# The compact low-power layout with the kit's extra rules, run alone: signoff run signoff/kilkee_pc_compact_low_power_drc.toml --only drc
[decks]
extra_rules = true

[files]
synth = "build/low_power/synth/kilkee_pc.v"
def = "build/low_power/compact/eco/kilkee_pc.def"
gds = "build/low_power/compact/eco/kilkee_pc.gds"

[[mode]]
name = "func"
sdc = ["constraints/kilkee_pc_func.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "kilkee_lane"
lef = "build/low_power/kilkee_lane/final/kilkee_lane.lef"
gds = "build/low_power/kilkee_lane/final/kilkee_lane.gds"
lib = { slow = "build/low_power/kilkee_lane/final/kilkee_lane_slow.lib", typical = "build/low_power/kilkee_lane/final/kilkee_lane_typ.lib", fast = "build/low_power/kilkee_lane/final/kilkee_lane_fast.lib" }
report = "build/signoff/kilkee_lane_low_power/report.json"
