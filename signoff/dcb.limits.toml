kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[timing]
max_slew_ns = 0.9
max_delay_ns = 7.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.219]

[[timing.clock]]
name = "clk_bx"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["evt_data_o", "evt_valid_o"]
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "evt_ready_i"
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "trig_i"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "ring_*_i"
modes = ["func"]
input_ns = [0.0, 50.0]

[[timing.port]]
name = "ring_*_o"
modes = ["func"]
output_ns = [0.0, 35.0]

[[timing.port]]
name = ["scan_*", "test_mode_i"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_hits_per_kcycle"
min = 1800

[[goal]]
figure = "bench_trigger_to_hit_cycles"
max = 19

[[goal]]
figure = "die_area_um2"
max = 5340000
