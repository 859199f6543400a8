kind = "block"
kit = "asap7"
cells = 48000

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# IR DROP, TILE SHARE OF 3%
[limits]
ir_drop_pct = 1.0

# LAYERS
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# OUTLINE AT RTL FREEZE, 113.4 x 56.7 UM AT 58%
[[goal]]
figure = "die_area_um2"
max = 6430
