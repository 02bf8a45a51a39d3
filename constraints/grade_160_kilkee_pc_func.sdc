# CLOCKS

create_clock -name clk -period 6.25 [get_ports clk]
create_clock -name clk_reg -period 25.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.2 [get_clocks {clk clk_reg}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk clk_reg}]

# MODE

# Functional use: the port side runs on clk_reg, the synchronizers are in use and no flop shifts.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/kilkee_pc_drivers.sdc
source constraints/kilkee_pc_common.sdc

# REGISTER PORT

set port_side [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$port_side -max 10.0 $register_inputs
set_input_delay {*}$port_side -min 0.0 $register_inputs
set_output_delay {*}$port_side -max 10.0 $register_outputs
set_output_delay {*}$port_side -min 0.0 $register_outputs

# RESETS

# Both resets assert asynchronously and are released through the two-flop synchronizers, and rst_n also
# enters u_core_reset_sync on clk_reg. 5 ns keeps assertion well inside one clk cycle; removal has no meaning here.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# CLOCK CROSSINGS

# clk_reg and clk are asynchronous. Request and done cross as levels into two-flop synchronizers, and the
# holding registers (address, write data, read data) are loaded only while a synchronized level stands, so
# 5 ns, under the clk period, bounds their skew against the levels. Hold has no meaning across the crossing.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
