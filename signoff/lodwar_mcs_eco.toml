include = ["signoff/lodwar_mcs.limits.toml", "signoff/lodwar_mcs_shared.toml"]
design = "design.json"
patience = 4

# The ECO's build folder and the base's; others with -D flow=... -D base=...
[vars]
flow = "build/eco"
base = "build/flow"

# The revision keeps the base's synthesized netlist
[files]
synth = "$base/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# Modes: the base constraints, and in func the revision's port budgets over them
[[mode]]
name = "func"
sdc = ["constraints/lodwar_mcs_func.sdc", "eco/lodwar_mcs_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lodwar_mcs_shift.sdc"]

# Port budgets of the revision, raised over the base's
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]

[[timing.port]]
name = ["dfi0_*", "dfi1_*"]
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["dp1_*"]
modes = ["func"]
output_ns = [0.0, 0.560]

# What the revision keeps from the base's routed database. logic: the function, with buffers
# and sizes free for the timing repair. clock_tree: no tree cell added, removed, resized or
# moved, and every register on its leaf. ports, pins and outline: the block's boundary for the
# top level, where only channel 1's data-path pins move.
[frozen]
start = "$base/final.odb"
keep = ["logic", "clock_tree", "ports", "pins", "outline"]
except = ["dp1_*"]
reason = "channel 1's data-path bus moves to the east half of the south edge, because its data-path block moves beneath the block"

# At most 3% of the base's standard cells touched. The base's count is the final count less
# the cells added, plus those removed.
[[goal]]
figure = "eco_touched_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0

