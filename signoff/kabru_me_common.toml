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

# STRUCTURE
# The request and vector words have fixed zero fields in the interface's
# word layouts, and the window origin's two low bits are zero because the
# origin is 16 b + 4 p - 8.
[[allow]]
what = "constant_output"
names = [
  "req_data[14]", "req_data[15]", "req_data[16]", "req_data[17]", "req_data[30]", "req_data[31]", "req_data[32]", "req_data[33]",
  "req_data[46]", "req_data[47]", "req_data[48]", "req_data[49]", "req_data[50]", "req_data[51]", "req_data[52]", "req_data[53]",
  "req_data[54]", "req_data[55]", "req_data[56]", "req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]", "req_data[61]",
  "req_data[62]", "req_data[63]",
  "vec_data[15]", "vec_data[25]", "vec_data[26]", "vec_data[27]", "vec_data[28]", "vec_data[29]", "vec_data[30]", "vec_data[31]",
  "vec_data[41]", "vec_data[42]", "vec_data[43]", "vec_data[44]", "vec_data[45]", "vec_data[46]", "vec_data[47]",
]
reason = "zero fields of the request and vector words, and the window origin's low bits, which are multiples of four"

# Each window lane carries a 12-bit sample in 16 bits, and lane 31 is unused.
[[allow]]
what = "unread_input"
names = [
  "win_tdata[12]", "win_tdata[13]", "win_tdata[14]", "win_tdata[15]", "win_tdata[28]", "win_tdata[29]", "win_tdata[30]", "win_tdata[31]",
  "win_tdata[44]", "win_tdata[45]", "win_tdata[46]", "win_tdata[47]", "win_tdata[60]", "win_tdata[61]", "win_tdata[62]", "win_tdata[63]",
  "win_tdata[76]", "win_tdata[77]", "win_tdata[78]", "win_tdata[79]", "win_tdata[92]", "win_tdata[93]", "win_tdata[94]", "win_tdata[95]",
  "win_tdata[108]", "win_tdata[109]", "win_tdata[110]", "win_tdata[111]", "win_tdata[124]", "win_tdata[125]", "win_tdata[126]", "win_tdata[127]",
  "win_tdata[140]", "win_tdata[141]", "win_tdata[142]", "win_tdata[143]", "win_tdata[156]", "win_tdata[157]", "win_tdata[158]", "win_tdata[159]",
  "win_tdata[172]", "win_tdata[173]", "win_tdata[174]", "win_tdata[175]", "win_tdata[188]", "win_tdata[189]", "win_tdata[190]", "win_tdata[191]",
  "win_tdata[204]", "win_tdata[205]", "win_tdata[206]", "win_tdata[207]", "win_tdata[220]", "win_tdata[221]", "win_tdata[222]", "win_tdata[223]",
  "win_tdata[236]", "win_tdata[237]", "win_tdata[238]", "win_tdata[239]", "win_tdata[252]", "win_tdata[253]", "win_tdata[254]", "win_tdata[255]",
  "win_tdata[268]", "win_tdata[269]", "win_tdata[270]", "win_tdata[271]", "win_tdata[284]", "win_tdata[285]", "win_tdata[286]", "win_tdata[287]",
  "win_tdata[300]", "win_tdata[301]", "win_tdata[302]", "win_tdata[303]", "win_tdata[316]", "win_tdata[317]", "win_tdata[318]", "win_tdata[319]",
  "win_tdata[332]", "win_tdata[333]", "win_tdata[334]", "win_tdata[335]", "win_tdata[348]", "win_tdata[349]", "win_tdata[350]", "win_tdata[351]",
  "win_tdata[364]", "win_tdata[365]", "win_tdata[366]", "win_tdata[367]", "win_tdata[380]", "win_tdata[381]", "win_tdata[382]", "win_tdata[383]",
  "win_tdata[396]", "win_tdata[397]", "win_tdata[398]", "win_tdata[399]", "win_tdata[412]", "win_tdata[413]", "win_tdata[414]", "win_tdata[415]",
  "win_tdata[428]", "win_tdata[429]", "win_tdata[430]", "win_tdata[431]", "win_tdata[444]", "win_tdata[445]", "win_tdata[446]", "win_tdata[447]",
  "win_tdata[460]", "win_tdata[461]", "win_tdata[462]", "win_tdata[463]", "win_tdata[476]", "win_tdata[477]", "win_tdata[478]", "win_tdata[479]",
  "win_tdata[492]", "win_tdata[493]", "win_tdata[494]", "win_tdata[495]", "win_tdata[496]", "win_tdata[497]", "win_tdata[498]", "win_tdata[499]",
  "win_tdata[500]", "win_tdata[501]", "win_tdata[502]", "win_tdata[503]", "win_tdata[504]", "win_tdata[505]", "win_tdata[506]", "win_tdata[507]",
  "win_tdata[508]", "win_tdata[509]", "win_tdata[510]", "win_tdata[511]",
]
reason = "bits 15:12 of every 16-bit window lane and the unused lane 31 carry no sample"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each taken through its own four-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.start_request_n", "u_ring_node.status_request_n", "u_ring_node.u_clk_side.start_ack", "u_ring_node.u_clk_side.status_ack"]
reason = "start and status handshakes between ring_clk and clk, each level through a two-flop bit synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_reset.stage[3]", "u_ring_reset.stage[3]"]
reason = "each domain's synchronised reset reaches the other domain as a flag through a two-flop bit synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ref_white", "u_ring_node.ref_shift", "u_ring_node.bracket_white", "u_ring_node.bracket_shift", "u_ring_node.penalty", "u_ring_node.frame_width_m1", "u_ring_node.frame_height_m1"]
reason = "ring-side shadow settings, held while the start request crosses and loaded into the clk domain only on the synchronised start"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_clk_side.status_sample"]
reason = "STATUS sampled in the clk domain and held, loaded into the ring reply only on the synchronised status acknowledge"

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

# The scan ports are static in functional mode. The SDC gives them 5% of the
# period outside, only so that nothing is left unconstrained, since a tile's
# chain ends run from its pins to the die edge.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]

# The scan ports run at 100 MHz in shift, with 40% of the period each way.
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# POWER
# Power is taken over the workload bracket alone, since the workload run goes
# on with further brackets for the bench.
[power]
from_ns = "bracket_start_ns"
to_ns = "bracket_end_ns"
