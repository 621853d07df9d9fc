# re_encoder: the top level, spine and four re_match placements
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.5

[power]
corner = "SS"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_ingress_bytes_per_cycle"
min = 8.0

[[goal]]
figure = "bench_max_anchor_latency_cycles"
max = 12

[[goal]]
figure = "bench_max_anchor_latency_spread_cycles"
max = 0

# Outline at RTL freeze: 716.040 x 191.160 um, four partitions, channels and the spine column at 54%
[[goal]]
figure = "die_area_um2"
max = 137000
