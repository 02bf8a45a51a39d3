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
