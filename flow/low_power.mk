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

# The lane's stages take one hook more, a hold repair on the routed wires (Low-power lane, first layout).
LP_LANE_ROUTE_REPAIR = tools/lane_route_repair.tcl
LP_LANE_OVERRIDES = LANE=$(LP_LANE) LANE_BACKEND=$(LP)/lane_backend LANE_RTL="$(LP_RTL)" \
  LANE_FLOW_HOOKS=$(LP_LANE_ROUTE_REPAIR) POST_DETAIL_ROUTE_TCL=$(abspath $(LP_LANE_ROUTE_REPAIR))

lp-lane-views: lp-sources
	$(MAKE) --no-print-directory lane-views $(LP_LANE_OVERRIDES)

# TOP SYNTHESIS, with the top's own settings

$(LP)/synth/inputs.sha: $(LP)/design.json FORCE
	$(call fingerprint,$(LP_RTL) $(TOP_SDC) constraints/kilkee_pc_drivers.sdc constraints/kilkee_pc_common.sdc tools/synth.tcl)

$(LP)/synth/kilkee_pc.v: RTL = $(LP_RTL)
$(LP)/synth/kilkee_pc.v: $(LP)/synth/inputs.sha
	$(call synthesize,kilkee_pc,$(TOP_SDC),$(TOP_UNITS),kilkee_lane,$(LP)/synth)

synth-lp: $(LP)/synth/kilkee_pc.v

# COMPACT TOP

# The compact base's own targets, stages, scripts and checks, run with the low-power files in their place.
LP_SIGNOFF = $(SIGNOFF_OUT)/kilkee_pc_compact_low_power
LP_LANE_SIGNOFF = $(SIGNOFF_OUT)/kilkee_lane_low_power
LP_CHECKS = $(SIGNOFF_OUT)/checks_low_power
# The compact top's stages run at a pinned thread count, so that a clean build repeats the released layout.
LP_COMPACT_CORES = 6
LP_AS_COMPACT = $(LP_LANE_OVERRIDES) NUM_CORES=$(LP_COMPACT_CORES) COMPACT=$(LP_COMPACT) COMPACT_NETLIST=$(LP)/synth/kilkee_pc.v \
  COMPACT_DESIGN=$(LP)/design.json COMPACT_CONFIG=signoff/kilkee_pc_compact_low_power.toml \
  COMPACT_SIGNOFF=$(LP_SIGNOFF) COMPACT_CHECKS=$(LP_CHECKS) LANE_SIGNOFF=$(LP_LANE_SIGNOFF) \
  COMPACT_LANE_CONFIG=signoff/kilkee_lane_low_power_compact.toml \
  COMPACT_LANE_DROP=$(SIGNOFF_OUT)/kilkee_lane_low_power_compact

lp-compact-place lp-compact-cts lp-compact-grt lp-compact-route lp-compact-gds lp-compact-eco: lp-compact-%: lp-sources
	$(MAKE) --no-print-directory compact-$* $(LP_AS_COMPACT)

# SIGN-OFF

# The low-power lane is signed off on its own testbench, then the compact top around it; each verdict must be
# SIGNOFF PASS.
signoff-lp-levels: lp-lane-views
	mkdir -p $(LP_CHECKS)
	signoff run signoff/kilkee_lane_low_power.toml --release -j $(SIGNOFF_JOBS) --out $(LP_LANE_SIGNOFF) \
	  | tee $(LP_CHECKS)/lane_verdict.log
	$(MAKE) --no-print-directory lp-compact-eco > $(LP_CHECKS)/compact_layout.log 2>&1 || \
	  (tail -20 $(LP_CHECKS)/compact_layout.log; exit 1)
	$(MAKE) --no-print-directory signoff-compact-levels $(LP_AS_COMPACT)
	grep -q "^SIGNOFF PASS" $(LP_CHECKS)/lane_verdict.log

# The low-power lane must drop into both outlines unchanged: its abstract equals the release lane's, and the
# check has to fail on a copy of the release lane's abstract with one pin moved by 0.5 um.
LP_MOVED_PIN = bc_data[0]

signoff-lp-abstract: lp-lane-views lane-views
	mkdir -p $(LP_CHECKS)
	python3 scripts/abstract_compare.py --reference $(LANE_FINAL)/kilkee_lane.lef --lef $(LP_LANE_FINAL)/kilkee_lane.lef
	awk '$$1 == "PIN" && $$2 == "$(LP_MOVED_PIN)" { pin = 1 } pin && $$1 == "RECT" && !moved { $$2 += 0.5; $$4 += 0.5; moved = 1 } \
	  { print }' $(LANE_FINAL)/kilkee_lane.lef > $(LP_CHECKS)/kilkee_lane_moved_pin.lef
	$(call expect_failure,python3 scripts/abstract_compare.py --reference $(LANE_FINAL)/kilkee_lane.lef \
	  --lef $(LP_CHECKS)/kilkee_lane_moved_pin.lef,FAIL PIN $(LP_MOVED_PIN),$(LP_CHECKS)/abstract_moved_pin.log)

# The release 1.4 checks of the compact top, on the low-power layouts
LP_COMPACT_STEPS = lane-drop clock-entry flat-timing clock-taps scan-shift xcheck-final views floorplan

$(addprefix signoff-lp-,$(LP_COMPACT_STEPS)): signoff-lp-%: lp-sources
	$(MAKE) --no-print-directory signoff-compact-$* $(LP_AS_COMPACT)

# Hold buffers of both levels, the low-power lane's included
signoff-lp-hold-buffers: lp-sources
	$(MAKE) --no-print-directory signoff-compact-hold-buffers $(LP_AS_COMPACT)
	$(call hold_buffers,$(LP_LANE_FINAL)/kilkee_lane.odb,$(LP_CHECKS)/hold_buffers_lane.rpt,10)

# The strip with four low-power lanes in its positions: flat timing across both levels from the strip top's and
# the low-power lane's sign-off runs, as the strip's own step times it.
signoff-lp-strip-flat-timing:
	$(MAKE) --no-print-directory signoff-flat-timing LANE_SIGNOFF=$(LP_LANE_SIGNOFF) \
	  CHECKS=$(SIGNOFF_OUT)/checks_low_power_strip

# Power by group and unit of the release layouts and the low-power ones, from their sign-off runs
signoff-lp-breakdown:
	mkdir -p $(LP_CHECKS)
	python3 scripts/power_breakdown.py --signoff $(LANE_SIGNOFF) --title "release lane" --top-units 24 \
	  > $(LP_CHECKS)/breakdown_lane.txt
	python3 scripts/power_breakdown.py --signoff $(COMPACT_SIGNOFF) --title "compact base" --top-units 24 \
	  > $(LP_CHECKS)/breakdown_compact.txt
	python3 scripts/power_breakdown.py --signoff $(LP_LANE_SIGNOFF) --title "low-power lane" --top-units 24 \
	  > $(LP_CHECKS)/breakdown_lp_lane.txt
	python3 scripts/power_breakdown.py --signoff $(LP_SIGNOFF) --title "low-power compact block" --top-units 24 \
	  > $(LP_CHECKS)/breakdown_lp_compact.txt
	head -12 $(LP_CHECKS)/breakdown_*.txt

.PHONY: signoff-lp-levels signoff-lp-hold-buffers signoff-lp-abstract signoff-lp-strip-flat-timing signoff-lp-breakdown $(addprefix signoff-lp-,$(LP_COMPACT_STEPS))

# BANKED DELAY LINES

# The three banked spans against shift registers, with the phase schedule and scan shift, on the patched
# source; the bench has to fail on a copy whose phase resets to 5 and on one whose gates ignore scan_en, two
# changes that the level benches cannot see because they only relabel the banks or act in scan shift alone.
LP_UNIT = $(LP)/unit
LP_LINE = $(LP_PATCHED)/rtl/delay_line_flops.sv

lp-delay-line: lp-sources
	mkdir -p $(LP_UNIT)
	sed "s/phase <= '0;/phase <= 3'd5;/" $(LP_LINE) > $(LP_UNIT)/phase_reset.sv
	sed "s/\.test_enable(scan_en)/.test_enable(1'b0)/" $(LP_LINE) > $(LP_UNIT)/test_enable.sv
	for copy in $(LP_LINE) $(LP_UNIT)/phase_reset.sv $(LP_UNIT)/test_enable.sv; do \
	  (realpath $$copy rtl/clock_gate.sv tests/unit/delay_line_tb.sv; for model in $(KIT_MODELS); do echo -v $$model; done) \
	    > $(LP_UNIT)/$$(basename $$copy .sv).f || exit 1; \
	done
	cmp -s $(LP_UNIT)/phase_reset.sv $(LP_LINE) && { echo "no phase reset to change"; exit 1; } || true
	cmp -s $(LP_UNIT)/test_enable.sv $(LP_LINE) && { echo "no test enable to change"; exit 1; } || true
	$(MAKE) --no-print-directory lp-delay-line-copy COPY=delay_line_flops
	$(call expect_failure,$(MAKE) --no-print-directory lp-delay-line-copy COPY=phase_reset,DELAY LINE FAIL,$(LP_UNIT)/phase_reset_check.log)
	$(call expect_failure,$(MAKE) --no-print-directory lp-delay-line-copy COPY=test_enable,DELAY LINE FAIL,$(LP_UNIT)/test_enable_check.log)

lp-delay-line-copy:
	$(call unit_bench,$$(realpath $(LP_UNIT))/$(COPY).f,delay_line_tb,$(LP_UNIT)/$(COPY).log,DELAY LINE PASS)

ci-lp-delay-line: lp-delay-line
.PHONY: lp-delay-line lp-delay-line-copy ci-lp-delay-line

# CONTINUOUS INTEGRATION OF THE LOW-POWER COMPACT BLOCK

# CI places the low-power compact top beside the placed low-power lane's abstract and holds it to the compact
# base's placed checks, early sign-off and floorplan targets.
LP_CI_AS_COMPACT = $(LP_AS_COMPACT) CI_COMPACT=$(CI)/lp_compact

ci-lp-compact-place ci-lp-compact-placed ci-lp-compact-early ci-lp-compact-floorplan: ci-lp-compact-%: lp-sources
	$(MAKE) --no-print-directory ci-compact-$* $(LP_CI_AS_COMPACT)
.PHONY: ci-lp-compact-place ci-lp-compact-placed ci-lp-compact-early ci-lp-compact-floorplan

# PICTURE

# doc/images/kilkee_pc_compact_low_power_routed.png is made by this target from the compact low-power block.
picture-lp: lp-sources
	$(MAKE) --no-print-directory $(LP_COMPACT)/routed.png $(LP_AS_COMPACT)
	cp $(LP_COMPACT)/routed.png doc/images/kilkee_pc_compact_low_power_routed.png
.PHONY: picture-lp
