# REGISTER INTERFACE VERSION 3

# Version 3 is a patch on top of the done variant's, applied to copies as there. The testbench patch is
# applied once it is in eco/v3.
V3 = $(BUILD)/v3
V3_PATCHED = $(V3)/src
V3_RTL_PATCH = eco/v3/rtl.patch
V3_TB_PATCH = $(wildcard eco/v3/tb.patch)
V3_PATCHES = $(DONE_PATCHES) $(V3_RTL_PATCH) $(V3_TB_PATCH)
V3_TOUCHED := $(sort $(DONE_TOUCHED) $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(V3_RTL_PATCH)))
V3_RTL := $(filter-out $(V3_TOUCHED),$(wildcard rtl/*.sv)) $(addprefix $(V3_PATCHED)/,$(V3_TOUCHED))

.PHONY: v3-sources synth-v3

# PATCHED SOURCES

$(V3)/sources.sha: FORCE
	$(call fingerprint,$(V3_PATCHES) $(wildcard rtl/*) tb/kilkee_pc_tb.sv design.json scripts/eco_design.py)

$(V3)/design.json: $(V3)/sources.sha
	rm -rf $(V3_PATCHED); mkdir -p $(V3_PATCHED)
	cp -r rtl tb $(V3_PATCHED)/
	for patch in $(V3_PATCHES); do (cd $(V3_PATCHED) && patch -p1 --no-backup-if-mismatch -s) < $$patch || exit 1; done
	python3 scripts/eco_design.py --design design.json $(addprefix --patch ,$(V3_PATCHES)) --patched $(V3_PATCHED) --output $@

v3-sources: $(V3)/design.json

# SYNTHESIS, with the top's own settings

$(V3)/synth/inputs.sha: $(V3)/design.json FORCE
	$(call fingerprint,$(V3_RTL) $(TOP_SDC) constraints/kilkee_pc_drivers.sdc constraints/kilkee_pc_common.sdc tools/synth.tcl)

$(V3)/synth/kilkee_pc.v: RTL = $(V3_RTL)
$(V3)/synth/kilkee_pc.v: $(V3)/synth/inputs.sha
	$(call synthesize,kilkee_pc,$(TOP_SDC),$(TOP_UNITS),kilkee_lane,$(V3)/synth)

synth-v3: $(V3)/synth/kilkee_pc.v

# EQUIVALENCE OF THE NETLIST WITH THE VERSION 3 RTL

V3_LIBERTY = $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib $(LANE_VIEWS)/kilkee_lane_slow.lib

v3-equivalence: private RTL = $(V3_RTL)
v3-equivalence: $(V3)/synth/kilkee_pc.v
	$(call equivalence,kilkee_pc,$(V3)/synth/kilkee_pc.v,$(V3)/synth/stages,$(V3_LIBERTY),clk clk_reg,scan_en=0 test_mode=0,scan_out,$(V3)/equivalence,control_rule=off,--allow-x)
.PHONY: v3-equivalence

# CONTINUOUS INTEGRATION OF VERSION 3

V3_PROBES = $(V3)/probes
V3_PROBE_LIST = tests/cases/v3_bench_probes.json
V3_PROBE_WRONG = tests/cases/v3_bench_probes_wrong.json
V3_PROBE_JOBS ?= 2

.PHONY: ci-v3-function v3-bench-probes v3-bench-probe-run v3-bench-probes-wrong ci-v3-bench-probes

ci-v3-function: $(addprefix ci-v3-function/,$(FUNCTION_PARTS))

ci-v3-function/%: v3-sources FORCE
	$(call function_run,signoff/kilkee_pc_compact_v3.toml,$(PART_CHECKS_$*),v3_function_$*)

# The version 3 testbench on faulty copies of the version 3 RTL, and on the version 2 dwell control, which it
# must fail. Each simulation takes two threads, so probes run V3_PROBE_JOBS at a time.
v3-bench-probes: v3-sources done-sources
	rm -rf $(V3_PROBES); mkdir -p $(V3_PROBES)
	python3 scripts/bench_probes.py prepare --design $(V3)/design.json --probes $(V3_PROBE_LIST) --out $(V3_PROBES) \
	  $(foreach model,$(KIT_MODELS),--model $(model)) > $(V3_PROBES)/names.txt
	tr ' ' '\n' < $(V3_PROBES)/names.txt | \
	  xargs -P $(V3_PROBE_JOBS) -I {} $(MAKE) --no-print-directory v3-bench-probe-run PROBE={}
	python3 scripts/bench_probes.py judge --design $(V3)/design.json --probes $(V3_PROBE_LIST) --out $(V3_PROBES) \
	  > $(V3_PROBES)/summary.txt; status=$$?; cat $(V3_PROBES)/summary.txt; exit $$status

v3-bench-probe-run:
	$(call bench_probe,$(realpath $(V3_PROBES))/$(PROBE),$(V3_PROBES)/runs.txt)

# The judge must fail on a wrong listing, read from the same runs.
v3-bench-probes-wrong:
	$(call expect_failure,python3 scripts/bench_probes.py judge --design $(V3)/design.json --out $(V3_PROBES) \
	  --probes $(V3_PROBE_WRONG),NOT AS LISTED,$(V3_PROBES)/wrong.log)

ci-v3-bench-probes: v3-bench-probes
	$(MAKE) --no-print-directory v3-bench-probes-wrong
