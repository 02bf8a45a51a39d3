kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_window_cycles"
max = 512

[[goal]]
figure = "bench_latency_cycles"
max = 1300

# The compact outline of releases 1.3 to 1.5, which the 160 MHz grade keeps
[[goal]]
figure = "die_area_um2"
max = 7422201
