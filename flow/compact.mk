# COMPACT DERIVATIVE

# The compact top holds the version 2 design (the ECO variant's patched RTL, synthesized with the top's own
# settings) and the release lane, with the lanes two by two around the top's band. It is laid out fresh by
# the top's own stages, pointed at its outline, its floorplan scripts and its build folder.
COMPACT = $(BUILD)/compact
COMPACT_RESULTS = $(COMPACT)/results/ihp-sg13g2/kilkee_pc/base
COMPACT_OUTLINE = flow/outline_compact.mk
COMPACT_FLOW = flow/kilkee_pc_compact
COMPACT_NETLIST = $(DONE)/synth/kilkee_pc.v
COMPACT_DESIGN = $(DONE)/design.json
COMPACT_CONFIG = signoff/kilkee_pc_compact.toml
COMPACT_OVERRIDES = TOP_BACKEND=$(COMPACT) TOP_CONFIG=$(COMPACT_FLOW)/config.mk \
  TOP_NETLIST=$(COMPACT_NETLIST) \
  TOP_PLACE_SCRIPTS="$(COMPACT_OUTLINE) flow/kilkee_pc/config.mk $(COMPACT_FLOW)/macros.tcl $(COMPACT_FLOW)/pins.tcl flow/kilkee_pc/pdn.tcl $(COMPACT_FLOW)/supply_pins.tcl $(COMPACT_FLOW)/rows.tcl $(COMPACT_FLOW)/spares.tcl $(COMPACT_FLOW)/scan_stitch.tcl $(COMPACT_FLOW)/detail_place.tcl flow/kilkee_pc/scan_stitch.tcl $(COMPACT_EXTRA_SCRIPTS)" \
  TOP_CTS_SCRIPTS="$(COMPACT_FLOW)/clock_trunk.tcl $(COMPACT_FLOW)/repair.sdc flow/kilkee_pc/cts_repair.tcl flow/kilkee_pc/clock_balance.tcl flow/kilkee_pc/clock_arrivals.tcl flow/kilkee_pc/trunk_layers.tcl" \
  TOP_GRT_SCRIPTS="$(COMPACT_FLOW)/global_route.tcl $(COMPACT_FLOW)/edge_blockages.tcl flow/kilkee_pc/antenna_cells.tcl flow/kilkee_pc/trunk_layers.tcl"

.PHONY: compact-outline compact-place compact-cts compact-grt compact-route compact-gds compact-eco

# The compact outline follows from the strip's frozen figures.
compact-outline:
	python3 scripts/outline.py --compact $(OUTLINE) --output $(COMPACT_OUTLINE)

compact-place: $(COMPACT_NETLIST) lane-views
	$(MAKE) --no-print-directory place-top-backend $(COMPACT_OVERRIDES)

compact-cts: compact-place
	$(MAKE) --no-print-directory cts-top $(COMPACT_OVERRIDES)

compact-grt: compact-cts
	$(MAKE) --no-print-directory grt-top $(COMPACT_OVERRIDES)

compact-route: compact-grt
	$(MAKE) --no-print-directory route-top $(COMPACT_OVERRIDES)

compact-gds: compact-route
	$(MAKE) --no-print-directory gds-top $(COMPACT_OVERRIDES)

compact-eco: compact-gds
	$(MAKE) --no-print-directory eco-top $(COMPACT_OVERRIDES)

# FLOORPLAN TARGETS

compact-floorplan: private OUTLINE = $(COMPACT_OUTLINE)
compact-floorplan: compact-place
	mkdir -p $(COMPACT)/checks
	$(call floorplan_targets,$(COMPACT_RESULTS)/3_place.odb,$(COMPACT_FLOW)/config.mk,flow/checks/targets_compact.tcl,$(COMPACT)/checks/floorplan.log)

# SIGN-OFF OF THE COMPACT TOP

# make signoff signs it off beside the release lane, then runs the project's own checks on it with the
# release's recipes pointed at its files.
COMPACT_SIGNOFF = $(SIGNOFF_OUT)/kilkee_pc_compact
COMPACT_CHECKS = $(SIGNOFF_OUT)/checks_compact
COMPACT_CHECK_OVERRIDES = TOP_SIGNOFF=$(COMPACT_SIGNOFF) CHECKS=$(COMPACT_CHECKS) TOP_ROUTED=$(COMPACT)/eco/kilkee_pc \
  VIEWS=$(COMPACT)/views

.PHONY: compact-floorplan signoff-compact-levels signoff-compact-run signoff-compact-flat-timing \
  signoff-compact-hold-buffers signoff-compact-clock-taps signoff-compact-scan-shift signoff-compact-xcheck-final \
  signoff-compact-views signoff-compact-floorplan signoff-compact-record

signoff-compact-levels: lane-views compact-eco $(COMPACT_NETLIST) $(COMPACT_DESIGN)
	$(MAKE) --no-print-directory signoff-compact-run

signoff-compact-run: compact-sources-current
	mkdir -p $(COMPACT_CHECKS)
	signoff run $(COMPACT_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(COMPACT_SIGNOFF) | tee $(COMPACT_CHECKS)/verdict.log
	grep -q "^SIGNOFF PASS" $(COMPACT_CHECKS)/verdict.log

# SUPPLY FEED

# The chip feeds the compact top at every supply pin, so its sign-off takes them all as feed points
# (signoff/kilkee_pc_compact.sources.toml), and the lane's drop in the compact positions is measured by the
# lane's own configuration with each strap fed at its south end alone. make compact-sources writes both
# files from the routed layouts; compact-sources-current fails when a committed file no longer matches.
COMPACT_SOURCES = signoff/kilkee_pc_compact.sources.toml
COMPACT_LANE_SOURCES = signoff/kilkee_lane_compact.sources.toml

.PHONY: compact-sources compact-sources-current signoff-compact-lane-drop

compact-sources: compact-eco lane-views
	python3 scripts/compact_supply_sources.py --def $(COMPACT)/eco/kilkee_pc.def --output $(COMPACT_SOURCES)
	python3 scripts/lane_supply_sources.py --def $(LANE_FINAL)/kilkee_lane.def --output $(COMPACT_LANE_SOURCES) --ends south

compact-sources-current: compact-eco lane-views
	mkdir -p $(COMPACT_CHECKS)
	python3 scripts/compact_supply_sources.py --def $(COMPACT)/eco/kilkee_pc.def --output $(COMPACT_CHECKS)/compact_sources.toml
	python3 scripts/lane_supply_sources.py --def $(LANE_FINAL)/kilkee_lane.def --output $(COMPACT_CHECKS)/lane_sources.toml --ends south
	diff $(COMPACT_SOURCES) $(COMPACT_CHECKS)/compact_sources.toml
	diff $(COMPACT_LANE_SOURCES) $(COMPACT_CHECKS)/lane_sources.toml
	@echo "PASS the committed feed points match the routed compact top and lane"

# The release lane's static drop with its straps fed at their south ends, as the compact top feeds all four.
COMPACT_LANE_DROP = $(SIGNOFF_OUT)/kilkee_lane_compact
COMPACT_LANE_CONFIG = signoff/kilkee_lane_compact.toml

signoff-compact-lane-drop: compact-sources-current
	signoff run $(COMPACT_LANE_CONFIG) --only power,ir -j $(SIGNOFF_JOBS) --out $(COMPACT_LANE_DROP) \
	  | tee $(COMPACT_CHECKS)/lane_drop.log
	grep -q "^PASS  ir" $(COMPACT_CHECKS)/lane_drop.log
	grep -q "^SIGNOFF PARTIAL" $(COMPACT_CHECKS)/lane_drop.log

# Flat timing with the lanes in their compact positions; the budget table is written as the compact block.
COMPACT_BUDGET_BLOCK ?= compact
signoff-compact-flat-timing:
	$(MAKE) --no-print-directory signoff-flat-timing $(COMPACT_CHECK_OVERRIDES)
	python3 scripts/budget_table.py --reports $(COMPACT_CHECKS) --block $(COMPACT_BUDGET_BLOCK) $(COMPACT_BUDGET_OPTIONS) \
	  > $(COMPACT_CHECKS)/budget_table.rst

signoff-compact-hold-buffers: compact-eco
	mkdir -p $(COMPACT_CHECKS)
	$(call hold_buffers,$(COMPACT)/eco/kilkee_pc.odb,$(COMPACT_CHECKS)/hold_buffers_top.rpt,10)

signoff-compact-clock-taps: compact-eco
	$(MAKE) --no-print-directory clock-taps-top $(COMPACT_OVERRIDES)
	grep -h "tap spread\|^lane insertion\|^top registers" $(COMPACT)/clock_taps_slow.rpt $(COMPACT)/clock_taps_fast.rpt
	awk '/^tap spread/ && $$3 > 80 { bad = 1 } END { exit bad }' $(COMPACT)/clock_taps_slow.rpt $(COMPACT)/clock_taps_fast.rpt

signoff-compact-scan-shift:
	$(MAKE) --no-print-directory signoff-scan-shift $(COMPACT_CHECK_OVERRIDES)

signoff-compact-xcheck-final:
	$(MAKE) --no-print-directory signoff-xcheck-final $(COMPACT_CHECK_OVERRIDES)

signoff-compact-views: compact-eco
	$(MAKE) --no-print-directory views $(COMPACT_CHECK_OVERRIDES)

signoff-compact-floorplan: compact-floorplan

# The compact top's rows of runs/signoff.csv, written from the same layouts by a run of their own.
signoff-compact-record: lane-views compact-eco $(COMPACT_NETLIST) $(COMPACT_DESIGN)
	signoff run $(COMPACT_CONFIG) --record -j $(SIGNOFF_JOBS) --out $(COMPACT_SIGNOFF)

# CONTINUOUS INTEGRATION OF THE COMPACT TOP

# CI places the compact top beside the placed lane's abstract, as it places the strip, and holds it to the
# lane's placed checks, its early sign-off, the floorplan targets and a proof against the version 2 RTL.
CI_COMPACT = $(CI)/compact
CI_COMPACT_RESULTS = $(CI_COMPACT)/results/ihp-sg13g2/kilkee_pc/base
CI_COMPACT_OVERRIDES = $(subst TOP_BACKEND=$(COMPACT),TOP_BACKEND=$(CI_COMPACT),$(COMPACT_OVERRIDES)) \
  LANE_VIEWS=$(LANE)/abstract
CI_COMPACT_LIBERTY = $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib $(LANE)/abstract/kilkee_lane_slow.lib
TOP_MODE_SDC = constraints/kilkee_pc_func.sdc constraints/kilkee_pc_shift.sdc constraints/kilkee_pc_capture.sdc

.PHONY: ci-compact-place ci-compact-placed ci-compact-early ci-compact-floorplan ci-compact-equivalence

ci-compact-place: $(COMPACT_NETLIST) abstract-lane
	$(MAKE) --no-print-directory place-top-backend $(CI_COMPACT_OVERRIDES)

# rst_n enters each lane's own synchronizer and the port side's, where the crossings check it as a
# synchronizer's input: at the top those pins are no endpoints of the reset's set_max_delay.
ci-compact-placed: $(addprefix ci-compact-placed-sdc/,$(TOP_MODE_SDC))

ci-compact-placed-sdc/%: export ALLOW_UNCONSTRAINED = u_lane*/rst_n u_register_port.u_core_reset_sync.first_stage*/D
ci-compact-placed-sdc/%: ci-compact-place FORCE
	$(call check_placed,$(CI_COMPACT_RESULTS)/3_place.odb,$*,$(CI_COMPACT)/placed,$(CI_COMPACT_LIBERTY))

ci-compact-early: ci-compact-place $(COMPACT_DESIGN)
	signoff run $(COMPACT_CONFIG) --early $(CI_COMPACT_RESULTS)/3_place.def --out $(CI_COMPACT)/early \
	  -j $(SIGNOFF_JOBS) > $(CI_COMPACT)/early.txt; status=$$?; cat $(CI_COMPACT)/early.txt; exit $$status
	grep -q '^SIGNOFF PARTIAL' $(CI_COMPACT)/early.txt
	! grep -q '^FAIL' $(CI_COMPACT)/early.txt

ci-compact-floorplan: private OUTLINE = $(COMPACT_OUTLINE)
ci-compact-floorplan: ci-compact-place
	mkdir -p $(CI_COMPACT)
	$(call floorplan_targets,$(CI_COMPACT_RESULTS)/3_place.odb,$(COMPACT_FLOW)/config.mk,flow/checks/targets_compact.tcl,$(CI_COMPACT)/floorplan.log)

# The placed netlist with both top chains stitched, against the version 2 RTL, in the functional mode and
# without the scan outputs, whose two lowest bits the RTL ties low. The lanes and RAMs are compared at their pins.
# The reference holds one x, the unused default of the port side's request update (request holds when neither
# start nor finish); the proof takes it as free.
ci-compact-equivalence: private RTL = $(DONE_RTL)
ci-compact-equivalence: ci-compact-place
	$(call write_netlist,$(CI_COMPACT_RESULTS)/3_place.odb,$(CI_COMPACT)/equivalence/kilkee_pc.v)
	$(call equivalence,kilkee_pc,$(CI_COMPACT)/equivalence/kilkee_pc.v,$(DONE)/synth/stages,$(CI_COMPACT_LIBERTY),clk clk_reg,scan_en=0 test_mode=0,scan_out,$(CI_COMPACT)/equivalence/func,control_rule=off,--allow-x)

# Placed slack at the slow corner with derates and uncertainty, before the tree, to judge the floorplan.
$(COMPACT)/placed.rpt: compact-place
	$(call report_placed,$(COMPACT_RESULTS),$(TOP_SDC),$@,$(TOP_VIEWS_slow))

compact-placed-report: $(COMPACT)/placed.rpt
.PHONY: compact-placed-report

# PICTURE

# doc/images/kilkee_pc_compact_routed.png is made by this target from the compact top of the release run.
$(COMPACT)/routed.png: $(COMPACT)/eco/kilkee_pc.def scripts/picture.tcl
	LEFS="$(SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(LANE_FINAL)/kilkee_lane.lef" \
	DEF=$< IMAGE=$@ WIDTH=800 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl > $(COMPACT)/picture.log 2>&1

picture-compact: $(COMPACT)/routed.png
	cp $< doc/images/kilkee_pc_compact_routed.png
.PHONY: picture-compact

# CLOCK ENTRY

# Slew of the clock's entry, from its pin over 1.2 mm of TopMetal2 to the root, against the limits that
# timing applies at the root's input, one session a corner, on the sign-off's extracted parasitics.
COMPACT_SLEW_PARASITICS ?= $(COMPACT_SIGNOFF)/parasitics
$(COMPACT)/entry_slew_%.rpt: $(COMPACT)/eco/kilkee_pc.def flow/eco/net_slew.tcl
	$(call layout_script,flow/eco/net_slew.tcl,$@,ODB=$(COMPACT)/eco/kilkee_pc.odb SDC=$(TOP_SDC) CORNER=$* \
	  LIBERTY="$(DONE_SLEW_VIEWS_$*)" SPEF=$(wildcard $(COMPACT_SLEW_PARASITICS)/$(DONE_SLEW_SPEF_$*)) NET=clk \
	  ALSO='clk_root/A' LONGEST=0)
	grep -E "^(corner|net|pin)" $@

# $(call entry_slews,reports): every pin read, none over its limit
define entry_slews
	awk '/^pin / { pins++; for (i = 1; i < NF; i++) if ($$i == "slack" && $$(i + 1) + 0 < 0) bad = 1 } \
	  END { printf "%d pins of the clock entry read\n", pins; if (bad) print "SLEW OVER ITS LIMIT"; exit (bad || pins < 6) }' $(1)
endef

signoff-compact-clock-entry: $(COMPACT)/entry_slew_slow.rpt $(COMPACT)/entry_slew_typ.rpt $(COMPACT)/entry_slew_fast.rpt
	$(call entry_slews,$^)

# The check has to fail on a report with a pin over its limit.
ci-clock-entry-bad:
	$(call expect_failure,$(call entry_slews,tests/cases/entry_slew_over.rpt),SLEW OVER ITS LIMIT,$(CI)/clock_entry_bad.log)
.PHONY: signoff-compact-clock-entry ci-clock-entry-bad
