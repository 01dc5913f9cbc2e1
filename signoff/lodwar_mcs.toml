include = ["signoff/lodwar_mcs.limits.toml", "signoff/lodwar_mcs_shared.toml"]
design = "design.json"
patience = 4

# The flow's build folder; another run's with -D flow=build/OTHER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lodwar_mcs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lodwar_mcs_shift.sdc"]

