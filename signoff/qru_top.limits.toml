kind = "block"
kit = "ihp-sg13g2"
cells = 20000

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

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "join_*"
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_join_cycles"
max = 47000

[[goal]]
figure = "bench_tone_cycles"
max = 720

# outline fixed at RTL freeze: 4838.40 x 3171.42 um
[[goal]]
figure = "die_area_um2"
max = 15344600
