# LOW-POWER RE-SPIN

# The low-power lane is the release lane's RTL with the power patch, laid out fresh by the lane's own stages,
# so its abstract is the release lane's. The compact low-power top is the version 3 design (the version 2
# and 3 patches) with the same power patch, laid out fresh in the compact outline around four low-power lanes.
# All patches are applied to one copy of the sources, from which both levels read.
LP = $(BUILD)/low_power
LP_PATCHED = $(LP)/src
LP_RTL_PATCH = eco/low_power/rtl.patch
LP_PATCHES = $(V3_PATCHES) $(LP_RTL_PATCH)
LP_TOUCHED := $(sort $(V3_TOUCHED) $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(LP_RTL_PATCH)))
LP_RTL := $(filter-out $(LP_TOUCHED),$(wildcard rtl/*.sv)) $(addprefix $(LP_PATCHED)/,$(LP_TOUCHED))
LP_LANE = $(LP)/kilkee_lane
LP_LANE_FINAL = $(LP_LANE)/final
LP_COMPACT = $(LP)/compact

.PHONY: lp-sources synth-lp lp-lane-views lp-compact-place lp-compact-cts lp-compact-grt lp-compact-route \
  lp-compact-gds lp-compact-eco

# PATCHED SOURCES

$(LP)/sources.sha: FORCE
	$(call fingerprint,$(LP_PATCHES) $(wildcard rtl/*) tb/kilkee_pc_tb.sv design.json designs/kilkee_lane.json \
	  scripts/eco_design.py)

$(LP)/design.json: $(LP)/sources.sha
	rm -rf $(LP_PATCHED); mkdir -p $(LP_PATCHED)
	cp -r rtl tb $(LP_PATCHED)/
	for patch in $(LP_PATCHES); do (cd $(LP_PATCHED) && patch -p1 --no-backup-if-mismatch -s) < $$patch || exit 1; done
	python3 scripts/eco_design.py --design designs/kilkee_lane.json --patch $(LP_RTL_PATCH) --listed-only --patched $(LP_PATCHED) \
	  --output $(LP)/lane.json
	python3 scripts/eco_design.py --design design.json $(addprefix --patch ,$(LP_PATCHES)) --patched $(LP_PATCHED) --output $@

lp-sources: $(LP)/design.json

# LANE, by the release lane's rules pointed at the patched sources and a build folder of its own

LP_LANE_OVERRIDES = LANE=$(LP_LANE) LANE_BACKEND=$(LP)/lane_backend RTL="$(LP_RTL)"

lp-lane-views: lp-sources
	$(MAKE) --no-print-directory lane-views $(LP_LANE_OVERRIDES)

# TOP SYNTHESIS, with the top's own settings

$(LP)/synth/inputs.sha: $(LP)/design.json FORCE
	$(call fingerprint,$(LP_RTL) $(TOP_SDC) constraints/kilkee_pc_drivers.sdc constraints/kilkee_pc_common.sdc tools/synth.tcl)

$(LP)/synth/kilkee_pc.v: RTL = $(LP_RTL)
$(LP)/synth/kilkee_pc.v: $(LP)/synth/inputs.sha
	$(call synthesize,kilkee_pc,$(TOP_SDC),$(TOP_UNITS),kilkee_lane,$(LP)/synth)

synth-lp: $(LP)/synth/kilkee_pc.v

# COMPACT TOP, by the compact base's stages and scripts around the low-power lane's views

LP_COMPACT_OVERRIDES = $(subst TOP_NETLIST=$(DONE)/synth/kilkee_pc.v,TOP_NETLIST=$(LP)/synth/kilkee_pc.v,\
  $(subst TOP_BACKEND=$(COMPACT),TOP_BACKEND=$(LP_COMPACT),$(COMPACT_OVERRIDES))) LANE_VIEWS=$(LP_LANE_FINAL) \
  LANE_FINAL=$(LP_LANE_FINAL)

lp-compact-place: synth-lp lp-lane-views
	$(MAKE) --no-print-directory place-top-backend $(LP_COMPACT_OVERRIDES)

lp-compact-cts: lp-compact-place
	$(MAKE) --no-print-directory cts-top $(LP_COMPACT_OVERRIDES)

lp-compact-grt: lp-compact-cts
	$(MAKE) --no-print-directory grt-top $(LP_COMPACT_OVERRIDES)

lp-compact-route: lp-compact-grt
	$(MAKE) --no-print-directory route-top $(LP_COMPACT_OVERRIDES)

lp-compact-gds: lp-compact-route
	$(MAKE) --no-print-directory gds-top $(LP_COMPACT_OVERRIDES)

lp-compact-eco: lp-compact-gds
	$(MAKE) --no-print-directory eco-top $(LP_COMPACT_OVERRIDES)
