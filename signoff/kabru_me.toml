include = ["signoff/kabru_me.limits.toml", "signoff/kabru_me_common.toml"]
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

