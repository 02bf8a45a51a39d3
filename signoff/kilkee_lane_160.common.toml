# MODES

[[mode]]
name = "func"
sdc = ["constraints/grade_160_kilkee_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kilkee_lane_shift.sdc"]

# PORT BUDGETS

# The 160 MHz grade's budgets for the four compact positions (Lane port budgets, 160 MHz grade).
[[timing.port]]
name = ["bc_*"]
input_ns = [-0.30, 4.1]

[[timing.port]]
name = ["lane_id*"]
input_ns = [-0.30, 1.0]

[[timing.port]]
name = ["chain_in_*"]
input_ns = [-0.30, 4.3]

[[timing.port]]
name = ["chain_out_*"]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [-0.30, 3.125]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [-0.30, 20.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.125]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# MACROS

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the lane's own two-flop reset synchronizer"

# INSERTED LOGIC

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a scan chain passes between branches of the clock tree"

# POWER

# The lane's own workload run: the whole dwell of the workload case as lane 3 sees it at the top, from its
# first spectrum point to its last chain word.
[power]
workload = "test=workload,period_ns=6.25"
from_ns = "dwell_start_ns"
to_ns = "dwell_end_ns"
