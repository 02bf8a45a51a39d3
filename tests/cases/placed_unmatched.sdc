source constraints/kilkee_lane_func.sdc
set_false_path -from [get_ports chain_in_ready]
