POPPY ?= poppy

# FOUR-STATE CHECK

# $(call four_state,file list,log); the simulator refuses paths through the build link, so the list holds real paths
define four_state
	mkdir -p $(dir $(2))
	$(POPPY) sim -f $(1) +define+FUNCTIONAL -nospecify --top kilkee_pc_xcheck_tb --seed 1 --timescale 1ns/1ps --threads 2 \
	  $(3) > $(2) 2>&1 || (grep -v "hold\|setup" $(2) | tail -20; exit 1)
	grep -q "^XCHECK PASS" $(2)
endef
