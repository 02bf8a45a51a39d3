NUM_CORES ?= 8
LAYPNR ?= /usr/local/bin/laypnr

# SYNTHESIS

# $(call synthesize,top,sdc,units,black boxes,output folder)
define synthesize
	mkdir -p $(5)
	SYNTH_TOP=$(1) SYNTH_SDC=$(2) SYNTH_UNITS="$(3)" SYNTH_BLACKBOXES="$(4)" \
	SYNTH_SOURCES="$(RTL)" SYNTH_OUT=$(5) NUM_CORES=$(NUM_CORES) \
	gatesyn --run-record $(5)/run.json tools/synth.tcl > $(5)/synth.log 2>&1 || (tail -20 $(5)/synth.log; exit 1)
endef

# LAYOUT

# $(call layout,config,work folder,targets,sdc,design); the netlist and SDC in the results folder are never rebuilt
define layout
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) \
	  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) SDC_FILE=$(abspath $(4)) OUTLINE=$(abspath $(OUTLINE)) \
	  -o $(abspath $(2))/results/ihp-sg13g2/$(5)/base/1_2_yosys.v \
	  -o $(abspath $(2))/results/ihp-sg13g2/$(5)/base/1_2_yosys.sdc $(3)
endef

# $(call stage_defs,results folder) writes a DEF beside each stage's database
define stage_defs
	for odb in $(1)/[23]_*.odb; do \
	  def=$${odb%.odb}.def; \
	  [ $$def -nt $$odb ] || ODB=$$odb DEF=$$def $(LAYPNR) -exit flow/views/write_def.tcl > $${odb%.odb}.def.log 2>&1 || exit 1; \
	done
endef

# $(call report_placed,results folder,sdc,report,slow corner's views)
define report_placed
	ODB=$(1)/3_place.odb SDC=$(2) CORNER=slow LIBERTY="$(4)" \
	$(LAYPNR) -threads $(NUM_CORES) -exit flow/views/report_placed.tcl > $(3) 2>&1 || (tail -20 $(3); exit 1)
endef

# $(call abstract,database,sdc,folder,corner), one session a corner
define abstract
	ODB=$(1) SDC=$(2) CORNER=$(4) LIBERTY="$(LIBERTY_$(4))" OUT=$(3) \
	$(LAYPNR) -threads $(NUM_CORES) -exit flow/views/abstract.tcl > $(3)/abstract_$(4).log 2>&1 || (tail -20 $(3)/abstract_$(4).log; exit 1)
endef

# CHECKS

# $(call write_netlist,database,netlist)
define write_netlist
	mkdir -p $(dir $(2))
	ODB=$(1) NETLIST=$(2) $(LAYPNR) -exit flow/checks/netlist.tcl > $(2).log 2>&1 || (tail -20 $(2).log; exit 1)
endef

# $(call check_placed,database,sdc,folder,views); a constraint that matches nothing only warns, so every
# warning printed while the SDC is read counts as a fault
define check_placed
	mkdir -p $(3)
	(ODB=$(1) SDC=$(2) LIBERTY="$(4)" OUT=$(3) $(LAYPNR) -threads $(NUM_CORES) -exit flow/checks/placed.tcl \
	  > $(3)/$(basename $(notdir $(2))).log 2>&1; status=$$?; \
	  grep -E "^(unconstrained|macros|supply|FAULT|PLACED|Error)" $(3)/$(basename $(notdir $(2))).log; exit $$status)
	awk '/^SDC START/ { on = 1 } /^SDC END/ { on = 0 } on && /WARNING|Warning/ { print; n++ } \
	  END { printf "%d warnings while reading %s\n", n, "$(2)"; exit (n > 0) }' $(3)/$(basename $(notdir $(2))).log
endef

# $(call floorplan_targets,database,flow config,targets,log)
define floorplan_targets
	(ODB=$(1) CONFIG=$(2) TARGETS=$(3) OUTLINE=$(OUTLINE) $(LAYPNR) -exit flow/checks/floorplan_targets.tcl > $(4) 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|NOTE|FLOORPLAN|Error)" $(4); exit $$status)
endef

include tools/equivalence.mk

# BACK END

# $(call stage_defs_of,results folder,stage prefix) writes a DEF beside each database of the stage
define stage_defs_of
	for odb in $(1)/$(2)_*.odb; do \
	  def=$${odb%.odb}.def; \
	  [ $$def -nt $$odb ] || ODB=$$odb DEF=$$def $(LAYPNR) -exit flow/views/write_def.tcl > $${odb%.odb}.def.log 2>&1 || exit 1; \
	done
endef

# $(call report_stage,database,sdc,report,stage name), one session for each of the slow and fast corners
define report_stage
	rm -f $(3)
	for corner in slow fast; do \
	  ODB=$(1) SDC=$(2) STAGE=$(4) CORNER=$$corner LIBERTY="$$([ $$corner = slow ] && echo $(LIBERTY_slow) || echo $(LIBERTY_fast))" \
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/views/report_stage.tcl >> $(3) 2>&1 || { tail -20 $(3); exit 1; }; \
	done
endef

# TOP BACK END

# $(call top_stage_defs,results folder,stage glob) writes a DEF beside each of those stages' databases
define top_stage_defs
	for odb in $(1)/$(2).odb; do \
	  def=$${odb%.odb}.def; \
	  [ $$def -nt $$odb ] || ODB=$$odb DEF=$$def $(LAYPNR) -exit flow/views/write_def.tcl > $${odb%.odb}.def.log 2>&1 || exit 1; \
	done
endef

# $(call clock_report,database,sdc,report,corner,views); one session a corner
define clock_report
	ODB=$(1) SDC=$(2) CORNER=$(4) LIBERTY="$(5)" \
	$(LAYPNR) -threads $(NUM_CORES) -exit flow/checks/clock_taps.tcl > $(3) 2>&1 || (tail -20 $(3); exit 1)
endef

# $(call scan_chains,database,report)
define scan_chains
	ODB=$(1) $(LAYPNR) -exit flow/checks/scan_chains.tcl > $(2) 2>&1 || (grep -E "FAULT|Error" $(2); exit 1)
endef

# TOP ECO

# $(call top_eco,routed database,output without suffix)
define top_eco
	ODB=$(1) OUT=$(2) $(LAYPNR) -exit flow/eco/net_names.tcl > $(2).log 2>&1 || (tail -20 $(2).log; exit 1)
	grep "^ECO:" $(2).log
endef

# $(call layout_script,script,log,environment): one session of the layout tool on a script of the flow
define layout_script
	mkdir -p $(dir $(2))
	$(3) $(LAYPNR) -threads $(NUM_CORES) -exit $(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)
endef
