include tools/tools.mk

BUILD = build
RTL = $(wildcard rtl/*.sv)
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

.PHONY: synth-lane synth-top outline place-lane abstract-lane place-top pictures FORCE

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
	$(call fingerprint,$(RTL) $(wildcard constraints/kilkee_lane*.sdc) tools/synth.tcl)

$(LANE)/synth/kilkee_lane.v: $(LANE)/synth/inputs.sha
	$(call synthesize,kilkee_lane,$(LANE_SDC),$(LANE_UNITS),,$(LANE)/synth)

synth-lane: $(LANE)/synth/kilkee_lane.v

$(TOP)/synth/inputs.sha: FORCE
	$(call fingerprint,$(RTL) $(wildcard constraints/kilkee_pc*.sdc) tools/synth.tcl)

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

FORCE:
