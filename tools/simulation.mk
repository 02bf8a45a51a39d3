POPPY ?= poppy

# FOUR-STATE CHECK

# $(call four_state,file list,log); the simulator refuses paths through the build link, so the list holds real paths
define four_state
	mkdir -p $(dir $(2))
	$(POPPY) sim -f $(1) +define+FUNCTIONAL -nospecify --top kilkee_pc_xcheck_tb --seed 1 --timescale 1ns/1ps --threads 2 \
	  $(3) > $(2) 2>&1 || (grep -v "hold\|setup" $(2) | tail -20; exit 1)
	grep -q "^XCHECK PASS" $(2)
endef

# TESTBENCH PROBES

# $(call bench_probe,folder,runs list): each run of the top-level testbench on the folder's file list, with
# its exit status written beside its log. A seed in a run's third field starts the design from random values.
define bench_probe
	while IFS='|' read -r tag args seed; do \
	  $(POPPY) sim -f $(1)/files.f +define+FUNCTIONAL -nospecify --top kilkee_pc_tb --seed 1 --timescale 1ns/1ps \
	    --threads 2 $$( [ -n "$$seed" ] && echo "--two-state=random:$$seed --two-state-module kilkee_pc" ) $$args \
	    > $(1)/$$tag.log 2>&1; echo $$? > $(1)/$$tag.status; \
	done < $(2)
endef

# UNIT BENCHES

# $(call unit_bench,file list,top,log,line that a pass prints)
define unit_bench
	mkdir -p $(dir $(3))
	$(POPPY) sim -f $(1) +define+FUNCTIONAL -nospecify --top $(2) --seed 1 --timescale 1ns/1ps > $(3) 2>&1 || \
	  (grep -v "warning" $(3) | tail -10; exit 1)
	grep "^$(4)" $(3)
endef
