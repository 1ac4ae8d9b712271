kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.9
max_delay_ns = 7.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.219]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[goal]]
figure = "die_area_um2"
max = 1095000
