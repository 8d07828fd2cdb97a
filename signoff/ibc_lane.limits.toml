kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline at RTL freeze, from the 46% lane utilisation (115.83 x 128.52 um)
[[goal]]
figure = "die_area_um2"
max = 14900
