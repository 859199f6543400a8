include = ["signoff/kabru_me.limits.toml", "signoff/kabru_me_common.toml"]
design = "design.json"
patience = 4

# The port ECO on the signed-off engine (flow/top/ports_eco.tcl). Its start
# is the engine's final database, which the engine's own configuration signs
# off.
[files]
synth = "build/kabru_me/results/1_synth.v"
odb = "build/kabru_me_ports/results/6_final.odb"
gds = "build/kabru_me_ports/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/top/kabru_me.sdc"]
vars = { SIGNOFF_SCAN = "0" }

[[mode]]
name = "shift"
sdc = ["flow/top/kabru_me.sdc"]
vars = { SIGNOFF_SCAN = "1" }

[frozen]
start = "build/kabru_me/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
# ring_clk's port drove both roots of its tree, two BUFx24, over 2.4 fF of
# wire, so the port rule gives it a buffer at its pin like any other port,
# and both roots now hang from that buffer.
except = ["clkbuf_0_ring_clk", "delaybuf_0_", "port_buffer*"]
reason = "ring_clk's entry buffer at its pin, ahead of the tree's two roots"

# GOALS
# 127 port buffers, three that the first round's repair put on the longest
# output nets (scan_out[23], [24] and [26], up to 238 um), whose new routes
# the placement estimate put over the slew limit, and one that the second
# round put halfway along a neighbour's net whose slew the new wires'
# coupling raised over the limit (runs/top_ports.rst). Only the nets with
# changed pins are routed again.
[[goal]]
figure = "cells_added"
max = 131

[[goal]]
figure = "nets_rerouted"
max = 259
