# LOADS AND VARIATION

set_load 0.010 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# SAMPLES

set samples [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$core -max 2.5 $samples
set_input_delay {*}$core -min 0.0 $samples

# RESULTS

set results [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -max 3.2 $results
set_output_delay {*}$core -min 0.0 $results

# SCAN CHAINS

# The tester takes a quarter of the clk cycle on each side, 10 ns at the 25 MHz shift clock.
set tester_share [expr {0.25 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$core -max $tester_share [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $tester_share [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
