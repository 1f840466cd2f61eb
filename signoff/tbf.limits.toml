kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = "s_axis_beam_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "m_axis_feed_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_instant_cycles"
max = 20.0

[[goal]]
figure = "die_area_um2"
max = 2126860
