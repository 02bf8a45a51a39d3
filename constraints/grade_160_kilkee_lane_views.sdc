# CLOCKS

create_clock -name clk -period 6.25 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

source constraints/grade_160_kilkee_lane_common.sdc

# TEST PINS AND RESET

# test_mode and scan_en stay free, so that scan paths get hold repair. With test_mode free the reset pin
# also reaches every flop through the synchronizer's bypass. The tester moves these pins only between
# shift bursts, so half the 40 ns shift cycle bounds them; the func mode holds the synchronizer to 2.5 ns.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n test_mode scan_en}]
set_false_path -hold -from [get_ports {rst_n test_mode scan_en}]
