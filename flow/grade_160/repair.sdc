source constraints/grade_160_kilkee_pc.sdc

# LANE RESETS

# As for the compact base: the repair after the tree sees the reset's path into each lane's pin.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_lane*/rst_n]
