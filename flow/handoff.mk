# HAND-OFF VIEWS

VIEWS = $(BUILD)/views
LANE_HANDOFF = $(VIEWS)/kilkee_lane
TOP_HANDOFF = $(VIEWS)/kilkee_pc
HANDOFF_LOGS = $(VIEWS)/logs
HANDOFF_CORNERS = slow typ fast
TOP_VIEW_SDC ?= constraints/kilkee_pc_views.sdc
LANE_ROUTED = $(LANE_FINAL)/kilkee_lane
TOP_ROUTED = $(TOP_BACKEND)/eco/kilkee_pc
HANDOFF_KIT_LEFS = $(IHP_PLATFORM)/lef/sg13g2_tech.lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(SRAM)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
HANDOFF_KIT_slow = $(LIBERTY_slow)
HANDOFF_KIT_typ = $(LIBERTY_typ)
HANDOFF_KIT_fast = $(LIBERTY_fast)

LANE_HANDOFF_FILES = $(addprefix $(LANE_HANDOFF)/kilkee_lane,.gds .lef .v _lvs.v _func.sdc _shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
TOP_HANDOFF_FILES = $(addprefix $(TOP_HANDOFF)/kilkee_pc,.gds .lef .v _lvs.v _func.sdc _shift.sdc _capture.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

.PHONY: views views-readback-bad

# LANE

$(LANE_HANDOFF)/kilkee_lane.gds: $(LANE_ROUTED).def
	mkdir -p $(dir $@)
	cp $(LANE_ROUTED).gds $@

$(LANE_HANDOFF)/kilkee_lane.lef $(LANE_HANDOFF)/kilkee_lane.v $(LANE_HANDOFF)/kilkee_lane_lvs.v &: \
  $(LANE_ROUTED).def flow/views/handoff.tcl
	$(call handoff,$(LANE_ROUTED).odb,,$(LANE_HANDOFF),layout,,$(HANDOFF_LOGS)/kilkee_lane_layout.log)

$(LANE_HANDOFF)/kilkee_lane_%.lib $(LANE_HANDOFF)/kilkee_lane_%.spef: $(LANE_ROUTED).def flow/views/handoff.tcl \
  $(LANE_VIEW_SDC) constraints/kilkee_lane_common.sdc
	$(call handoff,$(LANE_ROUTED).odb,$(LANE_VIEW_SDC),$(LANE_HANDOFF),$*,$(HANDOFF_KIT_$*),$(HANDOFF_LOGS)/kilkee_lane_$*.log)

# TOP

# The top's timing views take the lane's hand-off views of the same corner.

$(TOP_HANDOFF)/kilkee_pc.gds: $(TOP_ROUTED).def
	mkdir -p $(dir $@)
	cp $(TOP_ROUTED).gds $@

$(TOP_HANDOFF)/kilkee_pc.lef $(TOP_HANDOFF)/kilkee_pc.v $(TOP_HANDOFF)/kilkee_pc_lvs.v &: \
  $(TOP_ROUTED).def flow/views/handoff.tcl
	$(call handoff,$(TOP_ROUTED).odb,,$(TOP_HANDOFF),layout,,$(HANDOFF_LOGS)/kilkee_pc_layout.log)

$(TOP_HANDOFF)/kilkee_pc_%.lib $(TOP_HANDOFF)/kilkee_pc_%.spef: $(TOP_ROUTED).def $(LANE_HANDOFF)/kilkee_lane_%.lib \
  flow/views/handoff.tcl $(TOP_VIEW_SDC) constraints/kilkee_pc_common.sdc
	$(call handoff,$(TOP_ROUTED).odb,$(TOP_VIEW_SDC),$(TOP_HANDOFF),$*,$(HANDOFF_KIT_$*) $(LANE_HANDOFF)/kilkee_lane_$*.lib,$(HANDOFF_LOGS)/kilkee_pc_$*.log)

# CONSTRAINTS BY MODE

# Each mode's SDC is copied with the constraint files that it sources written in, so that it stands alone.
define standalone_sdc
	mkdir -p $(dir $(2))
	awk '$$1 == "source" && $$2 ~ /^constraints\// { while ((getline line < $$2) > 0) print line; close($$2); next } \
	  { print }' $(1) > $(2)
	! grep -n "source constraints/" $(2)
endef

$(LANE_HANDOFF)/kilkee_lane_%.sdc: constraints/kilkee_lane_%.sdc $(wildcard constraints/kilkee_lane_*.sdc)
	$(call standalone_sdc,$<,$@)

$(TOP_HANDOFF)/kilkee_pc_%.sdc: constraints/kilkee_pc_%.sdc $(wildcard constraints/kilkee_pc_*.sdc)
	$(call standalone_sdc,$<,$@)

# READ-BACK

views: $(LANE_HANDOFF_FILES) $(TOP_HANDOFF_FILES)
	$(call readback,$(LANE_HANDOFF),$(TOP_HANDOFF),$(HANDOFF_LOGS)/readback.log)
	if $(MAKE) --no-print-directory views-readback-bad > $(HANDOFF_LOGS)/readback_bad_make.log 2>&1; then \
	  echo "the read-back passed a truncated Liberty"; exit 1; fi
	grep "^FAIL read .*kilkee_lane_typ.lib" $(HANDOFF_LOGS)/readback_bad.log
	ls -l $(LANE_HANDOFF_FILES) $(TOP_HANDOFF_FILES)

# The same read-back on a copy of the views whose typical lane Liberty is cut short has to fail. It takes the
# views as they stand, so that it never starts a layout run.
BAD_VIEWS = $(VIEWS)/bad

views-readback-bad:
	ls $(LANE_HANDOFF_FILES) $(TOP_HANDOFF_FILES) > /dev/null
	rm -rf $(BAD_VIEWS); mkdir -p $(BAD_VIEWS)/kilkee_lane $(BAD_VIEWS)/kilkee_pc
	for file in $(LANE_HANDOFF_FILES); do ln -s $(abspath $$file) $(BAD_VIEWS)/kilkee_lane/; done
	for file in $(TOP_HANDOFF_FILES); do ln -s $(abspath $$file) $(BAD_VIEWS)/kilkee_pc/; done
	rm $(BAD_VIEWS)/kilkee_lane/kilkee_lane_typ.lib
	head -c 100000 $(LANE_HANDOFF)/kilkee_lane_typ.lib > $(BAD_VIEWS)/kilkee_lane/kilkee_lane_typ.lib
	$(call readback,$(BAD_VIEWS)/kilkee_lane,$(BAD_VIEWS)/kilkee_pc,$(HANDOFF_LOGS)/readback_bad.log)
