# CLOCKS

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE

# Scan capture: the clock mux puts the port side on clk and every flop takes its functional input, so the
# paths between the port side and the core are synchronous here and keep their hold checks.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds both resets high during capture; reset timing is signed off in the func mode.
set_case_analysis 1 [get_ports {rst_n rst_reg_n}]

source constraints/kilkee_pc_drivers.sdc
source constraints/kilkee_pc_common.sdc

# REGISTER PORT

# clk_reg is stopped, and the port side captures on clk.
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$core -max 10.0 $register_inputs
set_input_delay {*}$core -min 0.0 $register_inputs
set_output_delay {*}$core -max 10.0 $register_outputs
set_output_delay {*}$core -min 0.0 $register_outputs
