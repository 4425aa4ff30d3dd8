kind = "block"
kit = "ihp-sg13g2"
# twice the planned size of 60,000 synthesised cells with six lane
# multipliers (Specification, section Size)
cells = 120000

[timing]
max_slew_ns = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.435
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# outline fixed at RTL freeze: 2400 x 1280 um
[[goal]]
figure = "die_area_um2"
max = 3072000
