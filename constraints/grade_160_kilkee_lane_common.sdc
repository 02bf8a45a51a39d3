# LOADS AND VARIATION

set_load 0.010 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# HOLD BUDGET

# A root-shared hop loses a tenth of the uncommon insertion to the derates, and the insertion shrinks with
# the corner: 0.55 ns at slow, 0.40 ns at typical and 0.30 ns at fast (Lane port budgets, Hold). The flow
# repairs both corners in one session against the fast figure, which binds there.
set hold_budget -0.30
if { [info exists ::env(SIGNOFF_ROLE)] } {
  set hold_budget [dict get {slow -0.55 typical -0.40 fast -0.30} $::env(SIGNOFF_ROLE)]
}

# BROADCAST

set broadcast [get_ports {bc_data[*] bc_kind[*] bc_tag[*]}]
set_input_delay {*}$core -max 4.1 $broadcast
set_input_delay {*}$core -min $hold_budget $broadcast

# STRAP

# lane_id is tied to constants in the channel and never switches, so its budget covers only the
# tie cell and its wire to the lane edge.
set strap [get_ports {lane_id[*]}]
set_input_delay {*}$core -max 1.0 $strap
set_input_delay {*}$core -min $hold_budget $strap

# CHAIN

set chain_inputs [get_ports {chain_in_valid chain_in_data[*]}]
set chain_outputs [get_ports {chain_out_valid chain_out_data[*]}]
set_input_delay {*}$core -max 4.3 $chain_inputs
set_input_delay {*}$core -min $hold_budget $chain_inputs
set_output_delay {*}$core -max 4.8 $chain_outputs
set_output_delay {*}$core -min 0.0 $chain_outputs

# SCAN CHAINS

set scan_share [expr {0.5 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$core -max $scan_share [get_ports {scan_in[*]}]
set_input_delay {*}$core -min $hold_budget [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_share [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
