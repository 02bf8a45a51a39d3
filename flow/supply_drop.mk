# SUPPLY DROP WITH THE LANES' CURRENT

# The sign-off's ir check adds each lane's power at one point of the lane instance, where the top's grid never
# carries it. scripts/supply_drop.py solves each top's grid from its routed DEF with the lanes' current drawn at
# their feed points, split as the lane's own run in that feed draws it, and holds the top, the lane and their
# sum to their limits. Each step reads the sign-off runs of both levels and builds nothing.
DROP_OUT ?= $(SIGNOFF_OUT)/checks_drop
DROP_KIT_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
DROP_LP_LANE_RUN = $(SIGNOFF_OUT)/kilkee_lane_low_power_compact

# $(call supply_drop,def,lane lef,top run,top config,lane run,lane config,title,report,extra options)
define supply_drop
python3 scripts/supply_drop.py --def $(1) --tech-lef $(DROP_KIT_LEF)/sg13g2_tech.lef \
	  --lef $(DROP_KIT_LEF)/sg13g2_stdcell.lef --lef $(SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef --lef $(2) \
	  --signoff-out $(3) --config $(4) --lane-macro kilkee_lane --lane-signoff-out $(5) --lane-config $(6) \
	  --title "$(strip $(7))" --report $(DROP_OUT)/$(strip $(8)).txt $(9)
endef

.PHONY: signoff-drop-strip signoff-drop-done signoff-drop-compact signoff-drop-lp signoff-drop-g160 signoff-drop-bad

signoff-drop-strip:
	mkdir -p $(DROP_OUT)
	$(call supply_drop,$(TOP_BACKEND)/eco/kilkee_pc.def,$(LANE_FINAL)/kilkee_lane.lef,$(TOP_SIGNOFF),signoff/kilkee_pc.toml,\
	  $(LANE_SIGNOFF),signoff/kilkee_lane.toml,strip with the release lane in its strip feed,strip)

signoff-drop-done:
	mkdir -p $(DROP_OUT)
	$(call supply_drop,$(DONE_ECO)/kilkee_pc.def,$(LANE_FINAL)/kilkee_lane.lef,$(DONE_SIGNOFF),signoff/kilkee_pc_done.toml,\
	  $(LANE_SIGNOFF),signoff/kilkee_lane.toml,release 1.2 strip with the release lane in its strip feed,done)

signoff-drop-compact:
	mkdir -p $(DROP_OUT)
	$(call supply_drop,$(COMPACT)/eco/kilkee_pc.def,$(LANE_FINAL)/kilkee_lane.lef,$(COMPACT_SIGNOFF),\
	  signoff/kilkee_pc_compact.toml,$(COMPACT_LANE_DROP),signoff/kilkee_lane_compact.toml,\
	  compact base with the release lane in its compact feed,compact)

signoff-drop-lp:
	mkdir -p $(DROP_OUT)
	$(call supply_drop,$(LP_COMPACT)/eco/kilkee_pc.def,$(LP_LANE_FINAL)/kilkee_lane.lef,$(LP_SIGNOFF),\
	  signoff/kilkee_pc_compact_low_power.toml,$(DROP_LP_LANE_RUN),signoff/kilkee_lane_low_power_compact.toml,\
	  compact low-power block with the low-power lane in its compact feed,lp)

signoff-drop-g160:
	mkdir -p $(DROP_OUT)
	$(call supply_drop,$(G160_COMPACT)/eco/kilkee_pc.def,$(G160_LANE_FINAL)/kilkee_lane.lef,$(G160_SIGNOFF),\
	  signoff/kilkee_pc_compact_160.toml,$(SIGNOFF_OUT)/kilkee_lane_160_compact,signoff/kilkee_lane_160_compact.toml,\
	  160 MHz compact block with the 160 MHz lane in its compact feed,g160)

# The check has to fail on a copy of the strip without the VDD stub that feeds the south end of
# u_lane3's first strap. The copy must lack exactly that one wire, so a changed layout stops the step here.
DROP_BAD_STUB = ( 43620 0 ) ( 43620 9560 )

signoff-drop-bad:
	mkdir -p $(DROP_OUT)
	awk -v stub='TopMetal1 3200 + SHAPE STRIPE $(DROP_BAD_STUB)' 'index($$0, stub) && $$1 == "NEW" && !cut { cut = 1; next } \
	  { print }' $(TOP_BACKEND)/eco/kilkee_pc.def > $(DROP_OUT)/kilkee_pc_no_stub.def
	test $$(( $$(wc -l < $(TOP_BACKEND)/eco/kilkee_pc.def) - $$(wc -l < $(DROP_OUT)/kilkee_pc_no_stub.def) )) -eq 1
	$(call expect_failure,$(call supply_drop,$(DROP_OUT)/kilkee_pc_no_stub.def,$(LANE_FINAL)/kilkee_lane.lef,\
	  $(TOP_SIGNOFF),signoff/kilkee_pc.toml,$(LANE_SIGNOFF),signoff/kilkee_lane.toml,\
	  strip without one lane feed stub,bad,--edited-copy-of $(TOP_BACKEND)/eco/kilkee_pc.def),VDD u_lane3: feed point not on the top,$(DROP_OUT)/bad.log)

# LANE CURRENT IN THE SIGN-OFF

# The strip's top with the lanes' power doubled, power and ir alone. Its drop equals the release top's,
# which is why signoff/pending holds a row for it and the steps above stand in.
ir-lane-probe:
	signoff run signoff/kilkee_pc_lane_probe.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/kilkee_pc_lane_probe
.PHONY: ir-lane-probe
