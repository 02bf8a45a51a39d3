# CLOCKS

create_clock -name clk -period 6.25 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE

# Functional use: the reset synchronizer is in use and no flop shifts.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/kilkee_lane_drivers.sdc
source constraints/grade_160_kilkee_lane_common.sdc

# RESET

# rst_n asserts asynchronously and is released through the lane's two-flop synchronizer. The top keeps
# 5 ns from its pin, and half of that is left for the route to the farthest lane.
set_max_delay 2.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
