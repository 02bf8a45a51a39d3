EQUIVALENCE_BUDGET ?= 900

# Scan data pins stay open until the chains are stitched; the copy ties them low, and scan_en holds them unread.
# $(call equivalence,top,netlist,stages folder,views,clocks,held inputs,removed outputs,work folder,further job lines,
#   further options)
define equivalence
	python3 tools/equivalence.py --top $(1) --netlist $(2) --stages $(3) $(addprefix --lib ,$(4)) --include rtl \
	  $(addprefix --clock ,$(5)) $(addprefix --constant ,$(6)) $(addprefix --remove-port ,$(7)) \
	  --tie-low 'sg13g2_sdf\w+:SCD' --lockups-as-buffers \
	  $(addprefix --key ,$(9)) $(10) --threads $(NUM_CORES) --budget $(EQUIVALENCE_BUDGET) --work $(8) $(RTL)
endef
