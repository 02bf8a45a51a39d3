include tools/tools.mk

BUILD = build
COMMA = ,
RTL = $(wildcard rtl/*.sv)
LANE_RTL = $(wildcard rtl/*.sv)
LANE_SDC ?= constraints/kilkee_lane.sdc
LANE_VIEW_SDC ?= constraints/kilkee_lane_views.sdc
TOP_SDC ?= constraints/kilkee_pc.sdc
LANE_UNITS = lane_input filter_store filter_multiply fft_inverse magnitude chain_stage
TOP_UNITS = sample_capture window_reader fft_forward broadcast result_merge register_port dwell_control
OUTLINE ?= flow/outline.mk

LANE = $(BUILD)/kilkee_lane
TOP = $(BUILD)/kilkee_pc
LANE_RESULTS = $(LANE)/results/ihp-sg13g2/kilkee_lane/base
TOP_RESULTS = $(TOP)/results/ihp-sg13g2/kilkee_pc/base
IHP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
export LANE_ABSTRACT = $(abspath $(LANE)/abstract)
SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LIBERTY_slow = $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
TOP_LIBERTY_slow = $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib $(LANE)/abstract/kilkee_lane_slow.lib
LIBERTY_fast = $(IHP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(SRAM)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib

.PHONY: synth-lane synth-top outline place-lane abstract-lane place-top pictures pictures-routed ci ci-step FORCE

# A step is redone when the content of its inputs changes: each fingerprint file is rewritten only then.
# $(call fingerprint,files)
define fingerprint
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Copies a file only if its content changed, so that the flow sees no newer input.
# $(call install_if_changed,from,to)
define install_if_changed
	@mkdir -p $(dir $(2))
	@cmp -s $(1) $(2) || cp $(1) $(2)
endef

# SYNTHESIS

$(LANE)/synth/inputs.sha: FORCE
	$(call fingerprint,$(LANE_RTL) $(wildcard constraints/kilkee_lane*.sdc) $(LANE_EXTRA_INPUTS) tools/synth.tcl)

$(LANE)/synth/kilkee_lane.v: RTL = $(LANE_RTL)
$(LANE)/synth/kilkee_lane.v: $(LANE)/synth/inputs.sha
	$(call synthesize,kilkee_lane,$(LANE_SDC),$(LANE_UNITS),,$(LANE)/synth)

synth-lane: $(LANE)/synth/kilkee_lane.v

$(TOP)/synth/inputs.sha: FORCE
	$(call fingerprint,$(RTL) $(TOP_SDC) constraints/kilkee_pc_drivers.sdc constraints/kilkee_pc_common.sdc tools/synth.tcl)

$(TOP)/synth/kilkee_pc.v: $(TOP)/synth/inputs.sha
	$(call synthesize,kilkee_pc,$(TOP_SDC),$(TOP_UNITS),kilkee_lane,$(TOP)/synth)

synth-top: $(TOP)/synth/kilkee_pc.v

# OUTLINE

# The outline is frozen with the RTL: rerun this only to size the floorplan again from a new synthesis.
outline: $(LANE)/synth/kilkee_lane.v $(TOP)/synth/kilkee_pc.v
	python3 scripts/outline.py --liberty $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lane $(LANE)/synth/cells.rpt --top $(TOP)/synth/cells.rpt --output $(OUTLINE)

# LANE LAYOUT

# The flow is told that its netlist is old, so its first database is removed to have it read the netlist again.

$(LANE)/flow.sha: FORCE
	$(call fingerprint,$(OUTLINE) flow/common/*.tcl flow/kilkee_lane/*)

$(LANE)/placed.def: $(LANE)/synth/kilkee_lane.v $(LANE)/flow.sha
	$(call install_if_changed,$(LANE)/synth/kilkee_lane.v,$(LANE_RESULTS)/1_2_yosys.v)
	$(call install_if_changed,$(LANE_SDC),$(LANE_RESULTS)/1_2_yosys.sdc)
	rm -f $(LANE_RESULTS)/1_synth.odb $(LANE_RESULTS)/1_synth.sdc
	$(call layout,flow/kilkee_lane/config.mk,$(LANE),clean_floorplan clean_place,$(LANE_SDC),kilkee_lane)
	$(call layout,flow/kilkee_lane/config.mk,$(LANE),place,$(LANE_SDC),kilkee_lane)
	$(call stage_defs,$(LANE_RESULTS))
	cp $(LANE_RESULTS)/3_5_place_dp.def $@
	$(call report_placed,$(LANE_RESULTS),$(LANE_SDC),$(LANE)/placed.rpt,$(LIBERTY_slow))

place-lane: $(LANE)/placed.def

# LANE ABSTRACT

$(LANE)/abstract/inputs.sha: FORCE
	$(call fingerprint,flow/views/abstract.tcl $(wildcard constraints/kilkee_lane*.sdc))

$(LANE)/abstract/kilkee_lane_slow.lib: $(LANE)/placed.def $(LANE)/abstract/inputs.sha
	mkdir -p $(LANE)/abstract
	$(call abstract,$(LANE_RESULTS)/3_place.odb,$(LANE_VIEW_SDC),$(LANE)/abstract,slow)
	$(call abstract,$(LANE_RESULTS)/3_place.odb,$(LANE_VIEW_SDC),$(LANE)/abstract,fast)

abstract-lane: $(LANE)/abstract/kilkee_lane_slow.lib

# TOP LAYOUT

$(TOP)/flow.sha: FORCE
	$(call fingerprint,$(OUTLINE) flow/common/*.tcl flow/kilkee_pc/*)

$(TOP)/placed.def: $(TOP)/synth/kilkee_pc.v $(TOP)/flow.sha $(LANE)/abstract/kilkee_lane_slow.lib
	$(call install_if_changed,$(TOP)/synth/kilkee_pc.v,$(TOP_RESULTS)/1_2_yosys.v)
	$(call install_if_changed,$(TOP_SDC),$(TOP_RESULTS)/1_2_yosys.sdc)
	rm -f $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc
	$(call layout,flow/kilkee_pc/config.mk,$(TOP),clean_floorplan clean_place,$(TOP_SDC),kilkee_pc)
	$(call layout,flow/kilkee_pc/config.mk,$(TOP),place,$(TOP_SDC),kilkee_pc)
	$(call stage_defs,$(TOP_RESULTS))
	cp $(TOP_RESULTS)/3_5_place_dp.def $@
	$(call report_placed,$(TOP_RESULTS),$(TOP_SDC),$(TOP)/placed.rpt,$(TOP_LIBERTY_slow))

place-top: $(TOP)/placed.def

# PICTURES

$(LANE)/placed.png: $(LANE)/placed.def scripts/picture.tcl
	LEFS="$(SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(SRAM)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef" \
	DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl > $(LANE)/picture.log 2>&1

$(TOP)/placed.png: $(TOP)/placed.def scripts/picture.tcl
	LEFS="$(SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(LANE)/abstract/kilkee_lane.lef" \
	DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl > $(TOP)/picture.log 2>&1

pictures: $(LANE)/placed.png $(TOP)/placed.png

# CONTINUOUS INTEGRATION

# Each step runs as make ci-STEP, with its log in build/ci; a failed step does not stop the later ones. The
# testbench checks, which take most of the time, run beside the others; the variants' sources are written first,
# since steps of both groups read them.
CI = $(BUILD)/ci
CI_STEPS ?= model transforms function place-lane placed placed-bad-sdc equivalence place-top \
  early-lane early-top floorplan floorplan-wrong-targets compact-place compact-placed compact-early \
  compact-floorplan compact-equivalence clock-entry-bad xcheck bench-probes done-bench-probes v3-bench-probes \
  lp-delay-line lp-compact-place lp-compact-placed lp-compact-early lp-compact-floorplan \
  g160-compact-place g160-compact-placed g160-compact-early g160-compact-floorplan
CI_BESIDE ?= function
CI_SOURCES ?= done-sources v3-sources lp-sources g160-sources
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= 8
LANE_MODE_SDC = constraints/kilkee_lane_func.sdc constraints/kilkee_lane_shift.sdc
SCAN_OUTPUTS = scan_out

ci:
	@rm -rf $(CI)/steps.txt; mkdir -p $(CI)
	@$(MAKE) --no-print-directory $(CI_SOURCES) > $(CI)/sources.log 2>&1 || (tail -25 $(CI)/sources.log; exit 1)
	@for step in $(filter $(CI_BESIDE),$(CI_STEPS)); do $(MAKE) --no-print-directory ci-step STEP=$$step & done; \
	for step in $(filter-out $(CI_BESIDE),$(CI_STEPS)); do $(MAKE) --no-print-directory ci-step STEP=$$step; done; \
	wait
	@awk '{ count[$$2]++ } END { printf "%d passed, %d failed\n", count["passed"], count["failed"]; exit (count["failed"] > 0) }' $(CI)/steps.txt

ci-step:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory ci-$(STEP) > $(CI)/$(STEP).log 2>&1; then result=passed; else result=failed; fi; \
	echo "$(STEP) $$result $$(( $$(date +%s) - start )) s" | tee -a $(CI)/steps.txt; \
	[ $$result = passed ] || tail -25 $(CI)/$(STEP).log | sed 's/^/    /'

# $(call expect_failure,command,message,log): the check has to fail, and say why
define expect_failure
	mkdir -p $(dir $(3))
	if $(1) > $(3) 2>&1; then echo "the check passed on a bad input"; exit 1; fi
	grep -F '$(2)' $(3)
endef

ci-model:
	python3 -m pytest -q model

ci-transforms:
	python3 tests/unit/check_transforms.py --build $(CI)/transforms --threads $(NUM_CORES)

# TESTBENCH CHECKS

# The sign-off runs of every configuration go side by side, at most CI_FUNCTION_PARALLEL at once. The version
# 3 testbench takes 13 to 15 minutes to build, and one sign-off run builds it for bench, coverage and mutants in
# turn at four jobs, so its configurations run the three as sign-off runs of their own whose builds overlap.
# The other testbenches build in a few minutes and run whole.
CI_FUNCTION ?= v3-function lp-function top-function done-function lane-function lp-lane-function g160-function \
  g160-lane-function
CI_FUNCTION_PARALLEL ?= 16
CI_FUNCTION_JOBS ?= 4
FUNCTION_PARTS = mutants coverage bench
PART_CHECKS_bench = lock,design,bench
PART_CHECKS_coverage = coverage
PART_CHECKS_mutants = mutants

# $(call function_run,configuration,checks,name): reports in build/ci/NAME, output in build/ci/NAME.log
define function_run
	signoff run $(1) --only $(2) --out $(CI)/$(3) -j $(CI_FUNCTION_JOBS) > $(CI)/$(3).log 2>&1; \
	  status=$$?; grep -H "^SIGNOFF\|^FAIL\|^ERROR" $(CI)/$(3).log; exit $$status
endef

ci-function:
	mkdir -p $(CI)
	$(MAKE) --no-print-directory -k -O -j $(CI_FUNCTION_PARALLEL) $(addprefix ci-,$(CI_FUNCTION))

ci-top-function:
	$(call function_run,signoff/kilkee_pc.toml,$(FUNCTION_CHECKS),signoff_function)

# The lane is signed off on its own testbench, at its own ports.
ci-lane-function:
	$(call function_run,signoff/kilkee_lane.toml,$(FUNCTION_CHECKS),lane_function)

ci-lp-lane-function: lp-sources
	$(call function_run,signoff/kilkee_lane_low_power.toml,$(FUNCTION_CHECKS),lp_lane_function)

ci-lp-function: $(addprefix ci-lp-function/,$(FUNCTION_PARTS))

ci-lp-function/%: lp-sources FORCE
	$(call function_run,signoff/kilkee_pc_compact_low_power.toml,$(PART_CHECKS_$*),lp_function_$*)

.PHONY: ci-function ci-top-function ci-lane-function ci-lp-lane-function ci-lp-function

ci-place-lane: place-lane

ci-placed: $(addprefix ci-placed-sdc/,$(LANE_MODE_SDC))

ci-placed-sdc/%: place-lane FORCE
	$(call check_placed,$(LANE_RESULTS)/3_place.odb,$*,$(CI)/placed,$(LIBERTY_slow))

BAD_SDC = tests/cases/placed_unmatched.sdc

ci-placed-bad-sdc: place-lane
	$(call expect_failure,$(MAKE) --no-print-directory ci-placed-sdc/$(BAD_SDC),2 warnings while reading $(BAD_SDC),$(CI)/placed_bad_sdc.log)

EQUIVALENCE_NETLIST = $(CI)/equivalence/kilkee_lane.v

# The first proof holds the lane in its functional mode, where the reset synchronizer's bypass never switches;
# the second leaves test_mode free and checks no glitch, since the bypass mux's select may pulse its clears.
ci-equivalence: place-lane
	$(call write_netlist,$(LANE_RESULTS)/3_place.odb,$(EQUIVALENCE_NETLIST))
	$(call equivalence,kilkee_lane,$(EQUIVALENCE_NETLIST),$(LANE)/synth/stages,$(LIBERTY_slow),clk,scan_en=0 test_mode=0,$(SCAN_OUTPUTS),$(CI)/equivalence/func)
	$(call equivalence,kilkee_lane,$(EQUIVALENCE_NETLIST),$(LANE)/synth/stages,$(LIBERTY_slow),clk,scan_en=0,$(SCAN_OUTPUTS),$(CI)/equivalence/test_mode,control_rule=off)

ci-place-top: place-top

# signoff exits 0 on a partial verdict, so the verdict line and the absence of a failed check are read too.
ci-early-lane: place-lane
	signoff run signoff/kilkee_lane.toml --early $(LANE_RESULTS)/3_place.def --out $(CI)/early_lane -j $(SIGNOFF_JOBS) \
	  > $(CI)/early_lane.txt; status=$$?; cat $(CI)/early_lane.txt; exit $$status
	grep -q '^SIGNOFF PARTIAL' $(CI)/early_lane.txt
	! grep -q '^FAIL' $(CI)/early_lane.txt

ci-early-top: synth-top
	signoff run signoff/kilkee_pc.toml --early $(TOP)/synth/kilkee_pc.v --out $(CI)/early_top -j $(SIGNOFF_JOBS) \
	  > $(CI)/early_top.txt; status=$$?; cat $(CI)/early_top.txt; exit $$status
	grep -q '^SIGNOFF PARTIAL' $(CI)/early_top.txt
	! grep -q '^FAIL' $(CI)/early_top.txt

ci-floorplan: place-lane place-top
	mkdir -p $(CI)/floorplan
	status=0; \
	$(call floorplan_targets,$(LANE_RESULTS)/3_place.odb,flow/kilkee_lane/config.mk,flow/checks/targets.tcl,$(CI)/floorplan/kilkee_lane.log) || status=1; \
	$(call floorplan_targets,$(TOP_RESULTS)/3_place.odb,flow/kilkee_pc/config.mk,flow/checks/targets.tcl,$(CI)/floorplan/kilkee_pc.log) || status=1; \
	exit $$status

WRONG_TARGETS = tests/cases/floorplan_wrong_targets.tcl
WRONG_ORIENTATION = FAIL orientation: u_fft_inverse.u_ifft_delay64.u_macro is MX$(COMMA) the plan R0

ci-floorplan-wrong-targets: place-lane
	mkdir -p $(CI)/floorplan
	$(call expect_failure,$(call floorplan_targets,$(LANE_RESULTS)/3_place.odb,flow/kilkee_lane/config.mk,$(WRONG_TARGETS),$(CI)/floorplan/wrong.log),$(WRONG_ORIENTATION),$(CI)/floorplan/wrong_check.log)

FORCE:

# FOUR-STATE CHECK

include tools/simulation.mk

XCHECK = $(BUILD)/xcheck
KIT_MODELS = $(SRAM)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SRAM)/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
RTL_ORDER = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

$(XCHECK)/rtl.f: design.json FORCE
	mkdir -p $(XCHECK)
	(for file in $(RTL_ORDER) tests/xcheck/kilkee_pc_xcheck_tb.sv; do realpath $$file; done; \
	  for file in $(KIT_MODELS); do echo -v $$file; done; echo -I$(abspath rtl)) > $@

$(XCHECK)/netlist.f: $(TOP)/synth/kilkee_pc.v $(LANE)/synth/kilkee_lane.v FORCE
	mkdir -p $(XCHECK)
	(for file in $^ tests/xcheck/kilkee_pc_xcheck_tb.sv; do [ -f $$file ] && realpath $$file; done; \
	  for file in $(KIT_MODELS); do echo -v $$file; done) > $@

# No control output may be unknown once the resets have acted, in the RTL and in the synthesized netlists;
# the run without reset must fail.
xcheck: $(XCHECK)/rtl.f $(XCHECK)/netlist.f
	$(call four_state,$(realpath $(XCHECK))/rtl.f,$(XCHECK)/rtl.log)
	$(call four_state,$(realpath $(XCHECK))/netlist.f,$(XCHECK)/netlist.log)
	if $(MAKE) --no-print-directory xcheck-no-reset > $(XCHECK)/no_reset.log 2>&1; then echo "passed without reset"; exit 1; fi

xcheck-no-reset: $(XCHECK)/rtl.f
	$(call four_state,$(realpath $(XCHECK))/rtl.f,$(XCHECK)/rtl_no_reset.log,+no_reset)

ci-xcheck: xcheck

# TESTBENCH PROBES

# Faults put into copies of the RTL (tests/cases/bench_probes.json) show which runs of the top-level testbench
# catch them; the check fails unless the unchanged RTL passes every run and each probe fails the runs it lists.
PROBES = $(BUILD)/probes
PROBE_JOBS ?= 8

bench-probes:
	rm -rf $(PROBES); mkdir -p $(PROBES)
	python3 scripts/bench_probes.py prepare --out $(PROBES) $(foreach model,$(KIT_MODELS),--model $(model)) \
	  > $(PROBES)/names.txt
	tr ' ' '\n' < $(PROBES)/names.txt | \
	  xargs -P $(PROBE_JOBS) -I {} $(MAKE) --no-print-directory bench-probe-run PROBE={}
	python3 scripts/bench_probes.py judge --out $(PROBES) > $(PROBES)/summary.txt; status=$$?; \
	  cat $(PROBES)/summary.txt; exit $$status

bench-probe-run:
	$(call bench_probe,$(realpath $(PROBES))/$(PROBE),$(PROBES)/runs.txt)

# The check must fail on a wrong listing, judged on the same runs.
bench-probes-wrong:
	$(call expect_failure,python3 scripts/bench_probes.py judge --out $(PROBES) \
	  --probes tests/cases/bench_probes_wrong.json,NOT AS LISTED,$(PROBES)/wrong.log)

ci-bench-probes: bench-probes
	$(MAKE) --no-print-directory bench-probes-wrong

.PHONY: xcheck xcheck-no-reset ci-xcheck bench-probes bench-probe-run bench-probes-wrong ci-bench-probes

# BACK END

include flow/backend.mk
include flow/top_backend.mk
include tools/checks.mk
include tools/views.mk
include flow/handoff.mk
include flow/eco.mk
include flow/v3.mk
include flow/compact.mk
include flow/v3_eco.mk
include flow/low_power.mk
include flow/supply_drop.mk
include flow/grade_160.mk

# PICTURES OF THE ROUTED LEVELS

# The routed pictures in doc/images are made by this target from the release run's layouts.
$(LANE_FINAL)/routed.png: $(LANE_FINAL)/kilkee_lane.def scripts/picture.tcl
	LEFS="$(SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(SRAM)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef" \
	DEF=$< IMAGE=$@ WIDTH=600 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl > $(LANE_FINAL)/picture.log 2>&1

$(TOP_BACKEND)/routed.png: $(TOP_BACKEND)/eco/kilkee_pc.def scripts/picture.tcl
	LEFS="$(SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(LANE_FINAL)/kilkee_lane.lef" \
	DEF=$< IMAGE=$@ WIDTH=1200 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl > $(TOP_BACKEND)/picture.log 2>&1

pictures-routed: $(LANE_FINAL)/routed.png $(TOP_BACKEND)/routed.png
	cp $(LANE_FINAL)/routed.png doc/images/kilkee_lane_routed.png
	cp $(TOP_BACKEND)/routed.png doc/images/kilkee_pc_routed.png

# SIGN-OFF

# make signoff rebuilds both levels to GDS, runs the sign-off command on each, then the project's own checks.
# The two metal ECOs, release 1.2's on the strip and release 1.4's revision, are left out: their patches name
# cells of the earlier netlists, and each is built and signed off by make signoff at a commit that the README
# names (Hand-offs).
SIGNOFF_OUT = $(BUILD)/signoff
CHECKS = $(SIGNOFF_OUT)/checks
LANE_SIGNOFF = $(SIGNOFF_OUT)/kilkee_lane
TOP_SIGNOFF = $(SIGNOFF_OUT)/kilkee_pc
SIGNOFF_STEPS ?= levels flat-timing hold-buffers clock-taps scan-shift xcheck-final views \
  $(addprefix compact-,levels lane-drop clock-entry flat-timing hold-buffers clock-taps scan-shift xcheck-final views floorplan) \
  $(addprefix lp-,levels abstract lane-drop clock-entry flat-timing hold-buffers clock-taps scan-shift xcheck-final \
  views floorplan strip-flat-timing breakdown) \
  $(addprefix g160-,levels abstract lane-drop clock-entry flat-timing hold-buffers clock-taps scan-shift xcheck-final \
  views floorplan breakdown) \
  $(addprefix drop-,strip compact lp g160 bad)
FLAT_MODES = func shift capture
FLAT_CORNERS = slow fast
FLAT_SDC_func ?= constraints/kilkee_pc_func.sdc
FLAT_SDC_shift ?= constraints/kilkee_pc_shift.sdc
FLAT_SDC_capture ?= constraints/kilkee_pc_capture.sdc
SPEF_slow = slow_1p08V_125C.spef
SPEF_fast = fast_1p32V_m40C.spef
TOP_LIBERTY_fast = $(IHP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

signoff:
	@rm -f $(CHECKS)/steps.txt; mkdir -p $(CHECKS)
	@for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory signoff-$$step > $(CHECKS)/$$step.log 2>&1; then result=passed; else result=failed; fi; \
	  echo "$$step $$result $$(( $$(date +%s) - start )) s" | tee -a $(CHECKS)/steps.txt; \
	  [ $$result = passed ] || tail -25 $(CHECKS)/$$step.log | sed 's/^/    /'; \
	done
	@awk '{ count[$$2]++ } END { printf "%d passed, %d failed\n", count["passed"], count["failed"]; exit (count["failed"] > 0) }' $(CHECKS)/steps.txt

# The lane's sign-off runs beside the layouts of the strip and the compact top, which need only the lane's
# views; the compact top's own steps judge its layout. The top's sign-off waits for the lane's, since it takes
# the lane's power and its verdict on the lane's GDS from that run.
signoff-levels: lane-views
	$(MAKE) --no-print-directory signoff-lane-run > $(CHECKS)/lane_run.log 2>&1 & lane=$$!; \
	$(MAKE) --no-print-directory eco-top; layout=$$?; \
	$(MAKE) --no-print-directory compact-eco > $(CHECKS)/compact_layout.log 2>&1 || echo "compact layout failed: its own steps will fail"; \
	wait $$lane; lane=$$?; cat $(CHECKS)/lane_run.log; \
	[ $$layout = 0 ] && $(MAKE) --no-print-directory signoff-top-run; top=$$?; \
	exit $$(( lane + layout + top ))

# Each level's verdict must be SIGNOFF PASS; OPEN or FAIL leaves the step failed.
signoff-lane: lane-views
	$(MAKE) --no-print-directory signoff-lane-run

signoff-lane-run: lane-sources-current
	signoff run signoff/kilkee_lane.toml --release -j $(SIGNOFF_JOBS) --out $(LANE_SIGNOFF) | tee $(CHECKS)/lane_verdict.log
	grep -q "^SIGNOFF PASS" $(CHECKS)/lane_verdict.log

signoff-top: eco-top signoff-lane
	$(MAKE) --no-print-directory signoff-top-run

signoff-top-run:
	signoff run signoff/kilkee_pc.toml --release -j $(SIGNOFF_JOBS) --out $(TOP_SIGNOFF) | tee $(CHECKS)/top_verdict.log
	grep -q "^SIGNOFF PASS" $(CHECKS)/top_verdict.log

# A release holds the figures to runs/signoff.csv, which a run of its own writes from the same layouts.
signoff-record: lane-views eco-top lane-sources-current
	signoff run signoff/kilkee_lane.toml --record -j $(SIGNOFF_JOBS) --out $(LANE_SIGNOFF); lane=$$?; \
	signoff run signoff/kilkee_pc.toml --record -j $(SIGNOFF_JOBS) --out $(TOP_SIGNOFF); \
	exit $$(( lane + $$? ))

# The lane's sign-off feeds its supplies only at the ends of its TopMetal1 straps, where the top's stubs meet
# them (signoff/kilkee_lane.sources.toml). make lane-sources writes that file from the routed lane, and
# lane-sources-current fails when the committed file no longer matches the lane's layout.
LANE_SOURCES = signoff/kilkee_lane.sources.toml

lane-sources: lane-views
	python3 scripts/lane_supply_sources.py --def $(LANE_FINAL)/kilkee_lane.def --output $(LANE_SOURCES)

lane-sources-current: lane-views
	mkdir -p $(CHECKS)
	python3 scripts/lane_supply_sources.py --def $(LANE_FINAL)/kilkee_lane.def --output $(CHECKS)/lane_sources.toml
	@diff $(LANE_SOURCES) $(CHECKS)/lane_sources.toml && echo "PASS $(LANE_SOURCES) matches the routed lane" || \
	  (echo "FAIL $(LANE_SOURCES) does not match the routed lane: run make lane-sources"; exit 1)

# Flat timing over both levels from the netlists and parasitics that the sign-off runs wrote.
signoff-flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS)/flat_$(mode)_$(corner).rpt))
	grep -h "^hop\|^registers\|^tap\|^port\|^worst slack" $^
	python3 scripts/budget_table.py --reports $(CHECKS) > $(CHECKS)/budget_table.rst

$(CHECKS)/flat_%.rpt: FORCE
	$(call flat_timing,$(if $(findstring _slow,$*),$(LIBERTY_slow),$(LIBERTY_fast)),$(LANE_SIGNOFF)/layout/final.v,$(LANE_SIGNOFF)/parasitics/$(SPEF_$(lastword $(subst _, ,$*))),$(TOP_SIGNOFF)/layout/final.v,$(TOP_SIGNOFF)/parasitics/$(SPEF_$(lastword $(subst _, ,$*))),$(FLAT_SDC_$(firstword $(subst _, ,$*))),$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$@)
	awk '/^worst slack (max|min)/ && $$4 < 0 { bad = 1 } \
	  /^(hop|port)/ { for (i = 1; i < NF; i++) if (($$i == "setup" || $$i == "hold") && $$(i + 1) < 0) bad = 1 } \
	  /^port/ { ports++ } /^port/ && /unconstrained/ { bad = 1 } \
	  /^registers/ && ($$8 > 5.1 || $$11 > 0.8) { bad = 1 } END { if (ports != 36) bad = 1; exit bad }' $@

signoff-hold-buffers: lane-views eco-top
	$(call hold_buffers,$(LANE_FINAL)/kilkee_lane.odb,$(CHECKS)/hold_buffers_lane.rpt,10)
	$(call hold_buffers,$(TOP_ROUTED).odb,$(CHECKS)/hold_buffers_top.rpt,10)
	if $(MAKE) --no-print-directory hold-buffers-bad > $(CHECKS)/hold_buffers_bad.log 2>&1; then echo "passed a 0.1% limit"; exit 1; fi

hold-buffers-bad: lane-views
	$(call hold_buffers,$(LANE_FINAL)/kilkee_lane.odb,$(CHECKS)/hold_buffers_bad.rpt,0.1)

signoff-clock-taps: clock-taps-top
	grep -h "tap spread" $(TOP_BACKEND)/clock_taps_slow.rpt $(TOP_BACKEND)/clock_taps_fast.rpt
	awk '/^tap spread/ && $$3 > 80 { bad = 1 } END { exit bad }' $(TOP_BACKEND)/clock_taps_slow.rpt $(TOP_BACKEND)/clock_taps_fast.rpt

$(CHECKS)/scan.f: FORCE
	mkdir -p $(CHECKS)
	(for file in $(TOP_SIGNOFF)/layout/final.v $(LANE_SIGNOFF)/layout/final.v tests/scan/kilkee_pc_scan_tb.sv; do realpath $$file; done; \
	  for file in $(KIT_MODELS); do echo -v $$file; done) > $@

# Shift through all ten chains of the routed netlists at 25 MHz; with scan_en held low it must fail.
signoff-scan-shift: $(CHECKS)/scan.f
	$(call scan_shift,$(realpath $(CHECKS))/scan.f,$(CHECKS)/scan_shift.log)
	grep "^chain" $(CHECKS)/scan_shift.log
	if $(MAKE) --no-print-directory scan-shift-bad > $(CHECKS)/scan_shift_bad.log 2>&1; then echo "shifted with scan_en low"; exit 1; fi

scan-shift-bad: $(CHECKS)/scan.f
	$(call scan_shift,$(realpath $(CHECKS))/scan.f,$(CHECKS)/scan_shift_no_enable.log,+no_shift)

$(CHECKS)/final.f: FORCE
	mkdir -p $(CHECKS)
	(for file in $(TOP_SIGNOFF)/layout/final.v $(LANE_SIGNOFF)/layout/final.v tests/xcheck/kilkee_pc_xcheck_tb.sv; do realpath $$file; done; \
	  for file in $(KIT_MODELS); do echo -v $$file; done) > $@

signoff-xcheck-final: $(CHECKS)/final.f
	$(call four_state,$(realpath $(CHECKS))/final.f,$(CHECKS)/xcheck_final.log)

signoff-views: views

.PHONY: lane-sources lane-sources-current signoff signoff-levels signoff-lane signoff-lane-run signoff-top signoff-top-run signoff-record signoff-flat-timing signoff-hold-buffers signoff-clock-taps \
  signoff-scan-shift signoff-xcheck-final signoff-views hold-buffers-bad scan-shift-bad
