# LANE BACK END

# The back end runs in a work folder of its own, so that the placement of place-lane stays as it is.
LANE_BACKEND = $(BUILD)/lane_backend
BACKEND_RESULTS = $(LANE_BACKEND)/results/ihp-sg13g2/kilkee_lane/base
LANE_FINAL = $(LANE)/final
LIBERTY_typ = $(IHP_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(SRAM)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: lane-placed lane-cts lane-grt lane-route lane-views lane-signoff

$(LANE_BACKEND)/flow.sha: FORCE
	$(call fingerprint,$(OUTLINE) $(wildcard constraints/kilkee_lane*.sdc) flow/common/*.tcl flow/kilkee_lane/* $(LANE_FLOW_HOOKS))

# PLACEMENT, WITH THE SCAN CHAINS

$(BACKEND_RESULTS)/3_place.odb: $(LANE)/synth/kilkee_lane.v $(LANE_BACKEND)/flow.sha
	$(call install_if_changed,$(LANE)/synth/kilkee_lane.v,$(BACKEND_RESULTS)/1_2_yosys.v)
	$(call install_if_changed,$(LANE_SDC),$(BACKEND_RESULTS)/1_2_yosys.sdc)
	rm -f $(BACKEND_RESULTS)/1_synth.odb $(BACKEND_RESULTS)/1_synth.sdc
	$(call layout,flow/kilkee_lane/config.mk,$(LANE_BACKEND),clean_floorplan clean_place,$(LANE_SDC),kilkee_lane)
	$(call layout,flow/kilkee_lane/config.mk,$(LANE_BACKEND),place,$(LANE_SDC),kilkee_lane)
	$(call stage_defs_of,$(BACKEND_RESULTS),[23])

lane-placed: $(BACKEND_RESULTS)/3_place.odb

# CLOCK TREE AND TIMING REPAIR

$(BACKEND_RESULTS)/4_cts.odb: $(BACKEND_RESULTS)/3_place.odb
	$(call layout,flow/kilkee_lane/config.mk,$(LANE_BACKEND),clean_cts cts,$(LANE_SDC),kilkee_lane)
	$(call stage_defs_of,$(BACKEND_RESULTS),4)
	$(call report_stage,$@,$(LANE_SDC),$(LANE_BACKEND)/cts.rpt,cts)

lane-cts: $(BACKEND_RESULTS)/4_cts.odb

# GLOBAL ROUTE, judged before the detailed route

$(BACKEND_RESULTS)/5_1_grt.odb: $(BACKEND_RESULTS)/4_cts.odb
	$(call layout,flow/kilkee_lane/config.mk,$(LANE_BACKEND),clean_route grt,$(LANE_SDC),kilkee_lane)
	$(call stage_defs_of,$(BACKEND_RESULTS),5_1)

lane-grt: $(BACKEND_RESULTS)/5_1_grt.odb

# DETAILED ROUTE, FILL AND GDS

$(LANE_FINAL)/kilkee_lane.def: $(BACKEND_RESULTS)/5_1_grt.odb
	$(call layout,flow/kilkee_lane/config.mk,$(LANE_BACKEND),clean_finish route finish,$(LANE_SDC),kilkee_lane)
	$(call stage_defs_of,$(BACKEND_RESULTS),5_[23])
	mkdir -p $(LANE_FINAL)
	cp $(BACKEND_RESULTS)/6_final.odb $(LANE_FINAL)/kilkee_lane.odb
	cp $(BACKEND_RESULTS)/6_final.gds $(LANE_FINAL)/kilkee_lane.gds
	cp $(BACKEND_RESULTS)/6_final.def $@
	$(call report_stage,$(BACKEND_RESULTS)/6_final.odb,$(LANE_SDC),$(LANE_BACKEND)/final.rpt,final)

lane-route: $(LANE_FINAL)/kilkee_lane.def

# TIMING VIEWS AND ABSTRACT, one session a corner

$(LANE_FINAL)/kilkee_lane_slow.lib: $(LANE_FINAL)/kilkee_lane.def flow/views/abstract.tcl $(wildcard constraints/kilkee_lane*.sdc)
	$(call abstract,$(LANE_FINAL)/kilkee_lane.odb,$(LANE_VIEW_SDC),$(LANE_FINAL),typ)
	$(call abstract,$(LANE_FINAL)/kilkee_lane.odb,$(LANE_VIEW_SDC),$(LANE_FINAL),fast)
	$(call abstract,$(LANE_FINAL)/kilkee_lane.odb,$(LANE_VIEW_SDC),$(LANE_FINAL),slow)

lane-views: $(LANE_FINAL)/kilkee_lane_slow.lib

# SIGN-OFF

lane-signoff: $(LANE_FINAL)/kilkee_lane_slow.lib
	signoff run signoff/kilkee_lane.toml -j $(NUM_CORES) --out $(LANE_BACKEND)/signoff
