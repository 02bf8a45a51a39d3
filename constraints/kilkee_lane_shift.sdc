# CLOCKS

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE

# Scan shift: the reset synchronizer passes the pin through and every flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the reset high while it shifts; reset timing is signed off in the func mode.
set_case_analysis 1 [get_ports rst_n]

source constraints/kilkee_lane_drivers.sdc
source constraints/kilkee_lane_common.sdc
