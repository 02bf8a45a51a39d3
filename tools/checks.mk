# OWN CHECKS ON THE ROUTED LEVELS

# $(call flat_timing,views,lane netlist,lane spef,top netlist,top spef,sdc,mode,corner,report)
define flat_timing
	mkdir -p $(dir $(9))
	LIBERTY="$(1)" LANE_NETLIST=$(2) LANE_SPEF=$(3) TOP_NETLIST=$(4) TOP_SPEF=$(5) SDC=$(6) MODE=$(7) CORNER=$(8) \
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/checks/flat_timing.tcl > $(9) 2>&1 || (tail -20 $(9); exit 1)
	! grep -E "^(Error|\[ERROR)" $(9)
endef

# $(call hold_buffers,database,report,limit in percent)
define hold_buffers
	mkdir -p $(dir $(2))
	ODB=$(1) LIMIT=$(3) $(LAYPNR) -exit flow/checks/hold_buffers.tcl > $(2) 2>&1 || (tail -5 $(2); exit 1)
	grep "^PASS hold buffers" $(2)
endef

# $(call scan_shift,file list,log,plusargs); the simulator refuses paths through the build link
define scan_shift
	mkdir -p $(dir $(2))
	$(POPPY) sim -f $(1) +define+FUNCTIONAL -nospecify --top kilkee_pc_scan_tb --seed 1 --timescale 1ns/1ps --threads 4 \
	  $(3) > $(2) 2>&1 || (grep -v "hold\|setup" $(2) | tail -20; exit 1)
	grep -q "^SCAN PASS" $(2)
endef
