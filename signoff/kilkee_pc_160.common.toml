# The strip's 7.5 mm2 takes the kit's decks several times as long as a lane.
patience = 4

# DECKS

# The kit's main deck runs in full. Its extra rules take hours on the strip and are left out, as a release
# does above 10,000 cells; signoff/kilkee_pc_drc.toml runs them alone.
[decks]
extra_rules = false

# MODES

[[mode]]
name = "func"
sdc = ["constraints/grade_160_kilkee_pc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kilkee_pc_shift.sdc"]

# Scan capture, where the port side runs on clk and its paths to the core are synchronous.
[[mode]]
name = "capture"
sdc = ["constraints/kilkee_pc_capture.sdc"]

[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# PORT BUDGETS

# While shifting, the functional ports keep their functional budgets.
[[timing.port]]
name = ["smp_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["smp_*"]
modes = ["capture"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["res_*"]
modes = ["capture"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["reg_*"]
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The scan ports leave a quarter of the cycle to the tester and the route to the pins.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 25]
output_pct = [0, 25]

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
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_register_port.u_core_reset_sync.first_stage"]
reason = "the raw core reset enters the port side as a level, so that reg_ack falls on a clk_reg edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_port.done"]
reason = "request and done levels of the four-phase handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_*", "u_register_port.rdata_hold*"]
reason = "holding registers without reset, stable while the synchronized request or done level that loads them stands"

# Each lane synchronizes rst_n itself, which the lane's own sign-off checks; at the top the lane is a macro.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
reason = "raw core reset into each lane's own two-flop reset synchronizer, checked by the lane's crossings"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop reset synchronizer in each domain and lane"

# INSERTED LOGIC

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "FILTER words are 24 bits wide and the interface ignores write data bits 31 to 24"

[[allow]]
what = "unread_input"
names = ["smp_i[0]", "smp_q[0]"]
reason = "at DATA_WIDTH 14 a sample loses two bits to rounding, and adding half of the kept LSB never carries out of bit 0"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a scan chain passes between branches of the clock tree"
