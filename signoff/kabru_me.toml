include = "signoff/kabru_me.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/kabru_me/results/1_synth.v"
odb = "build/kabru_me/results/6_final.odb"
gds = "build/kabru_me/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/top/kabru_me.sdc"]
vars = { SIGNOFF_SCAN = "0" }

[[mode]]
name = "shift"
sdc = ["flow/top/kabru_me.sdc"]
vars = { SIGNOFF_SCAN = "1" }

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "kabru_tile"
lef = "build/kabru_tile/views/kabru_tile.lef"
gds = "build/kabru_tile/results/6_final.gds"
lib = { slow = "build/kabru_tile/views/kabru_tile_slow.lib", fast = "build/kabru_tile/views/kabru_tile_fast.lib", typical = "build/kabru_tile/views/kabru_tile_typical.lib" }
report = "build/signoff/kabru_tile/report.json"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped and stitched by the flow after synthesis"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each taken through its own four-stage synchroniser"

# PORT BUDGETS IN SHIFT
# Shift mode keeps the functional budgets in nanoseconds, well inside its
# 10 ns period.
[[timing.port]]
name = ["win_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["req_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["vec_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The scan ports are static in functional mode, and the SDC still gives them
# the window port's budget so that nothing is left unconstrained.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# The scan ports run at 100 MHz in shift, with 40% of the period each way.
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
