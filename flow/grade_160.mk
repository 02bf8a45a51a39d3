# 160 MHZ SPEED GRADE

# The grade is the release 1.5 design (the version 2, 3 and power patches) with the grade's own patch where
# it exists, timed at 6.25 ns by the grade_160 SDCs in constraints. Both levels are laid out fresh in their
# release outlines by the low-power block's stages, pointed at the grade's files and build folder.
G160 = $(BUILD)/grade_160
G160_PATCHED = $(G160)/src
G160_RTL_PATCH = $(wildcard eco/grade_160/rtl.patch)
G160_PATCHES = $(LP_PATCHES) $(G160_RTL_PATCH)
G160_TOUCHED := $(sort $(LP_TOUCHED) $(if $(G160_RTL_PATCH),$(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(G160_RTL_PATCH))))
G160_RTL := $(filter-out $(G160_TOUCHED),$(wildcard rtl/*.sv)) $(addprefix $(G160_PATCHED)/,$(G160_TOUCHED))
G160_SDC = $(wildcard constraints/grade_160_*.sdc) constraints/kilkee_lane_drivers.sdc constraints/kilkee_lane_shift.sdc \
  constraints/kilkee_lane_common.sdc constraints/kilkee_pc_common.sdc constraints/kilkee_pc_drivers.sdc
# Both levels move the RAMs' capture registers to the RAM pins before detailed placement (Kilkee-PC floorplan,
# 160 MHz grade plan), by one hook that keeps the compact top's own step.
G160_PLACE_HOOKS = flow/grade_160/detail_place.tcl flow/grade_160/capture_registers.tcl flow/kilkee_pc_compact/detail_place.tcl
G160_LANE = $(G160)/kilkee_lane
G160_TOP_SDC = constraints/grade_160_kilkee_pc.sdc
G160_LANE_FINAL = $(G160_LANE)/final
G160_COMPACT = $(G160)/compact

.PHONY: g160-sources g160-lane-place g160-lane-views synth-g160 g160-compact-place g160-compact-cts \
  g160-compact-grt g160-compact-route g160-compact-gds g160-compact-eco

# PATCHED SOURCES

$(G160)/sources.sha: FORCE
	$(call fingerprint,$(G160_PATCHES) $(wildcard rtl/*) tb/kilkee_pc_tb.sv design.json designs/kilkee_lane.json \
	  scripts/eco_design.py scripts/grade_design.py)

$(G160)/design.json: $(G160)/sources.sha
	rm -rf $(G160_PATCHED); mkdir -p $(G160_PATCHED)
	cp -r rtl tb $(G160_PATCHED)/
	for patch in $(G160_PATCHES); do (cd $(G160_PATCHED) && patch -p1 --no-backup-if-mismatch -s) < $$patch || exit 1; done
	python3 scripts/eco_design.py --design designs/kilkee_lane.json $(addprefix --patch ,$(LP_RTL_PATCH) $(G160_RTL_PATCH)) \
	  --listed-only --patched $(G160_PATCHED) --output $(G160)/lane_140.json
	python3 scripts/eco_design.py --design design.json $(addprefix --patch ,$(G160_PATCHES)) --patched $(G160_PATCHED) \
	  --output $(G160)/design_140.json
	python3 scripts/grade_design.py --design $(G160)/lane_140.json --period 6.25 --sdc constraints/grade_160_kilkee_lane.sdc \
	  --output $(G160)/lane.json
	python3 scripts/grade_design.py --design $(G160)/design_140.json --period 6.25 --sdc $(G160_TOP_SDC) --output $@

g160-sources: $(G160)/design.json

# LANE, by the low-power lane's rules at 6.25 ns

G160_LANE_OVERRIDES = LANE=$(G160_LANE) LANE_BACKEND=$(G160)/lane_backend LANE_RTL="$(G160_RTL)" \
  LANE_SDC=constraints/grade_160_kilkee_lane.sdc LANE_VIEW_SDC=constraints/grade_160_kilkee_lane_views.sdc \
  LANE_EXTRA_INPUTS="$(G160_SDC)" LANE_FLOW_HOOKS="$(LP_LANE_ROUTE_REPAIR) $(G160_SDC) $(G160_PLACE_HOOKS)" \
  POST_DETAIL_ROUTE_TCL=$(abspath $(LP_LANE_ROUTE_REPAIR)) PRE_DETAIL_PLACE_TCL=$(abspath flow/grade_160/detail_place.tcl)

g160-lane-place: g160-sources
	$(MAKE) --no-print-directory lane-placed $(G160_LANE_OVERRIDES)

g160-lane-views: g160-sources
	$(MAKE) --no-print-directory lane-views $(G160_LANE_OVERRIDES)

# TOP SYNTHESIS, with the top's own settings at 6.25 ns

$(G160)/synth/inputs.sha: $(G160)/design.json FORCE
	$(call fingerprint,$(G160_RTL) $(G160_SDC) tools/synth.tcl)

$(G160)/synth/kilkee_pc.v: RTL = $(G160_RTL)
$(G160)/synth/kilkee_pc.v: $(G160)/synth/inputs.sha
	$(call synthesize,kilkee_pc,$(G160_TOP_SDC),$(TOP_UNITS),kilkee_lane,$(G160)/synth)

synth-g160: $(G160)/synth/kilkee_pc.v

# COMPACT TOP

# The low-power block's targets with the grade's files in their place. G160_LANE_VIEWS names the lane
# views the top is placed against, so that a trial can take the low-power lane's before the grade's lane
# is routed.
G160_COMPACT_CORES = 6
G160_LANE_VIEWS ?= $(G160_LANE_FINAL)
G160_SIGNOFF = $(SIGNOFF_OUT)/kilkee_pc_compact_160
G160_LANE_SIGNOFF = $(SIGNOFF_OUT)/kilkee_lane_160
G160_CHECKS = $(SIGNOFF_OUT)/checks_160
G160_AS_COMPACT = $(G160_LANE_OVERRIDES) NUM_CORES=$(G160_COMPACT_CORES) COMPACT=$(G160_COMPACT) \
  COMPACT_NETLIST=$(G160)/synth/kilkee_pc.v COMPACT_DESIGN=$(G160)/design.json \
  COMPACT_CONFIG=signoff/kilkee_pc_compact_160.toml COMPACT_SIGNOFF=$(G160_SIGNOFF) COMPACT_CHECKS=$(G160_CHECKS) \
  LANE_SIGNOFF=$(G160_LANE_SIGNOFF) COMPACT_LANE_CONFIG=signoff/kilkee_lane_160_compact.toml \
  COMPACT_LANE_DROP=$(SIGNOFF_OUT)/kilkee_lane_160_compact LANE_VIEWS=$(G160_LANE_VIEWS) \
  TOP_SDC=$(G160_TOP_SDC) KILKEE_PC_SDC=$(abspath flow/grade_160/repair.sdc) COMPACT_EXTRA_SCRIPTS="$(G160_PLACE_HOOKS)" \
  TOP_CTS_SCRIPTS="$(COMPACT_FLOW)/clock_trunk.tcl flow/grade_160/repair.sdc $(G160_SDC) flow/kilkee_pc/cts_repair.tcl flow/kilkee_pc/clock_balance.tcl flow/kilkee_pc/clock_arrivals.tcl flow/kilkee_pc/trunk_layers.tcl"

g160-compact-place g160-compact-cts g160-compact-grt g160-compact-route g160-compact-gds g160-compact-eco: g160-compact-%: g160-sources
	$(MAKE) --no-print-directory compact-$* $(G160_AS_COMPACT)

# TRIAL

# Release 1.5's design at 6.25 ns: the grade's synthesis of both levels, placed, the top against the
# low-power lane's views, before any change for the grade.
G160_TRIAL = $(G160)/trial
G160_TRIAL_AS_COMPACT = $(LP_LANE_OVERRIDES) NUM_CORES=$(G160_COMPACT_CORES) COMPACT=$(G160_TRIAL)/compact \
  COMPACT_NETLIST=$(G160)/synth/kilkee_pc.v COMPACT_DESIGN=$(G160)/design.json \
  TOP_SDC=$(G160_TOP_SDC) KILKEE_PC_SDC=$(abspath flow/grade_160/repair.sdc)

g160-trial-compact-place g160-trial-compact-cts g160-trial-compact-grt: g160-trial-compact-%: synth-g160 lp-lane-views
	$(MAKE) --no-print-directory compact-$* $(G160_TRIAL_AS_COMPACT)

g160-lane-cts g160-lane-grt: g160-lane-%: g160-sources
	$(MAKE) --no-print-directory lane-$* $(G160_LANE_OVERRIDES)
.PHONY: g160-trial-compact-place g160-trial-compact-cts g160-trial-compact-grt g160-lane-cts g160-lane-grt
