TOP_BACKEND = $(BUILD)/top_backend
TOP_BACKEND_RESULTS = $(TOP_BACKEND)/results/ihp-sg13g2/kilkee_pc/base
TOP_CONFIG = flow/kilkee_pc/config.mk
TOP_NETLIST = $(TOP)/synth/kilkee_pc.v
TOP_PLACE_SCRIPTS = flow/kilkee_pc/macros.tcl flow/kilkee_pc/pins.tcl flow/kilkee_pc/pdn.tcl flow/kilkee_pc/supply_pins.tcl \
  flow/kilkee_pc/scan_stitch.tcl flow/kilkee_pc/port_rows.tcl
TOP_CTS_SCRIPTS = flow/kilkee_pc/clock_trunk.tcl flow/kilkee_pc/cts_repair.tcl flow/kilkee_pc/clock_balance.tcl \
  flow/kilkee_pc/clock_arrivals.tcl flow/kilkee_pc/trunk_layers.tcl
TOP_GRT_SCRIPTS = flow/kilkee_pc/global_route.tcl flow/kilkee_pc/antenna_cells.tcl flow/kilkee_pc/trunk_layers.tcl \
  flow/kilkee_pc/edge_blockages.tcl

# The top's back end places the routed lane, so the lane is built first.
LANE_VIEWS ?= $(LANE)/final
TOP_VIEWS_slow = $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib $(LANE_VIEWS)/kilkee_lane_slow.lib
TOP_VIEWS_fast = $(IHP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib $(LANE_VIEWS)/kilkee_lane_fast.lib

TOP_BACKEND_STAGES = $(TOP_BACKEND)/placed.def $(TOP_BACKEND)/cts.def $(TOP_BACKEND)/grt.def \
  $(TOP_BACKEND)/route.def $(TOP_BACKEND)/kilkee_pc.gds $(TOP_BACKEND)/scan_chains.rpt \
  $(TOP_BACKEND)/clock_taps_slow.rpt $(TOP_BACKEND)/clock_taps_fast.rpt
$(TOP_BACKEND_STAGES): export LANE_ABSTRACT = $(abspath $(LANE_VIEWS))

.PHONY: place-top-backend cts-top grt-top route-top gds-top scan-chains-top clock-taps-top

# PLACEMENT

$(TOP_BACKEND)/place.sha: FORCE $(LANE_VIEWS)/kilkee_lane_slow.lib
	$(call fingerprint,$(OUTLINE) flow/common/*.tcl $(TOP_CONFIG) $(TOP_PLACE_SCRIPTS) $(TOP_SDC) $(LANE_VIEWS)/kilkee_lane.lef $(LANE_VIEWS)/kilkee_lane_*.lib)

$(TOP_BACKEND)/placed.def: $(TOP_NETLIST) $(TOP_BACKEND)/place.sha
	$(call install_if_changed,$(TOP_NETLIST),$(TOP_BACKEND_RESULTS)/1_2_yosys.v)
	$(call install_if_changed,$(TOP_SDC),$(TOP_BACKEND_RESULTS)/1_2_yosys.sdc)
	rm -f $(TOP_BACKEND_RESULTS)/1_synth.odb $(TOP_BACKEND_RESULTS)/1_synth.sdc
	$(call layout,$(TOP_CONFIG),$(TOP_BACKEND),clean_floorplan clean_place clean_cts clean_route clean_finish,$(TOP_SDC),kilkee_pc)
	$(call layout,$(TOP_CONFIG),$(TOP_BACKEND),place,$(TOP_SDC),kilkee_pc)
	$(call top_stage_defs,$(TOP_BACKEND_RESULTS),[23]_*)
	cp $(TOP_BACKEND_RESULTS)/3_place.def $@

place-top-backend: $(TOP_BACKEND)/placed.def

# CLOCK TREE AND TIMING REPAIR

$(TOP_BACKEND)/cts.sha: FORCE
	$(call fingerprint,$(TOP_CTS_SCRIPTS))

$(TOP_BACKEND)/cts.def: $(TOP_BACKEND)/placed.def $(TOP_BACKEND)/cts.sha
	$(call layout,$(TOP_CONFIG),$(TOP_BACKEND),clean_cts clean_route clean_finish,$(TOP_SDC),kilkee_pc)
	$(call layout,$(TOP_CONFIG),$(TOP_BACKEND),cts,$(TOP_SDC),kilkee_pc)
	$(call top_stage_defs,$(TOP_BACKEND_RESULTS),4_*)
	cp $(TOP_BACKEND_RESULTS)/4_cts.def $@

cts-top: $(TOP_BACKEND)/cts.def

# ROUTING

$(TOP_BACKEND)/grt.sha: FORCE
	$(call fingerprint,$(TOP_GRT_SCRIPTS))

$(TOP_BACKEND)/grt.def: $(TOP_BACKEND)/cts.def $(TOP_BACKEND)/grt.sha
	$(call layout,$(TOP_CONFIG),$(TOP_BACKEND),clean_route clean_finish,$(TOP_SDC),kilkee_pc)
	$(call layout,$(TOP_CONFIG),$(TOP_BACKEND),grt,$(TOP_SDC),kilkee_pc)
	$(call top_stage_defs,$(TOP_BACKEND_RESULTS),5_1_*)
	cp $(TOP_BACKEND_RESULTS)/5_1_grt.def $@

grt-top: $(TOP_BACKEND)/grt.def

$(TOP_BACKEND)/route.sha: FORCE
	$(call fingerprint,flow/kilkee_pc/route_repair.tcl)

$(TOP_BACKEND)/route.def: $(TOP_BACKEND)/grt.def $(TOP_BACKEND)/route.sha
	rm -f $(TOP_BACKEND_RESULTS)/5_[23]_* $(TOP_BACKEND_RESULTS)/5_route.*
	$(call layout,$(TOP_CONFIG),$(TOP_BACKEND),route,$(TOP_SDC),kilkee_pc)
	$(call top_stage_defs,$(TOP_BACKEND_RESULTS),5_[23]_*)
	cp $(TOP_BACKEND_RESULTS)/5_3_fillcell.def $@

route-top: $(TOP_BACKEND)/route.def

# FILL AND GDS

$(TOP_BACKEND)/kilkee_pc.gds: $(TOP_BACKEND)/route.def
	$(call layout,$(TOP_CONFIG),$(TOP_BACKEND),clean_finish,$(TOP_SDC),kilkee_pc)
	$(call layout,$(TOP_CONFIG),$(TOP_BACKEND),finish,$(TOP_SDC),kilkee_pc)
	$(call top_stage_defs,$(TOP_BACKEND_RESULTS),6_1_*)
	cp $(TOP_BACKEND_RESULTS)/6_final.def $(TOP_BACKEND)/kilkee_pc.def
	cp $(TOP_BACKEND_RESULTS)/6_final.gds $@

gds-top: $(TOP_BACKEND)/kilkee_pc.gds

# SCAN CHAINS

$(TOP_BACKEND)/scan_chains.rpt: $(TOP_BACKEND)/kilkee_pc.gds flow/checks/scan_chains.tcl
	$(call scan_chains,$(TOP_BACKEND_RESULTS)/6_final.odb,$@)

scan-chains-top: $(TOP_BACKEND)/scan_chains.rpt

# CLOCK MEASUREMENTS

$(TOP_BACKEND)/clock_taps_%.rpt: $(TOP_BACKEND)/kilkee_pc.gds flow/checks/clock_taps.tcl
	$(call clock_report,$(TOP_BACKEND_RESULTS)/6_final.odb,$(TOP_SDC),$@,$*,$(TOP_VIEWS_$*))

clock-taps-top: $(TOP_BACKEND)/clock_taps_slow.rpt $(TOP_BACKEND)/clock_taps_fast.rpt

# ECO

# The routed database gets its last repairs in a stage of its own; its GDS is the routed one, since only names change.
$(TOP_BACKEND)/eco/kilkee_pc.def: $(TOP_BACKEND)/kilkee_pc.gds flow/eco/net_names.tcl
	mkdir -p $(TOP_BACKEND)/eco
	$(call top_eco,$(TOP_BACKEND_RESULTS)/6_final.odb,$(TOP_BACKEND)/eco/kilkee_pc)
	cp $(TOP_BACKEND)/kilkee_pc.gds $(TOP_BACKEND)/eco/kilkee_pc.gds

eco-top: $(TOP_BACKEND)/eco/kilkee_pc.def

.PHONY: eco-top
