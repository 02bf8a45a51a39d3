# METAL REVISION: REGISTER INTERFACE VERSION 3 ON THE COMPACT BASE

# The routed compact base of release 1.4 changes on metal and via layers alone: the patch rewires spare cells
# and existing pins, every cell, filler and tap stays, and the rewired nets are routed again.
V3_START = $(COMPACT)/eco/kilkee_pc
V3_START_MD5 = 230b720692bcc2df4d5847bb13451ab1
V3_ECO = $(V3)/eco
V3_LAYOUT = $(V3)/layout
V3_RESULTS = $(V3_LAYOUT)/results/ihp-sg13g2/kilkee_pc/base
V3_PATCH = eco/v3/patch.txt
V3_ENV = PATCH=$(V3_PATCH) LAYOUT_DIR=$(abspath flow) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal2 \
  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" FILL_WINDOWS=$(V3_ECO)/fill_windows.txt FILL_RULES=$(V3_ECO)/fill_rules/layers.txt

.PHONY: eco-v3 eco-v3-guard-bad eco-v3-guard-run

$(V3_ECO)/kilkee_pc.def: export LANE_ABSTRACT = $(abspath $(LANE_VIEWS))
$(V3_ECO)/kilkee_pc.def: $(V3_START).def $(V3_PATCH) flow/eco/v3.tcl flow/eco/fill.tcl flow/eco/fill_rules.py
	$(call eco_guard,$(V3_START).def,$(V3_START_MD5))
	rm -rf $(V3_ECO) $(V3_LAYOUT); mkdir -p $(V3_ECO) $(V3_RESULTS)
	python3 flow/eco/fill_rules.py --rules $(DONE_FILL_CONFIG) --layers $(DONE_FILL_LAYERS) --out $(V3_ECO)/fill_rules
	$(call layout_script,flow/eco/v3.tcl,$(V3_ECO)/patch.log,ODB=$(V3_START).odb OUT=$(V3_ECO)/routed.odb $(V3_ENV))
	$(call layout_script,flow/eco/fill.tcl,$(V3_ECO)/fill.log,ODB=$(V3_ECO)/routed.odb OUT=$(V3_RESULTS)/6_1_fill $(V3_ENV))
	grep "^ECO" $(V3_ECO)/patch.log $(V3_ECO)/fill.log
	cp $(COMPACT_RESULTS)/6_final.sdc $(V3_RESULTS)/6_1_fill.sdc
	cp $(COMPACT_RESULTS)/6_final.sdc $(V3_RESULTS)/6_final.sdc
	$(call layout,$(COMPACT_FLOW)/config.mk,$(V3_LAYOUT),do-6_report do-gds,$(TOP_SDC),kilkee_pc)
	cp $(V3_RESULTS)/6_final.odb $(V3_ECO)/kilkee_pc.odb
	cp $(V3_RESULTS)/6_final.gds $(V3_ECO)/kilkee_pc.gds
	cp $(V3_RESULTS)/6_final.def $@

# The revision starts only from the routed compact base of release 1.4, which the guard knows by its DEF's MD5.
eco-v3: compact-eco
	$(MAKE) --no-print-directory $(V3_ECO)/kilkee_pc.def

# The guard has to refuse any other start.
eco-v3-guard-bad:
	$(call expect_failure,$(MAKE) --no-print-directory eco-v3-guard-run GUARD_DEF=tests/cases/eco_start_other.def,ECO START REFUSED,$(V3)/guard_bad.log)

eco-v3-guard-run:
	$(call eco_guard,$(GUARD_DEF),$(V3_START_MD5))

ci-v3-guard: eco-v3-guard-bad
.PHONY: ci-v3-guard

# SIGN-OFF OF THE REVISION

# These steps sign off the metal revision beside the release lane, and run the project's own checks on it with
# the release's recipes pointed at its files. make signoff runs them only at the commit that the README names.
V3_SIGNOFF = $(SIGNOFF_OUT)/kilkee_pc_compact_v3
V3_CHECKS = $(SIGNOFF_OUT)/checks_compact_v3
V3_OVERRIDES = TOP_SIGNOFF=$(V3_SIGNOFF) CHECKS=$(V3_CHECKS) TOP_ROUTED=$(V3_ECO)/kilkee_pc VIEWS=$(V3)/views

.PHONY: signoff-v3-levels signoff-v3-run signoff-v3-flat-timing signoff-v3-hold-buffers signoff-v3-clock-taps \
  signoff-v3-scan-shift signoff-v3-xcheck-final signoff-v3-views signoff-v3-record

signoff-v3-levels: lane-views eco-v3 synth-v3 v3-sources
	$(MAKE) --no-print-directory signoff-v3-run

signoff-v3-run: compact-sources-current
	mkdir -p $(V3_CHECKS)
	signoff run signoff/kilkee_pc_compact_v3.toml --release -j $(SIGNOFF_JOBS) --out $(V3_SIGNOFF) | tee $(V3_CHECKS)/verdict.log
	grep -q "^SIGNOFF PASS" $(V3_CHECKS)/verdict.log

signoff-v3-flat-timing:
	$(MAKE) --no-print-directory signoff-flat-timing $(V3_OVERRIDES)
	python3 scripts/budget_table.py --reports $(V3_CHECKS) --block compact > $(V3_CHECKS)/budget_table.rst

signoff-v3-hold-buffers: eco-v3
	mkdir -p $(V3_CHECKS)
	$(call hold_buffers,$(V3_ECO)/kilkee_pc.odb,$(V3_CHECKS)/hold_buffers_top.rpt,10)

$(V3)/clock_taps_%.rpt: export LANE_ABSTRACT = $(abspath $(LANE_VIEWS))
$(V3)/clock_taps_%.rpt: $(V3_ECO)/kilkee_pc.def flow/checks/clock_taps.tcl
	$(call clock_report,$(V3_ECO)/kilkee_pc.odb,$(TOP_SDC),$@,$*,$(TOP_VIEWS_$*))

signoff-v3-clock-taps: $(V3)/clock_taps_slow.rpt $(V3)/clock_taps_fast.rpt
	grep -h "tap spread" $^
	awk '/^tap spread/ && $$3 > 80 { bad = 1 } END { exit bad }' $^

# The revision uses a spare flop that is on a chain already, so every chain keeps the base's length.
signoff-v3-scan-shift:
	$(MAKE) --no-print-directory signoff-scan-shift $(V3_OVERRIDES)
	grep "^chain" $(COMPACT_CHECKS)/scan_shift.log > $(V3_CHECKS)/chains_base.txt
	grep "^chain" $(V3_CHECKS)/scan_shift.log > $(V3_CHECKS)/chains_v3.txt
	diff $(V3_CHECKS)/chains_base.txt $(V3_CHECKS)/chains_v3.txt

signoff-v3-xcheck-final:
	$(MAKE) --no-print-directory signoff-xcheck-final $(V3_OVERRIDES)

signoff-v3-views: eco-v3
	$(MAKE) --no-print-directory views $(V3_OVERRIDES)

# The revision's rows of runs/signoff.csv, written from the same layouts by a run of their own.
signoff-v3-record: lane-views eco-v3 synth-v3 v3-sources
	signoff run signoff/kilkee_pc_compact_v3.toml --record -j $(SIGNOFF_JOBS) --out $(V3_SIGNOFF)

# PICTURE OF THE SPARES IN USE

# doc/images/kilkee_pc_eco_v3.png is made by this target from the revised compact top: the spare cells in use
# and the nets that the revision routed again.
$(V3_ECO)/eco_region.png: $(V3_ECO)/kilkee_pc.def scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py --def $(V3_ECO)/kilkee_pc.def --start $(V3_START).def \
	  --lef $(DONE_PICTURE_LEFS) --new $(shell sed -n 's/^use \([^ ]*\) .*/\1/p' $(V3_PATCH)) \
	  --marked "spare cell in use" "spare cells in use" --nets-from-log $(V3_ECO)/patch.log --margin 15 --output $@

picture-v3: $(V3_ECO)/eco_region.png
	cp $< doc/images/kilkee_pc_eco_v3.png
.PHONY: picture-v3

# The ECO script has to stop on a patch that leaves an input of a spare in use on its tie net.
eco-v3-tied-bad: compact-eco
	$(call expect_failure,$(MAKE) --no-print-directory eco-v3-tied-run,is still tied low,$(V3)/tied_bad/check.log)

eco-v3-tied-run:
	mkdir -p $(V3)/tied_bad
	ODB=$(V3_START).odb OUT=$(V3)/tied_bad/routed.odb $(subst PATCH=$(V3_PATCH),PATCH=tests/cases/v3_patch_tied_input.txt,$(V3_ENV)) \
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/eco/v3.tcl
.PHONY: eco-v3-tied-bad eco-v3-tied-run
