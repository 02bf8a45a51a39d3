kind = "block"
kit = "ihp-sg13g2"
cells = 35000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Outline frozen with the RTL: 1176.96 x 1209.60 um, from the first synthesis at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 1423651
