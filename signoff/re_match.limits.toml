# re_match: the hardened partition, placed four times
kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 0.5

[power]
corner = "SS"

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# Outline at RTL freeze: 150.984 x 180.000 um, the specification's 52% starting utilization on the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 27200
