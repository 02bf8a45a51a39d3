# ECO VARIANT: STATUS.done AND ID VERSION 2

# The released RTL and testbench stay as they are; the variant takes patched copies of the files that its
# patches touch, synthesizes them with the top's own settings, and changes the routed release top in place.
DONE = $(BUILD)/done
DONE_PATCHED = $(DONE)/src
DONE_RTL_PATCH = eco/done/rtl.patch
DONE_TB_PATCH = eco/done/tb.patch
DONE_PATCHES = $(DONE_RTL_PATCH) $(DONE_TB_PATCH)
DONE_TOUCHED := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(DONE_RTL_PATCH))
DONE_RTL := $(filter-out $(DONE_TOUCHED),$(wildcard rtl/*.sv)) $(addprefix $(DONE_PATCHED)/,$(DONE_TOUCHED))

.PHONY: done-sources synth-done

# PATCHED SOURCES

$(DONE)/sources.sha: FORCE
	$(call fingerprint,$(DONE_PATCHES) $(wildcard rtl/*) tb/kilkee_pc_tb.sv design.json scripts/eco_design.py)

$(DONE)/design.json: $(DONE)/sources.sha
	rm -rf $(DONE_PATCHED); mkdir -p $(DONE_PATCHED)
	cp -r rtl tb $(DONE_PATCHED)/
	for patch in $(DONE_PATCHES); do (cd $(DONE_PATCHED) && patch -p1 --no-backup-if-mismatch -s) < $$patch || exit 1; done
	python3 scripts/eco_design.py --design design.json $(addprefix --patch ,$(DONE_PATCHES)) --patched $(DONE_PATCHED) --output $@

done-sources: $(DONE)/design.json

# SYNTHESIS, with the top's own settings

$(DONE)/synth/inputs.sha: $(DONE)/design.json FORCE
	$(call fingerprint,$(DONE_RTL) $(TOP_SDC) constraints/kilkee_pc_drivers.sdc constraints/kilkee_pc_common.sdc tools/synth.tcl)

$(DONE)/synth/kilkee_pc.v: RTL = $(DONE_RTL)
$(DONE)/synth/kilkee_pc.v: $(DONE)/synth/inputs.sha
	$(call synthesize,kilkee_pc,$(TOP_SDC),$(TOP_UNITS),kilkee_lane,$(DONE)/synth)

synth-done: $(DONE)/synth/kilkee_pc.v

# ECO ON THE ROUTED RELEASE TOP

# The ECO starts only from the routed top of release 1.1, which the guard knows by its DEF's MD5.
DONE_START = $(TOP_BACKEND)/eco/kilkee_pc
DONE_START_MD5 = 2c6663225cb039eecf6d3e293e6ebc18
DONE_ECO = $(DONE)/eco
DONE_LAYOUT = $(DONE)/layout
DONE_RESULTS = $(DONE_LAYOUT)/results/ihp-sg13g2/kilkee_pc/base
DONE_PATCH = eco/done/patch.txt
DONE_FLOP = u_dwell_control.done$$_DFF_PN0_
DONE_REFERENCE = u_dwell_control.overrun$$_DFF_PN0_
# Metal fill that the patch session takes out beside the new routes goes back in its windows, with the finish
# stage's own fill rules (the platform's, as the top's config takes them) on Metal1 to Metal5 alone.
DONE_FILL_CONFIG = $(IHP_PLATFORM)/fill.json
DONE_FILL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5
DONE_ENV = PATCH=$(DONE_PATCH) FLOP='$(DONE_FLOP)' REFERENCE='$(DONE_REFERENCE)' LAYOUT_DIR=$(abspath flow) \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal2 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
  FILL_WINDOWS=$(DONE_ECO)/fill_windows.txt FILL_RULES=$(DONE_ECO)/fill_rules/layers.txt

.PHONY: eco-done eco-done-guard-bad

# $(call eco_guard,def,md5)
define eco_guard
	@sum=$$(md5sum < $(1) | cut -d ' ' -f 1); \
	if [ "$$sum" != "$(2)" ]; then echo "ECO START REFUSED: $(1) has MD5 $$sum, not the release top's $(2)"; exit 1; fi; \
	echo "ECO start $(1), MD5 $$sum"
endef

$(DONE_ECO)/kilkee_pc.def: export LANE_ABSTRACT = $(abspath $(LANE_VIEWS))
$(DONE_ECO)/kilkee_pc.def: $(DONE_START).def $(DONE_PATCH) flow/eco/done.tcl flow/eco/fill.tcl flow/eco/fill_rules.py
	$(call eco_guard,$(DONE_START).def,$(DONE_START_MD5))
	rm -rf $(DONE_ECO) $(DONE_LAYOUT); mkdir -p $(DONE_ECO) $(DONE_RESULTS)
	python3 flow/eco/fill_rules.py --rules $(DONE_FILL_CONFIG) --layers $(DONE_FILL_LAYERS) --out $(DONE_ECO)/fill_rules
	$(call layout_script,flow/eco/done.tcl,$(DONE_ECO)/patch.log,ODB=$(DONE_START).odb OUT=$(DONE_ECO)/routed.odb $(DONE_ENV))
	$(call layout_script,flow/eco/fill.tcl,$(DONE_ECO)/fill.log,ODB=$(DONE_ECO)/routed.odb OUT=$(DONE_RESULTS)/6_1_fill $(DONE_ENV))
	grep "^ECO" $(DONE_ECO)/patch.log $(DONE_ECO)/fill.log
	cp $(TOP_BACKEND_RESULTS)/6_final.sdc $(DONE_RESULTS)/6_1_fill.sdc
	cp $(TOP_BACKEND_RESULTS)/6_final.sdc $(DONE_RESULTS)/6_final.sdc
	$(call layout,$(TOP_CONFIG),$(DONE_LAYOUT),do-6_report do-gds,$(TOP_SDC),kilkee_pc)
	cp $(DONE_RESULTS)/6_final.odb $(DONE_ECO)/kilkee_pc.odb
	cp $(DONE_RESULTS)/6_final.gds $(DONE_ECO)/kilkee_pc.gds
	cp $(DONE_RESULTS)/6_final.def $@

eco-done: $(DONE_ECO)/kilkee_pc.def

# The guard has to refuse any other start.
eco-done-guard-bad:
	$(call expect_failure,$(MAKE) --no-print-directory eco-done-guard-run GUARD_DEF=tests/cases/eco_start_other.def,ECO START REFUSED,$(DONE)/guard_bad.log)

eco-done-guard-run:
	$(call eco_guard,$(GUARD_DEF),$(DONE_START_MD5))

# Clock and paths of the new register and cells, one session a corner.
DONE_CELLS = u_dwell_control.eco_*
$(DONE_ECO)/timing_%.rpt: $(DONE_ECO)/kilkee_pc.def flow/eco/report.tcl
	$(call layout_script,flow/eco/report.tcl,$@,ODB=$(DONE_ECO)/kilkee_pc.odb SDC=$(TOP_SDC) CORNER=$* \
	  LIBERTY="$(TOP_VIEWS_$*)" FLOP='$(DONE_FLOP)' PATCH_CELLS='$(DONE_CELLS)')
	awk '/^leaf/ { print } /^Startpoint:/ { from = $$2 } /^Endpoint:/ { to = $$2 } /^Path Type:/ { type = $$3 } \
	  /slack \(/ { printf "%s %s -> %s slack %s\n", type == "max" ? "setup" : "hold", from, to, $$1 } /^worst/ { print }' $@ \
	  | tee $(basename $@).txt

eco-done-timing: $(DONE_ECO)/timing_slow.rpt $(DONE_ECO)/timing_fast.rpt
.PHONY: eco-done-timing

# Slew of dwell_end, the patch's longest net, beside the top's longest signal nets, one session a corner. It
# reads the sign-off's extracted parasitics of the ECO'd top where they are (run it after that sign-off, or give
# DONE_SLEW_PARASITICS), and extracts its own otherwise.
DONE_SLEW_NET = u_dwell_control.dwell_end
DONE_SLEW_PARASITICS ?= $(DONE_SIGNOFF)/parasitics
DONE_SLEW_SPEF_slow = slow_1p08V_125C.spef
DONE_SLEW_SPEF_typ = typ_1p20V_25C.spef
DONE_SLEW_SPEF_fast = fast_1p32V_m40C.spef
DONE_SLEW_VIEWS_slow = $(TOP_VIEWS_slow)
DONE_SLEW_VIEWS_typ = $(IHP_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib $(LANE_VIEWS)/kilkee_lane_typ.lib
DONE_SLEW_VIEWS_fast = $(TOP_VIEWS_fast)
$(DONE_ECO)/slew_%.rpt: $(DONE_ECO)/kilkee_pc.def flow/eco/net_slew.tcl
	$(call layout_script,flow/eco/net_slew.tcl,$@,ODB=$(DONE_ECO)/kilkee_pc.odb SDC=$(TOP_SDC) CORNER=$* \
	  LIBERTY="$(DONE_SLEW_VIEWS_$*)" SPEF=$(wildcard $(DONE_SLEW_PARASITICS)/$(DONE_SLEW_SPEF_$*)) NET=$(DONE_SLEW_NET) \
	  ALSO='$(DONE_FLOP)/D' LONGEST=10 WHATIF="u_dwell_control.eco_dwell_end sg13g2_nor2b_2")
	grep -E "^(corner|net|pin|top|band|what)" $@

eco-done-slew: $(DONE_ECO)/slew_slow.rpt $(DONE_ECO)/slew_typ.rpt $(DONE_ECO)/slew_fast.rpt
.PHONY: eco-done-slew

# SIGN-OFF OF THE VARIANT

# These steps sign off the ECO'd top beside the release lane, and run the project's own checks on it with the
# release's recipes pointed at the variant's files. make signoff runs them only at the commit that the README
# names.
DONE_SIGNOFF = $(SIGNOFF_OUT)/kilkee_pc_done
DONE_CHECKS = $(SIGNOFF_OUT)/checks_done
DONE_OVERRIDES = TOP_SIGNOFF=$(DONE_SIGNOFF) CHECKS=$(DONE_CHECKS) TOP_ROUTED=$(DONE_ECO)/kilkee_pc VIEWS=$(DONE)/views

.PHONY: signoff-done-levels signoff-done-run signoff-done-flat-timing signoff-done-hold-buffers signoff-done-clock-taps \
  signoff-done-scan-shift signoff-done-xcheck-final signoff-done-views

signoff-done-levels: lane-views eco-done synth-done eco-done-timing
	$(MAKE) --no-print-directory signoff-done-run

signoff-done-run: done-sources
	mkdir -p $(DONE_CHECKS)
	signoff run signoff/kilkee_pc_done.toml --release -j $(SIGNOFF_JOBS) --out $(DONE_SIGNOFF) | tee $(DONE_CHECKS)/verdict.log
	grep -q "^SIGNOFF PASS" $(DONE_CHECKS)/verdict.log

signoff-done-flat-timing:
	$(MAKE) --no-print-directory signoff-flat-timing $(DONE_OVERRIDES)

signoff-done-hold-buffers: eco-done
	$(call hold_buffers,$(DONE_ECO)/kilkee_pc.odb,$(DONE_CHECKS)/hold_buffers_top.rpt,10)

$(DONE)/clock_taps_%.rpt: export LANE_ABSTRACT = $(abspath $(LANE_VIEWS))
$(DONE)/clock_taps_%.rpt: $(DONE_ECO)/kilkee_pc.def flow/checks/clock_taps.tcl
	$(call clock_report,$(DONE_ECO)/kilkee_pc.odb,$(TOP_SDC),$@,$*,$(TOP_VIEWS_$*))

signoff-done-clock-taps: $(DONE)/clock_taps_slow.rpt $(DONE)/clock_taps_fast.rpt
	grep -h "tap spread" $^
	awk '/^tap spread/ && $$3 > 80 { bad = 1 } END { exit bad }' $^

# The ECO puts its register into one top chain, which must be exactly one flop longer than in release 1.1.
signoff-done-scan-shift:
	$(MAKE) --no-print-directory signoff-scan-shift $(DONE_OVERRIDES)
	grep "^chain" $(CHECKS)/scan_shift.log > $(DONE_CHECKS)/chains_release.txt
	grep "^chain" $(DONE_CHECKS)/scan_shift.log > $(DONE_CHECKS)/chains_done.txt
	paste -d ' ' $(DONE_CHECKS)/chains_release.txt $(DONE_CHECKS)/chains_done.txt | awk \
	  '{ n++ } $$3 + 1 == $$7 { grown++; print "grown:", $$0; next } $$3 != $$7 { bad = 1; print "changed:", $$0 } \
	  END { printf "%d chains, %d grown by one flop\n", n, grown; exit (bad || grown != 1 || n != 10) }'

signoff-done-xcheck-final:
	$(MAKE) --no-print-directory signoff-xcheck-final $(DONE_OVERRIDES)

signoff-done-views: eco-done
	$(MAKE) --no-print-directory views $(DONE_OVERRIDES)

# CONTINUOUS INTEGRATION OF THE VARIANT

# The variant's RTL and testbench checks. Its mutants run in the compact base's sign-off, which has the same RTL
# and testbench: their build of the testbench, a third at about five minutes, took the variant's run in CI to
# about 20 minutes.
DONE_FUNCTION_CHECKS ?= lock,design,bench,coverage
DONE_PROBES = $(DONE)/probes
DONE_PROBE_LIST = tests/cases/done_bench_probes.json

.PHONY: ci-done-function ci-done-guard done-bench-probes done-bench-probe-run ci-done-bench-probes

ci-done-function: done-sources
	$(call function_run,signoff/kilkee_pc_done.toml,$(DONE_FUNCTION_CHECKS),done_function)

ci-done-guard: eco-done-guard-bad

# The patched testbench on faulty copies of the patched RTL, and on the released RTL, which it must fail.
done-bench-probes: done-sources
	rm -rf $(DONE_PROBES); mkdir -p $(DONE_PROBES)
	python3 scripts/bench_probes.py prepare --design $(DONE)/design.json --probes $(DONE_PROBE_LIST) --out $(DONE_PROBES) \
	  $(foreach model,$(KIT_MODELS),--model $(model)) > $(DONE_PROBES)/names.txt
	tr ' ' '\n' < $(DONE_PROBES)/names.txt | \
	  xargs -P $(PROBE_JOBS) -I {} $(MAKE) --no-print-directory done-bench-probe-run PROBE={}
	python3 scripts/bench_probes.py judge --design $(DONE)/design.json --probes $(DONE_PROBE_LIST) --out $(DONE_PROBES) \
	  > $(DONE_PROBES)/summary.txt; status=$$?; cat $(DONE_PROBES)/summary.txt; exit $$status

done-bench-probe-run:
	$(call bench_probe,$(realpath $(DONE_PROBES))/$(PROBE),$(DONE_PROBES)/runs.txt)

ci-done-bench-probes: done-bench-probes

# PICTURE OF THE ECO REGION

# doc/images/kilkee_pc_eco_done.png is made by this target from the ECO'd top.
DONE_PICTURE_LEFS = $(IHP_PLATFORM)/lef/sg13g2_tech.lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(LANE_FINAL)/kilkee_lane.lef $(SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

$(DONE_ECO)/eco_region.png: $(DONE_ECO)/kilkee_pc.def scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py --def $(DONE_ECO)/kilkee_pc.def --start $(DONE_START).def \
	  --lef $(DONE_PICTURE_LEFS) --new 'u_dwell_control.eco_*' '$(DONE_FLOP)' \
	  --nets-from-log $(DONE_ECO)/patch.log --margin 15 --output $@

picture-done: $(DONE_ECO)/eco_region.png
	cp $< doc/images/kilkee_pc_eco_done.png
.PHONY: picture-done

# The variant's rows of runs/signoff.csv, written from the same layouts by a run of their own.
signoff-done-record: lane-views eco-done synth-done done-sources
	signoff run signoff/kilkee_pc_done.toml --record -j $(SIGNOFF_JOBS) --out $(DONE_SIGNOFF)
.PHONY: signoff-done-record
