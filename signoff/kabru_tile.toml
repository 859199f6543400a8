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
# flops with half the period left for the wires to the reduction. Inputs
# change no earlier than a spine flop's clock-to-output time, 30 ps after the
# tile's mean clock arrival.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.03, 0.6]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# The shift mode keeps the same shares of its 10 ns period.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.03, 6.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# POWER
# The top's M7 straps land on the tile's M6 straps every 10.8 um. The drop is
# taken with only every third landing fed, 32.4 um apart on each of the nine
# strap pairs, close to the 30 um feed pitch of the integration notes (Power).
[power]
# Power is taken over the workload bracket alone, since the workload run
# goes on with further brackets for the bench.
from_ns = "bracket_start_ns"
to_ns = "bracket_end_ns"
sources.VDD = [
  ["M6", 8.1, 4.158], ["M6", 40.5, 4.158], ["M6", 72.9, 4.158], ["M6", 105.3, 4.158],
  ["M6", 8.1, 10.218], ["M6", 40.5, 10.218], ["M6", 72.9, 10.218], ["M6", 105.3, 10.218],
  ["M6", 8.1, 16.278], ["M6", 40.5, 16.278], ["M6", 72.9, 16.278], ["M6", 105.3, 16.278],
  ["M6", 8.1, 22.338], ["M6", 40.5, 22.338], ["M6", 72.9, 22.338], ["M6", 105.3, 22.338],
  ["M6", 8.1, 28.398], ["M6", 40.5, 28.398], ["M6", 72.9, 28.398], ["M6", 105.3, 28.398],
  ["M6", 8.1, 34.458], ["M6", 40.5, 34.458], ["M6", 72.9, 34.458], ["M6", 105.3, 34.458],
  ["M6", 8.1, 40.518], ["M6", 40.5, 40.518], ["M6", 72.9, 40.518], ["M6", 105.3, 40.518],
  ["M6", 8.1, 46.578], ["M6", 40.5, 46.578], ["M6", 72.9, 46.578], ["M6", 105.3, 46.578],
  ["M6", 8.1, 52.638], ["M6", 40.5, 52.638], ["M6", 72.9, 52.638], ["M6", 105.3, 52.638],
]
sources.VSS = [
  ["M6", 13.5, 3.774], ["M6", 45.9, 3.774], ["M6", 78.3, 3.774], ["M6", 110.7, 3.774],
  ["M6", 13.5, 9.834], ["M6", 45.9, 9.834], ["M6", 78.3, 9.834], ["M6", 110.7, 9.834],
  ["M6", 13.5, 15.894], ["M6", 45.9, 15.894], ["M6", 78.3, 15.894], ["M6", 110.7, 15.894],
  ["M6", 13.5, 21.954], ["M6", 45.9, 21.954], ["M6", 78.3, 21.954], ["M6", 110.7, 21.954],
  ["M6", 13.5, 28.014], ["M6", 45.9, 28.014], ["M6", 78.3, 28.014], ["M6", 110.7, 28.014],
  ["M6", 13.5, 34.074], ["M6", 45.9, 34.074], ["M6", 78.3, 34.074], ["M6", 110.7, 34.074],
  ["M6", 13.5, 40.134], ["M6", 45.9, 40.134], ["M6", 78.3, 40.134], ["M6", 110.7, 40.134],
  ["M6", 13.5, 46.194], ["M6", 45.9, 46.194], ["M6", 78.3, 46.194], ["M6", 110.7, 46.194],
  ["M6", 13.5, 52.254], ["M6", 45.9, 52.254], ["M6", 78.3, 52.254], ["M6", 110.7, 52.254],
]
