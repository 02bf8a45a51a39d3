# COMPACT DERIVATIVE

# The compact top holds the version 2 design (the ECO variant's patched RTL, synthesized with the top's own
# settings) and the release lane, with the lanes two by two around the top's band. It is laid out fresh by
# the top's own stages, pointed at its outline, its floorplan scripts and its build folder.
COMPACT = $(BUILD)/compact
COMPACT_RESULTS = $(COMPACT)/results/ihp-sg13g2/kilkee_pc/base
COMPACT_OUTLINE = flow/outline_compact.mk
COMPACT_FLOW = flow/kilkee_pc_compact
COMPACT_OVERRIDES = TOP_BACKEND=$(COMPACT) TOP_CONFIG=$(COMPACT_FLOW)/config.mk \
  TOP_NETLIST=$(DONE)/synth/kilkee_pc.v \
  TOP_PLACE_SCRIPTS="$(COMPACT_OUTLINE) flow/kilkee_pc/config.mk $(COMPACT_FLOW)/macros.tcl $(COMPACT_FLOW)/pins.tcl flow/kilkee_pc/pdn.tcl $(COMPACT_FLOW)/supply_pins.tcl flow/kilkee_pc/scan_stitch.tcl" \
  TOP_CTS_SCRIPTS="$(COMPACT_FLOW)/clock_trunk.tcl flow/kilkee_pc/cts_repair.tcl flow/kilkee_pc/clock_balance.tcl flow/kilkee_pc/clock_arrivals.tcl flow/kilkee_pc/trunk_layers.tcl" \
  TOP_GRT_SCRIPTS="$(COMPACT_FLOW)/global_route.tcl $(COMPACT_FLOW)/edge_blockages.tcl flow/kilkee_pc/antenna_cells.tcl flow/kilkee_pc/trunk_layers.tcl"

.PHONY: compact-outline compact-place compact-cts compact-grt compact-route compact-gds compact-eco

# The compact outline follows from the strip's frozen figures.
compact-outline:
	python3 scripts/outline.py --compact $(OUTLINE) --output $(COMPACT_OUTLINE)

compact-place: synth-done lane-views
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
