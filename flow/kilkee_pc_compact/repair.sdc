source constraints/kilkee_pc.sdc

# LANE RESETS

# The sign-off times rst_n into each lane's pin against the functional mode's 5 ns, through the lane's own path
# to its synchronizer. The flow's timer sees no endpoint at those pins, and across the compact top the reset
# reached lane 3 0.74 ns late through a chain of small slew buffers, so the repair after the tree is given them.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_lane*/rst_n]
