include = "signoff/lodwar_mcs.limits.toml"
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

# Scan ports in the functional mode, where scan_en holds their paths off
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.access_request"]
to = ["u_reg_file.u_request_sync.first_stage"]
reason = "register request, a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.access_acknowledge"]
to = ["u_reg_port.u_acknowledge_sync.first_stage"]
reason = "register acknowledge, a level held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["dfi0_init_complete", "dfi1_init_complete"]
to = ["u_init_sync_0.first_stage", "u_init_sync_1.first_stage"]
reason = "DFI init complete, a level from the PHY with no clock of ours"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_write", "u_reg_port.access_address*", "u_reg_port.access_wdata*"]
to = ["u_reg_file.*"]
reason = "register write flag, address and data, held while the request is high and loaded after the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.access_rdata*"]
to = ["u_reg_port.reg_rdata*"]
reason = "register read data, held while the acknowledge is high and loaded after the acknowledge synchronizer"

[[crossing]]
scheme = "reset"
from = ["mclk_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through each domain's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["mclk_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in test mode each reset bypasses its synchronizer, so that the tester controls reset in capture"
