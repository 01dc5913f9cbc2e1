include = "signoff/lodwar_mcs.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/lodwar_mcs/base/1_2_yosys.v"
odb = "build/flow/results/asap7/lodwar_mcs/base/6_final.odb"
gds = "build/flow/results/asap7/lodwar_mcs/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lodwar_mcs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lodwar_mcs_shift.sdc"]

# Macros with the project's own behavioural models
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after floorplan and stitched by location after global placement"
