kind = "block"
kit = "ihp-sg13g2"
cells = 35000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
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

# The release lane's outline, 1176.96 x 1209.60 um, which the 160 MHz grade keeps
[[goal]]
figure = "die_area_um2"
max = 1423651
