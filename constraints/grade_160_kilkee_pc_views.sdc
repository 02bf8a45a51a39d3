# CLOCKS

create_clock -name clk -period 6.25 [get_ports clk]
create_clock -name clk_reg -period 25.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.2 [get_clocks {clk clk_reg}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk clk_reg}]

# MODE

# test_mode and scan_en stay free, as in the layout. Only the port side's clk_reg leg of the clock mux is
# timed; its shift on clk belongs to the shift mode.
set_disable_timing -from A1 -to X [get_cells *u_port_clock_mux?u_cell]

source constraints/kilkee_pc_common.sdc

# REGISTER PORT

set port_side [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$port_side -max 10.0 $register_inputs
set_input_delay {*}$port_side -min 0.0 $register_inputs
set_output_delay {*}$port_side -max 10.0 $register_outputs
set_output_delay {*}$port_side -min 0.0 $register_outputs

# TEST PINS AND RESETS

# With test_mode free, each reset pin also reaches every flop of its domain through the synchronizer's
# bypass. The tester moves resets, test_mode and scan_en only between shift bursts, so half the 40 ns
# shift cycle bounds them. The func mode holds the synchronizer paths to 5 ns.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n test_mode scan_en}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n test_mode scan_en}]

# CLOCK CROSSINGS

# clk_reg and clk are asynchronous. Request and done cross as levels into two-flop synchronizers, and the
# holding registers are loaded only while a synchronized level stands, so 5 ns bounds their skew.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
