kind = "block"
kit = "asap7"
cells = 40000

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# WINDOW STREAM, WEST EDGE
[[timing.port]]
name = ["win_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# WINDOW REQUESTS, EAST EDGE
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# VECTORS, EAST EDGE
[[timing.port]]
name = ["vec_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# REGISTER RING, SOUTH EDGE
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# IR DROP, TOP SHARE OF 3%
[limits]
ir_drop_pct = 2.0

# LAYERS
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM POWER FOR IR DROP
[power.macro_mw]
fakeram7_64x256 = 2.0
fakeram_256x128 = 1.0
fakeram_256x64 = 1.0

# THROUGHPUT AND LATENCY AT LANES = 8
[[goal]]
figure = "bench_block_cycles"
max = 64

[[goal]]
figure = "bench_vector_latency"
max = 80

[[goal]]
figure = "bench_vector_latency_spread"
max = 0

# OUTLINE AT RTL FREEZE, 600 x 267.3 UM
[[goal]]
figure = "die_area_um2"
max = 160380
