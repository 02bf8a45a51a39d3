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
# Both levels move the RAMs' capture registers to the RAM pins before detailed placement, and each RAM's read
# clock up the tree after it is built (Kilkee-PC floorplan, 160 MHz grade plan), by hooks that keep each
# level's own steps.
G160_PLACE_HOOKS = flow/grade_160/detail_place.tcl flow/grade_160/capture_registers.tcl flow/kilkee_pc_compact/detail_place.tcl \
  flow/grade_160/post_cts.tcl flow/grade_160/ram_clocks.tcl flow/common/post_cts.tcl flow/kilkee_pc/cts_repair.tcl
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
  POST_DETAIL_ROUTE_TCL=$(abspath $(LP_LANE_ROUTE_REPAIR)) PRE_DETAIL_PLACE_TCL=$(abspath flow/grade_160/detail_place.tcl) \
  POST_CTS_TCL=$(abspath flow/grade_160/post_cts.tcl)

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

# The low-power block's targets with the grade's files in their place.
G160_COMPACT_CORES = 6
G160_SIGNOFF = $(SIGNOFF_OUT)/kilkee_pc_compact_160
G160_LANE_SIGNOFF = $(SIGNOFF_OUT)/kilkee_lane_160
G160_CHECKS = $(SIGNOFF_OUT)/checks_160
G160_AS_COMPACT = $(G160_LANE_OVERRIDES) NUM_CORES=$(G160_COMPACT_CORES) COMPACT=$(G160_COMPACT) \
  COMPACT_NETLIST=$(G160)/synth/kilkee_pc.v COMPACT_DESIGN=$(G160)/design.json \
  COMPACT_CONFIG=signoff/kilkee_pc_compact_160.toml COMPACT_SIGNOFF=$(G160_SIGNOFF) COMPACT_CHECKS=$(G160_CHECKS) \
  LANE_SIGNOFF=$(G160_LANE_SIGNOFF) COMPACT_LANE_CONFIG=signoff/kilkee_lane_160_compact.toml \
  COMPACT_LANE_DROP=$(SIGNOFF_OUT)/kilkee_lane_160_compact \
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

# SIGN-OFF

# The 160 MHz lane is signed off on its own testbench at 6.25 ns, then the compact block around it; each
# verdict must be SIGNOFF PASS. The block's own checks are release 1.5's, pointed at the grade's files.
G160_AS_COMPACT += FLAT_SDC_func=constraints/grade_160_kilkee_pc_func.sdc TOP_VIEW_SDC=constraints/grade_160_kilkee_pc_views.sdc \
  TOP_MODE_SDC="constraints/grade_160_kilkee_pc_func.sdc constraints/kilkee_pc_shift.sdc constraints/kilkee_pc_capture.sdc" \
  COMPACT_BUDGET_BLOCK=compact-160 COMPACT_BUDGET_OPTIONS="--grade 160"

signoff-g160-levels: g160-lane-views
	mkdir -p $(G160_CHECKS)
	signoff run signoff/kilkee_lane_160.toml --release -j $(SIGNOFF_JOBS) --out $(G160_LANE_SIGNOFF) \
	  | tee $(G160_CHECKS)/lane_verdict.log
	$(MAKE) --no-print-directory g160-compact-eco > $(G160_CHECKS)/compact_layout.log 2>&1 || \
	  (tail -20 $(G160_CHECKS)/compact_layout.log; exit 1)
	$(MAKE) --no-print-directory signoff-compact-levels $(G160_AS_COMPACT)
	grep -q "^SIGNOFF PASS" $(G160_CHECKS)/lane_verdict.log

# The grade's lane drops into the compact outline unchanged: its abstract equals the release lane's.
signoff-g160-abstract: g160-lane-views lane-views
	python3 scripts/abstract_compare.py --reference $(LANE_FINAL)/kilkee_lane.lef --lef $(G160_LANE_FINAL)/kilkee_lane.lef

G160_COMPACT_STEPS = lane-drop clock-entry flat-timing clock-taps scan-shift xcheck-final views floorplan

$(addprefix signoff-g160-,$(G160_COMPACT_STEPS)): signoff-g160-%: g160-sources
	$(MAKE) --no-print-directory signoff-compact-$* $(G160_AS_COMPACT)

signoff-g160-hold-buffers: g160-sources
	$(MAKE) --no-print-directory signoff-compact-hold-buffers $(G160_AS_COMPACT)
	$(call hold_buffers,$(G160_LANE_FINAL)/kilkee_lane.odb,$(G160_CHECKS)/hold_buffers_lane.rpt,10)

# Power by group and unit of release 1.5's layouts and the grade's, from their sign-off runs
signoff-g160-breakdown:
	mkdir -p $(G160_CHECKS)
	python3 scripts/power_breakdown.py --signoff $(LP_LANE_SIGNOFF) --title "low-power lane" --top-units 24 \
	  > $(G160_CHECKS)/breakdown_lp_lane.txt
	python3 scripts/power_breakdown.py --signoff $(LP_SIGNOFF) --title "low-power compact block" --top-units 24 \
	  > $(G160_CHECKS)/breakdown_lp_compact.txt
	python3 scripts/power_breakdown.py --signoff $(G160_LANE_SIGNOFF) --title "160 MHz lane" --top-units 24 \
	  > $(G160_CHECKS)/breakdown_lane.txt
	python3 scripts/power_breakdown.py --signoff $(G160_SIGNOFF) --title "160 MHz compact block" --top-units 24 \
	  > $(G160_CHECKS)/breakdown_compact.txt
	head -12 $(G160_CHECKS)/breakdown_*.txt

# The hand-off's mode SDCs of the grade: its own func constraints, the release shift and capture ones.
$(G160_COMPACT)/views/kilkee_lane/kilkee_lane_func.sdc: constraints/grade_160_kilkee_lane_func.sdc $(G160_SDC)
	$(call standalone_sdc,$<,$@)

$(G160_COMPACT)/views/kilkee_pc/kilkee_pc_func.sdc: constraints/grade_160_kilkee_pc_func.sdc $(G160_SDC)
	$(call standalone_sdc,$<,$@)

.PHONY: signoff-g160-levels signoff-g160-abstract signoff-g160-hold-buffers signoff-g160-breakdown \
  $(addprefix signoff-g160-,$(G160_COMPACT_STEPS))

# CONTINUOUS INTEGRATION OF THE GRADE

# The grade's testbench checks run as release 1.5's do, at 6.25 ns, and its compact top is placed beside the
# placed 160 MHz lane's abstract and held to the compact base's placed checks, early sign-off and floorplan
# targets.
G160_CI_AS_COMPACT = $(G160_AS_COMPACT) CI_COMPACT=$(CI)/g160_compact

ci-g160-lane-function: g160-sources
	$(call function_run,signoff/kilkee_lane_160.toml,$(FUNCTION_CHECKS),g160_lane_function)

ci-g160-function: $(addprefix ci-g160-function/,$(FUNCTION_PARTS))

ci-g160-function/%: g160-sources FORCE
	$(call function_run,signoff/kilkee_pc_compact_160.toml,$(PART_CHECKS_$*),g160_function_$*)

ci-g160-compact-place ci-g160-compact-placed ci-g160-compact-early ci-g160-compact-floorplan: ci-g160-compact-%: g160-sources
	$(MAKE) --no-print-directory ci-compact-$* $(G160_CI_AS_COMPACT)

.PHONY: ci-g160-lane-function ci-g160-function ci-g160-compact-place ci-g160-compact-placed ci-g160-compact-early \
  ci-g160-compact-floorplan

# PICTURE

# doc/images/kilkee_pc_compact_160_routed.png is made by this target from the 160 MHz compact block.
picture-g160: g160-sources
	$(MAKE) --no-print-directory $(G160_COMPACT)/routed.png $(G160_AS_COMPACT)
	cp $(G160_COMPACT)/routed.png doc/images/kilkee_pc_compact_160_routed.png
.PHONY: picture-g160

# RAM READS

# Each RAM's worst read, its clock against its capture registers' and their distance, on the extracted final
# layouts of both levels at the slow corner (Kilkee-PC floorplan, 160 MHz grade plan: 0.10 ns after extraction).
G160_RAM_LIBERTY = $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

g160-ram-reads: g160-sources
	$(call layout_script,flow/grade_160/ram_reads.tcl,$(G160_CHECKS)/ram_reads_lane.rpt,ODB=$(G160_LANE_FINAL)/kilkee_lane.odb \
	  SDC=constraints/grade_160_kilkee_lane_func.sdc STAGE=final CORNER=slow \
	  LIBERTY="$(G160_RAM_LIBERTY) $(SRAM)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib")
	$(call layout_script,flow/grade_160/ram_reads.tcl,$(G160_CHECKS)/ram_reads_top.rpt,ODB=$(G160_COMPACT)/eco/kilkee_pc.odb \
	  SDC=constraints/grade_160_kilkee_pc_func.sdc STAGE=final CORNER=slow \
	  LIBERTY="$(G160_RAM_LIBERTY) $(G160_LANE_FINAL)/kilkee_lane_slow.lib")
	grep -h "^ram\|^FAIL" $(G160_CHECKS)/ram_reads_lane.rpt $(G160_CHECKS)/ram_reads_top.rpt
	! grep -q "^FAIL" $(G160_CHECKS)/ram_reads_lane.rpt $(G160_CHECKS)/ram_reads_top.rpt
.PHONY: g160-ram-reads

# RECORD

# The grade's rows of runs/signoff.csv, written from the same layouts by runs of their own: the lane's first,
# since the block's run reads the lane's report.
signoff-g160-record: g160-lane-views
	signoff run signoff/kilkee_lane_160.toml --record -j $(SIGNOFF_JOBS) --out $(G160_LANE_SIGNOFF)
	$(MAKE) --no-print-directory signoff-compact-record $(G160_AS_COMPACT)
.PHONY: signoff-g160-record
