include = "signoff/kabru_tile.limits.toml"
design = "designs/kabru_tile.json"

[files]
synth = "build/kabru_tile/results/1_synth.v"
odb = "build/kabru_tile/results/6_final.odb"
gds = "build/kabru_tile/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/tile/kabru_tile.sdc"]
vars = { SIGNOFF_SCAN = "0" }

[[mode]]
name = "shift"
sdc = ["flow/tile/kabru_tile.sdc"]
vars = { SIGNOFF_SCAN = "1" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

# PORT BUDGETS
# The rotator's inputs arrive by 60% of the period, and the results leave
# flops with half the period left for the wires to the reduction.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
