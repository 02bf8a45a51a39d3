# HAND-OFF VIEWS

# $(call handoff,database,sdc,folder,corner or layout,views,log); one session a corner
define handoff
	mkdir -p $(3) $(dir $(6))
	ODB=$(1) SDC=$(2) OUT=$(3) CORNER=$(4) LIBERTY="$(5)" \
	$(LAYPNR) -threads $(NUM_CORES) -exit flow/views/handoff.tcl > $(6) 2>&1 || (tail -20 $(6); exit 1)
	grep "WARNING" $(6) || true
endef

# Warnings that the read-back expects. STA-1556: the mode SDCs are read with all three corners loaded.
# ORD-2100: the top is linked again, with the lanes' netlist, for the parasitics. STA-3480: that netlist
# is linked beside the lane's own Liberty and LEF, and the module has to win.
READBACK_EXPECTED = STA-1556|ORD-2100|STA-3480

# $(call readback,lane views,top views,log); every other warning fails it, as does any FAIL line
define readback
	mkdir -p $(dir $(3))
	(LANE_VIEWS=$(1) TOP_VIEWS=$(2) KIT_LEFS="$(HANDOFF_KIT_LEFS)" KIT_LIBERTY_slow="$(HANDOFF_KIT_slow)" \
	  KIT_LIBERTY_typ="$(HANDOFF_KIT_typ)" KIT_LIBERTY_fast="$(HANDOFF_KIT_fast)" \
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/views/readback.tcl > $(3) 2>&1; status=$$?; \
	  grep -E "^(FAIL|READBACK|NOTE)" $(3); exit $$status)
	awk '/WARNING|ERROR|Error/ && !/$(READBACK_EXPECTED)/ { print; n++ } \
	  END { printf "%d unexpected warnings or errors in %s\n", n, "$(3)"; exit (n > 0) }' $(3)
	! grep -q "^FAIL" $(3)
	grep -q "^READBACK PASS" $(3)
endef
